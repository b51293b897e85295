# Bad input for check_floorplan.py: a copy of the placed slice with one macro turned to R180,
# one pin moved to the north edge and one scan chain cut. Run under openroad -python.
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()

macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")

pin = block.findBTerm("m0_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
odb.dbBox.destroy(box)
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(pin, layer, x, die.yMax() - 100, x + 100, die.yMax())

flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
flop.findITerm("SI").disconnect()

odb.write_db(block.getDataBase(), target)
