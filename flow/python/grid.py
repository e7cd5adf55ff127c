# ============================================================================
# grid.py : power grid with reserved Metal5 tracks kept free
# ============================================================================

import os

import odb

from common import Stage, fail, plain_name

stage = Stage(os.path.join(os.environ["BUILD_DIR"], "2_1_floorplan.odb"))
block = stage.block
um = stage.to_dbu
tech = stage.db.getTech()

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

stage.tcl("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
stage.tcl("add_global_connection -net VDD -pin_pattern {^VDD!$}")
stage.tcl("add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}")
stage.tcl("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
stage.tcl("add_global_connection -net VSS -pin_pattern {^VSS!$}")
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


# ----------------------------------------------------------------------------
# Union of connected shapes, for the connection report
# ----------------------------------------------------------------------------

parent = {}


def find(node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def join(first, second):
    parent[find(first)] = find(second)


# ----------------------------------------------------------------------------
# Metal1 rails on row boundaries
# ----------------------------------------------------------------------------

# R0 rows have ground at the bottom and MX rows power.
rail_half = um(stage.number("grid(rail_width)")) // 2
die = block.getDieArea()
boundaries = {}
for row in block.getRows():
    bounds = row.getBBox()
    bottom_net = "VSS" if row.getOrient() == "R0" else "VDD"
    top_net = "VDD" if bottom_net == "VSS" else "VSS"
    for y, net in ((bounds.yMin(), bottom_net), (bounds.yMax(), top_net)):
        entry = boundaries.setdefault(y, [net, []])
        if entry[0] != net:
            fail(f"rows disagree on the rail net at y = {stage.to_um(y)}")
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
        low = max(die.yMin(), y - rail_half)
        high = min(die.yMax(), y + rail_half)
        box(net, "Metal1", start, low, end, high, "FOLLOWPIN")
        rails.append((net, y, start, end))

# ----------------------------------------------------------------------------
# Metal5 gaps and their nets
# ----------------------------------------------------------------------------

reserved_pitch = um(stage.number("reserved(pitch)"))
gap_centres = list(range(reserved_pitch // 2, die.yMax(), reserved_pitch))
reach = reserved_pitch // 2
gap_net = {}
rail_gap = {}

# Every rail takes the nearest gap within half a reserved pitch that is free
# or already of its own net.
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
        fail(f"no Metal5 gap for the {net} rail at y = {stage.to_um(y)}")
    gap_net[chosen] = net
    rail_gap[y] = chosen

# Of the gaps that no rail reaches, some in each period of the origin grid
# are left free of straps, so that the top can cross the partition on
# their tracks. The rest alternate, to balance the two nets.
period = um(stage.number("grid(free_gap_period)"))
free_positions = [int(position) for position in stage.setting("grid(free_gap_positions)").split()]
spares = {}
for centre in gap_centres:
    if centre not in gap_net:
        spares.setdefault(centre // period, []).append(centre)
free_gaps = set()
for group in spares.values():
    for position in free_positions:
        if position < len(group):
            free_gaps.add(group[position])
if not free_gaps:
    fail("no Metal5 gap is left free for the top")
spare = "VDD"
for centre in gap_centres:
    if centre not in gap_net and centre not in free_gaps:
        gap_net[centre] = spare
        spare = "VSS" if spare == "VDD" else "VDD"

# ----------------------------------------------------------------------------
# Metal5 straps outside the macros
# ----------------------------------------------------------------------------

strap_half = um(stage.number("grid(strap_width)")) // 2
clearance = um(stage.number("grid(macro_clearance)"))
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_boxes = [inst.getBBox() for inst in macros]

straps = []
for centre in gap_centres:
    if centre + strap_half > die.yMax() or centre in free_gaps:
        continue
    spans = [(die.xMin(), die.xMax())]
    for macro in macro_boxes:
        if macro.yMin() - clearance < centre + strap_half and macro.yMax() + clearance > centre - strap_half:
            trimmed = []
            for start, end in spans:
                if macro.xMax() + clearance <= start or macro.xMin() - clearance >= end:
                    trimmed.append((start, end))
                    continue
                if macro.xMin() - clearance > start:
                    trimmed.append((start, macro.xMin() - clearance))
                if macro.xMax() + clearance < end:
                    trimmed.append((macro.xMax() + clearance, end))
            spans = trimmed
    for start, end in spans:
        straps.append((gap_net[centre], centre, start, end, ("strap", centre, start)))

# ----------------------------------------------------------------------------
# Via stacks and Metal4 jogs from rails to straps
# ----------------------------------------------------------------------------

track = um(0.48)
jog_pitch = um(stage.number("grid(jog_pitch)"))
pad_long = um(0.50)
pad_short = um(0.29)
edge = um(0.145)
keepout = um(stage.number("grid(pin_keepout)"))
metal4 = stage.layer("Metal4")
pin_boxes = []
for term in block.getBTerms():
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer() == metal4:
                pin_boxes.append(shape)


def clear_of_pins(x, low, high):
    for shape in pin_boxes:
        if (shape.xMin() - keepout < x + edge and shape.xMax() + keepout > x - edge
                and shape.yMin() - keepout < high and shape.yMax() + keepout > low):
            return False
    return True


def strap_at(net, centre, x):
    for strap_net, strap_centre, start, end, key in straps:
        if strap_net == net and strap_centre == centre and start + edge <= x <= end - edge:
            return key
    return None


jogs = 0
longest_jog = 0
for net, y, start, end in rails:
    centre = rail_gap[y]
    low = min(y, centre) - edge
    high = max(y, centre) + edge
    if high - low < pad_long:
        middle = (low + high) // 2
        low, high = middle - pad_long // 2, middle + pad_long // 2
    first = -(-(start + track) // track) * track
    positions = list(range(first + jog_pitch // 2, end - track, jog_pitch)) or [first]
    rail_key = ("rail", y, start)
    placed = 0
    for x in positions:
        strap = strap_at(net, centre, x)
        if strap is None or not clear_of_pins(x, low, high):
            continue
        via(net, "Via1_YX", x, y)
        box(net, "Metal2", x - edge, y - pad_long // 2, x + edge, y + pad_long // 2)
        via(net, "Via2_YX", x, y)
        box(net, "Metal3", x - pad_long // 2, y - edge, x + pad_long // 2, y + edge)
        via(net, "Via3_YX", x, y)
        box(net, "Metal4", x - edge, low, x + edge, high)
        via(net, "Via4_YX", x, centre)
        join(rail_key, strap)
        placed += 1
        longest_jog = max(longest_jog, abs(centre - y))
    parent.setdefault(rail_key, rail_key)
    jogs += placed

# ----------------------------------------------------------------------------
# Metal5 straps over the macros' own supply stripes
# ----------------------------------------------------------------------------

supply_net = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
via_pitch = um(1.64)
macro_pins = []
rotations = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MX": lambda x, y: (x, -y),
    "MY": lambda x, y: (-x, y),
}


def placed_rect(inst, shape):
    """A master shape in die coordinates."""
    rotate = rotations[inst.getOrient()]
    master = inst.getMaster()
    corners = [rotate(x, y) for x, y in ((0, 0), (master.getWidth(), master.getHeight()))]
    shift_x = inst.getBBox().xMin() - min(x for x, _ in corners)
    shift_y = inst.getBBox().yMin() - min(y for _, y in corners)
    points = [rotate(x, y) for x, y in ((shape.xMin(), shape.yMin()), (shape.xMax(), shape.yMax()))]
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return odb.Rect(min(xs), min(ys), max(xs), max(ys))


for inst in macros:
    over = {}
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if name not in supply_net:
            continue
        net = supply_net[name]
        pin_key = ("pin", plain_name(inst), name)
        parent.setdefault(pin_key, pin_key)
        macro_pins.append((net, pin_key))
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() != metal4:
                    continue
                stripe = placed_rect(inst, geometry)
                for centre in gap_centres:
                    if centre in free_gaps:
                        continue
                    if stripe.yMin() <= centre - strap_half and centre + strap_half <= stripe.yMax():
                        over.setdefault((centre, net), []).append((stripe.xMin(), stripe.xMax(), pin_key))
    for (centre, net), stripes in sorted(over.items()):
        start = min(x1 for x1, _, _ in stripes)
        end = max(x2 for _, x2, _ in stripes)
        key = ("macro strap", plain_name(inst), centre)
        box(net, "Metal5", start, centre - strap_half, end, centre + strap_half)
        straps.append((net, centre, start, end, key))
        for x1, x2, pin_key in stripes:
            for x in range(x1 + via_pitch // 2, x2 - edge, via_pitch):
                via(net, "Via4_YX", x, centre)
            join(pin_key, key)

# ----------------------------------------------------------------------------
# TopMetal1 straps and pins
# ----------------------------------------------------------------------------

top_layer = stage.setting("grid(top_layer)")
top_half = um(stage.number("grid(top_width)")) // 2
top_pitch = um(stage.number("grid(top_pitch)"))
top_offset = um(stage.number("grid(top_offset)"))
top_via_half = um(0.31)
terms = {}
for net in ("VDD", "VSS"):
    term = block.findBTerm(net) or odb.dbBTerm_create(nets[net], net)
    term.setSigType(nets[net].getSigType())
    term.setIoType("INOUT")
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    terms[net] = term

top_straps = 0
top_vias = 0
for index, x in enumerate(range(top_offset, die.xMax() - top_half, top_pitch // 2)):
    net = "VDD" if index % 2 == 0 else "VSS"
    box(net, top_layer, x - top_half, die.yMin(), x + top_half, die.yMax())
    pin = odb.dbBPin_create(terms[net])
    odb.dbBox_create(pin, stage.layer(top_layer), x - top_half, die.yMin(), x + top_half, die.yMax())
    pin.setPlacementStatus("FIRM")
    top_key = ("top", x)
    top_straps += 1
    for strap_net, centre, start, end, key in straps:
        if strap_net == net and start + top_via_half <= x <= end - top_via_half:
            via(net, "TopVia1EWNS", x, centre)
            join(key, top_key)
            top_vias += 1
    parent.setdefault(top_key, top_key)

# ----------------------------------------------------------------------------
# Connection report
# ----------------------------------------------------------------------------

# Straps between close macros reach neither a rail nor a top strap, so only
# fed straps are drawn.
fed = {find(node) for node in list(parent) if node[0] == "top"}
dropped = 0
for net, centre, start, end, key in straps:
    if key[0] != "strap":
        continue
    if find(key) in fed:
        box(net, "Metal5", start, centre - strap_half, end, centre + strap_half)
    else:
        dropped += 1

open_rails = [rail for rail in rails if find(("rail", rail[1], rail[2])) not in fed]
open_pins = [key for _, key in macro_pins if find(key) not in fed]

stage.report(f"Rails                       {len(rails):6d}, connected {len(rails) - len(open_rails)}")
stage.report(f"Rail jogs                   {jogs:6d}, longest {stage.to_um(longest_jog):.2f} um")
stage.report(f"Metal5 straps               {len(straps) - dropped:6d}, dropped unfed {dropped}")
stage.report(f"Metal5 gaps left free       {len(free_gaps):6d} of {len(gap_centres)}")
stage.report(f"{top_layer} straps            {top_straps:6d}, vias to Metal5 {top_vias}")
stage.report(f"Macro supply pins           {len(macro_pins):6d}, connected {len(macro_pins) - len(open_pins)}")
for net, y, start, end in open_rails[:20]:
    stage.report(f"  open rail {net} at y = {stage.to_um(y):.2f} from x = {stage.to_um(start):.2f} to {stage.to_um(end):.2f}")
for key in open_pins:
    stage.report(f"  open macro pin {key[1]}/{key[2]}")

failed_nets = []
for net in ("VDD", "VSS"):
    if stage.tcl(f"catch {{check_power_grid -net {net} -floorplanning}}") != "0":
        failed_nets.append(net)
stage.report(f"check_power_grid            {'failed on ' + ' '.join(failed_nets) if failed_nets else 'clean on VDD and VSS'}")
stage.write_report("grid.txt")

if open_rails or open_pins or failed_nets:
    fail(f"{len(open_rails)} rails and {len(open_pins)} macro supply pins are not connected")

stage.tcl("set ::check_stage_name grid; source $flow_dir/scripts/check_stage.tcl")
stage.write(os.path.join(stage.build_dir, "2_floorplan.odb"))
