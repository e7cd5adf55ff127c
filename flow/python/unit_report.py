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
    module = name.lstrip("\\").split("$", 1)[0]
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
    totals[path] = (module, cells, flops, buffers, macros, area)


# Units are the top's instances. Sub-units are their u_ instances other than
# clock gates, and the rest of a unit is listed as its own logic.
rows = {}
for path, (module, *figures) in totals.items():
    parts = path.split(".")[1:]
    unit = parts[0] if parts else "(own logic)"
    keys = [unit]
    if len(parts) > 1 and parts[1].startswith("u_") and (module != "ase_clock_gate" or len(parts) > 2):
        keys.append(f"{unit}/{parts[1]}")
    elif parts:
        keys.append(f"{unit}/(own logic)")
    for key in keys:
        sums = rows.setdefault(key, [0, 0, 0, 0, 0.0])
        for index, value in enumerate(figures):
            sums[index] += value

print(f"Cells by unit of {design} (hierarchical pass, slow corner, synthesis buffers listed apart)")
print()
print(f"{'Unit':34s} {'Cells':>8s} {'Flops':>8s} {'Buffers':>8s} {'Macros':>7s} {'Area um2':>11s}")
grand = [0, 0, 0, 0, 0.0]
units = sorted(key for key in rows if "/" not in key)
for unit in units:
    cells, flops, buffers, macros, area = rows[unit]
    print(f"{unit:34s} {cells:8d} {flops:8d} {buffers:8d} {macros:7d} {area:11.0f}")
    grand = [total + value for total, value in zip(grand, rows[unit])]
    subs = sorted(key for key in rows if key.startswith(unit + "/"))
    if len(subs) > 1:
        for key in subs:
            cells, flops, buffers, macros, area = rows[key]
            label = "  " + key.split("/", 1)[1]
            print(f"{label:34s} {cells:8d} {flops:8d} {buffers:8d} {macros:7d} {area:11.0f}")
print(f"{'total':34s} {grand[0]:8d} {grand[1]:8d} {grand[2]:8d} {grand[3]:7d} {grand[4]:11.0f}")
