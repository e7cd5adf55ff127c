#!/usr/bin/env python3
# ============================================================================
# unit_report.py : cell count by unit from the hierarchical pass
# ============================================================================

import json
import re
import sys

design, stat_file, liberty_file = sys.argv[1:4]

areas = {}
with open(liberty_file) as channel:
    for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", channel.read()):
        areas[name] = float(area)

modules = json.load(open(stat_file))["modules"]

# Every module is unique to one instance, and its name ends in that
# instance's path (module$top.u_unit.u_sub).
totals = {}
for name, stat in modules.items():
    path = name.split("$", 1)[-1] if "$" in name else design
    path = path.lstrip("\\")
    cells = flops = buffers = macros = 0
    area = 0.0
    for cell_type, count in stat.get("num_cells_by_type", {}).items():
        if cell_type not in areas:
            if cell_type.startswith("RM_"):
                macros += count
            continue
        if cell_type.startswith("sg13g2_buf_"):
            buffers += count
            continue
        cells += count
        area += count * areas[cell_type]
        if "df" in cell_type:
            flops += count
    totals[path] = (cells, flops, buffers, macros, area)

units = {}
for path, figures in totals.items():
    parts = path.split(".")
    unit = parts[1] if len(parts) > 1 else "(own logic)"
    sums = units.setdefault(unit, [0, 0, 0, 0, 0.0])
    for index, value in enumerate(figures):
        sums[index] += value

print(f"Cells by unit of {design} (hierarchical pass, slow corner, synthesis buffers listed apart)")
print()
print(f"{'Unit':28s} {'Cells':>8s} {'Flops':>8s} {'Buffers':>8s} {'Macros':>7s} {'Area um2':>11s}")
grand = [0, 0, 0, 0, 0.0]
for unit in sorted(units):
    cells, flops, buffers, macros, area = units[unit]
    print(f"{unit:28s} {cells:8d} {flops:8d} {buffers:8d} {macros:7d} {area:11.0f}")
    grand = [total + value for total, value in zip(grand, units[unit])]
print(f"{'total':28s} {grand[0]:8d} {grand[1]:8d} {grand[2]:8d} {grand[3]:7d} {grand[4]:11.0f}")
