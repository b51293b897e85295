# Sign-off fix round on the routed top: the slew and hold misses that the sign-off command reads on the
# slice views, in one round with its own margins (the top runs no hold ECO before it)
#
# It starts as flow/eco.py does (that file is hashed into the slice's stamps, so its code is repeated
# here rather than changed). Three kinds of repair go in before one detailed route (flow/eco_route.py):
# - a data pin whose slew at SS is over ECO_FIX_SLEW (ps) gets a chain of repeaters from its driver,
#   one every ECO_FIX_REPEATER_SPACING (um) or one halfway on a shorter net, along the L-shaped path that
#   keeps them nearer the rows. A slice's data pin counts too: the slice's views give each input pin the
#   limit of the slice's cells behind it, under which the slice was signed off.
#   Where every net is rerouted (ECO_FIX_REROUTE = all), a slice's data pin more than one repeater spacing
#   from its driver gets a chain whatever its slew: the reroute changes such a wire's slew by more than
#   any margin on it, since the slew read before it is that of the old route. In S10 no cell on the
#   register bus's write data bit 6 changed, and its slew at the north slices went from 172.9 to 316.3
#   ps; the scan input chains, with a repeater every 100 um, stayed under 220 ps. Where only the changed
#   nets are routed, every other wire and its slew stay as read;
# - a register clock pin (not a block's) whose slew at SS is over ECO_FIX_CLOCK_SLEW (ps) gets a clock buffer next to
#   it, so that the long leaf wire ends at a buffer input, which has no clock slew limit;
# - an endpoint under ECO_FIX_HOLD_SLOW (ps) at SS or ECO_FIX_HOLD_FAST at FF gets a hold buffer. The
#   margins are wider than the ECO's, because the reroute of every net moved hold on untouched
#   endpoints by up to 9 ps (T6), and a buffer moves its siblings on the same net. An endpoint of a path from an input port takes ECO_FIX_PORT_HOLD_FAST at
#   FF: port budgets count from a reference register at the mean clock arrival, which the sign-off
#   command picks with one corner loaded and this two-corner session picks otherwise; at FF sign-off's
#   reference was 12.4 ps earlier (315.9 against 328.3 ps), which takes 12.4 ps from the hold slack of
#   every clk_core input (S8).
#
# How the round routes is ECO_FIX_REROUTE's (flow/eco_route.py): "changed" routes only the nets whose pins
# changed and holds every other wire; its parasitics come from sessions of their own on the written
# databases, because extraction in this session drops the router's patches from the kept wires.
import math
import os
import subprocess
import sys

import odb
from openroad import Design, Tech, thread_count

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_route  # noqa: E402

env = os.environ
reroute = env.get("ECO_FIX_REROUTE", "all")
if reroute not in ("all", "changed"):
    raise SystemExit(f"ECO_FIX_REROUTE is {reroute}, not all or changed")
drc_step = int(env.get("ECO_DRC_REPORT_STEP", "0"))
hold_method = env.get("ECO_HOLD_METHOD", "special")
near_distance = float(env.get("ECO_NEAR_DISTANCE", "0"))
near_around = env.get("ECO_NEAR_AROUND", "guides")
check_rounds = int(env.get("ECO_FIX_CHECK_ROUNDS", "0"))
held_iterations = int(env.get("ECO_FIX_HELD_ITERATIONS", "0")) or None
# The database as the round leaves it for its detailed route, with the changed nets' names, for a later
# run of the routing alone (scripts/eco_route_probe.py)
save_pre_route = env.get("ECO_SAVE_PRE_ROUTE", "0") == "1"
stage_dir = env["STAGE_DIR"]
margin = max(float(env["ECO_FIX_HOLD_SLOW"]), float(env["ECO_FIX_HOLD_FAST"]))
corner_margin = {"slow": float(env["ECO_FIX_HOLD_SLOW"]), "fast": float(env["ECO_FIX_HOLD_FAST"])}
data_slew = float(env["ECO_FIX_SLEW"])
clock_slew = float(env["ECO_FIX_CLOCK_SLEW"])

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
            f"join [lmap path [find_timing_paths -path_delay min -corner {corner} -slack_max {corner_margin[corner]} "
            "-group_path_count 100000 -endpoint_path_count 1] "
            "{format {%s %.3f} [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]}] \\n"
        )
        for line in ends.splitlines():
            name, slack = line.rsplit(" ", 1)
            if name not in found or float(slack) < found[name][0]:
                found[name] = (float(slack), corner)
    return sorted(found.items(), key=lambda item: item[1][0])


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


# The nearest run of abutting fill wide enough for a cell: (distance, x, row y), or None. A hold buffer
# looks within eight rows of its pin; a repeater in any row, since its point may lie over a slice.
def nearest_site(rows, x, y, width, any_row=False):
    best = None
    for row_y, fills in rows.items():
        if not any_row and abs(row_y - y) > 8 * row_height:
            continue
        start = 0
        while start < len(fills):
            end = start
            while end + 1 < len(fills) and fills[end + 1][0] == fills[end][1]:
                end += 1
            run_start, run_end = fills[start][0], fills[end][1]
            if run_end - run_start >= width:
                site_x = min(max(x, run_start), run_end - width)
                distance = abs(site_x - x) + abs(row_y - y)
                if best is None or distance < best[0]:
                    best = (distance, site_x, row_y)
            start = end + 1
    return best


# Make room for a buffer next to a point: the nearest site, and the fill over it and one site either
# side is removed
def clear_site(rows, x, y, width=None, any_row=False):
    width = buffer_width if width is None else width
    best = nearest_site(rows, x, y, width, any_row)
    if best is None:
        return None
    distance, site_x, row_y = best
    kept = []
    for fill in rows[row_y]:
        if fill[1] > site_x - site_width and fill[0] < site_x + width + site_width:
            odb.dbInst.destroy(fill[2])
        else:
            kept.append(fill)
    rows[row_y] = kept
    return site_x, row_y


def destroy_wires(nets):
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())


def figures(slacks):
    return " ".join(f"{slacks[corner, side]:.1f}" for corner in ("slow", "fast") for side in ("max", "min"))


# Pins over a slew, read at the slow corner, where slews are largest: (name, slew in ps), worst first
def slews_over(pins_command, limit):
    found = tcl(
        f"join [lmap pin [{pins_command}] {{format {{%s %.3f}} [get_full_name $pin] "
        "[expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]}] \\n"
    )
    pins = []
    for line in found.splitlines():
        name, slew = line.rsplit(" ", 1)
        if float(slew) > limit:
            pins.append((name, float(slew)))
    return sorted(pins, key=lambda pin: -pin[1])


# Clock pins of blocks are left out: a buffer at a slice's clock pin would delay the whole slice against
# the tree, and the clock slew limit is at registers' clock pins
def register_clock_pins(pins):
    kept = []
    for name, slew in pins:
        inst = block.findInst(name.rsplit("/", 1)[0])
        if inst is not None and inst.getMaster().isBlock():
            print(f"ECO fix: slew {slew:.1f} ps at the block pin {name}, left to the block's own limits")
            continue
        kept.append((name, slew))
    return kept


# Data input pins of blocks whose driver is more than a distance away (Manhattan, in database units):
# (name, distance), farthest first. Clock pins are left to the tree; a pin driven only by a port has no
# driver in the top to chain from and is listed.
def block_pins_beyond(distance):
    found = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or term.getMTerm().getIoType() != "INPUT" or net.getSigType() != "SIGNAL":
                continue
            name = f"{inst.getName()}/{term.getMTerm().getName()}"
            if tcl(f"get_property [sta::find_pin {{{name}}}] is_clock") == "1":
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if not drivers:
                print(f"ECO fix: slice pin {name} has no driving cell in the top, left as it is")
                continue
            _, x, y = term.getAvgXY()
            _, dx, dy = drivers[0].getAvgXY()
            span = abs(x - dx) + abs(y - dy)
            if span > distance:
                found.append((name, span))
    return sorted(found, key=lambda pin: -pin[1])


def db_location(name):
    term = tcl(f"sta::sta_to_db_pin [sta::find_pin {{{name}}}]")
    return tcl(f"[{term} getInst] getName"), [int(value) for value in tcl(f"{term} getAvgXY").split()[1:]]


def driver_of(name):
    return tcl(f"get_full_name [lindex [get_pins -of_objects [get_nets -of_objects [get_pins {{{name}}}]] "
               "-filter {direction == output}] 0]")


def place_buffer(cell, rows, pins, x, y, name, net, any_row=False):
    pins = [pins] if isinstance(pins, str) else pins
    pin = " ".join(pins)
    master = db.findMaster(cell)
    if master is None:
        raise RuntimeError(f"no cell {cell}")
    site = clear_site(rows, x, y, master.getWidth(), any_row)
    if site is None:
        raise RuntimeError(f"no fill near ({x / dbu}, {y / dbu}) for {pin}")
    load_pins = " ".join(f"[sta::find_pin {{{load}}}]" for load in pins)
    tcl(f"insert_buffer -buffer_cell {cell} -load_pins [list {load_pins}] "
        f"-location {{{site[0] / dbu} {site[1] / dbu}}} -buffer_name {name} -net_name {net}")
    print(f"ECO fix: {name} ({cell}) at ({site[0] / dbu:.2f}, {site[1] / dbu:.2f}) for {pin}")


# Points for n repeaters on an L-shaped path from (dx, dy) to (x, y), evenly spaced, nearest the load
# first. Of the two L shapes, the one whose points lie nearer free sites is taken: across a slice a path
# has no rows under it, along the spine or a channel it has.
def repeater_points(rows, width, dx, dy, x, y, count):
    length = abs(x - dx) + abs(y - dy)
    best = None
    for corner in ((x, dy), (dx, y)):
        points = []
        for index in range(count, 0, -1):
            along = length * index / (count + 1)
            first = abs(corner[0] - dx) + abs(corner[1] - dy)
            if along <= first:
                start, end, part = (dx, dy), corner, along
            else:
                start, end, part = corner, (x, y), along - first
            span = abs(end[0] - start[0]) + abs(end[1] - start[1])
            fraction = part / span if span else 0
            points.append((int(start[0] + (end[0] - start[0]) * fraction), int(start[1] + (end[1] - start[1]) * fraction)))
        cost = sum(nearest_site(rows, px, py, width, True)[0] for px, py in points)
        if best is None or cost < best[0]:
            best = (cost, points)
    return best[1]


# The database is written before the extraction, which drops the router's patches, and again after the
# reroute; the last one written becomes the stage's output at the end.
partial = env["OUTPUT_DB"] + ".part"
odb.write_db(db, partial)
summary = open(f"{stage_dir}/eco_fix.txt", "w")

extract("fix_0", env["INPUT_DB"] if reroute == "changed" else None)
before = worst_slacks("routed, before the fix")
track_bound = float(env.get("ECO_TRACK_BOUND", "30"))
tracked = endpoint_slacks(track_bound)
data_pins = slews_over("get_pins -hierarchical -filter {direction == input}", data_slew)
clock_pins = register_clock_pins(slews_over("all_registers -clock_pins", clock_slew))
for name, slew in data_pins:
    print(f"ECO fix: data slew {slew:.1f} ps at {name}, over {data_slew} ps")
# Chains on long slice pins whatever their slew are for a reroute of every net only: with the other
# wires held, a net that no repair touches keeps its wire and its slew.
long_pins = block_pins_beyond(float(env["ECO_FIX_REPEATER_SPACING"]) * dbu) if reroute == "all" else []
chained = {name for name, _ in data_pins}
for name, span in long_pins:
    if name not in chained:
        slew = float(tcl(f"set pin [sta::find_pin {{{name}}}]; "
                         "expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}"))
        print(f"ECO fix: slice pin {name} {span / dbu:.1f} um from its driver, slew {slew:.1f} ps")
        data_pins.append((name, slew))
        chained.add(name)
for name, slew in clock_pins:
    print(f"ECO fix: clock slew {slew:.1f} ps at {name}, over {clock_slew} ps")

tcl("global_route -start_incremental")
pins_before = net_pins()
old_insts = {inst.getName() for inst in block.getInsts()}
rows = fill_by_row()

# Slew first, so that the hold targets see the clock buffers' delay
spacing = float(env["ECO_FIX_REPEATER_SPACING"]) * dbu
repeater = db.findMaster(env["ECO_FIX_SLEW_BUFFER"])
for index, (name, slew) in enumerate(data_pins):
    inst, (x, y) = db_location(name)
    _, (dx, dy) = db_location(driver_of(name))
    count = max(1, math.ceil((abs(x - dx) + abs(y - dy)) / spacing) - 1)
    print(f"ECO fix: {count} repeaters over {(abs(x - dx) + abs(y - dy)) / dbu:.1f} um for {name}")
    load = name
    for step, (px, py) in enumerate(repeater_points(rows, repeater.getWidth(), dx, dy, x, y, count)):
        buffer = f"eco_slew_{index}_{step}"
        place_buffer(env["ECO_FIX_SLEW_BUFFER"], rows, load, px, py, buffer, f"eco_slew_net_{index}_{step}", True)
        # insert_buffer appends a number to the name that it is given
        load = driver_of(load).rsplit("/", 1)[0] + "/A"
for index, (name, slew) in enumerate(clock_pins):
    inst, (x, y) = db_location(name)
    place_buffer(env["ECO_FIX_CLOCK_BUFFER"], rows, name, x, y, f"eco_clock_{index}", f"eco_clock_net_{index}")

misses = hold_misses()
# Input-port paths at FF with the wider port margin
port_margin = float(env["ECO_FIX_PORT_HOLD_FAST"])
ends = tcl(
    f"join [lmap path [find_timing_paths -path_delay min -corner fast -from [all_inputs] -slack_max {port_margin} "
    "-group_path_count 100000 -endpoint_path_count 1] "
    "{format {%s %.3f} [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]}] \\n"
)
known = {name for name, _ in misses}
for line in ends.splitlines():
    name, slack = line.rsplit(" ", 1)
    if name not in known:
        misses.append((name, (float(slack), "fast, from a port")))
        known.add(name)
# A register whose clock pin got a buffer above has its clock delayed by that buffer and the wire behind
# it, which the timing read before the reroute does not see in full: in V1 the scan input of the report
# merger's rp_credit[1] went from +23.3 ps, as read with the buffer in place, to -10.8 ps at FF behind its
# new clock buffer. Every data input of such a register under ECO_FIX_CLOCK_BUFFER_HOLD (ps) as read is a
# target, with a hold buffer in series for every 10 ps under it, at least two and at most four.
clock_buffered = {}
clock_buffer_hold = float(env["ECO_FIX_CLOCK_BUFFER_HOLD"])
for clock_pin, _ in clock_pins:
    term = tcl(f"sta::sta_to_db_pin [sta::find_pin {{{clock_pin}}}]")
    inst = block.findInst(tcl(f"[{term} getInst] getName"))
    inst_name = clock_pin.rsplit("/", 1)[0]
    inputs = [f"{inst_name}/{iterm.getMTerm().getName()}" for iterm in inst.getITerms()
              if iterm.getMTerm().getIoType() == "INPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    for name in inputs:
        if name == clock_pin or name.endswith("/SE"):
            continue
        slack = float(tcl(f"get_property [sta::find_pin {{{name}}}] slack_min"))
        print(f"ECO fix: {name} is behind a new clock buffer: hold slack {slack:.1f} ps")
        if slack >= clock_buffer_hold:
            continue
        clock_buffered[name] = min(4, max(2, math.ceil((clock_buffer_hold - slack) / 10)))
        if name not in known:
            misses.append((name, (slack, "behind a new clock buffer")))
            known.add(name)
targets = []
for name, (slack, corner) in misses:
    if "/" not in name:
        print(f"ECO fix: port {name} misses the hold margin and is left to the level above")
        continue
    setup = float(tcl(f"get_property [sta::find_pin {{{name}}}] slack_max"))
    if setup < 4 * margin:
        print(f"ECO fix: {name} left alone: hold slack {slack:.1f} ps at {corner}, setup slack {setup:.1f} ps")
        continue
    print(f"ECO fix: {name} hold slack {slack:.1f} ps at {corner}, setup slack {setup:.1f} ps")
    targets.append(name)
print(f"ECO fix: {len(targets)} endpoints under the hold margins {corner_margin}")
# A buffer before one load of a net takes that load off the net, so the net's other loads see less
# wire and capacitance and get faster: in S9 a load 12 ps above the margin fell to -2.0 ps so. Loads of
# the same net whose hold slack is within ECO_FIX_SIBLING_HOLD of the margin go behind the same buffer.
sibling_margin = margin + float(env["ECO_FIX_SIBLING_HOLD"])
covered = set()
groups = []
for name in targets:
    if name in covered:
        continue
    group = [name]
    loads = tcl(f"join [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins {{{name}}}]] "
                "-filter {direction == input}] {get_full_name $pin}] \\n").splitlines()
    for load in loads:
        if load == name or load in covered:
            continue
        if load in targets:
            group.append(load)
            continue
        hold = float(tcl(f"get_property [sta::find_pin {{{load}}}] slack_min"))
        setup = float(tcl(f"get_property [sta::find_pin {{{load}}}] slack_max"))
        if hold < sibling_margin and setup >= 4 * margin:
            print(f"ECO fix: {load} goes with {name}: hold slack {hold:.1f} ps on the same net")
            group.append(load)
    covered.update(group)
    groups.append(group)
# One buffer gives about 10 ps at FF. A group whose worst target is under ECO_FIX_HOLD_SERIES (ps) at either
# corner would stay under the FF margin behind one, so it gets a second in series before the first, as it
# got the ECO's buffer and then this round's when the top ran the ECO first; only where its setup slack
# covers them (4 times the margin for each buffer). A register behind a new clock buffer gets more (below).
series = float(env["ECO_FIX_HOLD_SERIES"])
target_slack = {name: slack for name, (slack, corner) in misses}
for index, group in enumerate(groups):
    inst, (x, y) = db_location(group[0])
    place_buffer(env["ECO_HOLD_BUFFER"], rows, group, x, y, f"eco_fix_hold_{index}", f"eco_fix_hold_net_{index}")
    worst = min(target_slack.get(name, margin) for name in group)
    count = max([clock_buffered.get(name, 1) for name in group] + [2 if worst < series else 1])
    if count > 1:
        setup = min(float(tcl(f"get_property [sta::find_pin {{{name}}}] slack_max")) for name in group)
        if setup >= 4 * count * margin:
            for step in range(1, count):
                first = driver_of(group[0]).rsplit("/", 1)[0] + "/A"
                print(f"ECO fix: hold buffer {step + 1} of {count} for {group[0]}: hold slack {worst:.1f} ps, "
                      f"setup slack {setup:.1f} ps")
                place_buffer(env["ECO_HOLD_BUFFER"], rows, first, x, y, f"eco_fix_hold{step + 1}_{index}",
                             f"eco_fix_hold{step + 1}_net_{index}")
        else:
            print(f"ECO fix: one hold buffer for {group[0]}: hold slack {worst:.1f} ps, setup slack {setup:.1f} ps")
buffers = [inst for inst in block.getInsts() if inst.getName() not in old_insts]
buffered = set(covered) | set(clock_buffered)

# Only the new buffers move
held = [inst for inst in block.getInsts() if inst.getName() in old_insts and inst.getPlacementStatus() == "PLACED"]
for inst in held:
    inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in held:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")

pins_after = net_pins()
changed = [name for name, pins in pins_after.items() if pins_before.get(name) != pins]
print(f"ECO fix: {len(buffers)} buffers, {len(changed)} nets changed")
if reroute == "changed":
    destroy_wires([block.findNet(name) for name in changed])
tcl(f"global_route -end_incremental -congestion_report_file {stage_dir}/congestion_fix.rpt")

if save_pre_route:
    eco_route.save(db, changed, f"{stage_dir}/5_5_fix_pre_route")
route_time, rerouted, routed_db = eco_route.route(
    tcl, block, reroute, set(changed), env["DETAIL_ROUTE_ITERATIONS"], f"{stage_dir}/5_5_fix_drc.rpt", drc_step,
    near_distance, hold_method, near_around, check_rounds, held_iterations, "FIX_FILL_")
if routed_db is None:
    tcl(f"check_antennas -report_file {stage_dir}/antenna_fix.rpt")
    tcl(f"filler_placement -prefix FIX_FILL_ {{{env['FILL_CELLS']}}}")
    tcl("global_connect")
    tcl("check_placement -verbose")
    odb.write_db(db, partial)
else:
    # Routed in sessions of their own, which filled and connected it; this session keeps the same netlist
    # and reads the routed database's parasitics below
    os.replace(routed_db, partial)

extract("fix_1", partial if reroute == "changed" else None)
after = worst_slacks("after the fix")
left = [(name, slack, corner) for name, (slack, corner) in hold_misses()]
data_left = slews_over("get_pins -hierarchical -filter {direction == input}", data_slew)
clock_left = register_clock_pins(slews_over("all_registers -clock_pins", clock_slew))
for name, slack, corner in left:
    print(f"ECO fix: left under the margin: {name} hold slack {slack:.1f} ps at {corner}")
for name, slew in data_left + clock_left:
    print(f"ECO fix: left over the slew: {name} {slew:.1f} ps")
summary.write("data_slews clock_slews hold_targets buffers changed_nets | before: setup_slow hold_slow setup_fast "
              "hold_fast | after: setup_slow hold_slow setup_fast hold_fast (ps) | left: hold slews\n")
summary.write(f"{len(data_pins)} {len(clock_pins)} {len(targets)} {len(buffers)} {len(changed)} | {figures(before)} "
              f"| {figures(after)} | {len(left)} {len(data_left) + len(clock_left)}\n")
summary.write(f"detailed route {route_time:.0f} s ({reroute}), other nets with changed wires {len(rerouted)}\n")

# How far the endpoints that got no hold buffer moved, of those within the bound before the round
now = endpoint_slacks(track_bound + 50)
for corner in ("slow", "fast"):
    items = []
    for (name, side), slack in tracked.items():
        if side != corner or name in buffered:
            continue
        moved = now.get((name, corner))
        if moved is None:
            print(f"ECO fix: untouched endpoint {name} at {corner} went from {slack:.1f} ps to above {track_bound + 50} ps")
            continue
        items.append((moved - slack, name, slack, moved))
    if not items:
        continue
    items.sort()
    under = [item for item in items if item[3] < corner_margin[corner]]
    summary.write(f"untouched endpoints within {track_bound} ps at {corner}: {len(items)}, moved {items[0][0]:+.1f} "
                  f"to {items[-1][0]:+.1f} ps, {len(under)} under the margin of {corner_margin[corner]} ps after\n")
    for move, name, slack, moved in items[:3] + items[-3:]:
        print(f"ECO fix: untouched at {corner}: {name} {slack:.1f} to {moved:.1f} ps ({move:+.1f})")
summary.close()
os.replace(partial, env["OUTPUT_DB"])
