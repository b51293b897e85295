#!/usr/bin/env python3
"""Proves a design module equal at its outputs to a variant of it, or checks one design, with SymbiYosys."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each variant is one change to one RTL file, written as the text before and after
VARIANTS = {
    "reg_port": {
        "source": "rtl/top/csb_reg_port.sv",
        "module": "csb_reg_port",
        "variants": {
            "ready_seen_in_request": ("(state == REQUEST && (!ready_seen || !core_up_seen))",
                                      "(state == REQUEST && (!1'b1 || !core_up_seen))"),
            "ready_seen_in_drain": ("(state == DRAIN && !ack_seen && (!ready_seen || !core_up_seen))",
                                    "(state == DRAIN && !ack_seen && (!1'b1 || !core_up_seen))"),
        },
    },
    "state_pipe": {
        "source": "rtl/slice/csb_state_pipe.sv",
        "module": "csb_state_pipe",
        "variants": {
            "w_write_always": ("w_write <= x_valid && passed && (x_op[7] || x_op[8]);",
                               "w_write <= x_valid && passed && 1'b1;"),
            "w_write_responses": ("w_write <= x_valid && passed && (x_op[7] || x_op[8]);",
                                  "w_write <= x_valid && passed && x_op[7];"),
        },
    },
}

# Checks of one design, so the variant replaces its module in place rather than standing beside it
VARIANTS["state_pipe_lemmas"] = {
    "source": "rtl/slice/csb_state_pipe.sv",
    "module": "csb_state_pipe",
    "replace": True,
    "claim": "every W stage that does not write holds its line's stored state",
    "variants": {
        "as_designed": None,
        "w_write_responses": VARIANTS["state_pipe"]["variants"]["w_write_responses"],
    },
}

VARIANTS["init_drain"] = {
    "source": "rtl/top/csb_core_regs.sv",
    "module": "csb_core_regs",
    "replace": True,
    "claim": "stage I is empty wherever a slice reads pipe_empty",
    "variants": {
        "as_designed": None,
        "drained_without_credits": ("assign drained = !active && buffers_empty && queues_full;",
                                    "assign drained = !active && buffers_empty;"),
    },
}


def make_variant(proof, name, work):
    table = VARIANTS[proof]
    text = (ROOT / table["source"]).read_text()
    change = table["variants"][name]
    if change is not None:
        before, after = change
        if text.count(before) != 1:
            sys.exit(f"FAIL {proof}: the text of variant {name} is not found once in {table['source']}")
        text = text.replace(before, after)
    if table.get("replace"):
        (work / Path(table["source"]).name).write_text(text)
        return
    text, renamed = re.subn(rf"\bmodule {table['module']}\b", f"module {table['module']}_variant", text)
    if renamed != 1:
        sys.exit(f"FAIL {proof}: module {table['module']} not found in {table['source']}")
    (work / f"{table['module']}_variant.sv").write_text(text)


parser = argparse.ArgumentParser()
parser.add_argument("proof", choices=sorted(VARIANTS))
parser.add_argument("variant")
parser.add_argument("--task", default="prove", help="prove (unbounded) or bmc")
parser.add_argument("--depth", type=int, default=40, help="steps of the proof's global clock")
parser.add_argument("--work", default="build/formal")
parser.add_argument("--timeout", type=int, default=3600, help="seconds")
args = parser.parse_args()

if args.variant not in VARIANTS[args.proof]["variants"]:
    sys.exit(f"FAIL {args.proof}: unknown variant {args.variant}")
work = Path(args.work).resolve() / f"{args.proof}_{args.variant}"
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
make_variant(args.proof, args.variant, work)

template = (ROOT / "formal" / f"{args.proof}.sby.in").read_text()
sby = template.replace("@RTL@", str(ROOT)).replace("@WORK@", str(work)).replace("@DEPTH@", str(args.depth))
(work / f"{args.proof}.sby").write_text(sby)

# sby's solvers run as its children, so a time-out stops the whole process group
process = subprocess.Popen(["sby", "-f", f"{args.proof}.sby", args.task], cwd=work, stdout=subprocess.PIPE,
                           stderr=subprocess.STDOUT, text=True, start_new_session=True)
try:
    output, _ = process.communicate(timeout=args.timeout)
except subprocess.TimeoutExpired:
    os.killpg(process.pid, signal.SIGTERM)
    process.communicate()
    sys.exit(f"FAIL {args.proof} {args.variant}: no answer in {args.timeout} s")
(work / f"{args.task}.log").write_text(output)
status = (work / f"{args.proof}_{args.task}" / "status")
verdict = status.read_text().split()[0] if status.exists() else "ERROR"
print(f"{args.proof} {args.variant} {args.task} depth {args.depth}: {verdict}")
if verdict != "PASS":
    for line in output.splitlines():
        if "Assert failed" in line or "counterexample" in line.lower() or "ERROR" in line:
            print(line)
    sys.exit(f"FAIL {args.proof} {args.variant}: {verdict}, see {work}")
print(f"PASS {args.proof} {args.variant}: {VARIANTS[args.proof].get('claim', 'equal at every output')}")
