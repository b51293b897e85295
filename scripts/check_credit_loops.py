#!/usr/bin/env python3
"""Measures the message channels' credit loops in the testbench's workload run and checks their causes."""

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
FIRST_BIN = 3
PHASES = ("full-rate", "random-line")
CAUSE = re.compile(r"^(throttle|queue_full_slice[0-3]|older_other_channel_slice[0-3]|sender"
                   r"|behind_(?:throttle|queue_full_slice[0-3]|older_other_channel_slice[0-3]))$")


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


def counts(text, pattern):
    match = re.search(pattern, text, re.MULTILINE)
    return [int(count) for count in match.group(1).split()] if match else None


# Every loop over four cycles must carry a cause that the bench stated. The bench writes, for each
# channel and phase, histograms of the checker's part, the sender's part and the whole loop, one line of
# causes for each loop length over four, and a total.
def check_causes(text, channel, phase, failures):
    prefix = f"channel {channel} {phase}"
    loops = counts(text, rf"^{prefix} loops by cycles 4 to 15:((?: \d+){{12}})$")
    checker = counts(text, rf"^{prefix} checker part by cycles 3 to 15:((?: \d+){{13}})$")
    sender = counts(text, rf"^{prefix} sender part by cycles 1 to 15:((?: \d+){{15}})$")
    total = re.search(rf"^{prefix} loops over four cycles: (\d+) of (\d+), (\d+) without a cause, "
                      r"table estimate at most (\d+) of (\d+)$", text, re.MULTILINE)
    if loops is None or checker is None or sender is None or total is None:
        failures.append(f"{prefix}: no loop figures with causes in the log")
        return
    print(f"{prefix}: checker part by cycles 3 to 15: {' '.join(map(str, checker))}")
    print(f"{prefix}: sender part by cycles 1 to 15: {' '.join(map(str, sender))}")
    print(f"{prefix}: loops by cycles 4 to 15: {' '.join(map(str, loops))}")
    if not sum(loops) == sum(checker) == sum(sender):
        failures.append(f"{prefix}: the loop, checker and sender histograms count different numbers of loops")

    over = 0
    uncaused = 0
    for length in range(5, 16):
        expected = loops[length - 4]
        match = re.search(rf"^{prefix} loops of {length} cycles: (\d+), causes: (.*)$", text, re.MULTILINE)
        if expected == 0:
            if match:
                failures.append(f"{prefix}: causes given for {length}-cycle loops that the histogram does not count")
            continue
        if not match:
            failures.append(f"{prefix}: {expected} loops of {length} cycles and no line of causes")
            continue
        causes = {}
        for item in match.group(2).split(", "):
            name, _, count = item.rpartition(" ")
            if not name or not count.isdigit():
                failures.append(f"{prefix}: cannot read cause '{item}' of the {length}-cycle loops")
                continue
            causes[name] = int(count)
        stated = sum(count for name, count in causes.items() if CAUSE.match(name))
        missing = sum(causes.values()) - stated
        if int(match.group(1)) != expected or sum(causes.values()) != expected:
            failures.append(f"{prefix}: {expected} loops of {length} cycles, causes given for {sum(causes.values())}")
        if missing:
            failures.append(f"{prefix}: {missing} loops of {length} cycles without a cause ("
                            + ", ".join(f"{name} {count}" for name, count in causes.items() if not CAUSE.match(name)) + ")")
        print(f"{prefix}: {expected} loops of {length} cycles, causes: {match.group(2)}")
        over += expected
        uncaused += missing

    if int(total.group(1)) != over or int(total.group(2)) != sum(loops) or int(total.group(3)) != uncaused:
        failures.append(f"{prefix}: the bench's total ({total.group(1)} over four, {total.group(3)} without a cause) "
                        f"disagrees with its lines ({over}, {uncaused})")
    print(f"{prefix}: {over} of {sum(loops)} loops over four cycles, {uncaused} without a cause, "
          f"table estimate at most {total.group(4)} of {total.group(5)}")


parser = argparse.ArgumentParser()
parser.add_argument("--log", help="read a saved log of the workload run instead of running it")
parser.add_argument("--max", type=int, default=CREDITS, help="longest loop allowed at full rate, in cycles")
parser.add_argument("--work", default="build/checks/credit_loops")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

log = Path(args.log) if args.log else bench_log(Path(args.work), args.jobs)
text = log.read_text()
failures = []
if not re.search(r"^BENCH PASS$", text, re.MULTILINE) or re.search(r"^BENCH FAIL", text, re.MULTILINE):
    failures.append("the workload run did not pass")

# At full rate the bench counts the cycles from a message to its credit pulse, and the sender can spend
# the credit one cycle after the pulse, so the loop is one cycle longer. The last bin holds every longer loop.
histograms = {int(channel): [int(count) for count in bins.split()] for channel, bins in FULL_RATE.findall(text)}
for channel in (0, 1):
    if channel not in histograms:
        failures.append(f"channel {channel}: no full-rate credit loop figures in {log}")
        continue
    loops = {FIRST_BIN + 1 + index: count for index, count in enumerate(histograms[channel]) if count}
    if not loops:
        failures.append(f"channel {channel}: no credit loop measured")
        continue
    longest = max(loops)
    print(f"channel {channel}: {sum(loops.values())} loops at full rate, longest {longest} cycles, by length "
          + ", ".join(f"{length}: {count}" for length, count in sorted(loops.items())))
    for length, count in sorted(loops.items()):
        if length > args.max:
            failures.append(f"channel {channel}: {count} of its loops take {length} cycles, at most {args.max} allowed")

# In both phases a loop over four cycles passes only with a cause
for phase in PHASES:
    for channel in (0, 1):
        check_causes(text, channel, phase, failures)

for failure in failures:
    print("FAIL " + failure)
print(f"{'PASS' if not failures else 'FAIL'} credit loops: at most {args.max} cycles at full rate, "
      f"every loop over four cycles with a cause, {len(failures)} failures")
sys.exit(1 if failures else 0)
