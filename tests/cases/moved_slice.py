# Bad input for check_top_floorplan.py: a copy of the placed top with u_slice0 moved 1 um south,
# which widens the plain channel under u_slice2 past 12 um. Run under openroad -python.
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

inst = block.findInst("u_slice0")
x, y = inst.getLocation()
inst.setPlacementStatus("PLACED")
inst.setLocation(x, y - block.getDbUnitsPerMicron())
print(f"u_slice0 moved from y {y} to {y - block.getDbUnitsPerMicron()}")

odb.write_db(block.getDataBase(), target)
