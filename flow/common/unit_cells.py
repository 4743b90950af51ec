#!/usr/bin/env python3
"""Cells of each unit under a top, from synthesis's cell report of a netlist that kept every module.

The report lists, for each module, its own cells and its submodules; a unit's count is its own
cells and those of every module below it. Macros (memories, black boxes) are counted apart.
Fails on a report that it cannot read.
"""
import argparse
import re
import sys

MODULE = re.compile(r"^=== (.+) ===$")
LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")


def parse(path):
    modules = {}
    current = None
    section = None
    for number, line in enumerate(open(path), 1):
        match = MODULE.match(line.rstrip())
        if match:
            current = None if match.group(1) == "design hierarchy" else match.group(1)
            if current:
                modules[current] = {"cells": {}, "sub": {}}
            section = None
            continue
        if current is None:
            continue
        match = LINE.match(line.rstrip())
        if not match:
            continue
        count, area, name = int(match.group(1)), match.group(2), match.group(3)
        if name in ("ports", "port bits", "-"):
            continue
        if name == "cells":
            section = "cells"
        elif name == "submodules":
            section = "sub"
        elif area == "-" and section == "sub":
            modules[current]["sub"][name] = count
        elif section == "cells":
            modules[current]["cells"][name] = count
        else:
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()!r}")
    return modules


def total(modules, name, macros, seen=()):
    if name not in modules:
        sys.exit(f"module {name} has no entry in the report")
    if name in seen:
        sys.exit(f"module {name} contains itself")
    cells, flops, hard = 0, 0, 0
    for cell, count in modules[name]["cells"].items():
        if cell in modules:
            continue  # a kept submodule listed as a cell is counted through its entry
        if cell in macros:
            hard += count
        else:
            cells += count
            if re.match(r"^(S?DFF|DHL|DLL|ICG)", cell):
                flops += count
    for sub, count in modules[name]["sub"].items():
        sub_cells, sub_flops, sub_hard = total(modules, sub, macros, seen + (name,))
        cells += count * sub_cells
        flops += count * sub_flops
        hard += count * sub_hard
    return cells, flops, hard


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", default="riu")
    parser.add_argument("--macros", nargs="*", default=["riu_slice", "riu_sensor", "fakeram7_256x256"])
    args = parser.parse_args()
    modules = parse(args.report)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {args.report}")
    print(f"# cells by unit of {args.top}, from {args.report} (flow/common/unit_cells.py)")
    print(f"{'unit':24} {'cells':>7} {'flops':>7} {'macros':>7}")
    own = sum(count for cell, count in modules[args.top]["cells"].items()
              if cell not in modules and cell not in args.macros)
    rows = [(args.top + " (own)", own, 0, 0)]
    for sub, count in sorted(modules[args.top]["sub"].items()):
        cells, flops, hard = total(modules, sub, args.macros)
        rows.append((sub if count == 1 else f"{sub} x{count}", count * cells, count * flops, count * hard))
    rows.sort(key=lambda row: -row[1])
    for name, cells, flops, hard in rows:
        print(f"{name:24} {cells:7d} {flops:7d} {hard:7d}")
    cells, flops, hard = total(modules, args.top, args.macros)
    print(f"{'total':24} {cells:7d} {flops:7d} {hard:7d}")


if __name__ == "__main__":
    main()
