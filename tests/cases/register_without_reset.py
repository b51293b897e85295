#!/usr/bin/env python3
"""Bad input for check_reset.py: a copy of an RTL file in which one register loses its reset."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--source", default="rtl/top/csb_reg_port.sv")
parser.add_argument("--register", default="reg_error")
args = parser.parse_args()

text = Path(args.source).read_text()
branches = list(re.finditer(r"if \(!rst_n\) begin\n(.*?)\n\s*end else begin", text, re.DOTALL))
if not branches:
    sys.exit(f"no reset branch in {args.source}")
assignment = re.compile(rf"^\s*{re.escape(args.register)} <= [^;]*;\n", re.MULTILINE)
match = None
for branch in branches:
    match = assignment.search(text, branch.start(1), branch.end())
    if match is not None:
        break
if match is None:
    sys.exit(f"{args.register} is not reset in {args.source}")
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text[:match.start()] + text[match.end():])
print(f"{args.register} loses its reset in {args.output}")
