#!/usr/bin/env python3
"""Cells by unit from a Yosys 'stat -json' of a design synthesized with its hierarchy kept."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("stat", nargs="?")
parser.add_argument("--netlist", help="count a flat mapped netlist instead")
parser.add_argument("--depth", type=int, default=2)
parser.add_argument("--liberty", required=True)
args = parser.parse_args()

areas = {}
cell = None
for line in open(args.liberty):
    found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if found:
        cell = found.group(1)
    found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
    if found and cell and cell not in areas:
        areas[cell] = float(found.group(1))

def kind_of(kind, count, entry):
    if kind.startswith("sg13g2_buf_"):
        entry["buffers"] += count
    elif kind.startswith("sg13g2_tie"):
        entry["ties"] += count
    else:
        entry["cells"] += count
        entry["area"] += count * areas[kind]
        if re.match(r"sg13g2_s?df", kind):
            entry["flops"] += count
        if re.match(r"sg13g2_s?lgcp", kind):
            entry["gates"] += count


if args.netlist:
    entry = {"cells": 0, "buffers": 0, "ties": 0, "flops": 0, "gates": 0, "area": 0.0}
    for line in open(args.netlist):
        found = re.match(r"\s*(sg13g2_\w+)\s", line)
        if found and found.group(1) in areas:
            kind_of(found.group(1), 1, entry)
    print(f"{args.netlist}: {entry['cells']} cells, {entry['flops']} flops, {entry['gates']} clock gates, "
          f"{entry['area']:.0f} um2, buffers {entry['buffers']} and ties {entry['ties']} aside")
    raise SystemExit(0)

modules = json.load(open(args.stat))["modules"]
units = {}
for name, module in modules.items():
    name = name.lstrip("\\")
    # read_slang --keep-hierarchy names every instance's module TYPE$PATH
    path = name.split("$", 1)[1] if "$" in name else name
    parts = path.split(".")
    unit = ".".join(parts[1:1 + args.depth]) or "(own logic)"
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    entry = units.setdefault(unit, {"cells": 0, "buffers": 0, "ties": 0, "flops": 0, "gates": 0, "area": 0.0})
    for kind, count in module["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind in areas:
            kind_of(kind, count, entry)

total = sum(entry["cells"] for entry in units.values())
area = sum(entry["area"] for entry in units.values())
print(f"{'unit':48s} {'cells':>7s} {'flops':>6s} {'gates':>6s} {'area um2':>10s} {'buffers':>8s}")
for unit, entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
    if entry["cells"] == 0:
        continue
    print(f"{unit:48s} {entry['cells']:7d} {entry['flops']:6d} {entry['gates']:6d} {entry['area']:10.0f} {entry['buffers']:8d}")
print(f"{'total':48s} {total:7d} {'':6s} {'':6s} {area:10.0f}")
