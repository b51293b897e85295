#!/usr/bin/env python3
"""Share of SLVT cells in a mapped netlist or DEF, against the specification's limit of 35% of cells."""

import argparse
import re
import sys
from collections import Counter

# Kit cell names end in the threshold voltage: _L, _R, _SL, and _SRAM for the SRAM threshold
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}

# Taps, fillers and decaps have no Liberty view and no function, so they stay out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
                "real", "time", "specparam"}
BEHAVIOUR = {"always", "always_comb", "always_ff", "always_latch", "initial", "function", "task", "generate",
             "begin", "if", "case", "for"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup == "skip":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        yield match.lastgroup, value


def statements(items):
    """Statements of one module body up to endmodule, split at semicolons outside parentheses."""
    statement = []
    depth = 0
    for kind, value in items:
        if kind == "name" and value == "endmodule" and depth == 0:
            if statement:
                raise NetlistError("statement without a semicolon before endmodule")
            return
        if kind == "other" and value in "([{":
            depth += 1
        elif kind == "other" and value in ")]}":
            depth -= 1
        if kind == "other" and value == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    raise NetlistError("module without endmodule")


def skip_group(statement, index):
    """Index after the bracketed group that opens at statement[index]."""
    depth = 0
    for position in range(index, len(statement)):
        kind, value = statement[position]
        if kind == "other" and value in "([{":
            depth += 1
        elif kind == "other" and value in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise NetlistError("unbalanced brackets")


def instance_count(statement, module):
    """Instances in one statement: 'MASTER [#(...)] NAME [range] (...) [, NAME (...)]'."""
    index = 1
    if statement[index:index + 1] == [("other", "#")]:
        index = skip_group(statement, index + 1)
    count = 0
    while True:
        if index >= len(statement) or statement[index][0] not in ("name", "escaped"):
            raise NetlistError(f"module {module}: cannot read the instance of {statement[0][1]}")
        index += 1
        width = 1
        if statement[index:index + 1] == [("other", "[")]:
            end = skip_group(statement, index)
            bounds = [value for kind, value in statement[index:end] if kind == "number"]
            if len(bounds) != 2 or end - index != 5:
                raise NetlistError(f"module {module}: instance array of {statement[0][1]} without plain bounds")
            width = abs(int(bounds[0]) - int(bounds[1])) + 1
            index = end
        if statement[index:index + 1] != [("other", "(")]:
            raise NetlistError(f"module {module}: instance of {statement[0][1]} without connections")
        index = skip_group(statement, index)
        count += width
        if index == len(statement):
            return count
        if statement[index] != ("other", ","):
            raise NetlistError(f"module {module}: unexpected {statement[index][1]!r} after an instance")
        index += 1


def read_verilog(text):
    """Modules of a structural netlist, each with the count of instances of each master."""
    modules = {}
    items = tokens(text)
    for kind, value in items:
        if kind != "name" or value != "module":
            raise NetlistError(f"expected a module, found {value!r}")
        kind, name = next(items, (None, None))
        if kind not in ("name", "escaped"):
            raise NetlistError("module without a name")
        depth = 0
        for kind, value in items:
            if kind == "other" and value in "([{":
                depth += 1
            elif kind == "other" and value in ")]}":
                depth -= 1
            elif kind == "other" and value == ";" and depth == 0:
                break
        else:
            raise NetlistError(f"module {name}: header without a semicolon")
        masters = Counter()
        for statement in statements(items):
            if not statement:
                continue
            kind, first = statement[0]
            if kind == "name" and first in BEHAVIOUR:
                raise NetlistError(f"module {name}: '{first}' is not in a mapped netlist")
            if kind == "name" and first in DECLARATIONS:
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError(f"module {name}: cannot read a statement beginning with {first!r}")
            masters[first] += instance_count(statement, name)
        modules[name] = masters
    return modules


def read_def(text):
    """Masters of the components of a DEF, as one module."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise NetlistError("COMPONENTS section without its end")
    masters = Counter()
    components = [part.split() for part in section.group(2).split(";") if part.strip()]
    for fields in components:
        if len(fields) < 3 or fields[0] != "-":
            raise NetlistError(f"cannot read the component {' '.join(fields[:4])!r}")
        masters[fields[2]] += 1
    if len(components) != int(section.group(1)):
        raise NetlistError(f"COMPONENTS gives {section.group(1)} components, {len(components)} were read")
    return {"": masters}


def top_module(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top}")
        return top
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules ({' '.join(tops)}): name one with --top")
    return tops[0]


def count(modules, name, macros, stack=()):
    """Cells under one module by threshold voltage, with macros, physical cells and unknown masters apart.
    A module of the netlist without instances is a black box, so it is counted as a macro."""
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    tally = {"vt": Counter(), "macro": Counter(), "physical": Counter(), "unknown": Counter()}
    for master, number in modules[name].items():
        cell = KIT_CELL.match(master)
        if master in macros or (master in modules and not modules[master]):
            tally["macro"][master] += number
        elif master in modules:
            inner = count(modules, master, macros, stack + (name,))
            for group in tally:
                for key, value in inner[group].items():
                    tally[group][key] += value * number
        elif cell and PHYSICAL.match(master):
            tally["physical"][master] += number
        elif cell:
            tally["vt"][VT_NAMES[cell.group(1)]] += number
        else:
            tally["unknown"][master] += number
    return tally


def plural(number, word):
    return word if number == 1 else word + "s"


def check(path, macros, top, limit):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        print(f"FAIL vt_mix {path}: cannot read it ({error})")
        return False

    try:
        if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.MULTILINE):
            modules = read_def(text)
        else:
            modules = read_verilog(text)
        if not modules:
            raise NetlistError("no module")
        tally = count(modules, top_module(modules, top), macros)
    except NetlistError as error:
        print(f"FAIL vt_mix {path}: {error}")
        return False

    flavours = tally["vt"]
    total = sum(flavours.values())
    print(path)
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavours[flavour]:
            print(f"  {flavour:8s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    for group in ("macro", "physical", "unknown"):
        for master, number in sorted(tally[group].items()):
            print(f"  {group:8s} {number:7d}  {master}")

    unknown = sum(tally["unknown"].values())
    if unknown:
        print(f"FAIL vt_mix {path}: {unknown} {plural(unknown, 'instance')} of masters that are neither kit cells "
              "nor macros")
        return False
    if total == 0:
        print(f"FAIL vt_mix {path}: no kit cells")
        return False
    share = 100.0 * flavours["SLVT"] / total
    macros = sum(tally["macro"].values())
    verdict = "PASS" if 100 * flavours["SLVT"] <= limit * total else "FAIL"
    print(f"{verdict} vt_mix {path}: SLVT {share:.2f}% of {total} cells (limit {limit:g}%), "
          f"{macros} {plural(macros, 'macro')} apart")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="Verilog netlist or DEF, each judged on its own")
    parser.add_argument("--macro", action="append", default=[], help="master counted as a macro (repeatable)")
    parser.add_argument("--top", help="top module of a Verilog netlist with several")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    results = [check(path, set(args.macro), args.top, args.max_slvt_pct) for path in args.netlist]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
