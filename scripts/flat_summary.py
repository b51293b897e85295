#!/usr/bin/env python3
"""Tabulates the flat timing reports of every mode and corner, and fails on a missing figure or negative slack."""

import argparse
import re
import sys
from pathlib import Path

SLACK_NAMES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
COUNT_NAMES = ["clock_pins", "unclocked_pins", "slew_violations", "tie_slew_pins", "capacitance_violations"]
GROUPS = ["all", "top", "u_slice0", "u_slice1", "u_slice2", "u_slice3"]
FIGURE = re.compile(r"^FLAT (\w+) (-?[\d.]+|INF|-INF)$", re.MULTILINE)
CLOCK = re.compile(r"^FLAT clock (\S+) (\S+) pins (\d+) min (-?[\d.]+) max (-?[\d.]+) mean (-?[\d.]+) skew (-?[\d.]+)$",
                   re.MULTILINE)
PORT = re.compile(r"^FLAT port (\S+) (max|min) (-?[\d.]+|none) \((\d+) pins\)$", re.MULTILINE)
VIOLATION = re.compile(r"^FLAT violation (slew|capacitance) (\S+) (-?[\d.]+)$", re.MULTILINE)
PORT_GROUPS = ["data", "report", "reset", "queue_credit", "release_count", "message", "register_bus", "scan"]
ERROR = re.compile(r"^Error|\[ERROR", re.MULTILINE)

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="MODE_CORNER.rpt files")
parser.add_argument("--clock", default="clk_core", help="clock that must reach the top and every slice instance")
args = parser.parse_args()

failures = []
slack_rows = []
clock_rows = []
port_rows = []
slew_rows = []
for path in args.reports:
    name = Path(path).stem
    try:
        text = Path(path).read_text()
    except OSError as error:
        failures.append(f"{name}: no report ({error.strerror})")
        continue
    if ERROR.search(text):
        failures.append(f"{name}: the timing session reported an error")

    # Slack
    figures = dict(FIGURE.findall(text))
    missing = [figure for figure in SLACK_NAMES + COUNT_NAMES if figure not in figures]
    if missing:
        failures.append(f"{name}: no {', '.join(missing)}")
    slack_rows.append([name] + [figures.get(figure, "-") for figure in SLACK_NAMES])
    for figure in ("setup_wns", "hold_wns"):
        if figure in figures and float(figures[figure]) < 0:
            failures.append(f"{name}: {figure} {figures[figure]} ps")
    for figure in ("slew_violations", "capacitance_violations"):
        if int(figures.get(figure, "0")) > 0:
            failures.append(f"{name}: {figures[figure]} {figure.replace('_', ' ')}")
    slew_rows.append([name] + [figures.get(figure, "-") for figure in
                               ("slew_violations", "tie_slew_pins", "capacitance_violations")])
    for section, pin, slack in VIOLATION.findall(text)[:5]:
        failures.append(f"{name}: max {section} at {pin}, slack {slack}")
    if int(figures.get("unclocked_pins", "0")) > 0:
        failures.append(f"{name}: {figures['unclocked_pins']} register clock pins see no clock")

    # Slack across each group of slice ports
    ports = {(group, side): slack for group, side, slack, _ in PORT.findall(text)}
    absent = [f"{group} {side}" for group in PORT_GROUPS for side in ("max", "min") if (group, side) not in ports]
    if absent:
        failures.append(f"{name}: no slice port slack for {', '.join(absent)}")
    for group in PORT_GROUPS:
        port_rows.append([name, group, ports.get((group, "max"), "-"), ports.get((group, "min"), "-")])

    # Clock arrival
    clocks = CLOCK.findall(text)
    if not clocks:
        failures.append(f"{name}: no clock report")
        continue
    reached = {(clock, group) for clock, group, *_ in clocks}
    absent = [group for group in GROUPS if (args.clock, group) not in reached]
    if absent:
        failures.append(f"{name}: no {args.clock} arrival for {', '.join(absent)}")
    for clock, group, *values in clocks:
        clock_rows.append([name, clock, group] + values)

print(f"{'report':12s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>10s} {'hold TNS':>11s}  (ps)")
for row in slack_rows:
    print(f"{row[0]:12s} {row[1]:>10s} {row[2]:>11s} {row[3]:>10s} {row[4]:>11s}")
print()
print(f"{'report':12s} {'clock':10s} {'instance':10s} {'pins':>6s} {'min':>8s} {'max':>8s} {'mean':>8s} {'skew':>7s}  "
      "(ps, clock arrival at the pin)")
for row in clock_rows:
    print(f"{row[0]:12s} {row[1]:10s} {row[2]:10s} {row[3]:>6s} {row[4]:>8s} {row[5]:>8s} {row[6]:>8s} {row[7]:>7s}")
print()

print(f"{'report':12s} {'slew':>6s} {'on tie nets':>12s} {'capacitance':>12s}  (pins over the Liberty limits)")
for row in slew_rows:
    print(f"{row[0]:12s} {row[1]:>6s} {row[2]:>12s} {row[3]:>12s}")
print()

print(f"{'report':12s} {'slice ports':14s} {'setup':>8s} {'hold':>8s}  (ps, worst over the four instances)")
for row in port_rows:
    print(f"{row[0]:12s} {row[1]:14s} {row[2]:>8s} {row[3]:>8s}")
print()

for failure in failures:
    print("FAIL " + failure)
print(f"{'PASS' if not failures else 'FAIL'} flat timing: {len(args.reports)} reports, {len(failures)} failures")
sys.exit(1 if failures else 0)
