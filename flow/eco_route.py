# Detailed routing of an ECO round on a routed database (flow/eco.py, flow/eco_fix.py)
#
# Two ways, chosen by ECO_REROUTE:
# - "all": every signal net loses its wires and is routed again in its guides, as after global routing.
# - "changed": only the nets whose pins changed are routed, and every other signal net keeps its wires
#   exactly. The detailed router reroutes every net that it is given, kept wires included: a routed slice
#   given to it unchanged (1.0's, at 6 threads) had 150 violations at 30% of its first pass, which took as
#   long as a full route's first pass. So for the routing each held net is made special, with a copy of
#   its shapes (segments, vias and the router's patches) as special wires, which the router keeps as fixed
#   shapes. Its cells' pins are disconnected (the router's write-back of pin access points crashes on a
#   cell pin of a special signal net; a port without a net crashes its reading of the design), its guides
#   set aside (the router stops on a special net's guides, DRT-0218), and its wire detached from it (the
#   router deletes the wire of a special net). After routing the copies go, and each held net gets its
#   wire, pins and guides back and is regular again. Its wire is compared, entry by entry, with the one it
#   had before.
#   ECO_HOLD_METHOD "unguided" only sets the held nets' guides aside, and "none" holds nothing (the
#   router gets every wire with its guides, as in R4's fourth attempt). ECO_NEAR_DISTANCE (um) routes the
#   nets with a wire within that distance of the changed nets' guides, or of the cells on them
#   (ECO_NEAR_AROUND = cells), with the changed nets instead of holding them. runs/e1_kept_wire_eco.rst
#   has what each gave.
import json
import os
import re
import subprocess
import time

import odb
from openroad import thread_count

RECT_OPCODE = 14  # odb's opcode of a rectangle (a patch) in a wire, relative to the last point
OPCODE_MASK = 0x1F


def wire_content(net):
    """A net's wire as its entries, opcode and data, or None"""
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def special_copy(net):
    """Copy of a net's wire as special wires: segments and vias from the path iterator, patches from the
    decoder (layer and last point) with their offsets read from the wire's entries"""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    shapes = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise RuntimeError(f"{net.getName()}: a block via in its wire, which is not copied")
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    entries = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = entries[patches]
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            odb.dbSBox_create(swire, decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2,
                              point[1] + y2, "NONE")
            patches += 1
    if patches != len(entries):
        raise RuntimeError(f"{net.getName()}: {patches} patches decoded of {len(entries)}")
    return swire, shapes + patches


def hold(nets, method="special"):
    """Make each net with a wire special for the router, or only take its guides ("unguided"), or leave it
    to the router with its wires and guides ("none"); returns what release() needs"""
    held = []
    shapes = 0
    if method == "none":
        print("ECO: no net held; the router gets every wire with its guides")
        return held
    if method not in ("special", "unguided"):
        raise RuntimeError(f"ECO_HOLD_METHOD is {method}, not special, unguided or none")
    for net in nets:
        if net.getWire() is None or net.isSpecial():
            continue
        guides = []
        if method == "unguided":
            for guide in net.getGuides():
                box = guide.getBox()
                guides.append((guide.getLayer(), guide.getViaLayer(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                               guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
            net.clearGuides()
            held.append((net, None, guides, [], None))
            continue
        swire, count = special_copy(net)
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append((guide.getLayer(), guide.getViaLayer(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
        net.clearGuides()
        iterms = list(net.getITerms())
        for term in iterms:
            term.disconnect()
        wire = net.getWire()
        wire.detach()
        net.setSpecial()
        held.append((net, swire, guides, iterms, wire))
        shapes += count
    if method == "special":
        print(f"ECO: {len(held)} nets held as special wires, {shapes} shapes")
    else:
        print(f"ECO: {len(held)} nets routed without their guides")
    return held


def release(held):
    for net, swire, guides, iterms, wire in held:
        if swire is not None:
            odb.dbSWire.destroy(swire)
            net.clearSpecial()
            for term in iterms:
                term.connect(net)
            if net.getWire() is not None:
                raise RuntimeError(f"the router gave the held net {net.getName()} a wire")
            wire.attach(net)
        # A new guide goes first in the net's list, and the router reads the list in order (in the wrong
        # order it found a restored net's guides not connected, DRT-0218)
        for layer, via_layer, rect, congested, connected, jumper in reversed(guides):
            guide = odb.dbGuide.create(net, layer, via_layer, rect, congested)
            guide.setIsConnectedToTerm(connected)
            guide.setIsJumper(jumper)


def near_nets(block, nets, changed_names, distance, around="guides"):
    """Names of the nets with a wire segment or via within a distance (um) of a changed net's guides, or
    of the cells on a changed net ("cells"), read on a grid of 1 um"""
    dbu = block.getDbUnitsPerMicron()
    reach = int(distance * dbu)
    boxes = []
    for name in changed_names:
        net = block.findNet(name)
        if around == "guides":
            boxes += [guide.getBox() for guide in net.getGuides()]
        else:
            boxes += [term.getInst().getBBox() for term in net.getITerms()]
    marked = set()
    for box in boxes:
        for x in range((box.xMin() - reach) // dbu, (box.xMax() + reach) // dbu + 1):
            for y in range((box.yMin() - reach) // dbu, (box.yMax() + reach) // dbu + 1):
                marked.add((x, y))
    near = set()
    for net in nets:
        wire = net.getWire()
        if wire is None or net.getName() in changed_names:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        found = False
        while not found and paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while not found and paths.getNextShape(item):
                shape = item.shape
                found = any((x, y) in marked for x in range(shape.xMin() // dbu, shape.xMax() // dbu + 1)
                            for y in range(shape.yMin() // dbu, shape.yMax() // dbu + 1))
        if found:
            near.add(net.getName())
    return near


def save(db, changed_names, path):
    """The database before the detailed route (PATH.odb) and the changed nets' names (PATH.json)"""
    odb.write_db(db, f"{path}.odb")
    with open(f"{path}.json", "w") as file:
        json.dump({"changed": sorted(changed_names)}, file, indent=0)


VIOLATION = re.compile(r"violation type: (.+)\n\s*srcs:(.*)\n\s*bbox = ")


def violation_nets(path):
    """The nets named in each violation of a router's report: a list of sets"""
    with open(path) as file:
        text = file.read()
    found = VIOLATION.findall(text)
    if len(found) != text.count("violation type:"):
        raise RuntimeError(f"{path}: read {len(found)} of {text.count('violation type:')} violations")
    return [{source[4:] for source in sources.split() if source.startswith("net:")} for _, sources in found]


CHECK_TILE_UM = 20  # the checker reads the routed nets' tiles of this size, each with 1 um around it


def routed_tiles(block, names):
    """Tiles (CHECK_TILE_UM on a side) that a segment or via of the named nets touches"""
    size = CHECK_TILE_UM * block.getDbUnitsPerMicron()
    tiles = set()
    for name in names:
        wire = block.findNet(name).getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                for x in range(shape.xMin() // size, shape.xMax() // size + 1):
                    for y in range(shape.yMin() // size, shape.yMax() // size + 1):
                        tiles.add((x, y))
    return sorted(tiles)


def check(database, path, tiles, dbu):
    """The router's own checker (drt::check_drc) on a written database, in a session of its own (in a
    session that has routed, it reads the router's design from that route and reports nothing), on the
    given tiles only: over the whole slice it took 2 min and 26 GB, a tile takes seconds"""
    env = os.environ
    size = CHECK_TILE_UM * dbu
    script = f"{path}.tcl"
    with open(script, "w") as file:
        file.write(f"read_db {database}\n"
                   f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']} "
                   f"-clock {env['MIN_CLOCK_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}\n")
        for index, (x, y) in enumerate(tiles):
            box = f"{x * size - dbu} {y * size - dbu} {(x + 1) * size + dbu} {(y + 1) * size + dbu}"
            file.write(f"drt::check_drc -box {{{box}}} -output_file {path}.{index}\n")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(thread_count()), "-log",
                    f"{path}.log", script], check=True, stdout=subprocess.DEVNULL)
    found = {}
    for index in range(len(tiles)):
        with open(f"{path}.{index}") as file:
            text = file.read()
        os.remove(f"{path}.{index}")
        for entry in text.split("violation type:")[1:]:
            found.setdefault(entry.strip(), None)
    with open(path, "w") as file:
        file.write("".join(f"violation type: {entry}\n" for entry in found))
    return violation_nets(path)


def route_session(database, routed, changed_names, output, report, iterations, drc_step, method, fill_prefix):
    """One detailed route in a session of its own (this file run as a script): every net outside ROUTED
    held, then antennas, filler and supplies, and the database written. Returns the router's time (s) and
    the nets outside CHANGED whose wires differ from DATABASE's."""
    nets = f"{output}.nets.json"
    with open(nets, "w") as file:
        json.dump({"routed": sorted(routed), "changed": sorted(changed_names)}, file)
    session = dict(os.environ, ECO_ROUTE_INPUT=database, ECO_ROUTE_NETS=nets, ECO_ROUTE_OUTPUT=output,
                   ECO_ROUTE_REPORT=report, ECO_ROUTE_ITERATIONS=str(iterations), ECO_ROUTE_STEP=str(drc_step),
                   ECO_ROUTE_METHOD=method, ECO_ROUTE_FILL_PREFIX=fill_prefix)
    with open(f"{output}.log", "w") as log:
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", "-threads", str(thread_count()),
                        os.path.abspath(__file__)], check=True, stdout=log, stderr=subprocess.STDOUT, env=session)
    with open(f"{output}.result.json") as file:
        result = json.load(file)
    return result["seconds"], result["rerouted"], [tuple(tile) for tile in result["tiles"]]


def route(tcl, block, mode, changed_names, iterations, drc_report, drc_step=0, near_distance=0.0, method="special",
          around="guides", check_rounds=0, held_iterations=None, fill_prefix="ECO_FILL_", fallback=True):
    """Detailed route of a round. Returns the router's time (s), the names of the nets, other than the
    changed ones, whose wires differ afterwards, and the routed database's path where the routing ran in
    sessions of its own (None where it ran in this session, whose block then holds it).

    With held nets and check_rounds > 0, each route runs in a session of its own from the database as the
    round left it (a second route in one session reads the router's design from the first), and the
    router's own checker then reads the routed block with every net regular again. A violation that names
    a routed net (changed, or routed with them) and a held one, there or in the router's last report,
    makes the held nets that it names routed nets of the next route, until no violation names a routed
    net or check_rounds routes have run. The router does not hold its patches to the corner spacing rule
    against special wires, and cannot move a held wire off a new cell's pins; with both nets regular it
    does both. The checker also reports violations between untouched wires that the sign-off command
    passes (258 on 1.0's routed slice), which name no routed net and are left alone. The last routed
    database is the round's, filled and with its supplies connected. Where violations that name a routed
    net are left after the last route, or a route session fails, every net is routed again in this
    session instead (fallback), or the stage stops."""
    signal_nets = [net for net in block.getNets() if not net.isSpecial()]
    started = time.time()
    step = f"-drc_report_iter_step {drc_step} " if drc_step else ""
    if mode == "changed" and check_rounds > 0:
        near = near_nets(block, signal_nets, changed_names, near_distance, around) if near_distance > 0 else set()
        supplies = {net.getName() for net in block.getNets() if net.isSpecial()}
        database = f"{drc_report}.pre_route.odb"
        odb.write_db(block.getDb(), database)
        routed = set(changed_names) | near
        touching = ["no route ran"]
        try:
            for attempt in range(check_rounds):
                output = f"{drc_report}.{attempt + 1}.odb"
                report = drc_report if attempt == 0 else f"{drc_report}.{attempt + 1}"
                passes = held_iterations if held_iterations and attempt < check_rounds - 1 else iterations
                seconds, rerouted, tiles = route_session(database, routed, changed_names, output, report, passes,
                                                         drc_step, method, fill_prefix)
                marked = violation_nets(report) + check(output, f"{report}.check", tiles,
                                                        block.getDbUnitsPerMicron())
                touching = [nets for nets in marked if nets & routed]
                victims = set().union(*touching) - routed - supplies if touching else set()
                print(f"ECO: route {attempt + 1} ({seconds:.0f} s, {len(routed)} nets routed, {len(tiles)} tiles "
                      f"checked): {len(touching)} violations name a routed net ({len(marked)} in all), "
                      f"{len(victims)} held nets in them")
                if not touching or not victims:
                    break
                routed |= victims
        except (subprocess.CalledProcessError, OSError, RuntimeError) as error:
            print(f"ECO: a route or check session failed: {error}")
            touching = ["a route or check session failed"]
        if not touching:
            seconds = time.time() - started
            print(f"ECO: detailed route {seconds:.0f} s in {attempt + 1} sessions, {len(changed_names)} changed "
                  f"nets, {len(rerouted)} other nets with changed wires")
            return seconds, rerouted, output
        print(f"ECO: {len(touching)} violations that name a routed net are left after the held routes")
        if not fallback:
            raise RuntimeError("the held routes left violations on the routed nets")
        print("ECO: every net is routed again in this session")
        mode = "all"
    before = {net.getName(): wire_content(net) for net in signal_nets}
    held = []
    if mode == "all":
        for net in signal_nets:
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
    elif mode == "changed":
        near = near_nets(block, signal_nets, changed_names, near_distance, around) if near_distance > 0 else set()
        if near:
            print(f"ECO: {len(near)} nets within {near_distance} um of the changed nets' {around} are routed with them")
        held = hold([net for net in signal_nets if net.getName() not in changed_names and net.getName() not in near],
                    method)
    else:
        raise RuntimeError(f"ECO_REROUTE is {mode}, not all or changed")
    tcl(f"detailed_route -droute_end_iter {iterations} {step}-output_drc {drc_report} -verbose 1")
    release(held)
    seconds = time.time() - started
    rerouted = [name for name, content in before.items()
                if name not in changed_names and wire_content(block.findNet(name)) != content]
    print(f"ECO: detailed route {seconds:.0f} s, {len(changed_names)} changed nets, "
          f"{len(rerouted)} other nets with changed wires")
    return seconds, rerouted, None


# One route in a session of its own (route_session above)
if __name__ == "__main__":
    from openroad import Design, Tech

    env = os.environ
    tech = Tech()
    design = Design(tech)
    design.readDb(env["ECO_ROUTE_INPUT"])
    block = design.getBlock()

    def tcl(command):
        if design.evalTclString(f"catch {{{command}}} route_result") != "0":
            raise RuntimeError(f"{command.split()[0]} failed: {design.evalTclString('set route_result')}")
        return design.evalTclString("set route_result")

    tcl(f"set_thread_count {thread_count()}")
    tcl(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']} "
        f"-clock {env['MIN_CLOCK_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
    with open(env["ECO_ROUTE_NETS"]) as file:
        nets = json.load(file)
    routed, changed = set(nets["routed"]), set(nets["changed"])
    signal_nets = [net for net in block.getNets() if not net.isSpecial()]
    before = {net.getName(): wire_content(net) for net in signal_nets}
    held = hold([net for net in signal_nets if net.getName() not in routed], env["ECO_ROUTE_METHOD"])
    step = int(env["ECO_ROUTE_STEP"])
    started = time.time()
    tcl(f"detailed_route -droute_end_iter {env['ECO_ROUTE_ITERATIONS']} "
        + (f"-drc_report_iter_step {step} " if step else "") + f"-output_drc {env['ECO_ROUTE_REPORT']} -verbose 1")
    seconds = time.time() - started
    release(held)
    output = env["ECO_ROUTE_OUTPUT"]
    tcl(f"check_antennas -report_file {output}.antenna.rpt")
    # Filler alone, which has no shapes beside the rails: decap in a routed gap can break spacing to the
    # new wires
    tcl(f"filler_placement -prefix {env['ECO_ROUTE_FILL_PREFIX']} {{{env['FILL_CELLS']}}}")
    tcl("global_connect")
    tcl("check_placement -verbose")
    rerouted = [name for name, content in before.items()
                if name not in changed and wire_content(block.findNet(name)) != content]
    odb.write_db(block.getDb(), output)
    with open(f"{output}.result.json", "w") as file:
        json.dump({"seconds": seconds, "rerouted": rerouted, "tiles": routed_tiles(block, routed)}, file)
    print(f"ECO: route session {seconds:.0f} s, {len(routed)} nets routed, {len(rerouted)} other nets with changed wires")
