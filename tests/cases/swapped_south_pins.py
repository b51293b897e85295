#!/usr/bin/env python3
"""Bad input for check_top_floorplan.py: a copy of the south-edge order file with two pins swapped."""

import sys

source, target = sys.argv[1], sys.argv[2]
first, second = sys.argv[3:5] if len(sys.argv) > 4 else ("tr_m0_data[3]", "tr_m1_data[3]")
lines = open(source).read().splitlines()
names = [line.strip() for line in lines]
a, b = names.index(first), names.index(second)
lines[a], lines[b] = lines[b], lines[a]
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{first} and {second} swapped in {target}")
