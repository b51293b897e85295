#!/usr/bin/env python3
"""Scan shift simulation of a placed level through every chain, on the netlist of its database."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
SRAM_MODELS = ["sim/fakeram_256x128.v", "sim/fakeregfile_128x64.v"]
PERIOD_NS = 10.0
SLICE_CHAINS = 8
MARGIN_CYCLES = 128

CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\d+) flops")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.MULTILINE)

# Netlist writer, run under openroad -python. A net that carries a port's name without being
# connected to that port would be printed as the port bit by write_verilog, shorting the two; the
# database is then faulty and the check stops.
WRITER = """
import sys
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
for net in list(block.getNets()):
    bterm = block.findBTerm(net.getName())
    if bterm is not None and bterm.getNet() is not None and bterm.getNet().getName() != net.getName():
        print(f"shorted net {net.getName()}: it carries the name of a port it does not drive")
        sys.exit(3)
design.evalTclString("write_verilog " + sys.argv[2])
"""


def run(command, log, directory=None):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=directory)
    if result.returncode != 0:
        sys.exit(f"ERROR {' '.join(map(str, command))} failed, see {log}")


def write_netlist(database, netlist, work):
    script = work / "write_netlist.py"
    script.write_text(WRITER)
    log = work / f"{netlist.stem}.write.log"
    netlist.unlink(missing_ok=True)
    with open(log, "w") as file:
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, database, netlist],
                       stdout=file, stderr=subprocess.STDOUT)
    shorted = [line for line in log.read_text().splitlines() if line.startswith("shorted net")]
    if shorted or not netlist.exists():
        sys.exit(f"FAIL {netlist.stem}: " + ("; ".join(shorted) or f"no netlist written, see {log}"))


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"ERROR no chains listed in {path}")
    return chains


def cell_models(netlists, work):
    """Kit models in every flavour that the netlists use, as run-time copies of the _R files."""
    flavours = set()
    for netlist in netlists:
        flavours.update(FLAVOUR.findall(netlist.read_text()))
    models = []
    for flavour in sorted(flavours):
        for source in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
            # Flop and latch outputs change 20 ps after the edge. With zero-delay models a clock
            # gate puts its flops a delta later than the ungated ones, and they would catch the new value.
            text = re.sub(r"^(\s*buf) (\((?:Q|QN), int_fwire_IQN?\);)", r"\1 #0.02 \2", text, flags=re.MULTILINE)
            target = work / "cells" / f"{source.stem}_{flavour}.v"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            models.append(target)
    return models


def module_ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module {module}\b", text, re.MULTILINE)
    end = text.index("endmodule", start.start())
    ports = []
    for direction, high, low, name in PORT.findall(text[start.start():end]):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def runs(generator, cycles):
    """Random bits in runs of 4 to 32 cycles. Every edge of the pattern ripples through the logic
    behind the whole chain, so runs keep the simulation short and still fix each bit's position."""
    bits = []
    while len(bits) < cycles:
        bits += [generator.randint(0, 1)] * generator.randint(4, 32)
    return bits[:cycles]


def testbench(module, ports, width, cycles, path):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clock = 1'b0;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  reg [{width - 1}:0] scan_in = {width}'d0;",
        f"  wire [{width - 1}:0] scan_out;",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {module} dut (",
    ]
    connections = []
    for direction, name, size in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            connections.append(f"    .{name}()")
        elif name.startswith("clk"):
            connections.append(f"    .{name}(clock)")
        elif name.startswith("rst") or name == "scan_en":
            connections.append(f"    .{name}({size}'b1)")
        else:
            connections.append(f"    .{name}({size}'d0)")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    log = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD_NS / 2} clock = 1'b1;",
        f"      #{PERIOD_NS / 4} $fwrite(log, \"%b\\n\", scan_out);",
        f"      #{PERIOD_NS / 4} clock = 1'b0;",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["csb_slice", "emuwren_csb"], required=True)
    parser.add_argument("--database", help="default build/LEVEL/3_place/3_place.odb")
    parser.add_argument("--chains", help="chain list of the flow, default build/LEVEL/3_place/scan_chains.txt")
    parser.add_argument("--slice-database", default="build/csb_slice/3_place/3_place.odb")
    parser.add_argument("--slice-chains", default="build/csb_slice/3_place/scan_chains.txt")
    parser.add_argument("--netlist", help="simulate this netlist of the level instead of writing one")
    parser.add_argument("--slice-netlist", help="simulate this slice netlist instead of writing one")
    parser.add_argument("--work", help="default build/checks/scan/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    database = Path(args.database or f"build/{args.level}/3_place/3_place.odb")
    work = Path(args.work or f"build/checks/scan/{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Expected chains
    listed = read_chains(args.chains or f"build/{args.level}/3_place/scan_chains.txt")
    expected = dict(listed)
    netlists = []
    if args.level == "emuwren_csb":
        slice_database = Path(args.slice_database)
        slice_listed = read_chains(args.slice_chains)
        slice_netlist = Path(args.slice_netlist) if args.slice_netlist else work / "csb_slice.v"
        if not args.slice_netlist:
            write_netlist(slice_database.resolve(), slice_netlist, work)
        netlists.append(slice_netlist.resolve())

    # Netlist of the level
    netlist = Path(args.netlist) if args.netlist else work / f"{args.level}.v"
    if not args.netlist:
        write_netlist(database.resolve(), netlist, work)
    netlists.append(netlist.resolve())

    # Slice chains at the top run through the slice instances that the netlist holds
    if args.level == "emuwren_csb":
        instances = sorted(set(re.findall(r"^\s*csb_slice\s+u_slice(\d+)\s*\(", netlist.read_text(), re.MULTILINE)))
        if not instances:
            sys.exit("ERROR the top netlist holds no csb_slice instance")
        for index in instances:
            for chain, (clock, length) in slice_listed.items():
                expected[SLICE_CHAINS * int(index) + chain] = (clock, length)

    ports = module_ports(netlist, args.level)
    width = next(size for direction, name, size in ports if name == "scan_in")
    if sorted(expected) != list(range(width)):
        sys.exit(f"ERROR chains listed for {sorted(expected)}, the level has {width} scan inputs")

    # Pattern and testbench
    cycles = max(length for clock, length in expected.values()) + MARGIN_CYCLES
    pattern = [[] for cycle in range(cycles)]
    for chain in range(width):
        for cycle, bit in enumerate(runs(random.Random(args.seed * 1000 + chain), cycles)):
            pattern[cycle].append(bit)
    (work / "pattern.txt").write_text(
        "".join("".join(str(row[chain]) for chain in reversed(range(width))) + "\n" for row in pattern))
    testbench(args.level, ports, width, cycles, work / "scan_shift_tb.v")

    # Compile and shift
    models = cell_models(netlists, work)
    sources = [work / "scan_shift_tb.v"] + netlists + [Path(path).resolve() for path in SRAM_MODELS] + models
    run(["iverilog", "-g2012", "-o", work / "scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
        work / "compile.log")
    compiled = time.time()
    run(["vvp", "-n", work / "scan_shift.vvp"], work / "simulate.log", work)
    shifted = time.time()
    samples = (work / "scan_out.txt").read_text().split()
    if len(samples) != cycles:
        sys.exit(f"ERROR {len(samples)} samples of scan_out, expected {cycles}")

    # The pattern bit driven before edge n leaves a chain of L flops after edge n + L - 1, inverted
    # once by every flop, because SDFH has only QN.
    failures = []
    total = 0
    for chain in range(width):
        clock, length = expected[chain]
        out = [sample[width - 1 - chain] for sample in samples]
        known = [cycle for cycle, bit in enumerate(out) if bit in "01"]
        if not known:
            failures.append(f"chain {chain}: scan_out stays unknown for {cycles} cycles, listed {length} flops")
            continue
        measured = known[0] + 1
        wrong = [cycle for cycle in range(known[0], cycles)
                 if out[cycle] != str(pattern[cycle - measured + 1][chain] ^ (measured % 2))]
        if wrong:
            failures.append(f"chain {chain}: after {measured} edges the pattern comes out wrong at "
                            f"{len(wrong)} of {cycles - known[0]} cycles, first at cycle {wrong[0]}")
            continue
        verdict = "ok" if measured == length else "FAIL"
        print(f"{verdict:4s} chain {chain:2d} {clock:8s} {measured:4d} flops shifted, {length:4d} listed")
        if measured != length:
            failures.append(f"chain {chain}: {measured} flops shifted, {length} listed")
        total += measured

    print(f"scan shift {args.level}: {width} chains, {total} flops, {cycles} cycles at {1000 / PERIOD_NS:.0f} MHz, "
          f"compile {compiled - started:.0f} s, simulation {shifted - compiled:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} scan_shift {args.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
