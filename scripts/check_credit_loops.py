#!/usr/bin/env python3
"""Measures the message channels' credit loops in the testbench's full-rate workload run."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# The trace port grants five credits per channel, so a loop of five cycles still carries one message a cycle
CREDITS = 5

# Kit clock gate for simulation: a latch open while the clock is low, ANDed with the clock
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

FULL_RATE = re.compile(r"^channel (\d) full-rate credit loops by cycles 3 to 15:((?: \d+){13})$", re.MULTILINE)
RANDOM_LINES = re.compile(r"^channel (\d) credit loops by cycles 3 to 8:((?: \d+){6})$", re.MULTILINE)
FIRST_BIN = 3


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"FAIL credit loops: {command[0]} ended with status {result.returncode}, see {log}")


def bench_log(work, jobs):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    work.mkdir(parents=True, exist_ok=True)
    (work / "clock_gate.sv").write_text(CLOCK_GATE_MODEL)

    # Build as the sign-off bench does: Verilator with timing
    sources = [work / "clock_gate.sv"] + sorted(Path("sim").glob("*.v")) + design["files"] + bench["files"]
    run(["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"], "--Mdir", work / "obj", "-o", "bench",
         "-j", jobs, "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + sources, work / "build.log")

    # The workload run, at the core clock's period
    period = design["clocks"][0]["period_ns"]
    run([work / "obj" / "bench", "+test=workload", f"+period_ns={period}"], work / "workload.log")
    return work / "workload.log"


parser = argparse.ArgumentParser()
parser.add_argument("--log", help="read a saved log of the workload run instead of running it")
parser.add_argument("--max", type=int, default=CREDITS, help="longest loop allowed, in cycles")
parser.add_argument("--work", default="build/checks/credit_loops")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

log = Path(args.log) if args.log else bench_log(Path(args.work), args.jobs)
text = log.read_text()
failures = []
if not re.search(r"^BENCH PASS$", text, re.MULTILINE) or re.search(r"^BENCH FAIL", text, re.MULTILINE):
    failures.append("the workload run did not pass")

# The bench counts the cycles from a message to its credit pulse, and the sender can spend the credit
# one cycle after the pulse, so the loop is one cycle longer. The last bin holds every longer loop.
histograms = {int(channel): [int(count) for count in counts.split()] for channel, counts in FULL_RATE.findall(text)}
for channel in (0, 1):
    if channel not in histograms:
        failures.append(f"channel {channel}: no full-rate credit loop figures in {log}")
        continue
    counts = histograms[channel]
    loops = {FIRST_BIN + 1 + index: count for index, count in enumerate(counts) if count}
    if not loops:
        failures.append(f"channel {channel}: no credit loop measured")
        continue
    longest = max(loops)
    print(f"channel {channel}: {sum(loops.values())} loops at full rate, longest {longest} cycles, by length "
          + ", ".join(f"{length}: {count}" for length, count in sorted(loops.items())))
    for length, count in sorted(loops.items()):
        if length > args.max:
            failures.append(f"channel {channel}: {count} of its loops take {length} cycles, at most {args.max} allowed")

# With lines at random a message can wait for its slice's queue or for the channel 0 throttle, so these
# loops are shown and not judged
for channel, counts in RANDOM_LINES.findall(text):
    print(f"channel {channel}, lines at random: loops of 4 to 9 cycles {counts.strip()}")

for failure in failures:
    print("FAIL " + failure)
print(f"{'PASS' if not failures else 'FAIL'} credit loops: at most {args.max} cycles, {len(failures)} failures")
sys.exit(1 if failures else 0)
