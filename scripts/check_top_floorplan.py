# Plain channels between the slices and the south-edge pin order of the placed top. Run under
# openroad -python.
import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--south-pins", default="pins/emuwren_csb.south.txt")
parser.add_argument("--channel", type=float, default=12.0, help="widest plain channel between slices, um")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []


def um(value):
    return value / dbu


# Slices
slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "csb_slice"),
                key=lambda inst: inst.getName())
if len(slices) != 4:
    failures.append(f"{len(slices)} csb_slice instances, expected 4")

# A pair stacked one above the other leaves a plain channel between them. Slices side by side
# face each other across the spine, which holds the top logic, so its width is only reported.
for index, lower in enumerate(slices):
    for upper in slices[index + 1:]:
        a, b = lower.getBBox(), upper.getBBox()
        x_overlap = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
        y_overlap = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
        pair = f"{lower.getName()} and {upper.getName()}"
        if x_overlap > 0 and y_overlap > 0:
            failures.append(f"{pair} overlap")
        elif x_overlap > 0:
            width = um(-y_overlap)
            verdict = "ok" if width <= args.channel else "FAIL"
            print(f"{verdict:4s} plain channel between {pair}: {width:.3f} um")
            if width > args.channel:
                failures.append(f"plain channel between {pair} is {width:.3f} um, limit {args.channel:.1f} um")
        elif y_overlap > 0:
            print(f"     spine between {pair}: {um(-x_overlap):.3f} um")

# South edge, west to east
order = []
with open(args.south_pins) as file:
    for line in file:
        name = line.strip()
        if name and not name.startswith("#"):
            order.append(name)

south = []
for bterm in block.getBTerms():
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if boxes and min(box.yMin() for box in boxes) <= die.yMin():
        south.append((min(box.xMin() + box.xMax() for box in boxes), bterm.getName()))
placed = [name for x, name in sorted(south)]

missing = sorted(set(order) - set(placed))
extra = sorted(set(placed) - set(order))
if missing:
    failures.append(f"{len(missing)} pins of the order file are not on the south edge, first {missing[0]}")
if extra:
    failures.append(f"{len(extra)} south-edge pins are not in the order file, first {extra[0]}")
listed = [name for name in order if name in set(placed)]
on_edge = [name for name in placed if name in set(order)]
wrong = [position for position, (want, have) in enumerate(zip(listed, on_edge)) if want != have]
if wrong:
    position = wrong[0]
    failures.append(f"{len(wrong)} south-edge pins out of order, first at position {position}: "
                    f"{on_edge[position]} where the order file has {listed[position]}")
print(f"south edge: {len(placed)} pins, {len(order)} in the order file, {len(wrong)} out of order")

for failure in failures:
    print(f"FAIL {failure}")
print(f"{'FAIL' if failures else 'PASS'} top_floorplan")
sys.exit(1 if failures else 0)
