#!/usr/bin/env python3
"""Share of SLVT cells in a mapped netlist, against the 35% limit of the requirements."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\\?[\w\[\]\.$/]+\s*\(", re.MULTILINE)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count(paths):
    flavours = {}
    for path in paths:
        text = open(path).read()
        for name, flavour in CELL.findall(text):
            if PHYSICAL.match(name):
                continue
            flavours[flavour] = flavours.get(flavour, 0) + 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    flavours = count(args.netlist)
    total = sum(flavours.values())
    if total == 0:
        print("FAIL vt_mix: no ASAP7 cells found in " + " ".join(args.netlist))
        return 1

    slvt_pct = 100.0 * flavours.get("SL", 0) / total
    for flavour in sorted(flavours):
        print(f"cells {flavour:4s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:5.1f}%")
    verdict = "PASS" if slvt_pct <= args.max_slvt_pct else "FAIL"
    print(f"{verdict} vt_mix: SLVT {slvt_pct:.1f}% of {total} cells (limit {args.max_slvt_pct:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
