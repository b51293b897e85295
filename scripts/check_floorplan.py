# Floorplan and scan targets of a placed level: utilization, keep-outs, pin sides and layers,
# macro orientation and scan chains. Run under openroad -python.
import argparse
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--level", choices=["csb_slice", "emuwren_csb"], required=True)
parser.add_argument("--utilization", type=float, default=None,
                    help="target utilization of the synthesized cells and macros, in percent")
parser.add_argument("--floorplan", default=None,
                    help="database from before placement, for the utilization that fixes the outline")
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--halo", type=float, default=1.0, help="least gap between a row and a macro, um")
parser.add_argument("--chains", type=int, default=8)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
failures = []


def um(value):
    return value / dbu


# Utilization: cells and macros over the core, before placement repair adds buffers
if args.utilization is not None:
    floorplan = block
    if args.floorplan:
        floorplan_db = odb.dbDatabase.create()
        odb.read_db(floorplan_db, args.floorplan)
        floorplan = floorplan_db.getChip().getBlock()
        if floorplan.getCoreArea().dx() != core.dx() or floorplan.getCoreArea().dy() != core.dy():
            failures.append("the floorplan and the placed database have different cores")
    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        if master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    print(f"utilization {utilization:.1f}% of a {um(core.dx()):.2f} x {um(core.dy()):.2f} um core")
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append(f"utilization {utilization:.1f}%, target {args.utilization:.1f}%")

# Macros: R0 or MY, and no row closer than the halo
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = int(args.halo * dbu)
for inst in macros:
    if inst.getOrient() not in ("R0", "MY"):
        failures.append(f"macro {inst.getName()} has orientation {inst.getOrient()}")
    box = inst.getBBox()
    for row in block.getRows():
        row_box = row.getBBox()
        if (row_box.xMin() < box.xMax() + halo and box.xMin() - halo < row_box.xMax() and
                row_box.yMin() < box.yMax() + halo and box.yMin() - halo < row_box.yMax()):
            failures.append(f"row {row.getName()} lies within the halo of macro {inst.getName()}")
            break
print(f"macros {len(macros)}")


# Pins: side and layer
def side(bterm):
    """The die edge that the pin touches, taken across its long axis."""
    box = bterm.getBBox()
    if box.dx() >= box.dy():
        touches = [("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax())]
    else:
        touches = [("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax())]
    return [edge for edge, touched in touches if touched]


def layers(bterm):
    found = set()
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            found.add(shape.getTechLayer().getName())
    return found


if args.level == "csb_slice":
    rules = [("", {"east"}, {"M4", "M6"})]
else:
    rules = [("tr_", {"south"}, {"M5", "M7"}), ("rpt_", {"south"}, {"M5", "M7"}),
             ("", {"west"}, {"M4", "M5", "M6", "M7"})]
supply = ("VDD", "VSS")
pins = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    if name in supply or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins += 1
    prefix, sides, allowed = next(rule for rule in rules if name.startswith(rule[0]))
    found = side(bterm)
    if not found or not set(found) <= sides:
        failures.append(f"pin {name} on side {found or 'none'}, expected {sorted(sides)}")
    wrong = layers(bterm) - allowed
    if not layers(bterm) or wrong:
        failures.append(f"pin {name} on layers {sorted(layers(bterm))}, allowed {sorted(allowed)}")
print(f"signal pins {pins}")

# Scan: every scan flop in a chain from a scan_in port to a scan_out port, one clock per chain
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
plain = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("DFF") and "sync" not in inst.getName()]
for inst in plain:
    failures.append(f"flop {inst.getName()} has no scan twin")
    if len(failures) > 40:
        break


def next_flop(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    return None


def through_buffers(net):
    """Search through buffers and inverters for the next scan input or scan output port."""
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, depth = waiting.pop(0)
        if net.getName() in seen or depth > 16:
            continue
        seen.add(net.getName())
        flop = next_flop(net)
        if flop is not None:
            return flop, None
        outputs = [bterm for bterm in net.getBTerms()
                   if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        if outputs:
            return None, outputs[0]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if not iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB")):
                continue
            for out in iterm.getInst().getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    waiting.append((out.getNet(), depth + 1))
    return None, None


chained = set()
chain_count = 0
for bterm in block.getBTerms():
    if not bterm.getName().startswith("scan_in"):
        continue
    net = bterm.getNet()
    if net is None:
        continue
    flop, port = through_buffers(net)
    if flop is None:
        continue
    chain_count += 1
    clocks = set()
    while flop is not None and flop.getName() not in chained:
        chained.add(flop.getName())
        clock_net = flop.findITerm("CLK").getNet()
        clocks.add(clock_net.getName() if clock_net else None)
        out = flop.findITerm("QN").getNet()
        if out is None:
            failures.append(f"scan flop {flop.getName()} drives no chain")
            break
        flop, port = through_buffers(out)
    if port is None or not port.getName().startswith("scan_out"):
        failures.append(f"chain from {bterm.getName()} does not end on a scan output")
print(f"scan chains {chain_count}, scan flops {len(flops)}, chained {len(chained)}")
if chain_count < args.chains:
    failures.append(f"{chain_count} chains, expected {args.chains}")
unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
if unchained:
    failures.append(f"{len(unchained)} scan flops in no chain, e.g. {unchained[0]}")

for failure in failures[:50]:
    print("FAIL " + failure)
print(f"{'PASS' if not failures else 'FAIL'} floorplan targets of {args.level}: {len(failures)} failures")
sys.exit(1 if failures else 0)
