# ============================================================================
# compliance.py : manufacturability rule compliance report
# ============================================================================
#
# openroad -python -exit scripts/compliance.py LEVEL ODB [--require-routing]

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_rules as rules

odb = rules.odb

TRUNK_MIN_SHARE = 95.0
TRUNK_LOW_LAYERS = {"Metal1", "Metal2"}
DENSITY_WINDOW_UM = 800.0
DENSITY_STEP_UM = 400.0
CLOCK_PORTS = {"ase_part": ["clk_core"], "ase_top": ["clk_core", "clk_reg"]}

# Hardened partitions are checked at their own level. Their abstract view
# covers the whole partition on its grid layers, which says nothing about
# where their Metal5 shapes lie.
HARDENED_MASTERS = {"ase_part"}


# ----------------------------------------------------------------------------
# Padding
# ----------------------------------------------------------------------------

def check_padding(block, report):
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getSite().getWidth()))

    # Gaps mean nothing before legalization, so a cell off the rows stops
    # the measurement instead of being left out of it.
    unplaced = 0
    off_rows = []
    cells_by_row = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER" or not rules.is_standard_cell(master):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        segment = next((row for row in rows.get(box.yMin(), [])
                        if row[0] <= box.xMin() and box.xMax() <= row[1]
                        and (box.xMin() - row[0]) % row[2] == 0), None)
        if segment is None:
            off_rows.append(rules.plain_name(inst.getName()))
            continue
        cells_by_row.setdefault(box.yMin(), (segment[2], []))[1].append((box.xMin(), box.xMax(), inst))
    if unplaced or off_rows:
        raise rules.CheckError(f"placement is not legal: {unplaced} cells unplaced, {len(off_rows)} off the "
                               f"row sites ({rules.first_names(off_rows, 3)})")
    rows = cells_by_row

    padded = 0
    left_misses = []
    right_misses = []
    for site_width, cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (x_low, x_high, inst) in enumerate(cells):
            if not rules.needs_padding(inst.getMaster()):
                continue
            padded += 1
            if index > 0 and cells[index - 1][1] > x_low - site_width:
                left_misses.append(rules.plain_name(inst.getName()))
            if index + 1 < len(cells) and cells[index + 1][0] < x_high + site_width:
                right_misses.append(rules.plain_name(inst.getName()))

    if left_misses:
        report.detail("padding", "no free site on the west of " + rules.first_names(left_misses))
    if right_misses:
        report.detail("padding", "no free site on the east of " + rules.first_names(right_misses))
    misses = len(set(left_misses) | set(right_misses))
    report.add("padding", f"{padded - misses} of {padded} padded cells clear on both sides",
               "one free site each side", misses)


# ----------------------------------------------------------------------------
# Metal5 shapes
# ----------------------------------------------------------------------------

def master_shapes(master, layer_name):
    boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    boxes += list(master.getObstructions())
    return [box for box in boxes if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name]


def layer_shapes(block, layer_name):
    """Every shape of the block on one layer, as (kind, rectangle)."""
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    shapes += [("grid via", rect) for layer, rect in rules.via_shapes(sbox) if layer == layer_name]
                elif sbox.getTechLayer().getName() == layer_name:
                    shapes.append(("grid", (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())))
        if net.getWire() is not None:
            shapes += [("signal", rect) for layer, rect, _ in rules.wire_shapes(net.getWire())
                       if layer == layer_name]

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    shapes.append(("pin", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    for fill in block.getFills():
        if fill.getTechLayer().getName() == layer_name:
            rect = odb.Rect()
            fill.getRect(rect)
            shapes.append(("fill", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))

    cell_shapes = {}
    skipped = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in HARDENED_MASTERS:
            skipped += 1
            continue
        if master.getName() not in cell_shapes:
            cell_shapes[master.getName()] = master_shapes(master, layer_name)
        if not cell_shapes[master.getName()]:
            continue
        transform = inst.getTransform()
        for box in cell_shapes[master.getName()]:
            rect = box.getBox()
            transform.apply(rect)
            shapes.append(("cell", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    return shapes, skipped


def check_reserved_tracks(block, shapes, skipped, report):
    tracks = rules.reserved_tracks(block)
    reach = rules.keepout_half_width(block)
    hits = {}
    tracks_hit = set()
    for kind, (x_low, y_low, x_high, y_high) in shapes:
        crossed = rules.tracks_hit(block, tracks, y_low, y_high, reach)
        if crossed:
            hits[kind] = hits.get(kind, 0) + 1
            tracks_hit.update(crossed)
            if len(tracks_hit) <= 5 and kind != "cell":
                report.detail("reserved tracks", f"{kind} shape ({rules.microns(block, x_low):.2f}, "
                              f"{rules.microns(block, y_low):.2f}) to ({rules.microns(block, x_high):.2f}, "
                              f"{rules.microns(block, y_high):.2f})")
    if skipped:
        report.detail("reserved tracks", f"{skipped} hardened partitions are left to their own report")
    misses = sum(hits.values())
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(hits.items())) or "none"
    report.add("reserved tracks", f"{len(shapes)} Metal5 shapes, on a track: {kinds} ({len(tracks_hit)} tracks)",
               f"0 within {rules.RESERVED_SPACING_UM} um of a track wire", misses)


# ----------------------------------------------------------------------------
# Metal5 density
# ----------------------------------------------------------------------------

def union_area(rects):
    """Area covered by a set of rectangles, by horizontal slabs."""
    if not rects:
        return 0
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    by_bottom = sorted(rects, key=lambda rect: rect[1])
    active = []
    next_rect = 0
    area = 0
    for low, high in zip(edges, edges[1:]):
        while next_rect < len(by_bottom) and by_bottom[next_rect][1] <= low:
            active.append(by_bottom[next_rect])
            next_rect += 1
        active = [rect for rect in active if rect[3] > low]
        covered = 0
        end = None
        for x_low, _, x_high, _ in sorted(active):
            if end is None or x_low > end:
                covered += x_high - x_low
                end = x_high
            elif x_high > end:
                covered += x_high - end
                end = x_high
        area += covered * (high - low)
    return area


def check_density(block, level, shapes, report):
    die = block.getDieArea()
    rects = [rect for _, rect in shapes]

    # The partition's grid straps are its Metal5, so no strap at all means
    # the grid is missing rather than a density of zero.
    if rules.LEVELS[level]["grid_on_metal5"] and not any(kind == "grid" for kind, _ in shapes):
        raise rules.CheckError("no Metal5 grid strap in a level whose grid has Metal5 straps")
    total = 100.0 * union_area(rects) / (die.dx() * die.dy())

    window = rules.to_dbu(block, DENSITY_WINDOW_UM)
    step = rules.to_dbu(block, DENSITY_STEP_UM)
    buckets = {}
    for rect in rects:
        for column in range(max(0, (rect[0] - die.xMin() - window) // step), (rect[2] - die.xMin()) // step + 1):
            for row in range(max(0, (rect[1] - die.yMin() - window) // step), (rect[3] - die.yMin()) // step + 1):
                buckets.setdefault((column, row), []).append(rect)

    densities = []
    x_starts = range(die.xMin(), max(die.xMin(), die.xMax() - window) + 1, step)
    y_starts = range(die.yMin(), max(die.yMin(), die.yMax() - window) + 1, step)
    for column, x_low in enumerate(x_starts):
        for row, y_low in enumerate(y_starts):
            x_high = min(x_low + window, die.xMax())
            y_high = min(y_low + window, die.yMax())
            clipped = [(max(r[0], x_low), max(r[1], y_low), min(r[2], x_high), min(r[3], y_high))
                       for r in buckets.get((column, row), [])
                       if r[0] < x_high and r[2] > x_low and r[1] < y_high and r[3] > y_low]
            densities.append(100.0 * union_area(clipped) / ((x_high - x_low) * (y_high - y_low)))
    report.add("Metal5 density",
               f"{total:.1f}% overall, windows {min(densities):.1f}% to {max(densities):.1f}%",
               f"reported for the chip's fill, kit minimum 35% overall and 25% in a "
               f"{DENSITY_WINDOW_UM:.0f} um window", 0, "info")


# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

def clock_nets(block, level):
    """Nets from the clock ports through buffers, inverters and clock gates."""
    start = []
    for name in CLOCK_PORTS[level]:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise rules.CheckError(f"clock port {name} is missing or unconnected")
        start.append(bterm.getNet())
    found = {}
    queue = list(start)
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        drives_tree_cell = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master_name = iterm.getInst().getMaster().getName()
            if rules.CLOCK_BUFFER.match(master_name) or rules.CLOCK_GATE.match(master_name):
                if rules.CLOCK_GATE.match(master_name) and iterm.getMTerm().getName() != "CLK":
                    continue
                drives_tree_cell = True
                output = iterm.getInst().getFirstOutput()
                if output is not None and output.getNet() is not None:
                    queue.append(output.getNet())
        found[net.getName()] = (net, drives_tree_cell)
    return [net for net, trunk in found.values() if trunk]


def layer_lengths(wire, tech):
    lengths = {}
    for layer, (x_low, y_low, x_high, y_high), is_via in rules.wire_shapes(wire):
        if is_via:
            continue
        width = tech.findLayer(layer).getWidth()
        length = max(x_high - x_low, y_high - y_low) - width
        lengths[layer] = lengths.get(layer, 0) + max(0, length)
    return lengths


def check_trunks(block, level, require_routing, report):
    trunks = clock_nets(block, level)
    tech = block.getTech()
    recorded = ""
    if block.getMinLayerForClock() > 0:
        recorded = (f", clock layers recorded {tech.findRoutingLayer(block.getMinLayerForClock()).getName()}"
                    f" to {tech.findRoutingLayer(block.getMaxLayerForClock()).getName()}")
    ports = [block.findBTerm(name).getNet() for name in CLOCK_PORTS[level]]
    unrouted = [net for net in {net.getName(): net for net in trunks + ports}.values() if net.getWire() is None]
    if unrouted:
        report.add("clock trunks", f"not routed: {len(unrouted)} clock nets, {len(trunks)} trunk nets{recorded}",
                   f"{TRUNK_MIN_SHARE:.0f}% on Metal3 and above", int(require_routing),
                   "FAIL" if require_routing else "open")
        return
    if not trunks:
        report.error("clock trunks", "a routed design whose clock nets drive no buffer, inverter or clock gate")
        return
    short = []
    worst = 100.0
    total = 0
    high = 0
    for net in trunks:
        lengths = layer_lengths(net.getWire(), tech)
        net_total = sum(lengths.values())
        net_high = sum(length for layer, length in lengths.items() if layer not in TRUNK_LOW_LAYERS)
        total += net_total
        high += net_high
        share = 100.0 * net_high / net_total if net_total else 100.0
        worst = min(worst, share)
        if share < TRUNK_MIN_SHARE:
            short.append(f"{net.getName()} {share:.1f}%")
    if short:
        report.detail("clock trunks", "below the share: " + rules.first_names(short))
    overall = 100.0 * high / total if total else 100.0
    report.add("clock trunks", f"{len(trunks)} trunk nets, worst {worst:.1f}%, all {overall:.1f}% on Metal3 and above",
               f"{TRUNK_MIN_SHARE:.0f}% on Metal3 and above", len(short))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="compliance.py")
    parser.add_argument("level", choices=sorted(rules.LEVELS))
    parser.add_argument("odb")
    parser.add_argument("--require-routing", action="store_true")
    arguments = parser.parse_args()

    report = rules.Report(f"compliance {arguments.level} {arguments.odb}")
    try:
        _, block = rules.load_block(arguments.odb, arguments.level)
        layer = rules.find_layer(block, rules.RESERVED_LAYER).getName()
    except rules.CheckError as error:
        print(f"COMPLIANCE ERROR {arguments.level}: {error}")
        return 2

    shapes, skipped = layer_shapes(block, layer)
    steps = [
        ("padding", lambda: check_padding(block, report)),
        ("reserved tracks", lambda: check_reserved_tracks(block, shapes, skipped, report)),
        ("Metal5 density", lambda: check_density(block, arguments.level, shapes, report)),
        ("clock trunks", lambda: check_trunks(block, arguments.level, arguments.require_routing, report)),
    ]
    for item, step in steps:
        try:
            step()
        except rules.CheckError as error:
            report.error(item, str(error))

    report.print()
    failed = report.failed()
    if failed:
        print(f"COMPLIANCE FAIL {arguments.level}: {', '.join(failed)}")
        return 1
    print(f"COMPLIANCE PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
