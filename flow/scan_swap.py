# Swap every flop for its mux-D scan twin; the scan inputs are stitched after global placement
import os

import odb
from openroad import Design, Tech

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    tech.readLef(lef)
for lib in os.environ["LIBS"].split():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(os.environ["NETLIST"])
design.link(os.environ["DESIGN"])

db = tech.getDB()
block = design.getBlock()
scan_enable = block.findBTerm("scan_en").getNet()
twins = dict(pair.split(":") for pair in os.environ["SCAN_SWAP"].split())

# ASAP7 SDFH has only QN, like the DFFHQN it replaces, so the function is unchanged. A scan flop has
# no asynchronous reset, so the reset synchronizers (DFFASRHQN) keep their cells and stay unscanned.
swapped = 0
kept = {}
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if master.isBlock() or not design.isSequential(master):
        continue
    name = master.getName()
    kind, suffix = name.split("_", 1)
    if kind not in twins:
        kept[name] = kept.get(name, 0) + 1
        continue
    twin = db.findMaster(f"{twins[kind]}_{suffix}")
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    instance_name = inst.getName()
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, instance_name)
    for pin, net in nets.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

print(f"scan flops: {swapped}")
for name, count in sorted(kept.items()):
    print(f"flops left unscanned: {count} {name}")
odb.write_db(db, os.environ["OUTPUT_DB"])
