#!/usr/bin/env python3
"""Bad input for scan_shift.py: a copy of a written netlist with one chain cut or two scan inputs swapped."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) \S+ \d+ flops, (\S+) to (\S+)$")


def scan_input(text, flop):
    """Span of the SI net of one flop instance in the netlist text."""
    name = re.escape(flop)
    header = re.search(rf"(?:\\{name} |\b{name})\s*\(", text)
    if header is None:
        sys.exit(f"flop {flop} is not in the netlist")
    end = text.index(");", header.end())
    connection = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end(), end)
    if connection is None:
        sys.exit(f"flop {flop} has no SI connection")
    return connection.span(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains", help="scan_chains.txt of the level")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--swap", action="store_true", help="swap the scan inputs of the chain's first and last flops")
args = parser.parse_args()

ends = None
for line in Path(args.chains).read_text().splitlines():
    match = CHAIN_LINE.match(line)
    if match and int(match.group(1)) == args.chain:
        ends = [name.replace("\\", "") for name in match.group(2, 3)]
if ends is None:
    sys.exit(f"chain {args.chain} is not listed in {args.chains}")

text = Path(args.netlist).read_text()
first, last = (scan_input(text, flop) for flop in ends)
if args.swap:
    edits = sorted([(first, text[slice(*last)]), (last, text[slice(*first)])], reverse=True)
    print(f"chain {args.chain}: scan inputs of {ends[0]} and {ends[1]} swapped")
else:
    edits = [(last, "")]
    print(f"chain {args.chain}: scan input of {ends[1]} cut")
for (start, end), net in edits:
    text = text[:start] + net + text[end:]
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
