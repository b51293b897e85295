#!/usr/bin/env python3
"""Reads every flat timing report of every mode and corner and fails on a missing figure or negative slack."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="MODE_CORNER.rpt files")
args = parser.parse_args()

failures = []
print(f"{'report':36s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>9s} {'hold TNS':>9s}  (ps)")
for path in args.reports:
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"{path}: {error}")
        continue
    figures = dict(re.findall(r"^FLAT (\w+) (-?[\d.]+|INF|-INF)$", text, re.MULTILINE))
    missing = {"setup_wns", "hold_wns", "setup_tns", "hold_tns"} - figures.keys()
    if missing:
        failures.append(f"{path}: no {', '.join(sorted(missing))}")
        continue
    if re.search(r"^Error|\[ERROR", text, re.MULTILINE):
        failures.append(f"{path}: the timing session reported an error")
    print(f"{path:36s} {figures['setup_wns']:>10s} {figures['setup_tns']:>10s} "
          f"{figures['hold_wns']:>9s} {figures['hold_tns']:>9s}")
    for name in ("setup_wns", "hold_wns"):
        if float(figures[name]) < 0:
            failures.append(f"{path}: {name} {figures[name]} ps")

for failure in failures:
    print("FAIL " + failure)
print(f"{'PASS' if not failures else 'FAIL'} flat timing: {len(args.reports)} reports, {len(failures)} failures")
sys.exit(1 if failures else 0)
