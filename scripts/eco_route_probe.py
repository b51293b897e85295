# The detailed route of an ECO round alone, on the database that flow/eco.py or flow/eco_fix.py wrote
# before it (ECO_SAVE_PRE_ROUTE = 1), with flow/eco_route.py's settings from the environment:
#   INPUT_DB=.../5_4_eco_1_pre_route.odb CHANGES=.../5_4_eco_1_pre_route.json OUTPUT_DB=... STAGE_DIR=...
#   ECO_REROUTE=changed ECO_HOLD_METHOD=special openroad -python -exit -threads N scripts/eco_route_probe.py
# with MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER and DETAIL_ROUTE_ITERATIONS as the
# flow sets them (flow/settings.mk). It prints the router's time and how many other nets' wires changed.
# With CROSS_OLD_DB (the routed database before the round) the held nets whose wires or vias on
# CROSS_LAYERS (default M1 M2) cross a cell that the round added, moved or resized (0.05 um around it) are
# routed with the changed nets from the first route, in place of flow/eco_route.py's near sets; their names
# go to STAGE_DIR/cross.json (CROSS_ONLY=1 stops there). ECO_FALLBACK=0 stops where the flow would
# reroute every net, and ECO_FILL_PREFIX names the filler (the top's fix round: FIX_FILL_).
import json
import os
import sys

import odb
from openroad import Design, Tech, thread_count

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import eco_route  # noqa: E402

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["INPUT_DB"])
block = design.getBlock()


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} probe_result") != "0":
        raise RuntimeError(f"{command.split()[0]} failed: {design.evalTclString('set probe_result')}")
    return design.evalTclString("set probe_result")


tcl(f"set_thread_count {thread_count()}")
layers = f"{env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}"
tcl(f"set_routing_layers -signal {layers} -clock {env['MIN_CLOCK_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
with open(env["CHANGES"]) as file:
    changed = set(json.load(file)["changed"])


def crossing_nets(old_path, layers, bloat_um=0.05):
    """Names of the nets outside the changed ones whose wires or vias on the given layers cross a cell that
    is not in the old database, or has another master or place there (macros, filler and taps left out)"""
    old_db = odb.dbDatabase.create()
    odb.read_db(old_db, old_path)
    old = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()))
           for inst in old_db.getChip().getBlock().getInsts()}
    dbu = block.getDbUnitsPerMicron()
    bloat = int(bloat_um * dbu)
    grid = {}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        if old.get(inst.getName()) == (master.getName(), tuple(inst.getLocation())):
            continue
        cells += 1
        box = inst.getBBox()
        rect = (box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat)
        for x in range(rect[0] // dbu, rect[2] // dbu + 1):
            for y in range(rect[1] // dbu, rect[3] // dbu + 1):
                grid.setdefault((x, y), []).append(rect)
    found = set()
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        hit = False
        while not hit and paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while not hit and paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    on = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    on = {shape.getTechLayer().getName()}
                if not on & layers:
                    continue
                hit = any(shape.xMin() < rect[2] and shape.xMax() > rect[0] and shape.yMin() < rect[3]
                          and shape.yMax() > rect[1]
                          for x in range(shape.xMin() // dbu, shape.xMax() // dbu + 1)
                          for y in range(shape.yMin() // dbu, shape.yMax() // dbu + 1)
                          for rect in grid.get((x, y), ()))
        if hit:
            found.add(net.getName())
    print(f"PROBE {cells} added, moved or resized cells; {len(found)} held nets cross them on {sorted(layers)}")
    return found


near_distance = float(env.get("ECO_NEAR_DISTANCE", "0"))
if env.get("CROSS_OLD_DB"):
    crossing = crossing_nets(env["CROSS_OLD_DB"], set(env.get("CROSS_LAYERS", "M1 M2").split()))
    with open(f"{env['STAGE_DIR']}/cross.json", "w") as file:
        json.dump(sorted(crossing), file, indent=0)
    # route() reads its near set from near_nets(), called where the distance is over 0
    eco_route.near_nets = lambda *args, **kwargs: crossing
    near_distance = 1.0
    if env.get("CROSS_ONLY") == "1":
        sys.exit(0)
seconds, rerouted, routed_db = eco_route.route(
    tcl, block, env.get("ECO_REROUTE", "changed"), changed, env["DETAIL_ROUTE_ITERATIONS"],
    f"{env['STAGE_DIR']}/drc.rpt", int(env.get("ECO_DRC_REPORT_STEP", "1")),
    near_distance, env.get("ECO_HOLD_METHOD", "special"), env.get("ECO_NEAR_AROUND", "guides"),
    int(env.get("ECO_CHECK_ROUNDS", "0")), int(env.get("ECO_HELD_ITERATIONS", "0")) or None,
    env.get("ECO_FILL_PREFIX", "ECO_FILL_"), fallback=env.get("ECO_FALLBACK", "1") == "1")
print(f"PROBE route {seconds:.0f} s, {len(changed)} changed nets, {len(rerouted)} other nets with changed wires")
if routed_db is None:
    odb.write_db(block.getDb(), env["OUTPUT_DB"])
else:
    os.replace(routed_db, env["OUTPUT_DB"])
