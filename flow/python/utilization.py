# ============================================================================
# utilization.py : standard-cell utilization of the rows by region
# ============================================================================
#
# openroad -python -exit flow/python/utilization.py LEVEL ODB REPORT
#
# Exit 0 when the level meets the starting utilization, 1 when it misses,
# 2 when the database cannot be measured.

import os
import sys

import odb

TARGET = 52.0

# The same tolerance as the floorplan check: the partition moves in whole
# rows and sites, the top's own region in band row pairs of about 4.7 points.
TOLERANCE = {"ase_part": 3.0, "ase_top": 5.0}

PARTITION_MASTER = "ase_part"
NOT_LOGIC = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST"}
ODB_MAGIC = b"EHTABDAN"


class MeasureError(Exception):
    pass


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def load_block(path, level):
    # read_db aborts the process on a file that is not a database
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    with open(path, "rb") as stream:
        if stream.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise MeasureError(f"{path}: not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise MeasureError(f"{path}: no block")
    if block.getName() != level:
        raise MeasureError(f"{path}: block is {block.getName()}, expected {level}")
    return database, block


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The partition is one region. The top's own region is cut at the
# partitions: the bands below and above them, the west margin and the
# channels beside them.
def regions(block, level):
    die = block.getDieArea()
    if level == "ase_part":
        return [("partition", (die.xMin(), die.yMin(), die.xMax(), die.yMax()))]
    partitions = sorted((inst.getBBox() for inst in block.getInsts()
                         if inst.getMaster().getName() == PARTITION_MASTER), key=lambda box: box.xMin())
    if not partitions:
        raise MeasureError(f"no {PARTITION_MASTER} instance in the top")
    if any(not inst.isPlaced() for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER):
        raise MeasureError("a partition is not placed")
    low = min(box.yMin() for box in partitions)
    high = max(box.yMax() for box in partitions)
    found = [("south band", (die.xMin(), die.yMin(), die.xMax(), low)),
             ("north band", (die.xMin(), high, die.xMax(), die.yMax())),
             ("west margin", (die.xMin(), low, partitions[0].xMin(), high))]
    for number, (west, east) in enumerate(zip(partitions, partitions[1:]), start=1):
        found.append((f"channel {number}", (west.xMax(), low, east.xMin(), high)))
    found.append(("east margin", (partitions[-1].xMax(), low, die.xMax(), high)))
    return found


def region_of(regions_found, x, y):
    for name, (x1, y1, x2, y2) in regions_found:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return None


# ----------------------------------------------------------------------------
# Placeable row area
# ----------------------------------------------------------------------------

# Macros, partitions and their halos block a row fully, a placement blockage
# by its density.
def obstacles(block):
    found = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1.0))
        if inst.getHalo():
            halo = inst.getTransformedHalo()
            found.append((halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax(), 1.0))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        density = blockage.getMaxDensity()
        blocked = 1.0 if blockage.isSoft() or density <= 0 or density >= 100 else 1.0 - density / 100
        found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), blocked))
    return found


def free_length(low, high, y1, y2, blocking):
    full = []
    partial = []
    for x_low, y_low, x_high, y_high, blocked in blocking:
        if y_low >= y2 or y_high <= y1:
            continue
        a = max(x_low, low)
        b = min(x_high, high)
        if a < b:
            (full if blocked == 1.0 else partial).append((a, b, blocked))
    free = high - low - merged_length([(a, b) for a, b, _ in full])
    for a, b, blocked in partial:
        open_part = (b - a) - merged_length([(max(a, c), min(b, d)) for c, d, _ in full if c < b and d > a])
        free -= open_part * blocked
    return free


def row_areas(block, regions_found):
    blocking = obstacles(block)
    areas = {name: 0 for name, _ in regions_found}
    for row in block.getRows():
        box = row.getBBox()
        middle = (box.yMin() + box.yMax()) // 2
        for name, (x1, y1, x2, y2) in regions_found:
            if not y1 <= middle < y2:
                continue
            low = max(box.xMin(), x1)
            high = min(box.xMax(), x2)
            if low < high:
                areas[name] += free_length(low, high, box.yMin(), box.yMax(), blocking) * (box.yMax() - box.yMin())
    return areas


# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Before placement every cell of the partition still counts to its one
# region. The top's cells are shared out only when every cell is placed
# in a region, and otherwise counted as a whole.
def cell_areas(block, regions_found):
    areas = {name: 0 for name, _ in regions_found}
    counts = {name: 0 for name, _ in regions_found}
    left_out = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad():
            continue
        area = master.getWidth() * master.getHeight()
        if master.getType() in NOT_LOGIC:
            left_out += area
            continue
        if len(regions_found) == 1:
            name = regions_found[0][0]
        else:
            box = inst.getBBox()
            name = region_of(regions_found, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            if name is None or not inst.isPlaced():
                unplaced += 1
                name = "unplaced"
        areas[name] = areas.get(name, 0) + area
        counts[name] = counts.get(name, 0) + 1
    return areas, counts, left_out, unplaced


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def measure(level, path):
    _, block = load_block(path, level)
    scale = block.getDbUnitsPerMicron() ** 2
    regions_found = regions(block, level)
    rows = row_areas(block, regions_found)
    cells, counts, left_out, unplaced = cell_areas(block, regions_found)
    if sum(rows.values()) == 0:
        raise MeasureError("no placeable rows")
    if sum(counts.values()) == 0:
        raise MeasureError("no standard cells")
    orphans = [name for name in rows if cells.get(name, 0) > 0 and rows[name] == 0]
    if orphans:
        raise MeasureError(f"cells without rows in {', '.join(orphans)}")

    total_cells = sum(cells.values())
    total_rows = sum(rows.values())
    percent = 100.0 * total_cells / total_rows
    tolerance = TOLERANCE[level]
    meets = abs(percent - TARGET) <= tolerance
    whole = "partition" if level == "ase_part" else "own region"

    lines = [f"Utilization of {level}, {path}",
             "",
             "Standard-cell area over placeable row area (rows less macros, partitions,",
             "halos and blockages). Filler, decap, tap and antenna cells are left out",
             f"({left_out / scale:,.0f} um2). Target {TARGET:.0f}% +/- {tolerance:.0f} points.",
             ""]
    if unplaced:
        lines += [f"{unplaced} cells are not placed in a region, so only the whole {whole} is measured.", ""]
    lines += [
             f"{'region':<14} {'cells':>8} {'cell um2':>12} {'row um2':>12} {'util':>8}"]
    for name, _ in regions_found if len(regions_found) > 1 else []:
        if rows[name] == 0 and cells[name] == 0:
            continue
        if unplaced:
            lines.append(f"{name:<14} {'-':>8} {'-':>12} {rows[name] / scale:>12,.0f} {'-':>8}")
            continue
        share = f"{100.0 * cells[name] / rows[name]:.1f}%" if rows[name] else "-"
        lines.append(f"{name:<14} {counts[name]:>8} {cells[name] / scale:>12,.0f} {rows[name] / scale:>12,.0f} {share:>8}")
    lines.append(f"{whole:<14} {sum(counts.values()):>8} {total_cells / scale:>12,.0f} "
                 f"{total_rows / scale:>12,.0f} {percent:>7.1f}%")
    lines.append("")
    lines.append(f"UTILIZATION {'MEETS' if meets else 'MISSES'} {level} {percent:.1f}% against {TARGET:.0f}%")
    return lines, meets


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in TOLERANCE:
        print("usage: utilization.py ase_part|ase_top ODB REPORT")
        return 2
    level, path, report = sys.argv[1:]
    try:
        lines, meets = measure(level, path)
    except MeasureError as error:
        print(f"UTILIZATION ERROR {level}: {error}")
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if meets else 1


if __name__ == "__main__":
    sys.exit(main())
