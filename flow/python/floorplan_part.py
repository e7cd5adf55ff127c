# ============================================================================
# floorplan_part.py : partition die, macro columns, rows and pins
# ============================================================================

import fnmatch
import os

import odb

from common import Stage, plain_name, block_reserved_tracks, build_rows, cell_area_um2, fail, place_pin_row, select_pins

stage = Stage(os.path.join(os.environ["BUILD_DIR"], "2_0_netlist.odb"))
block = stage.block
um = stage.to_dbu

# ----------------------------------------------------------------------------
# Macros by column
# ----------------------------------------------------------------------------

sram_name = stage.setting("sram_name")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_name]
columns = []
for entry in stage.tcl("join $floorplan(columns) \\n").split("\n"):
    pattern, orient = entry.split()
    found = [inst for inst in macros if fnmatch.fnmatchcase("/" + plain_name(inst), pattern)]
    if len(found) != 1:
        fail(f"macro column {pattern} matches {len(found)} instances")
    columns.append((found[0], orient))
if len(columns) != len(macros):
    fail(f"{len(macros)} {sram_name} instances for {len(columns)} columns")

master = columns[0][0].getMaster()
macro_width = master.getHeight()
macro_height = master.getWidth()

# ----------------------------------------------------------------------------
# Die size from the cell area
# ----------------------------------------------------------------------------

utilization = stage.number("floorplan(utilization)")
row_height = um(3.78)
site_width = um(0.48)
halo_pin = um(stage.number("floorplan(halo_pin)"))
halo_back = um(stage.number("floorplan(halo_back)"))
halo_end = um(stage.number("floorplan(halo_end)"))
back_gap = um(stage.number("floorplan(back_gap)"))

# The height is the macro column with a strip at each end, rounded up to the
# grid on which the top places partitions. The core fills the die, so the
# reserved tracks counted from the origin line up with the top's.
height_grid = um(stage.number("floorplan(height_grid)"))
strip = um(stage.number("floorplan(strip)"))
die_height = -(-(macro_height + 2 * strip) // height_grid) * height_grid
if die_height % row_height:
    fail(f"die height {stage.to_um(die_height)} um is not a whole number of rows")
core_height = die_height

cell_area = cell_area_um2(stage)

# Each macro blocks its own width and a pin-side halo over its height and end
# halos. B and R stand back to back, so their gap is blocked too.
blocked_height = macro_height + 2 * halo_end
blocked_width = 4 * (macro_width + halo_pin) + back_gap
blocked_um2 = stage.to_um(blocked_height) * stage.to_um(blocked_width)

# Every net between the zones crosses B and R in the south or north strip,
# where Metal3 is the only horizontal signal layer. Rows end at the two
# columns, so no cell, rail or rail via takes a track from those crossings.
wall_channel = stage.number("floorplan(wall_channel)") > 0
channel_width = 2 * (macro_width + halo_pin) + back_gap
if wall_channel:
    blocked_um2 += stage.to_um(channel_width) * stage.to_um(die_height - blocked_height)
core_width_um = (cell_area / utilization + blocked_um2) / stage.to_um(core_height)
die_width = -(-um(core_width_um) // site_width) * site_width

# A held width keeps the outline, and with it the top's floorplan, when a
# netlist change moves the cell area by a few sites. It may not lie below the
# derived width (the utilization would exceed its target) nor more than
# floorplan(die_width_slack) above it.
held_width = stage.number("floorplan(die_width)")
if held_width > 0:
    held = um(held_width)
    if held % site_width:
        fail(f"floorplan(die_width) {held_width} um is not a whole number of sites")
    if held < die_width:
        fail(f"floorplan(die_width) {held_width} um lies below the width that the cell area gives "
             f"({stage.to_um(die_width)} um at {utilization:.0%}): the netlist grew, derive the width again")
    slack = um(stage.number("floorplan(die_width_slack)"))
    if held - die_width > slack:
        fail(f"floorplan(die_width) {held_width} um lies {stage.to_um(held - die_width):.2f} um above the width "
             f"that the cell area gives ({stage.to_um(die_width)} um), more than floorplan(die_width_slack)")
    print(f"die width held at {held_width} um (the cell area gives {stage.to_um(die_width)} um)")
    die_width = held

# Zone 1 holds the front end and control, zone 2 the classifier, queue and
# decision, each in proportion to its cell area.
zone_area = {}
for zone in ("zone_1", "zone_2"):
    patterns = stage.setting(f"floorplan({zone}_units)").split()
    zone_area[zone] = sum(
        inst.getMaster().getWidth() * inst.getMaster().getHeight()
        for inst in block.getInsts()
        if inst.getMaster().isCore() and any(fnmatch.fnmatchcase(plain_name(inst), pattern) for pattern in patterns))
if min(zone_area.values()) == 0:
    fail("a logic zone has no cells: check floorplan(zone_1_units) and floorplan(zone_2_units)")
zone_1_share = zone_area["zone_1"] / (zone_area["zone_1"] + zone_area["zone_2"])

# ----------------------------------------------------------------------------
# Die, core and tracks
# ----------------------------------------------------------------------------

die = (0, 0, die_width, die_height)
core = die
block.setDieArea(odb.Rect(*die))
block.setCoreArea(odb.Rect(*core))
stage.tcl("source $flow_dir/scripts/tracks.tcl")

# ----------------------------------------------------------------------------
# Macro columns
# ----------------------------------------------------------------------------

zones = die_width - 4 * macro_width - 4 * halo_pin - back_gap
zone_1 = int(zones * zone_1_share) // site_width * site_width
macro_y = round((core_height - macro_height) / 2 / row_height) * row_height

x_a = 0
x_b = x_a + macro_width + 2 * halo_pin + zone_1
x_r = x_b + macro_width + back_gap
x_w = die_width - macro_width
positions = [x_a, x_b, x_r, x_w]

keepouts = []
if wall_channel:
    keepouts.append((x_b - halo_pin, 0, x_b - halo_pin + channel_width, die_height))
for (inst, orient), x in zip(columns, positions):
    inst.setOrient(orient)
    inst.setLocation(x, macro_y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    west_halo = halo_back if orient == "R90" else halo_pin
    east_halo = halo_pin if orient == "R90" else halo_back
    keepouts.append((box.xMin() - west_halo, box.yMin() - halo_end,
                     box.xMax() + east_halo, box.yMax() + halo_end))

zone_1_box = (x_a + macro_width + halo_pin, x_b - halo_pin)
zone_2_box = (x_r + macro_width + halo_pin, x_w - halo_pin)

# ----------------------------------------------------------------------------
# Rows and reserved tracks
# ----------------------------------------------------------------------------

row_area = build_rows(stage, core, keepouts)
obstructions = block_reserved_tracks(stage)

# ----------------------------------------------------------------------------
# Zone regions
# ----------------------------------------------------------------------------

# Global placement keeps each unit in its own zone. Left free, it put front
# end and control logic at mid-height in zone 2, and those nets detoured
# through a strip round B and R, up to 800 um, at global route (run
# part-route-8). Every core cell joins a zone, the cells of no listed unit
# zone 1, which holds the ports.
zone_regions = {
    "zone_1": (x_a + macro_width, 0, x_b, die_height),
    "zone_2": (x_r + macro_width, 0, x_w, die_height),
}
zone_groups = {}
for name, box in zone_regions.items():
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, *box)
    zone_groups[name] = odb.dbGroup_create(region, name)
zone_2_patterns = stage.setting("floorplan(zone_2_units)").split()
zone_cells = {"zone_1": 0, "zone_2": 0}
for inst in block.getInsts():
    if not inst.getMaster().isCore():
        continue
    zone = "zone_2" if any(fnmatch.fnmatchcase(plain_name(inst), pattern) for pattern in zone_2_patterns) else "zone_1"
    zone_groups[zone].addInst(inst)
    zone_cells[zone] += 1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

pin_layer = stage.setting("floorplan(pin_layer)")
pin_pitch = um(stage.number("floorplan(pin_pitch)"))
pin_length = um(stage.number("floorplan(pin_length)"))
south = select_pins(stage, stage.setting("floorplan(south_pins)").split())
north = select_pins(stage, stage.setting("floorplan(north_pins)").split())
placed = {term.getName() for term in south + north}
missing = [term.getName() for term in block.getBTerms() if term.getName() not in placed]
if missing:
    fail(f"ports without a side: {' '.join(missing)}")
south_span = place_pin_row(stage, south, "south", sum(zone_1_box) // 2, pin_pitch, pin_layer, pin_length)
north_span = place_pin_row(stage, north, "north", sum(zone_2_box) // 2, pin_pitch, pin_layer, pin_length)

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

boxes = [inst.getBBox() for inst, _ in columns]
for index, box in enumerate(boxes):
    if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > die_width or box.yMax() > die_height:
        fail(f"{plain_name(columns[index][0])} lies outside the die")
    if box.xMin() % um(0.005) or box.yMin() % um(0.005):
        fail(f"{plain_name(columns[index][0])} is off the manufacturing grid")
    for other in boxes[index + 1:]:
        if box.xMin() < other.xMax() and other.xMin() < box.xMax() and box.yMin() < other.yMax() and other.yMin() < box.yMax():
            fail(f"{plain_name(columns[index][0])} overlaps another macro")
if south_span[0] < zone_1_box[0] or south_span[1] > zone_1_box[1]:
    fail("south pins do not fit zone 1")
if north_span[0] < zone_2_box[0] or north_span[1] > zone_2_box[1]:
    fail("north pins do not fit zone 2")

to_um = stage.to_um
stage.report(f"Die                  {to_um(die_width):9.2f} x {to_um(die_height):8.2f} um")
stage.report(f"Core                 {to_um(core[2] - core[0]):9.2f} x {to_um(core[3] - core[1]):8.2f} um")
stage.report(f"Cell area            {cell_area:12.0f} um2")
stage.report(f"Row area             {row_area:12.0f} um2")
stage.report(f"Utilization          {100 * cell_area / row_area:11.1f} %")
stage.report(f"Zone 1 width         {to_um(zone_1_box[1] - zone_1_box[0]):9.2f} um")
stage.report(f"Zone 2 width         {to_um(zone_2_box[1] - zone_2_box[0]):9.2f} um")
stage.report(f"Zone 1 cell share     {100 * zone_1_share:8.1f} %")
stage.report(f"Zone cells           {zone_cells['zone_1']:9d}, {zone_cells['zone_2']}")
stage.report(f"South, north strips  {to_um(macro_y):9.2f}, {to_um(die_height - macro_y - macro_height):.2f} um")
if wall_channel:
    stage.report(f"Wall channel         {to_um(channel_width):9.2f} um wide, no rows")
for inst, orient in columns:
    box = inst.getBBox()
    stage.report(f"Macro {plain_name(inst):34s} {orient:5s} at {to_um(box.xMin()):8.2f} {to_um(box.yMin()):8.2f}")
stage.report(f"Reserved-track obstructions {obstructions}")
stage.write_report("floorplan.txt")
stage.tcl("set ::check_stage_name floorplan; source $flow_dir/scripts/check_stage.tcl")
stage.write(os.path.join(stage.build_dir, "2_1_floorplan.odb"))
