# The detailed route of an ECO round alone, on the database that flow/eco.py or flow/eco_fix.py wrote
# before it (ECO_SAVE_PRE_ROUTE = 1), with flow/eco_route.py's settings from the environment:
#   INPUT_DB=.../5_4_eco_1_pre_route.odb CHANGES=.../5_4_eco_1_pre_route.json OUTPUT_DB=... STAGE_DIR=...
#   ECO_REROUTE=changed ECO_HOLD_METHOD=special openroad -python -exit -threads N scripts/eco_route_probe.py
# with MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER and DETAIL_ROUTE_ITERATIONS as the
# flow sets them (flow/settings.mk). It prints the router's time and how many other nets' wires changed.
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
seconds, rerouted, routed_db = eco_route.route(
    tcl, block, env.get("ECO_REROUTE", "changed"), changed, env["DETAIL_ROUTE_ITERATIONS"],
    f"{env['STAGE_DIR']}/drc.rpt", int(env.get("ECO_DRC_REPORT_STEP", "1")),
    float(env.get("ECO_NEAR_DISTANCE", "0")), env.get("ECO_HOLD_METHOD", "special"), env.get("ECO_NEAR_AROUND", "guides"),
    int(env.get("ECO_CHECK_ROUNDS", "0")), int(env.get("ECO_HELD_ITERATIONS", "0")) or None)
print(f"PROBE route {seconds:.0f} s, {len(changed)} changed nets, {len(rerouted)} other nets with changed wires")
if routed_db is None:
    odb.write_db(block.getDb(), env["OUTPUT_DB"])
else:
    os.replace(routed_db, env["OUTPUT_DB"])
