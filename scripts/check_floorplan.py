# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
#
# openroad -python -exit scripts/check_floorplan.py LEVEL ODB [--require-chains]

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block_rules as rules

START_UTILIZATION = 52.0

# The outline moves in whole rows and sites, and placement adds repair
# buffers and ties, so a partition within 3 points of the start figure is
# on target. The top's rows are laid region by region, but its long nets
# take repeaters, port buffers and fanout trees of about a tenth of its cell
# area, so it gets 5 points.
UTILIZATION_TOLERANCE = {"ase_part": 3.0, "ase_top": 5.0}

MAX_CHANNEL_UM = 28.8

# The top is a 5:1 strip. Its length is set by the row of partitions and
# its height by the die area goal, which leaves it within 2% of 5:1.
TOP_ASPECT = 5.0
TOP_ASPECT_TOLERANCE = 0.02
PARTITION_MASTER = "ase_part"

# Macro roles of a partition, west to east, and the edge their pins face
MACRO_COLUMNS = [("a", "east"), ("b", "west"), ("r", "east"), ("w", "west")]
MACRO_ROLE = re.compile(r"(?:^|[./])u_sram_([abrw])(?:[./]|$)")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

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


def placeable_area(block):
    obstacles = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = inst.getTransformedHalo() if inst.getHalo() else None
        if halo is not None:
            obstacles.append((halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax(), 1.0))
        obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1.0))
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        density = blockage.getMaxDensity()
        blocked = 1.0 if blockage.isSoft() or density <= 0 or density >= 100 else 1.0 - density / 100
        obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), blocked))

    area = 0
    for row in block.getRows():
        box = row.getBBox()
        full = []
        partial = []
        for x_low, y_low, x_high, y_high, blocked in obstacles:
            if y_low >= box.yMax() or y_high <= box.yMin():
                continue
            low = max(x_low, box.xMin())
            high = min(x_high, box.xMax())
            if low >= high:
                continue
            (full if blocked == 1.0 else partial).append((low, high, blocked))
        covered = merged_length([(low, high) for low, high, _ in full])
        free = box.xMax() - box.xMin() - covered
        for low, high, blocked in partial:
            open_part = (high - low) - merged_length(
                [(max(low, a), min(high, b)) for a, b, _ in full if a < high and b > low])
            free -= open_part * blocked
        area += free * (box.yMax() - box.yMin())
    return area


def check_utilization(block, level, report):
    cell_area = 0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if rules.is_standard_cell(master):
            cell_area += master.getWidth() * master.getHeight()
            cells += 1
    placeable = placeable_area(block)
    if placeable <= 0 or cells == 0:
        report.error("utilization", f"{cells} cells over {placeable} dbu2 of rows: no rows or no cells")
        return
    scale = block.getDbUnitsPerMicron() ** 2
    percent = 100.0 * cell_area / placeable
    tolerance = UTILIZATION_TOLERANCE[level]
    miss = abs(percent - START_UTILIZATION) > tolerance
    report.add("utilization",
               f"{percent:.1f}% ({cell_area / scale:,.0f} of {placeable / scale:,.0f} um2, {cells} cells)",
               f"{START_UTILIZATION:.0f}% +/- {tolerance:.0f}", int(miss))


# ----------------------------------------------------------------------------
# Keep-outs on the reserved tracks
# ----------------------------------------------------------------------------

def check_keepouts(block, report):
    layer = rules.find_layer(block, rules.RESERVED_LAYER)
    die = block.getDieArea()
    tracks = rules.reserved_tracks(block)
    half_wire = rules.to_dbu(block, rules.RESERVED_WIRE_UM / 2)
    misses = 0

    # The reserved tracks must be tracks of the layer's own grid
    grid = block.findTrackGrid(layer)
    track_rows = set(grid.getGridY()) if grid is not None else set()
    off_grid = [centre for centre in tracks if die.yMin() < centre < die.yMax() and centre not in track_rows]
    if off_grid:
        misses += 1
        report.detail("keep-outs", f"{len(off_grid)} reserved positions are not {layer.getName()} tracks, "
                      f"first at y = {rules.microns(block, off_grid[0]):.2f}")

    obstructions = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == layer.getName():
            obstructions.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    open_tracks = []
    for centre in tracks:
        low = max(die.yMin(), centre - half_wire)
        high = min(die.yMax(), centre + half_wire)
        spans = [(max(x_low, die.xMin()), min(x_high, die.xMax()))
                 for x_low, y_low, x_high, y_high in obstructions
                 if y_low <= low and y_high >= high and x_high > die.xMin() and x_low < die.xMax()]
        if merged_length(spans) < die.xMax() - die.xMin():
            open_tracks.append(centre)
    if open_tracks:
        report.detail("keep-outs", "open tracks at y = " + rules.first_names(
            [f"{rules.microns(block, centre):.2f}" for centre in open_tracks]))
    misses += len(open_tracks)
    report.add("keep-outs", f"{len(tracks) - len(open_tracks)} of {len(tracks)} reserved tracks blocked",
               f"every {rules.RESERVED_PITCH_UM} um from the origin", misses)


# ----------------------------------------------------------------------------
# Aspect ratio
# ----------------------------------------------------------------------------

def check_aspect(block, report):
    die = block.getDieArea()
    if die.dy() <= 0:
        report.error("aspect ratio", "die has no height")
        return
    aspect = die.dx() / die.dy()
    miss = abs(aspect / TOP_ASPECT - 1) > TOP_ASPECT_TOLERANCE
    report.add("aspect ratio",
               f"{aspect:.3f}:1 ({rules.microns(block, die.dx()):.2f} x {rules.microns(block, die.dy()):.2f} um)",
               f"{TOP_ASPECT:.0f}:1 within {100 * TOP_ASPECT_TOLERANCE:.0f}%", int(miss))


# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

def pin_side(die, box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def check_pin_sides(block, level, report):
    die = block.getDieArea()
    edge_reach = rules.to_dbu(block, 1.0)
    expected_sides = [(re.compile(pattern), side) for pattern, side in rules.LEVELS[level]["pin_sides"]]
    wrong = []
    unplaced = []
    unknown = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        expected = next((side for pattern, side in expected_sides if pattern.search(name)), None)
        if expected is None:
            unknown.append(name)
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(name)
            continue
        for box in boxes:
            side, distance = pin_side(die, box)
            if side != expected or distance > edge_reach:
                wrong.append(f"{name} ({side})")
                break
    if unknown:
        report.detail("pin sides", "no side rule for " + rules.first_names(unknown))
    if unplaced:
        report.detail("pin sides", "unplaced " + rules.first_names(unplaced))
    if wrong:
        report.detail("pin sides", "wrong edge " + rules.first_names(wrong))
    misses = len(wrong) + len(unplaced) + len(unknown)
    report.add("pin sides", f"{count - misses} of {count} pins on their edge",
               rules.LEVELS[level]["pin_rule"], misses)


# ----------------------------------------------------------------------------
# Partition macros
# ----------------------------------------------------------------------------

def pin_facing(inst):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) // 2
    low = None
    high = None
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK", "ANALOG", "RESET", "SCAN", "TIEOFF"):
            continue
        pins = iterm.getBBox()
        low = pins.xMin() if low is None else min(low, pins.xMin())
        high = pins.xMax() if high is None else max(high, pins.xMax())
    if low is None:
        return "no pins"
    if low > middle:
        return "east"
    if high < middle:
        return "west"
    return "both"


def check_macros(block, report):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    roles = {}
    unknown = []
    for inst in macros:
        match = rules_role(inst)
        if match is None or match in roles:
            unknown.append(rules.plain_name(inst.getName()))
        else:
            roles[match] = inst

    misses = len(unknown)
    measured = []
    for role, facing in MACRO_COLUMNS:
        inst = roles.get(role)
        if inst is None:
            misses += 1
            measured.append(f"{role.upper()} missing")
            continue
        box = inst.getBBox()
        side = pin_facing(inst)
        upright = box.getDY() > box.getDX()
        if side != facing or not upright:
            misses += 1
            report.detail("macro orientation",
                          f"{rules.plain_name(inst.getName())} {inst.getOrient()} faces {side}"
                          f"{'' if upright else ', lying'}, expected {facing}")
        measured.append(f"{role.upper()} {side}")

    placed = [roles[role] for role, _ in MACRO_COLUMNS if role in roles]
    order = sorted(placed, key=lambda inst: inst.getBBox().xMin())
    if order != placed:
        misses += 1
        report.detail("macro orientation", "columns west to east are " + " ".join(
            rules.plain_name(inst.getName()) for inst in order))
    if unknown:
        report.detail("macro orientation", "no role for " + rules.first_names(unknown))
    report.add("macro orientation", f"{len(macros)} macros: " + ", ".join(measured),
               "4 columns: A east, B west, R east, W west", misses)


def rules_role(inst):
    match = MACRO_ROLE.search(rules.plain_name(inst.getName()))
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Partitions at the top
# ----------------------------------------------------------------------------

def check_partitions(block, report):
    die = block.getDieArea()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getBBox().xMin())
    others = [rules.plain_name(inst.getName()) for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() != PARTITION_MASTER]

    grid_y = rules.to_dbu(block, rules.ORIGIN_GRID_UM)
    grid_x = rules.to_dbu(block, rules.SITE_GRID_UM)
    off_grid = []
    turned = []
    for inst in partitions:
        box = inst.getBBox()
        if (box.yMin() - die.yMin()) % grid_y or (box.xMin() - die.xMin()) % grid_x:
            off_grid.append(f"{rules.plain_name(inst.getName())} at "
                            f"({rules.microns(block, box.xMin()):.2f}, {rules.microns(block, box.yMin()):.2f})")
        if inst.getOrient() not in ("R0", "MY"):
            turned.append(f"{rules.plain_name(inst.getName())} {inst.getOrient()}")
    misses = len(off_grid) + len(turned) + len(others) + (len(partitions) != 4)
    if off_grid:
        report.detail("partition origins", "off grid " + rules.first_names(off_grid))
    if turned:
        report.detail("partition origins", "south edge not south " + rules.first_names(turned))
    if others:
        report.detail("partition origins", "other macros at the top " + rules.first_names(others))
    report.add("partition origins", f"{len(partitions)} partitions, {len(off_grid)} off grid",
               f"4, y on {rules.ORIGIN_GRID_UM} um, x on {rules.SITE_GRID_UM} um, R0 or MY", misses)

    if not partitions:
        report.add("channels", "no partitions", f"at most {MAX_CHANNEL_UM} um", 1)
        return
    widths = [("west margin", partitions[0].getBBox().xMin() - die.xMin())]
    for west, east in zip(partitions, partitions[1:]):
        widths.append((f"{rules.plain_name(west.getName())} to {rules.plain_name(east.getName())}",
                       east.getBBox().xMin() - west.getBBox().xMax()))
    limit = rules.to_dbu(block, MAX_CHANNEL_UM)
    bad = [f"{name} {rules.microns(block, width):.2f} um" for name, width in widths if width > limit or width < 0]
    rows = {inst.getBBox().yMin() for inst in partitions}
    if len(rows) > 1:
        bad.append("partitions not in one row")
    if bad:
        report.detail("channels", rules.first_names(bad))
    widest = max(width for _, width in widths)
    report.add("channels", f"widest {rules.microns(block, widest):.2f} um "
               f"(west margin {rules.microns(block, widths[0][1]):.2f})",
               f"at most {MAX_CHANNEL_UM} um", len(bad))


# ----------------------------------------------------------------------------
# Padding settings
# ----------------------------------------------------------------------------

# Padding lives in the placer, not in the database, so the flow's own
# padding script is run against the design's masters with the placer's
# command captured.
def check_padding_settings(odb_path, padding_script, block, report):
    import openroad

    platform_script = os.path.join(rules.REPOSITORY, "flow", "settings", "platform.tcl")
    for path in (padding_script, platform_script):
        if not os.path.isfile(path):
            raise rules.CheckError(f"{path}: no such file")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_path)
    design.evalTclString(f"source {platform_script}")
    design.evalTclString("rename set_placement_padding {}; "
                         "proc set_placement_padding {args} {lappend ::padding_calls $args}; "
                         "set ::padding_calls {}")
    design.evalTclString(f"source {padding_script}")
    calls = design.evalTclString(
        "join [lmap call $::padding_calls {list [dict get $call -left] [dict get $call -right] "
        "{*}[dict get $call -masters]}] \\n").splitlines()
    if not calls:
        raise rules.CheckError("the padding script set no padding")

    padded = set()
    misses = 0
    for call in calls:
        left, right, *masters = call.split()
        if left != "1" or right != "1":
            misses += 1
            report.detail("padding settings", f"{len(masters)} masters padded {left} and {right} sites")
        padded.update(masters)

    needed = sorted({inst.getMaster().getName() for inst in block.getInsts()
                     if rules.is_standard_cell(inst.getMaster()) and rules.needs_padding(inst.getMaster())})
    missing = [name for name in needed if name not in padded]
    if missing:
        report.detail("padding settings", "not padded: " + rules.first_names(missing))
    misses += len(missing)
    report.add("padding settings", f"{len(needed) - len(missing)} of {len(needed)} masters padded",
               "one site each side of scan flops, clock gates, 4+ inputs", misses)


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def check_routing_layers(block, level, report):
    tech = block.getTech()
    top = rules.find_layer(block, rules.LEVELS[level]["top_layer"])
    top_level = top.getRoutingLevel()
    misses = 0

    recorded = block.getMaxRoutingLayer()
    if recorded <= 0:
        misses += 1
        report.detail("routing layers", "no signal layer range recorded in the database (set_routing_layers)")
        recorded_name = "none"
    else:
        recorded_name = tech.findRoutingLayer(recorded).getName()
        if recorded > top_level:
            misses += 1
            report.detail("routing layers", f"signal layers recorded up to {recorded_name}")

    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high_pins.append(f"{bterm.getName()} on {layer.getName()}")
    if high_pins:
        report.detail("routing layers", "pins above the top layer: " + rules.first_names(high_pins))

    high_wires = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        for layer_name in sorted({layer for layer, _, _ in rules.wire_shapes(net.getWire())}):
            if tech.findLayer(layer_name).getRoutingLevel() > top_level:
                high_wires.append(f"{net.getName()} on {layer_name}")
                break
    if high_wires:
        report.detail("routing layers", "signal wires above the top layer: " + rules.first_names(high_wires))
    misses += len(high_pins) + len(high_wires)
    report.add("routing layers", f"recorded up to {recorded_name}, {routed} nets routed",
               f"signals Metal1 to {top.getName()}", misses)


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

def synchronizer_instances(rtl):
    """Instance names of ase_sync, ase_reset_sync and ase_scan_stage in the RTL.

    A scan enable stage stays out of the chains like a synchronizer stage,
    because a shift must not change it.
    """
    names = set()
    pattern = re.compile(r"^\s*(ase_sync|ase_reset_sync|ase_reset_stage|ase_scan_stage)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*(?:\[[^\]]*\]\s*)?\(",
                         re.MULTILINE | re.DOTALL)
    for path in glob.glob(os.path.join(rtl, "*.sv")):
        with open(path) as source:
            for _, name in pattern.findall(source.read()):
                names.add(name)
    return names


def check_scan(block, rtl, report):
    sync_names = synchronizer_instances(rtl)
    sync_stage = None
    if sync_names:
        sync_stage = re.compile(r"(?:^|[./])(?:" + "|".join(sorted(sync_names)) + r")(?:\[\d+\])?[./]")
    flops = 0
    scan = 0
    stages = 0
    plain = []
    scanned_stages = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not rules.FLOP.match(name):
            continue
        flops += 1
        is_scan = bool(rules.SCAN_FLOP.match(name))
        scan += is_scan
        if sync_stage is not None and sync_stage.search(rules.plain_name(inst.getName())):
            stages += 1
            if is_scan:
                scanned_stages.append(rules.plain_name(inst.getName()))
        elif not is_scan:
            plain.append(rules.plain_name(inst.getName()))
    if plain:
        report.detail("scan flops", "not scan flops: " + rules.first_names(plain))
    if scanned_stages:
        report.detail("scan flops", "synchronizer or scan enable stages made scan flops: " + rules.first_names(scanned_stages))
    report.add("scan flops", f"{scan} of {flops} flops, {stages} synchronizer and scan enable stages",
               "all but those stages", len(plain) + len(scanned_stages))
    return scan


def follow(net, end, visited):
    """Next scan cell along a chain and its output net, found through buffers
    and delay cells. The chain's output port gives ("end", None), and a chain
    that stops or forks gives (None, None)."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(bterm.getName() == end for bterm in current.getBTerms()):
            found.append(("end", None))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if rules.SCAN_FLOP.match(master.getName()) and pin == "SCD":
                if inst.getName() not in visited:
                    found.append((inst, "Q"))
            elif master.getName() == PARTITION_MASTER and pin.startswith("scan_in"):
                if inst.getName() + pin not in visited:
                    found.append((inst, pin.replace("scan_in", "scan_out")))
            elif rules.signal_inputs(master) == 1 and not master.isBlock() and not rules.FLOP.match(master.getName()):
                output = inst.getFirstOutput()
                if output is not None:
                    nets.append(output.getNet())
    if len(found) != 1:
        return None, None
    inst, pin = found[0]
    if inst == "end":
        return "end", None
    visited.add(inst.getName() if pin == "Q" else inst.getName() + pin.replace("scan_out", "scan_in"))
    output = inst.findITerm(pin)
    return inst, output.getNet() if output else None


# A chain's flops share one clock port, reached through clock gates and
# clock buffers. Their scan enable comes through buffers from the scan_en
# port in a partition, and at the top from a plain flop of the chain's own
# domain (the scan enable stage).
SCAN_ENABLE_SOURCE = {"ase_part": "port", "ase_top": "stage"}
SCAN_ENABLE_PORT = "scan_en"


def through_buffers(net):
    """Source net and driving pin of a net, looked up through buffers and delay cells."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None:
            return net, None
        master = driver.getInst().getMaster()
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
        if master.isBlock() or rules.FLOP.match(master.getName()) or "_inv" in master.getName() \
                or len(inputs) != 1:
            return net, driver
        net = inputs[0].getNet()
    return net, None


def clock_port(inst):
    """Clock port that reaches a flop, or None."""
    net = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") else None
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if rules.CLOCK_GATE.match(master):
            net = driver.getInst().findITerm("CLK").getNet()
        elif rules.CLOCK_BUFFER.match(master):
            inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            return None
    return None


def enable_fault(inst, level, domain):
    """Why a flop's scan enable is wrong, or None."""
    iterm = inst.findITerm("SCE")
    if iterm is None or iterm.getNet() is None:
        return "open"
    net, driver = through_buffers(iterm.getNet())
    if SCAN_ENABLE_SOURCE[level] == "port":
        if driver is None and any(bterm.getName() == SCAN_ENABLE_PORT for bterm in net.getBTerms()):
            return None
        return f"not from {SCAN_ENABLE_PORT}"
    if driver is None:
        return "from a port, not a stage"
    source = driver.getInst()
    if not rules.FLOP.match(source.getMaster().getName()) or rules.SCAN_FLOP.match(source.getMaster().getName()):
        return f"from {rules.plain_name(source.getName())}, not a plain flop"
    if clock_port(source) != domain:
        return f"from a stage clocked by {clock_port(source)}"
    return None


def check_chains(block, level, require, report):
    expected = rules.LEVELS[level]["chains"]
    chains = 0
    stitched = set()
    partitions_on_chains = 0
    broken = []
    mixed = []
    enables = []
    lengths = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        name = bterm.getName()
        if not name.startswith("scan_in"):
            continue
        end = name.replace("scan_in", "scan_out")
        net = bterm.getNet()
        visited = set()
        flops = []
        partitions = 0
        reached = False
        while net is not None:
            inst, net = follow(net, end, visited)
            if inst == "end":
                reached = True
                break
            if inst is not None:
                if inst.getMaster().getName() == PARTITION_MASTER:
                    partitions += 1
                else:
                    flops.append(inst)
        if reached and (flops or partitions):
            chains += 1
        elif flops or partitions:
            broken.append(f"{name} ({len(flops) + partitions} cells, no {end})")
        stitched.update(inst.getName() for inst in flops)
        partitions_on_chains += partitions
        lengths.append(f"{len(flops)}" + (f"+{partitions}p" if partitions else ""))

        domains = {clock_port(inst) for inst in flops}
        if len(domains) > 1:
            mixed.append(f"{name} ({', '.join(sorted(str(domain) for domain in domains))})")
        for inst in flops:
            fault = enable_fault(inst, level, clock_port(inst))
            if fault is not None:
                enables.append(f"{rules.plain_name(inst.getName())} on {name}: {fault}")

    # Partitions wired in series by the RTL form chains before any register
    # of this level is stitched, so stitching is judged by the flops alone.
    through = f", {partitions_on_chains} partition passes" if partitions_on_chains else ""
    if not stitched:
        report.add("scan chains", f"not stitched{through}", f"{expected} chains",
                   int(require), "FAIL" if require else "open")
        return

    scan_flops = [inst for inst in block.getInsts() if rules.SCAN_FLOP.match(inst.getMaster().getName())]
    off_chain = [rules.plain_name(inst.getName()) for inst in scan_flops if inst.getName() not in stitched]
    partition_inputs = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER
                           for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("scan_in"))
    unused_inputs = partition_inputs - partitions_on_chains
    if broken:
        report.detail("scan chains", "broken " + rules.first_names(broken))
    if off_chain:
        report.detail("scan chains", "scan flops on no chain: " + rules.first_names(off_chain))
    if unused_inputs:
        report.detail("scan chains", f"{unused_inputs} partition scan inputs on no chain")
    if mixed:
        report.detail("scan chains", "clock domains mixed on " + rules.first_names(mixed))
    if enables:
        report.detail("scan chains", "scan enable " + rules.first_names(enables))
    report.detail("scan chains", "flops on each chain (p: partition passes) " + ", ".join(lengths))
    report.add("scan chains", f"{chains} chains, {len(stitched)} of {len(scan_flops)} flops on them{through}",
               f"{expected} chains, every scan flop",
               abs(chains - expected) + len(broken) + len(off_chain) + abs(unused_inputs) + len(mixed) + len(enables))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("level", choices=sorted(rules.LEVELS))
    parser.add_argument("odb")
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--padding-script", default=os.path.join(rules.REPOSITORY, "flow", "scripts", "padding.tcl"),
                        help="flow script that sets the placement padding")
    parser.add_argument("--rtl", default=os.path.join(rules.REPOSITORY, "rtl"),
                        help="RTL folder that names the synchronizer instances")
    arguments = parser.parse_args()

    report = rules.Report(f"check_floorplan {arguments.level} {arguments.odb}")
    try:
        _, block = rules.load_block(arguments.odb, arguments.level)
    except rules.CheckError as error:
        print(f"FLOORPLAN ERROR {arguments.level}: {error}")
        return 2

    level = arguments.level
    steps = [
        ("utilization", lambda: check_utilization(block, level, report)),
        ("keep-outs", lambda: check_keepouts(block, report)),
        ("aspect ratio", lambda: check_aspect(block, report)) if level == "ase_top" else None,
        ("pin sides", lambda: check_pin_sides(block, level, report)),
        ("macro orientation", lambda: check_macros(block, report)) if level == "ase_part"
        else ("partition origins", lambda: check_partitions(block, report)),
        ("padding settings", lambda: check_padding_settings(arguments.odb, arguments.padding_script, block, report)),
        ("routing layers", lambda: check_routing_layers(block, level, report)),
        ("scan flops", lambda: check_scan(block, arguments.rtl, report)),
        ("scan chains", lambda: check_chains(block, level, arguments.require_chains, report)),
    ]
    for item, step in filter(None, steps):
        try:
            step()
        except rules.CheckError as error:
            report.error(item, str(error))

    report.print()
    failed = report.failed()
    if failed:
        print(f"FLOORPLAN FAIL {arguments.level}: {', '.join(failed)}")
        return 1
    print(f"FLOORPLAN PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
