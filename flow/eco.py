# Hold ECO on the routed database, in rounds, each followed by extraction and timing
import os
import subprocess
import sys

import odb
from openroad import Design, Tech, thread_count

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_route  # noqa: E402

env = os.environ
stage_dir = env["STAGE_DIR"]
margin = float(env["ECO_HOLD_MARGIN"])
rounds = int(env.get("ECO_ROUNDS", "3"))
# What a round reroutes (flow/eco_route.py): "all" signal nets in their guides, or only the "changed" nets,
# with every other net's wires held exactly. In "changed" the parasitics come from a session of their own
# on the written database, because extraction in this session drops the router's patches from the wires
# that are kept.
reroute = env.get("ECO_REROUTE", "all")
if reroute not in ("all", "changed"):
    raise SystemExit(f"ECO_REROUTE is {reroute}, not all or changed")
drc_step = int(env.get("ECO_DRC_REPORT_STEP", "0"))
hold_method = env.get("ECO_HOLD_METHOD", "special")
near_distance = float(env.get("ECO_NEAR_DISTANCE", "0"))
near_around = env.get("ECO_NEAR_AROUND", "guides")
check_rounds = int(env.get("ECO_CHECK_ROUNDS", "0"))
held_iterations = int(env.get("ECO_HELD_ITERATIONS", "0")) or None
# The database as the round leaves it for its detailed route, with the changed nets' names, for a later
# run of the routing alone (scripts/eco_route_probe.py)
save_pre_route = env.get("ECO_SAVE_PRE_ROUTE", "0") == "1"

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    """Run a command that has no Python binding. evalTclString drops Tcl errors, so they are caught here."""
    if design.evalTclString(f"catch {{{command}}} eco_result") != "0":
        raise RuntimeError(f"{command.split()[0]} failed: {design.evalTclString('set eco_result')}")
    return design.evalTclString("set eco_result")


# The Tcl side does not see the session's thread count
tcl(f"set_thread_count {thread_count()}")

# Corners and constraints
tcl("define_corners slow fast")
for lib in env["LIBS"].split():
    tcl(f"read_liberty -corner slow {lib}")
for lib in env["FAST_CORNER_LIBS"].split():
    tcl(f"read_liberty -corner fast {lib}")
tcl(f"source {env['SET_RC_TCL']}")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {env['SDC_FILE']}")

routing_layers = f"{env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}"
tcl(f"set_routing_layers -signal {routing_layers} -clock {env['MIN_CLOCK_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
tcl(f"set_global_routing_layer_adjustment {routing_layers} {env['ROUTING_ADJUSTMENT']}")


# Extraction for both corners, of the database in this session or of a written one in a session of its own
def extract(name, database=None):
    spef = f"{stage_dir}/{name}.spef"
    if database is None:
        tcl(f"extract_parasitics -ext_model_file {env['RCX_RULES']}")
        tcl(f"write_spef {spef}")
    else:
        script = f"{stage_dir}/{name}_extract.tcl"
        with open(script, "w") as file:
            file.write(f"read_db {database}\nextract_parasitics -ext_model_file {env['RCX_RULES']}\nwrite_spef {spef}\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(thread_count()),
                        "-log", f"{stage_dir}/{name}_extract.log", script], check=True, stdout=subprocess.DEVNULL)
    tcl(f"read_spef -corner slow {spef}")
    tcl(f"read_spef -corner fast {spef}")


# Worst setup and hold slack of each corner, in ps
def worst_slacks(title):
    slacks = {}
    for corner in ("slow", "fast"):
        for side in ("max", "min"):
            slacks[corner, side] = 1e12 * float(tcl(f"sta::worst_slack_scene [sta::find_scene {corner}] {side}"))
        print(f"ECO: {title} {corner}: setup WNS {slacks[corner, 'max']:.1f}, hold WNS {slacks[corner, 'min']:.1f} ps")
    return slacks


# Endpoints below the hold margin at either corner, worst slack first. The path ends are read out in
# the same command that finds them, since any later timing query frees them.
def hold_misses():
    found = {}
    for corner in ("slow", "fast"):
        ends = tcl(
            f"join [lmap path [find_timing_paths -path_delay min -corner {corner} -slack_max {margin} "
            "-group_path_count 100000 -endpoint_path_count 1] "
            "{format {%s %.3f} [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]}] \\n"
        )
        for line in ends.splitlines():
            name, slack = line.rsplit(" ", 1)
            if name not in found or float(slack) < found[name][0]:
                found[name] = (float(slack), corner)
    return sorted(found.items(), key=lambda item: item[1][0])


# Pins of every signal net
def net_pins():
    pins = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        names = {f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms()}
        names.update(term.getName() for term in net.getBTerms())
        pins[net.getName()] = names
    return pins


fill_masters = set(env["DECAP_CELLS"].split() + env["FILL_CELLS"].split())
buffer_master = db.findMaster(env["ECO_HOLD_BUFFER"])
buffer_width = buffer_master.getWidth()
row_height = buffer_master.getHeight()
site_width = block.getRows()[0].getSite().getWidth()


# Fill instances by row, in order of x
def fill_by_row():
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in fill_masters:
            box = inst.getBBox()
            rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
    for row in rows.values():
        row.sort(key=lambda fill: fill[0])
    return rows


# Make room for a buffer next to a load pin: the nearest run of abutting fill wide enough for the
# buffer gives its site, and the fill over that site and one site either side is removed
def clear_site(rows, x, y):
    best = None
    for row_y, fills in rows.items():
        if abs(row_y - y) > 8 * row_height:
            continue
        start = 0
        while start < len(fills):
            end = start
            while end + 1 < len(fills) and fills[end + 1][0] == fills[end][1]:
                end += 1
            run_start, run_end = fills[start][0], fills[end][1]
            if run_end - run_start >= buffer_width:
                site_x = min(max(x, run_start), run_end - buffer_width)
                distance = abs(site_x - x) + abs(row_y - y)
                if best is None or distance < best[0]:
                    best = (distance, site_x, row_y)
            start = end + 1
    if best is None:
        return None
    distance, site_x, row_y = best
    kept = []
    for fill in rows[row_y]:
        if fill[1] > site_x - site_width and fill[0] < site_x + buffer_width + site_width:
            odb.dbInst.destroy(fill[2])
        else:
            kept.append(fill)
    rows[row_y] = kept
    return site_x, row_y


def destroy_wires(nets):
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())


# Hold slack of every endpoint within a bound at either corner, for how far untouched ones move
def endpoint_slacks(bound):
    found = {}
    for corner in ("slow", "fast"):
        ends = tcl(
            f"join [lmap path [find_timing_paths -path_delay min -corner {corner} -slack_max {bound} "
            "-group_path_count 100000 -endpoint_path_count 1] "
            "{format {%s %.3f} [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]}] \\n"
        )
        for line in ends.splitlines():
            name, slack = line.rsplit(" ", 1)
            found[name, corner] = float(slack)
    return found


def figures(slacks):
    return " ".join(f"{slacks[corner, side]:.1f}" for corner in ("slow", "fast") for side in ("max", "min"))


# The database is written before every extraction, which drops the router's patches: first as it was
# read, then after each round's routing. The last one written becomes the stage's output at the end.
partial = env["OUTPUT_DB"] + ".part"
odb.write_db(db, partial)

summary = open(f"{stage_dir}/eco_rounds.txt", "w")
summary.write(
    "round targets buffers changed_nets | before: setup_slow hold_slow setup_fast hold_fast "
    "| after: setup_slow hold_slow setup_fast hold_fast (ps)\n"
)

extract("eco_0", env["INPUT_DB"] if reroute == "changed" else None)
before = worst_slacks("routed, before the ECO")
misses = hold_misses()
# Endpoints within this bound of hold are followed through the rounds
track_bound = float(env.get("ECO_TRACK_BOUND", "30"))
tracked = endpoint_slacks(track_bound)
targeted = set()

for round_number in range(1, rounds + 1):
    targets = []
    for name, (slack, corner) in misses:
        if "/" not in name:
            print(f"ECO: port {name} misses the hold margin and is left to the level above")
            continue
        setup = float(tcl(f"get_property [sta::find_pin {{{name}}}] slack_max"))
        if setup < 4 * margin:
            print(f"ECO: {name} left alone: hold slack {slack:.1f} ps at {corner}, setup slack {setup:.1f} ps "
                  "is too small for a buffer")
            continue
        print(f"ECO: {name} hold slack {slack:.1f} ps at {corner}, setup slack {setup:.1f} ps")
        targets.append(name)
    print(f"ECO: round {round_number}: {len(targets)} endpoints below the hold margin of {margin} ps")
    if not targets:
        summary.write(f"{round_number} 0 0 0 | {figures(before)} | {figures(before)}\n")
        break

    # Buffers on fill next to their loads
    tcl("global_route -start_incremental")
    pins_before = net_pins()
    old_insts = {inst.getName() for inst in block.getInsts()}
    rows = fill_by_row()
    for index, name in enumerate(targets):
        load = block.findInst(tcl(f"[[sta::sta_to_db_pin [sta::find_pin {{{name}}}]] getInst] getName"))
        x, y = load.getLocation()
        site = clear_site(rows, x, y)
        if site is None:
            raise RuntimeError(f"no fill near {name} to make room for a buffer")
        tcl(
            f"insert_buffer -buffer_cell {env['ECO_HOLD_BUFFER']} -load_pins [sta::find_pin {{{name}}}] "
            f"-location {{{site[0] / dbu} {site[1] / dbu}}} -buffer_name eco_hold_{round_number}_{index} "
            f"-net_name eco_hold_net_{round_number}_{index}"
        )
    buffers = [inst for inst in block.getInsts() if inst.getName() not in old_insts]

    targeted.update(targets)

    # Only the new buffers move
    locked = [inst for inst in block.getInsts() if inst.getName() in old_insts and inst.getPlacementStatus() == "PLACED"]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")

    # Reroute of the nets whose pins changed
    pins_after = net_pins()
    changed = [block.findNet(name) for name, pins in pins_after.items() if pins_before.get(name) != pins]
    print(f"ECO: round {round_number}: {len(buffers)} buffers, {len(changed)} nets changed: "
          + " ".join(net.getName() for net in changed))
    destroy_wires(changed)
    tcl(f"global_route -end_incremental -congestion_report_file {stage_dir}/congestion_eco_{round_number}.rpt")

    # In "all", every signal net loses its wires and is routed again in its guides, as after global
    # routing; in "changed" only the changed nets are routed (flow/eco_route.py). Kept wires handed to
    # the router as regular nets are rerouted by its first pass whatever is done before it: with them
    # on a database extracted in the same session, 370,158 violations stood after 30% of that pass on
    # the slice, 592,109 with the unchanged nets' guides set aside, and 533 after the pass with the
    # extraction in a session of its own (R4).
    if save_pre_route:
        eco_route.save(db, [net.getName() for net in changed], f"{stage_dir}/5_4_eco_{round_number}_pre_route")
    route_time, rerouted, routed_db = eco_route.route(
        tcl, block, reroute, {net.getName() for net in changed}, env["DETAIL_ROUTE_ITERATIONS"],
        f"{stage_dir}/5_4_eco_{round_number}_drc.rpt", drc_step, near_distance, hold_method, near_around,
        check_rounds, held_iterations, f"ECO{round_number}_FILL_")
    if routed_db is None:
        tcl(f"check_antennas -report_file {stage_dir}/antenna_eco_{round_number}.rpt")
        # Refill with filler alone, which has no shapes beside the rails, because decap in a routed gap
        # can break spacing to the new wires
        tcl(f"filler_placement -prefix ECO{round_number}_FILL_ {{{env['FILL_CELLS']}}}")
        tcl("global_connect")
        tcl("check_placement -verbose")
        odb.write_db(db, partial)
    else:
        # Routed in sessions of their own, which filled and connected it; this session keeps the same
        # netlist, and reads the routed database's parasitics below. A further round would need it read
        # here, so the rounds stop.
        os.replace(routed_db, partial)

    extract(f"eco_{round_number}", partial if reroute == "changed" else None)
    after = worst_slacks(f"round {round_number}, after the ECO")
    misses = hold_misses()
    summary.write(f"{round_number} {len(targets)} {len(buffers)} {len(changed)} | {figures(before)} | {figures(after)}\n")
    summary.write(f"{round_number} detailed route {route_time:.0f} s, other nets with changed wires {len(rerouted)}\n")
    summary.flush()
    before = after
    if routed_db is not None:
        break

# How far the endpoints that no round buffered moved, of those within the bound before
now = endpoint_slacks(track_bound + 50)
moves = {"slow": [], "fast": []}
for (name, corner), slack in tracked.items():
    if name in targeted:
        continue
    moved = now.get((name, corner))
    if moved is None:
        print(f"ECO: untouched endpoint {name} at {corner} went from {slack:.1f} ps to above {track_bound + 50} ps")
        continue
    moves[corner].append((moved - slack, name, slack, moved))
for corner, items in moves.items():
    if not items:
        continue
    items.sort()
    worst = min(items)
    under = [item for item in items if item[3] < margin]
    summary.write(f"untouched endpoints within {track_bound} ps at {corner}: {len(items)}, moved "
                  f"{items[0][0]:+.1f} to {items[-1][0]:+.1f} ps, {len(under)} under the margin of {margin} ps after\n")
    print(f"ECO: untouched at {corner}: worst move {worst[0]:+.1f} ps on {worst[1]} ({worst[2]:.1f} to {worst[3]:.1f})")

for name, (slack, corner) in misses:
    print(f"ECO: left below the margin: {name} hold slack {slack:.1f} ps at {corner}")
summary.close()

os.replace(partial, env["OUTPUT_DB"])
