# ============================================================================
# floorplan_top.py : top die, partitions, bands, pins and power grid
# ============================================================================

import fnmatch
import os
import re
import sys

import odb

from common import Stage, block_reserved_tracks, cell_area_um2, fail, place_pin_row, select_pins


def flat_name(inst):
    return inst.getName().replace("\\", "")


def is_storage(inst):
    """Flip-flop, latch or clock gate, by its master's name"""
    return re.match(r"sg13g2_(s?df|dl|s?lgcp)", inst.getMaster().getName()) is not None


def round_up(value, grid):
    return -(-value // grid) * grid


def round_down(value, grid):
    return value // grid * grid


def unit_labels(stage, units):
    """Top unit of every standard cell, by name or else by its neighbours.

    Registers, clock gates and tie cells keep their unit's instance path.
    Logic that synthesis renamed takes the unit of the named cells it meets
    on small nets, one sweep after another. Logic between units then takes
    the unit of most of its neighbours.
    """
    labels = {}
    cells = [inst for inst in stage.block.getInsts() if inst.getMaster().isCore()]
    for inst in cells:
        name = flat_name(inst)
        for unit in units:
            if name.startswith(unit + "/"):
                labels[inst.getId()] = unit
                break

    neighbours = {}
    for inst in cells:
        found = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 24:
                continue
            found.extend(other.getInst().getId() for other in net.getITerms() if other.getInst() != inst)
        neighbours[inst.getId()] = found

    # Unanimous neighbours first, then the unit that most neighbours share.
    # Cells that meet only large nets, such as the drivers of a wide select,
    # finally count the cells on those nets too.
    for unanimous in (True, False):
        while True:
            found = {}
            for inst in cells:
                if inst.getId() in labels:
                    continue
                seen = [labels[other] for other in neighbours[inst.getId()] if other in labels]
                if seen and (len(set(seen)) == 1 or not unanimous):
                    found[inst.getId()] = max(sorted(set(seen)), key=seen.count)
            if not found:
                break
            labels.update(found)
    for inst in cells:
        if inst.getId() in labels:
            continue
        seen = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial() and net.getSigType() == "SIGNAL":
                seen.extend(labels[other.getInst().getId()] for other in net.getITerms()
                            if other.getInst().getId() in labels)
        if seen:
            labels[inst.getId()] = max(sorted(set(seen)), key=seen.count)
    return labels


def join_by_neighbours(assigned, candidates):
    """Give each candidate cell the key that most of its neighbours hold.

    assigned maps instance ids to keys and is extended in place. Cells that
    meet no assigned cell keep no key.
    """
    pending = list(candidates)
    while pending:
        found = {}
        for inst in pending:
            seen = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.isSpecial() or net.getSigType() != "SIGNAL" or len(net.getITerms()) > 24:
                    continue
                seen.extend(assigned[other.getInst().getId()] for other in net.getITerms()
                            if other.getInst().getId() in assigned)
            if seen:
                found[inst.getId()] = max(sorted(set(seen), key=str), key=seen.count)
        if not found:
            break
        assigned.update(found)
        pending = [inst for inst in pending if inst.getId() not in found]
    return pending


def lay_row_blocks(stage, core, blocks):
    """Rows over the union of some boxes, in the core's alternating orientation.

    Returns the row area in um2.
    """
    for row in list(stage.block.getRows()):
        odb.dbRow_destroy(row)
    site = None
    for library in stage.db.getLibs():
        site = site or library.findSite(stage.setting("site_name"))
    site_width = site.getWidth()
    row_height = site.getHeight()
    area = 0
    for index in range((core[3] - core[1]) // row_height):
        bottom = core[1] + index * row_height
        top = bottom + row_height
        spans = []
        for x1, y1, x2, y2 in sorted(blocks):
            if y1 > bottom or y2 < top:
                continue
            first = core[0] + round_up(max(x1, core[0]) - core[0], site_width)
            last = core[0] + round_down(min(x2, core[2]) - core[0], site_width)
            if spans and first <= spans[-1][1]:
                spans[-1][1] = max(spans[-1][1], last)
            elif last > first:
                spans.append([first, last])
        orient = "R0" if index % 2 == 0 else "MX"
        for part, (start, end) in enumerate(spans):
            sites = (end - start) // site_width
            odb.dbRow_create(stage.block, f"ROW_{index}_{part}", site, start, bottom, orient, "HORIZONTAL", sites, site_width)
            area += sites * site_width * row_height
    return area / stage.dbu / stage.dbu


def pin_centre(insts, patterns, axis):
    """Mean x or y of the matching pins of some placed instances."""
    positions = []
    for inst in insts:
        for iterm in inst.getITerms():
            if any(fnmatch.fnmatchcase(iterm.getMTerm().getName(), pattern) for pattern in patterns):
                box = iterm.getBBox()
                positions.append((box.xMin() + box.xMax()) // 2 if axis == "x" else (box.yMin() + box.yMax()) // 2)
    if not positions:
        fail(f"no partition pins match {' '.join(patterns)}")
    return sum(positions) // len(positions)


# ============================================================================
# Floorplan
# ============================================================================

def floorplan():
    stage = Stage(os.path.join(os.environ["BUILD_DIR"], "2_0_netlist.odb"))
    block = stage.block
    um = stage.to_dbu
    to_um = stage.to_um

    # ------------------------------------------------------------------------
    # Partitions and sites
    # ------------------------------------------------------------------------

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=flat_name)
    names = [flat_name(inst) for inst in partitions]
    if names != [f"u_part{index}" for index in range(4)]:
        fail(f"expected u_part0 to u_part3 as the only blocks, found {' '.join(names) or 'none'}")
    master = partitions[0].getMaster()
    if any(inst.getMaster().getName() != master.getName() for inst in partitions):
        fail("the partitions do not share one master")
    part_width = master.getWidth()
    part_height = master.getHeight()

    site = None
    for library in stage.db.getLibs():
        site = site or library.findSite(stage.setting("site_name"))
    site_width = site.getWidth()
    row_height = site.getHeight()

    # ------------------------------------------------------------------------
    # Cell area by unit
    # ------------------------------------------------------------------------

    units = stage.setting("floorplan(units)").split()
    north_units = stage.setting("floorplan(north_units)").split()
    labels = unit_labels(stage, units)
    unit_cells = {}
    for inst in block.getInsts():
        master_cell = inst.getMaster()
        if master_cell.isCore():
            entry = unit_cells.setdefault(labels.get(inst.getId(), "(unlabelled)"), [0, 0])
            entry[0] += 1
            entry[1] += master_cell.getWidth() * master_cell.getHeight() / stage.dbu / stage.dbu
    cell_area = cell_area_um2(stage)
    north_area = sum(unit_cells.get(unit, [0, 0])[1] for unit in north_units)
    south_area = cell_area - north_area

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    origin_grid = um(stage.number("floorplan(origin_grid)"))
    channel = round_down(um(stage.number("floorplan(channel)")), site_width)
    south_band = um(stage.number("floorplan(south_band)"))
    north_band = um(stage.number("floorplan(north_band)"))
    halo_x = um(stage.number("floorplan(halo_x)"))
    halo_y = um(stage.number("floorplan(halo_y)"))

    part_y = round_up(south_band, origin_grid)
    die_height = part_y + part_height + north_band
    core = (0, row_height, 0, round_down(die_height, row_height))
    west_margin = round_down(um(stage.number("floorplan(west_margin)")), site_width)

    part_x = []
    x = west_margin
    for _ in partitions:
        part_x.append(x)
        x = round_up(x + part_width + channel, site_width)
    die_width = part_x[-1] + part_width
    core = (0, core[1], die_width, core[3])

    block.setDieArea(odb.Rect(0, 0, die_width, die_height))
    block.setCoreArea(odb.Rect(0, 0, die_width, die_height))
    stage.tcl("source $flow_dir/scripts/tracks.tcl")

    for inst, x in zip(partitions, part_x):
        inst.setOrient("R0")
        inst.setLocation(x, part_y)
        inst.setPlacementStatus("FIRM")

    # ------------------------------------------------------------------------
    # Rows
    # ------------------------------------------------------------------------

    # The channels have no rows. Each band has rows only where its cells
    # stand, on a fixed number of rows beside the partitions, and the rest of
    # the band is a routing strip without rows under a placement blockage.
    # Filling the bands with rows put the top's own region at 11.7% (run
    # top-route-2), and rows along the whole band, as many as the cells
    # needed, spread the units along the strip. One row along the whole band
    # takes the repeaters of the long nets, which the legalizer otherwise
    # carries to the nearest unit's rows.
    south_top = round_down(part_y - halo_y, row_height)
    north_bottom = round_up(part_y + part_height + halo_y, row_height)
    south_depth, north_depth = (int(value) for value in stage.setting("floorplan(band_rows)").split())
    if south_top - south_depth * row_height < core[1] or north_bottom + north_depth * row_height > core[3]:
        fail("the band rows do not fit the bands")
    lane_x = part_x[0] - halo_x
    region_density = [float(value) for value in stage.setting("floorplan(region_density)").split()]

    # Global placement takes a region as the box around its boundaries, so
    # each region is one rectangle. The west margin's region takes only the
    # buffers of the nets between the bands, made below.
    regions = {
        "south_band": (lane_x, south_top - south_depth * row_height, die_width, south_top),
        "north_band": (lane_x, north_bottom, die_width, north_bottom + north_depth * row_height),
        "west_margin": (0, core[1], lane_x, core[3]),
    }
    repeater_rows = [(lane_x, south_top - row_height, die_width, south_top),
                     (lane_x, north_bottom, die_width, north_bottom + row_height)]

    obstructions = block_reserved_tracks(stage, wire_only=stage.setting("reserved(obstruction)") == "wire")

    # The partition's outer Metal1 rails reach 0.22 um past its south and
    # north edges, where its abstract shows nothing, and the band's Metal1
    # signal routes ran beside them at 0.12 um (M1.b and M1.e, run
    # top-route-6). A Metal1 strip outside each of those edges keeps them off.
    edge_layer_name, edge_depth = stage.setting("floorplan(edge_keepout)").split()
    edge_layer = stage.db.getTech().findLayer(edge_layer_name)
    edge_depth = um(float(edge_depth))
    edge_strips = 0
    for x in part_x:
        for y1, y2 in ((part_y - edge_depth, part_y), (part_y + part_height, part_y + part_height + edge_depth)):
            odb.dbObstruction_create(block, edge_layer, x - edge_depth, y1, x + part_width + edge_depth, y2)
            edge_strips += 1

    # ------------------------------------------------------------------------
    # Regions
    # ------------------------------------------------------------------------

    # Every standard cell joins a band region, the cells of no listed unit
    # the south band's. Cells left outside all regions would share the rows
    # with the regions' cells in global placement, and that placement
    # diverged.
    groups = {}
    for name, box in regions.items():
        region = odb.dbRegion_create(block, name)
        region.setRegionType("INCLUSIVE")
        odb.dbBox_create(region, *box)
        groups[name] = odb.dbGroup_create(region, name)
    for inst in block.getInsts():
        if inst.getMaster().isCore():
            groups["north_band" if labels.get(inst.getId()) in north_units else "south_band"].addInst(inst)

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    edge_layer = stage.setting("floorplan(edge_pin_layer)")
    edge_pitch = um(stage.number("floorplan(edge_pin_pitch)"))
    west_layer = stage.setting("floorplan(west_pin_layer)")
    west_pitch = um(stage.number("floorplan(west_pin_pitch)"))
    pin_length = um(stage.number("floorplan(pin_length)"))
    south = select_pins(stage, stage.setting("floorplan(south_pins)").split())
    north = select_pins(stage, stage.setting("floorplan(north_pins)").split())
    west = select_pins(stage, stage.setting("floorplan(west_pins)").split())
    placed = {term.getName() for term in south + north + west}
    missing = [term.getName() for term in block.getBTerms()
               if term.getName() not in placed and term.getSigType() not in ("POWER", "GROUND")]
    if missing:
        fail(f"ports without a side: {' '.join(missing)}")

    # Samples enter below the first partition's sample pins, the merge leaves
    # midway between the outer partitions, and clk_core comes first on the
    # west edge at the height of the south band.
    south_centre = pin_centre(partitions[:1], ["smp_*"], "x")
    north_centre = (pin_centre(partitions[:1], ["rej_*", "rec_*"], "x")
                    + pin_centre(partitions[3:], ["rej_*", "rec_*"], "x")) // 2
    west_centre = part_y // 2 + (len(west) - 1) * west_pitch // 2
    south_span = place_pin_row(stage, south, "south", south_centre, edge_pitch, edge_layer, pin_length)
    north_span = place_pin_row(stage, north, "north", north_centre, edge_pitch, edge_layer, pin_length)
    west_span = place_pin_row(stage, west, "west", west_centre, west_pitch, west_layer, pin_length)

    # ------------------------------------------------------------------------
    # Nets between the bands
    # ------------------------------------------------------------------------

    # No signal can cross a partition, so a net with pins in both bands must
    # run through the west margin. The resizer does not know that and puts
    # its repeaters on the straight line over the partition, out of reach of
    # the legalizer. Each such net therefore gets two buffers held in the west
    # margin's region. The near one, at the driver's band, is one more load of
    # the net and drives the far one, which drives the far band's loads.
    part_top = part_y + part_height
    buffer_name, buffer_input, buffer_output = stage.setting("floorplan(band_buffer)").split()
    buffer_master = stage.db.findMaster(buffer_name)
    clock_pins = set(stage.setting("floorplan(clock_pins)").split())

    def side(point):
        return "south" if point < part_y else "north" if point > part_top else "margin"

    def pin_side(iterm):
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return "south" if iterm.getBBox().yMin() < part_y + part_height // 2 else "north"
        return "north" if labels.get(inst.getId()) in north_units else "south"

    # Global placement spreads the buffers in the margin's rows, so they all
    # start on the band's end row of the margin.
    start_rows = {"south": south_top - row_height, "north": north_bottom}

    def band_buffer(band, name):
        inst = odb.dbInst_create(block, buffer_master, name)
        inst.setLocation(site_width, start_rows[band])
        inst.setPlacementStatus("PLACED")
        groups["west_margin"].addInst(inst)
        return inst

    crossing = []
    for net in list(block.getNets()):
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        iterms = list(net.getITerms())
        if any(iterm.getMTerm().getName() in clock_pins for iterm in iterms):
            continue
        sides = {}
        driver = None
        for iterm in iterms:
            if iterm.isOutputSignal():
                driver = pin_side(iterm)
            else:
                sides.setdefault(pin_side(iterm), []).append(iterm)
        for term in net.getBTerms():
            box = term.getBBox()
            if term.getIoType() == "INPUT":
                driver = side((box.yMin() + box.yMax()) // 2)
            else:
                sides.setdefault(side((box.yMin() + box.yMax()) // 2), [])
        if driver is None or not {"south", "north"} <= {driver} | set(sides):
            continue
        crossing.append((net, driver, sides))

    # Nets that gain loads in the far band only later, such as the scan
    # enable once the chains are stitched, get their pair of buffers now.
    for name in stage.setting("floorplan(band_copies)").split():
        net = block.findNet(name) or block.findNet(name.replace("/", "\\/"))
        if net is None:
            fail(f"no net {name} for a copy in the north band")
        if all(entry[0].getId() != net.getId() for entry in crossing):
            crossing.append((net, "south", {}))

    for index, (net, driver, sides) in enumerate(crossing):
        near = driver if driver != "margin" else "south"
        far = "north" if near == "south" else "south"
        buffers = {band: band_buffer(band, f"band_{band}_{index}") for band in (near, far)}
        # The far net keeps the name of the net it continues, so that the
        # place settings can give it a fanout tree
        near_net = odb.dbNet_create(block, f"band_{near}_{index}_out")
        far_net = odb.dbNet_create(block, re.sub(r"\W+", "_", net.getName().replace("\\", "")) + f"_{far}")
        if far_net is None:
            fail(f"a net named like the {far} part of {net.getName()} exists")
        buffers[near].findITerm(buffer_input).connect(net)
        buffers[near].findITerm(buffer_output).connect(near_net)
        buffers[far].findITerm(buffer_input).connect(near_net)
        buffers[far].findITerm(buffer_output).connect(far_net)
        for iterm in sides.get(far, []):
            iterm.disconnect()
            iterm.connect(far_net)

    # ------------------------------------------------------------------------
    # Merge stages along the north band
    # ------------------------------------------------------------------------

    def band_region(name, box, insts, parent):
        region = odb.dbRegion_create(block, name)
        region.setRegionType("INCLUSIVE")
        odb.dbBox_create(region, *box)
        group = odb.dbGroup_create(region, name)
        for inst in insts:
            groups[parent].removeInst(inst)
            group.addInst(inst)
        regions[name] = box
        return box

    # Each partition's three merge stages relay its requests and records from
    # its own pins to the arbiter under the north pins. Left to itself, global
    # placement kept the stages' data registers near the partition pins and
    # ran every stage's gated clock and load enable along the band, so each
    # stage is held, data and control together, in a region a quarter of the
    # way further to the arbiter. The regions are sized from their cells at
    # the north band's density and packed along the band so that none
    # overlaps, since overlapping regions left the legalizer 255 cells it
    # could not place.
    #
    # The last stage also holds its path's low record beats, and the last
    # stage of the path nearer the arbiter on each side holds that side's
    # record select (floorplan(merge_side_selects)), so that one record a
    # side crosses the arbiter's edge. With both records of a side crossing,
    # about 200 nets met each edge against about 225 horizontal tracks, and
    # the global router removed the overflow there by detouring clock nets
    # of path 2 around u_part2 (runs rc-2 and rc-4).
    band_box = regions["north_band"]
    stage_area = um(stage.number("floorplan(merge_stage_box)"))
    stage_cells = {}
    for inst in block.getInsts():
        name = flat_name(inst)
        match = re.match(r"u_merge/g_path\[(\d)\]\.u_path/(.*)", name)
        if match:
            path, local = int(match.group(1)), match.group(2)
            stage_match = re.match(r"(rej_stage_valid|rec_main_valid|rec_skid_valid)\[(\d)\]\$"
                                   r"|g_(?:rej|rec)_stage\[(\d)\]\.(u_gate|u_main_gate|u_skid_gate|stage_data|main_data|skid_data)", local)
            if stage_match:
                index = int(stage_match.group(2) or stage_match.group(3))
                stage_cells.setdefault((path, index), []).append(inst)
            elif re.match(r"beat_count\[|g_beat\[\d\]\.(u_gate/|beat_data)", local):
                stage_cells.setdefault((path, 2), []).append(inst)
        elif re.match(r"u_merge/(rej_valid|rec_valid|rej_last|rec_selected|rec_select|merge_enable|rec_data|rej_channel|rej_action)\b"
                      r"|u_merge/u_rec_gate/", name):
            stage_cells.setdefault("arbiter", []).append(inst)

    claimed = {inst.getId() for insts in stage_cells.values() for inst in insts}
    for entry in stage.setting("floorplan(merge_side_selects)").split(";"):
        if not entry.strip():
            continue
        instance, path = entry.split()
        cells = [inst for inst in block.getInsts()
                 if flat_name(inst).startswith(instance + "/") and inst.getId() not in claimed]
        if not cells:
            fail(f"no cells of {instance} for a side select")
        claimed.update(inst.getId() for inst in cells)
        stage_cells.setdefault((int(path), 2), []).extend(cells)
        stage.report(f"  side select {instance} to path {path}'s last stage, {len(cells)} cells")

    # The arbiter's own logic, the next state of its registers, joins the
    # arbiter: the merge's top-level gates are traced back from the arbiter
    # registers' inputs until a register or a path's cell. Joined by their
    # neighbours instead, 209 of the 389 top-level gates went to the paths'
    # last stages, up to 700 um apart, and the reject grant's path crossed
    # the band four times (run top-route-6, setup -2.08 ns).
    cone = []
    front = [inst for inst in stage_cells.get("arbiter", []) if is_storage(inst)]
    while front:
        following = []
        for inst in front:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isInputSignal() or net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                    continue
                for other in net.getITerms():
                    driver = other.getInst()
                    if (not other.isOutputSignal() or driver.getId() in claimed or is_storage(driver)
                            or not re.fullmatch(r"u_merge/[^/]+", flat_name(driver))
                            or not driver.getMaster().isCore()):
                        continue
                    claimed.add(driver.getId())
                    cone.append(driver)
                    following.append(driver)
        front = following
    stage_cells.setdefault("arbiter", []).extend(cone)

    # The merge's other cells join the stage that most of their neighbours
    # belong to, since the band has rows only in the stage regions.
    owner = {inst.getId(): key for key, insts in stage_cells.items() for inst in insts}
    loose = [inst for inst in groups["north_band"].getInsts() if inst.getId() not in owner]
    join_by_neighbours(owner, loose)
    for inst in loose:
        if inst.getId() in owner:
            stage_cells[owner[inst.getId()]].append(inst)

    arbiter_x = north_centre
    path_x = [pin_centre([inst], ["rej_*", "rec_*"], "x") for inst in partitions]
    # The last stage stands beside the arbiter, nearer for a nearer
    # partition, so that a path's beats cross at most one other path's last
    # stage. With the last stages three quarters of the way, the far paths'
    # records crossed every stage of the near paths, and the north band
    # overflowed there (global route, 67.70 um band).
    targets = {"arbiter": arbiter_x}
    for path, x in enumerate(path_x):
        for index in range(2):
            targets[(path, index)] = x + (index + 1) * (arbiter_x - x) // 3
        side = -1 if x < arbiter_x else 1
        targets[(path, 2)] = arbiter_x + side * (1 + sum(1 for other in path_x if (other - arbiter_x) * side > 0
                                                            and abs(other - arbiter_x) < abs(x - arbiter_x)))

    band_height = to_um(band_box[3] - band_box[1])
    placed_boxes = []
    for key in sorted(stage_cells, key=lambda item: targets[item]):
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in stage_cells[key]) / stage.dbu / stage.dbu
        width = round_up(max(stage_area, um(area / band_height / region_density[1])), site_width)
        placed_boxes.append([key, round_down(targets[key] - width // 2, site_width), width])

    # Regions that overlap are merged into one cluster, which then stands
    # where its regions are on average nearest their targets.
    clusters = []
    for entry in placed_boxes:
        clusters.append([[entry], entry[1], entry[2]])
        while True:
            members, start, width = clusters[-1]
            offset = 0
            total = 0
            for member in members:
                total += member[1] - offset
                offset += member[2]
            start = round_down(min(max(total // len(members), band_box[0]), band_box[2] - width), site_width)
            clusters[-1][1] = start
            if len(clusters) > 1 and clusters[-2][1] + clusters[-2][2] > start:
                previous = clusters.pop(-2)
                clusters[-1] = [previous[0] + members, previous[1], previous[2] + width]
                continue
            break
    for members, start, width in clusters:
        if start < band_box[0]:
            fail("the merge stage regions do not fit the north band")
        for member in members:
            member[1] = start
            start += member[2]

    for key, x1, width in placed_boxes:
        name = "merge_arbiter" if key == "arbiter" else f"merge_path{key[0]}_stage{key[1]}"
        band_region(name, (x1, band_box[1], x1 + width, band_box[3]), stage_cells[key], "north_band")

    # ------------------------------------------------------------------------
    # Stages at each partition
    # ------------------------------------------------------------------------

    # The distributor and the configuration bus are chains with one register
    # stage at each partition. A stage's registers get a small region in the
    # south band centred on the pins that it feeds. The pattern's last group
    # is a bit or stage index, which the divisor turns into the partition.
    south_box = regions["south_band"]
    south_height = to_um(south_box[3] - south_box[1])

    stage_box = um(stage.number("floorplan(partition_stage_box)"))
    stage_rules = []
    for index in range(int(stage.tcl("llength $floorplan(partition_stages)"))):
        fields = [stage.tcl(f"lindex $floorplan(partition_stages) {index} {field}") for field in range(3)]
        stage_rules.append((re.compile(fields[0]), int(fields[1]), fields[2].split()))
    part_stage_cells = {}
    for inst in list(groups["south_band"].getInsts()):
        name = flat_name(inst)
        for pattern, divisor, pins in stage_rules:
            match = pattern.match(name)
            if match:
                part = int(match.groups()[-1]) // divisor
                if part >= len(partitions):
                    fail(f"{name} matches stage {part}, beyond the last partition")
                part_stage_cells.setdefault(part, []).append((inst, tuple(pins)))
                break
    if sorted(part_stage_cells) != list(range(len(partitions))):
        fail(f"partition stages found for {sorted(part_stage_cells)} only")

    # The band's other cells, such as the distributor's input register, join
    # the stage or west group that most of their neighbours belong to.
    west_groups = [stage.tcl(f"lindex $floorplan(west_units) {index}").split()
                   for index in range(int(stage.tcl("llength $floorplan(west_units)")))]
    owner = {inst.getId(): ("part", part) for part, entries in part_stage_cells.items() for inst, _ in entries}
    for inst in groups["south_band"].getInsts():
        for index, group_units in enumerate(west_groups):
            if labels.get(inst.getId()) in group_units:
                owner[inst.getId()] = ("west", index)
    loose = [inst for inst in groups["south_band"].getInsts() if inst.getId() not in owner]
    join_by_neighbours(owner, loose)
    west_extra = {}
    for inst in loose:
        key = owner.get(inst.getId())
        if key is None:
            continue
        if key[0] == "part":
            part_stage_cells[key[1]].append((inst, ()))
        else:
            west_extra.setdefault(key[1], []).append(inst)

    # The first west group stands at the band's west end, so a stage that it
    # would cover moves east of it.
    west_densities = [float(value) for value in stage.setting("floorplan(west_density)").split()]
    if len(west_densities) != len(west_groups):
        fail("floorplan(west_density) needs one density for each group of floorplan(west_units)")
    first_west = [inst for inst in groups["south_band"].getInsts() if labels.get(inst.getId()) in west_groups[0]]
    first_west += west_extra.get(0, [])
    first_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in first_west) / stage.dbu / stage.dbu
    first_end = south_box[0] + round_up(um(first_area / south_height / west_densities[0]), site_width)

    for part, entries in sorted(part_stage_cells.items()):
        insts = [inst for inst, _ in entries]
        centre = pin_centre([partitions[part]], sorted({pin for _, pins in entries for pin in pins}), "x")
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / stage.dbu / stage.dbu
        half = round_up(max(stage_box, um(area / south_height / region_density[0])) // 2, site_width)
        start = max(first_end, centre - half)
        box = (start, south_box[1], min(south_box[2], start + 2 * half), south_box[3])
        band_region(f"part_stage{part}", box, insts, "south_band")

    # ------------------------------------------------------------------------
    # Units at the west end of the south band
    # ------------------------------------------------------------------------

    # Left to the whole band, global placement spread the register port,
    # control and loader over some 3 mm of it, so their nets and the reg_
    # pins' nets ran the band's length. They are held in regions at the
    # band's west end, one for each group of units in turn from the west
    # edge, each as long as its cell area needs at the set density.
    west_regions = []
    west_start = south_box[0]
    for index, (units, west_density) in enumerate(zip(west_groups, west_densities)):
        cells = [inst for inst in groups["south_band"].getInsts() if labels.get(inst.getId()) in units]
        cells += west_extra.get(index, [])
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / stage.dbu / stage.dbu
        if not cells:
            fail(f"no cells of {' '.join(units)} for a west region")
        width = round_up(um(area / south_height / west_density), site_width)
        # Later groups start east of any partition stage that they would
        # cover, so that the first partition's pins and stage are not
        # crossed by the control unit's own nets as well
        for name, box in regions.items():
            if index > 0 and name.startswith("part_stage") and west_start < box[2] and west_start + width > box[0]:
                west_start = box[2]
        west_end = min(south_box[2], west_start + width)
        band_region(f"south_west{index}", (west_start, south_box[1], west_end, south_box[3]), cells, "south_band")
        west_regions.append((f"south_west{index}", len(cells), area))
        west_start = west_end

    # ------------------------------------------------------------------------
    # Scan enable repeaters
    # ------------------------------------------------------------------------

    # The partitions' scan_en pins get the core scan enable stage through a
    # chain of large repeaters at a fixed pitch along the south band, with a
    # tap buffer beside each pin. The top's scan flops stay on the stage's
    # net for the resizer, and the chain's nets are marked do-not-touch. Fixed repeaters
    # failed legalization and free ones piled up at one end, so each one gets
    # its own small region around its place. An empty repeater setting leaves
    # the whole net to the resizer.
    repeaters = []
    repeater_setting = stage.setting("floorplan(scan_repeater)").split()
    if repeater_setting:
        repeater_name, repeater_input, repeater_output = repeater_setting
        repeater_master = stage.db.findMaster(repeater_name)
        repeater_pitch = round_down(um(stage.number("floorplan(scan_repeater_pitch)")), site_width)
        repeater_half = round_down(um(stage.number("floorplan(scan_repeater_box)")), site_width) // 2
        # The database keeps the hierarchy divider of a flattened name escaped
        scan_name = stage.setting("floorplan(scan_repeater_net)")
        scan_net = block.findNet(scan_name) or block.findNet(scan_name.replace("/", "\\/"))
        if scan_net is None:
            fail("no scan enable net for the repeaters")
        scan_pins = sorted(((iterm.getBBox().xMin(), iterm) for iterm in scan_net.getITerms()
                            if iterm.getInst().getMaster().isBlock()), key=lambda item: item[0])
        if len(scan_pins) != len(partitions):
            fail(f"{len(scan_pins)} partition pins on the scan enable net, expected {len(partitions)}")
        south_box = regions["south_band"]
        repeater_y = (south_box[1] + south_box[3]) // 2

        def held_buffer(name, x):
            inst = odb.dbInst_create(block, repeater_master, name)
            inst.setLocation(x, repeater_y)
            inst.setPlacementStatus("PLACED")
            box = (max(south_box[0], x - repeater_half), south_box[1], min(south_box[2], x + repeater_half), south_box[3])
            region = odb.dbRegion_create(block, name)
            region.setRegionType("INCLUSIVE")
            odb.dbBox_create(region, *box)
            odb.dbGroup_create(region, name).addInst(inst)
            regions[name] = box
            return inst

        x = lane_x + repeater_pitch // 2
        while x < scan_pins[-1][0]:
            repeaters.append((x, held_buffer(f"scan_repeater_{len(repeaters)}", x)))
            x += repeater_pitch

        driver_net = scan_net
        segment_nets = []
        for index, (x, inst) in enumerate(repeaters):
            inst.findITerm(repeater_input).connect(driver_net)
            driver_net = odb.dbNet_create(block, f"scan_repeater_{index}_out")
            inst.findITerm(repeater_output).connect(driver_net)
            segment_nets.append(driver_net)

        # A tap buffer keeps the pin's large input load off the trunk
        for index, (pin_x, iterm) in enumerate(scan_pins):
            segment = max([number for number, (x, inst) in enumerate(repeaters) if x <= pin_x] or [0])
            tap = held_buffer(f"scan_tap_{index}", min(pin_x, south_box[2] - repeater_master.getWidth()))
            tap_net = odb.dbNet_create(block, f"scan_tap_{index}_out")
            tap.findITerm(repeater_input).connect(segment_nets[segment])
            tap.findITerm(repeater_output).connect(tap_net)
            iterm.disconnect()
            iterm.connect(tap_net)
            segment_nets.append(tap_net)

        # Marked only once connected, because a do-not-touch net refuses new pins
        for net in segment_nets:
            net.setDoNotTouch(True)

        # The top's own scan flops join the enable behind a buffer of their
        # own, on the net that the stitching takes from scan(domains), so
        # that the stage's net keeps the chain and its few loads from the
        # netlist. On the stage's net with them, the chain's first repeater
        # stood three fanout buffers deep (buf_2, buf_1, buf_2: 1.29 ns), and
        # flat timing missed by 0.022 ns into u_part3's scan enable tree
        # (run top-route-8).
        local_setting = stage.setting("floorplan(scan_local)").split()
        if local_setting:
            local_name, local_input, local_output, local_net_name = local_setting
            driver = scan_net.getFirstOutput()
            if driver is None:
                fail("the scan enable net has no driver")
            local = odb.dbInst_create(block, stage.db.findMaster(local_name), "scan_local")
            group = driver.getInst().getGroup()
            if group is not None:
                group.addInst(local)
            local_net = odb.dbNet_create(block, local_net_name)
            if local_net is None:
                fail(f"a net named {local_net_name} exists")
            local.findITerm(local_input).connect(scan_net)
            local.findITerm(local_output).connect(local_net)

    # ------------------------------------------------------------------------
    # Rows and routing strips
    # ------------------------------------------------------------------------

    # Cells that met no region's cells, such as ties on large nets, join the
    # distributor's first stage or the arbiter, and the band regions, which
    # have no rows of their own, are removed.
    strays = {}
    for band, target in (("south_band", "part_stage0"), ("north_band", "merge_arbiter")):
        for inst in list(groups[band].getInsts()):
            groups[band].removeInst(inst)
            block.findGroup(target).addInst(inst)
            strays[band] = strays.get(band, 0) + 1
        region = groups[band].getRegion()
        odb.dbGroup_destroy(groups[band])
        odb.dbRegion_destroy(region)

    # Rows stand in the unit regions, in the west margin at the band rows and
    # along each band's repeater row. Everything else in a band is a routing
    # strip, kept free of cells by a placement blockage as well.
    blocks = list(repeater_rows)
    for name, box in regions.items():
        if name.startswith(("merge_", "part_stage", "south_west")):
            blocks.append(box)
    for band in ("south_band", "north_band"):
        blocks.append((0, regions[band][1], lane_x, regions[band][3]))
    row_area = lay_row_blocks(stage, core, blocks)

    blockages = []
    bands = {"south_band": (0, part_y - halo_y), "north_band": (part_y + part_height + halo_y, die_height)}
    for band, (low, high) in bands.items():
        box = regions[band]
        repeater = repeater_rows[0] if band == "south_band" else repeater_rows[1]
        if box[1] > low:
            blockages.append((0, low, die_width, box[1]))
        if box[3] < high:
            blockages.append((0, box[3], die_width, high))
        gap_low, gap_high = (box[1], repeater[1]) if band == "south_band" else (repeater[3], box[3])
        covered = sorted((x1, x2) for x1, y1, x2, y2 in blocks if y1 <= gap_low and y2 >= gap_high)
        x = 0
        for x1, x2 in covered:
            if x1 > x:
                blockages.append((x, gap_low, x1, gap_high))
            x = max(x, x2)
        if x < die_width:
            blockages.append((x, gap_low, die_width, gap_high))
    for x1, y1, x2, y2 in blockages:
        odb.dbBlockage_create(block, x1, y1, x2, y2)
    region_area = {band: sum((box[2] - box[0]) * (box[3] - box[1]) for box in blocks
                             if box[1] >= regions[band][1] and box[3] <= regions[band][3]) / stage.dbu / stage.dbu
                   for band in ("south_band", "north_band")}
    densities = (south_area / region_area["south_band"], north_area / region_area["north_band"])

    # ------------------------------------------------------------------------
    # Checks and report
    # ------------------------------------------------------------------------

    if south_span[0] < part_x[0] or south_span[1] > part_x[0] + part_width:
        fail("sample pins do not fit under the first partition")
    if west_span[0] < 0 or west_span[1] > die_height:
        fail("west pins do not fit the west edge")
    for inst in partitions:
        box = inst.getBBox()
        if box.xMax() > die_width or box.yMax() > die_height:
            fail(f"{flat_name(inst)} lies outside the die")
        if (box.yMin() % origin_grid) or (box.xMin() % site_width):
            fail(f"{flat_name(inst)} is off the origin grid")

    stage.report(f"Die                  {to_um(die_width):9.2f} x {to_um(die_height):8.2f} um, aspect {die_width / die_height:.2f}:1")
    stage.report(f"Partition            {to_um(part_width):9.2f} x {to_um(part_height):8.2f} um, origin y {to_um(part_y):.2f} um")
    for inst in partitions:
        stage.report(f"  {flat_name(inst):18s} at {to_um(inst.getBBox().xMin()):8.2f} {to_um(inst.getBBox().yMin()):8.2f}")
    stage.report(f"West margin          {to_um(west_margin):9.2f} um, rows only at the bands")
    stage.report(f"Channels             {to_um(channel):9.2f} um, no rows")
    stage.report(f"South band           {to_um(part_y):9.2f} um, {south_depth} rows in the unit regions")
    stage.report(f"North band           {to_um(die_height - part_y - part_height):9.2f} um, {north_depth} rows in the unit regions")
    stage.report(f"Region density       south {100 * densities[0]:.1f} %, north {100 * densities[1]:.1f} % (overlaps counted twice)")
    stage.report(f"Routing strips       {len(blockages)} placement blockages")
    stage.report(f"Cells of no region   south {strays.get('south_band', 0)}, north {strays.get('north_band', 0)}")
    stage.report(f"Cell area            {cell_area:12.0f} um2")
    stage.report(f"Row area             {row_area:12.0f} um2")
    stage.report(f"Utilization          {100 * cell_area / row_area:11.1f} %")
    stage.report(f"Pins                 south {len(south)}, north {len(north)}, west {len(west)}")
    stage.report(f"Nets between bands   {len(crossing)}, buffered in the west margin")
    for name in sorted(regions):
        if name.startswith("merge_"):
            box = regions[name]
            stage.report(f"  {name:18s} x {to_um(box[0]):8.2f} to {to_um(box[2]):8.2f}, {len(stage_cells['arbiter' if name == 'merge_arbiter' else (int(name[10]), int(name[-1]))])} cells")
    for name, count, area in west_regions:
        box = regions[name]
        stage.report(f"  {name:18s} x {to_um(box[0]):8.2f} to {to_um(box[2]):8.2f}, {count} cells, {area:.0f} um2")
    for part in sorted(part_stage_cells):
        box = regions[f"part_stage{part}"]
        stage.report(f"  {'part_stage' + str(part):18s} x {to_um(box[0]):8.2f} to {to_um(box[2]):8.2f}, {len(part_stage_cells[part])} cells")
    if repeaters:
        stage.report(f"Scan enable          {len(repeaters)} {repeater_name} repeaters at {to_um(repeater_pitch):.0f} um")
    else:
        stage.report("Scan enable          left to the resizer")
    stage.report(f"Reserved-track obstructions {obstructions}")
    stage.report(f"Partition edge strips {edge_strips} on {edge_layer_name}, {to_um(edge_depth):.2f} um deep")
    stage.report("")
    stage.report(f"{'Unit':20s} {'Cells':>6s} {'Area um2':>9s}  Place")
    for unit in sorted(unit_cells):
        place = "north band" if unit in north_units else "south band"
        stage.report(f"{unit:20s} {unit_cells[unit][0]:6d} {unit_cells[unit][1]:9.0f}  {place}")
    stage.report(f"{'total':20s} {sum(entry[0] for entry in unit_cells.values()):6d} {cell_area:9.0f}")
    stage.write_report("floorplan.txt")
    stage.write(os.path.join(stage.build_dir, "2_1_floorplan.odb"))


# ============================================================================
# Power grid
# ============================================================================

def grid():
    stage = Stage(os.path.join(os.environ["BUILD_DIR"], "2_1_floorplan.odb"))
    block = stage.block
    um = stage.to_dbu
    to_um = stage.to_um
    tech = stage.db.getTech()
    die = block.getDieArea()

    # ------------------------------------------------------------------------
    # Supply nets
    # ------------------------------------------------------------------------

    stage.tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
    stage.tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
    stage.tcl("global_connect")

    nets = {}
    wires = {}
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        net.setSpecial()
        net.setSigType(kind)
        for wire in list(net.getSWires()):
            odb.dbSWire_destroy(wire)
        nets[name] = net
        wires[name] = odb.dbSWire_create(net, "ROUTED")

    def box(net, layer, x1, y1, x2, y2, shape="STRIPE"):
        odb.dbSBox_create(wires[net], stage.layer(layer), int(x1), int(y1), int(x2), int(y2), shape)

    def via(net, name, x, y):
        odb.dbSBox_create(wires[net], tech.findVia(name), int(x), int(y), "STRIPE")

    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[find(first)] = find(second)

    # ------------------------------------------------------------------------
    # Metal1 rails on row boundaries
    # ------------------------------------------------------------------------

    # R0 rows have ground at the bottom and MX rows power.
    rail_half = um(stage.number("grid(rail_width)")) // 2
    boundaries = {}
    for row in block.getRows():
        bounds = row.getBBox()
        bottom_net = "VSS" if row.getOrient() == "R0" else "VDD"
        top_net = "VDD" if bottom_net == "VSS" else "VSS"
        for y, net in ((bounds.yMin(), bottom_net), (bounds.yMax(), top_net)):
            entry = boundaries.setdefault(y, [net, []])
            if entry[0] != net:
                fail(f"rows disagree on the rail net at y = {to_um(y)}")
            entry[1].append((bounds.xMin(), bounds.xMax()))

    rails = []
    for y, (net, spans) in sorted(boundaries.items()):
        spans.sort()
        merged = [list(spans[0])]
        for start, end in spans[1:]:
            if start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        for start, end in merged:
            box(net, "Metal1", start, y - rail_half, end, y + rail_half, "FOLLOWPIN")
            rails.append((net, y, start, end))
            parent.setdefault(("rail", y, start), ("rail", y, start))

    # ------------------------------------------------------------------------
    # Metal5 gaps and their nets
    # ------------------------------------------------------------------------

    # Every rail takes the nearest gap within half a reserved pitch that is
    # free or already of its own net.
    reserved_pitch = um(stage.number("reserved(pitch)"))
    gap_centres = list(range(reserved_pitch // 2, die.yMax(), reserved_pitch))
    reach = reserved_pitch // 2
    gap_net = {}
    rail_gap = {}
    for net, y, start, end in rails:
        if y in rail_gap:
            continue
        candidates = sorted((abs(centre - y), centre) for centre in gap_centres if abs(centre - y) <= reach)
        chosen = None
        for _, centre in candidates:
            if gap_net.get(centre, net) == net:
                chosen = centre
                break
        if chosen is None:
            fail(f"no Metal5 gap for the {net} rail at y = {to_um(y)}")
        gap_net[chosen] = net
        rail_gap[y] = chosen

    # ------------------------------------------------------------------------
    # TopMetal1 straps
    # ------------------------------------------------------------------------

    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=flat_name)
    part_boxes = [inst.getBBox() for inst in partitions]
    track = um(0.48)
    top1_half = um(stage.number("grid(top1_width)")) // 2
    pair_half = um(stage.number("grid(top1_pair)")) // 2
    top1_pitch = um(stage.number("grid(top1_pitch)"))
    clearance = um(stage.number("grid(top1_clearance)"))

    # West margin and channels, die edge to die edge
    columns = [(die.xMin() + part_boxes[0].xMin()) // 2]
    for west, east in zip(part_boxes, part_boxes[1:]):
        columns.append((west.xMax() + east.xMin()) // 2)
    top1 = []
    for centre in columns:
        centre = round_down(centre, track)
        top1.append(("VDD", centre - pair_half, die.yMin(), die.yMax()))
        top1.append(("VSS", centre + pair_half, die.yMin(), die.yMax()))

    # Pairs across the bands over each partition, none over the north band
    # inside grid(top1_north_gap)
    south_band = (die.yMin(), min(part.yMin() for part in part_boxes) - clearance)
    north_band = (max(part.yMax() for part in part_boxes) + clearance, die.yMax())
    gap_setting = stage.setting("grid(top1_north_gap)").split()
    north_gap = (um(float(gap_setting[0])), um(float(gap_setting[1]))) if gap_setting else None
    skipped = 0
    for part in part_boxes:
        centre = part.xMin() + top1_pitch // 2
        while centre + top1_pitch // 2 <= part.xMax():
            x = round_down(centre, track)
            for low, high in (south_band, north_band):
                if north_gap and (low, high) == north_band and north_gap[0] <= x <= north_gap[1]:
                    skipped += 1
                    continue
                top1.append(("VDD", x - pair_half, low, high))
                top1.append(("VSS", x + pair_half, low, high))
            centre += top1_pitch
    if north_gap and not skipped:
        fail("grid(top1_north_gap) leaves out no TopMetal1 pair")

    for net, x, low, high in top1:
        box(net, "TopMetal1", x - top1_half, low, x + top1_half, high)
        parent.setdefault(("top1", x, low), ("top1", x, low))

    # ------------------------------------------------------------------------
    # Via stacks, Metal4 jogs and Metal5 stubs from rails to TopMetal1
    # ------------------------------------------------------------------------

    stub_half = um(stage.number("grid(stub_width)")) // 2
    pad_long = um(0.50)
    edge = um(0.145)
    keepout = um(0.60)
    metal4 = stage.layer("Metal4")
    pin_boxes = [shape for term in block.getBTerms() for pin in term.getBPins() for shape in pin.getBoxes()
                 if shape.getTechLayer() == metal4]

    def clear_of_pins(x, low, high):
        for shape in pin_boxes:
            if (shape.xMin() - keepout < x + edge and shape.xMax() + keepout > x - edge
                    and shape.yMin() - keepout < high and shape.yMax() + keepout > low):
                return False
        return True

    stubs = set()
    stacks = 0
    longest_jog = 0
    for net, y, start, end in rails:
        centre = rail_gap[y]
        low = min(y, centre) - edge
        high = max(y, centre) + edge
        if high - low < pad_long:
            middle = (low + high) // 2
            low, high = middle - pad_long // 2, middle + pad_long // 2
        for strap_net, x, strap_low, strap_high in top1:
            if strap_net != net or not (start + pad_long <= x <= end - pad_long):
                continue
            if not (strap_low + stub_half <= centre <= strap_high - stub_half) or not clear_of_pins(x, low, high):
                continue
            via(net, "Via1_YX", x, y)
            box(net, "Metal2", x - edge, y - pad_long // 2, x + edge, y + pad_long // 2)
            via(net, "Via2_YX", x, y)
            box(net, "Metal3", x - pad_long // 2, y - edge, x + pad_long // 2, y + edge)
            via(net, "Via3_YX", x, y)
            box(net, "Metal4", x - edge, low, x + edge, high)
            via(net, "Via4_YX", x, centre)
            if (x, centre) not in stubs:
                box(net, "Metal5", x - top1_half, centre - stub_half, x + top1_half, centre + stub_half)
                via(net, "TopVia1EWNS", x, centre)
                stubs.add((x, centre))
            join(("rail", y, start), ("top1", x, strap_low))
            stacks += 1
            longest_jog = max(longest_jog, abs(centre - y))

    # ------------------------------------------------------------------------
    # TopMetal2 straps and supply pins
    # ------------------------------------------------------------------------

    top2_half = um(stage.number("grid(top2_width)")) // 2
    top2_pitch = um(stage.number("grid(top2_pitch)"))
    top2_offset = um(stage.number("grid(top2_offset)"))
    via2_half = um(0.95)
    via2_pitch = um(1.96)
    terms = {}
    for net in ("VDD", "VSS"):
        term = block.findBTerm(net) or odb.dbBTerm_create(nets[net], net)
        term.setSigType(nets[net].getSigType())
        term.setIoType("INOUT")
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        terms[net] = term

    # Partition supply pins in die coordinates; the partitions stand in R0.
    part_pins = []
    top_metal1 = stage.layer("TopMetal1")
    for inst in partitions:
        if inst.getOrient() != "R0":
            fail(f"{flat_name(inst)} is not in R0")
        origin_x, origin_y = inst.getLocation()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            if net is None or net.getName() not in nets:
                fail(f"{flat_name(inst)}/{iterm.getMTerm().getName()} is on no supply net")
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() == top_metal1:
                        key = ("pin", flat_name(inst), shape.xMin())
                        parent.setdefault(key, key)
                        part_pins.append((net.getName(), origin_x + shape.xMin(), origin_y + shape.yMin(),
                                          origin_x + shape.xMax(), origin_y + shape.yMax(), key))

    # Vias stand every 1.96 um along a crossing, centred on the TopMetal2 strap.
    offsets = []
    offset = 0
    while offset + via2_half <= top2_half:
        offsets.extend([offset] if offset == 0 else [-offset, offset])
        offset += via2_pitch

    def cross(net, y, x, low, high, key):
        placed = 0
        for offset in offsets:
            if low + via2_half <= y + offset <= high - via2_half:
                via(net, "TopVia2EWNS", x, y + offset)
                placed += 1
        if placed:
            join(key, ("top2", y))
        return placed

    top2_straps = 0
    top2_vias = 0
    index = 0
    y = top2_offset
    while y + top2_half <= die.yMax():
        net = "VDD" if index % 2 == 0 else "VSS"
        box(net, "TopMetal2", die.xMin(), y - top2_half, die.xMax(), y + top2_half)
        pin = odb.dbBPin_create(terms[net])
        odb.dbBox_create(pin, stage.layer("TopMetal2"), die.xMin(), y - top2_half, die.xMax(), y + top2_half)
        pin.setPlacementStatus("FIRM")
        parent.setdefault(("top2", y), ("top2", y))
        for strap_net, x, low, high in top1:
            if strap_net == net:
                top2_vias += cross(net, y, x, max(low, y - top2_half), min(high, y + top2_half), ("top1", x, low))
        for pin_net, x1, y1, x2, y2, key in part_pins:
            if pin_net == net and x2 - x1 >= 2 * via2_half:
                top2_vias += cross(net, y, (x1 + x2) // 2, max(y1, y - top2_half), min(y2, y + top2_half), key)
        top2_straps += 1
        index += 1
        y += top2_pitch

    # ------------------------------------------------------------------------
    # Connection report
    # ------------------------------------------------------------------------

    fed = {find(node) for node in list(parent) if node[0] == "top2"}
    open_rails = [rail for rail in rails if find(("rail", rail[1], rail[2])) not in fed]
    open_top1 = [strap for strap in top1 if find(("top1", strap[1], strap[2])) not in fed]
    open_pins = [pin for pin in part_pins if find(pin[5]) not in fed]

    stage.report(f"Rails                       {len(rails):6d}, connected {len(rails) - len(open_rails)}")
    stage.report(f"Rail via stacks             {stacks:6d}, longest jog {to_um(longest_jog):.2f} um")
    stage.report(f"Metal5 stubs                {len(stubs):6d}")
    stage.report(f"TopMetal1 straps            {len(top1):6d}, connected {len(top1) - len(open_top1)}")
    stage.report(f"TopMetal2 straps            {top2_straps:6d}, vias to TopMetal1 {top2_vias}")
    stage.report(f"Partition supply pins       {len(part_pins):6d}, connected {len(part_pins) - len(open_pins)}")
    for net, y, start, end in open_rails[:20]:
        stage.report(f"  open rail {net} at y = {to_um(y):.2f} from x = {to_um(start):.2f} to {to_um(end):.2f}")
    for net, x, low, high in open_top1[:20]:
        stage.report(f"  open TopMetal1 {net} at x = {to_um(x):.2f} from y = {to_um(low):.2f}")
    for pin in open_pins[:20]:
        stage.report(f"  open partition pin {pin[5][1]} {pin[0]} at x = {to_um(pin[1]):.2f}")

    failed_nets = []
    for net in ("VDD", "VSS"):
        if stage.tcl(f"catch {{check_power_grid -net {net} -floorplanning}}") != "0":
            failed_nets.append(net)
    stage.report(f"check_power_grid            {'failed on ' + ' '.join(failed_nets) if failed_nets else 'clean on VDD and VSS'}")
    stage.write_report("grid.txt")

    if open_rails or open_top1 or open_pins or failed_nets or not part_pins:
        fail(f"{len(open_rails)} rails, {len(open_top1)} TopMetal1 straps and {len(open_pins)} of "
             f"{len(part_pins)} partition supply pins are not connected")

    stage.write(os.path.join(stage.build_dir, "2_floorplan.odb"))


if len(sys.argv) > 1 and sys.argv[1] == "grid":
    grid()
else:
    floorplan()
