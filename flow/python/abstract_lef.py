# ============================================================================
# abstract_lef.py : abstract LEF of the placed partition
# ============================================================================

import os

from common import Stage, fail

stage = Stage(os.path.join(os.environ["BUILD_DIR"], "3_place.odb"))
block = stage.block
um = stage.to_um
die = block.getDieArea()
width = um(die.xMax() - die.xMin())
height = um(die.yMax() - die.yMin())

pitch = stage.to_dbu(stage.number("reserved(pitch)"))
half_keepout = stage.to_dbu(stage.number("reserved(width)") / 2 + stage.number("reserved(spacing)"))
signal_layers = stage.setting("abstract(obstruction_layers)").split()
pin_clearance = stage.to_dbu(stage.number("abstract(pin_clearance)"))


def rect(x1, y1, x2, y2):
    return f"      RECT {um(x1):.3f} {um(y1):.3f} {um(x2):.3f} {um(y2):.3f} ;"


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    f"MACRO {block.getName()}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  SIZE {width:.3f} BY {height:.3f} ;",
    "  SYMMETRY X Y ;",
]

directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
pin_windows = {}
pins = 0
for term in sorted(block.getBTerms(), key=lambda term: term.getName()):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"port {term.getName()} has no pin shape")
    use = term.getSigType()
    if use not in ("POWER", "GROUND", "CLOCK"):
        use = "CLOCK" if term.getName() == "clk_core" else "SIGNAL"
    lines.append(f"  PIN {term.getName()}")
    lines.append(f"    DIRECTION {directions[term.getIoType()]} ;")
    lines.append(f"    USE {use} ;")
    lines.append("    PORT")
    for box in boxes:
        layer = box.getTechLayer().getName()
        lines.append(f"      LAYER {layer} ;")
        lines.append(rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if use not in ("POWER", "GROUND"):
            pin_windows.setdefault(layer, []).append(box)
    lines.append("    END")
    lines.append(f"  END {term.getName()}")
    pins += 1

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Metal1 to Metal4 are blocked over the whole partition except a window
# around each signal pin, so the top reaches the pins from the edge.
lines.append("  OBS")
for layer in signal_layers:
    lines.append(f"    LAYER {layer} ;")
    windows = sorted(pin_windows.get(layer, []), key=lambda box: box.xMin())
    south = [box for box in windows if box.yMin() == die.yMin()]
    north = [box for box in windows if box.yMax() == die.yMax()]
    if len(south) + len(north) != len(windows):
        fail(f"{layer} pins off the south and north edges")
    depth = max([box.yMax() - box.yMin() for box in windows] + [0]) + pin_clearance
    low = die.yMin() + (depth if south else 0)
    high = die.yMax() - (depth if north else 0)
    lines.append(rect(die.xMin(), low, die.xMax(), high))
    for edge, y1, y2 in ((south, die.yMin(), low), (north, high, die.yMax())):
        x = die.xMin()
        for box in edge:
            if box.xMin() - pin_clearance > x:
                lines.append(rect(x, y1, box.xMin() - pin_clearance, y2))
            x = max(x, box.xMax() + pin_clearance)
        if edge and x < die.xMax():
            lines.append(rect(x, y1, die.xMax(), y2))

# The supply grid's via stacks on the partition's outer rails stand up to
# 0.25 um beyond its edge (the rail is centred on the edge). The parts
# outside the edge are obstructions too, above Metal1, so that the top's
# wires keep their spacing from them (run top-route-3: one M3.b error at a
# stack over u_part2's north edge). Metal1 stays open: the top's rails
# there carry the same supply.
overhang = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                boxes = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                         for box in via.getBoxes()]
            else:
                boxes = [(sbox.getTechLayer(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
            for layer, x1, y1, x2, y2 in boxes:
                name = layer.getName()
                if layer.getType() != "ROUTING" or name not in signal_layers[1:]:
                    continue
                if x1 < die.xMin() or x2 > die.xMax():
                    fail(f"{net.getName()} on {name} leaves the partition's east or west edge")
                for low, high in ((y1, min(y2, die.yMin())), (max(y1, die.yMax()), y2)):
                    if high > low:
                        overhang.setdefault(name, set()).add((x1, low, x2, high))
for name in signal_layers[1:]:
    if overhang.get(name):
        lines.append(f"    LAYER {name} ;")
        lines.extend(rect(*box) for box in sorted(overhang[name]))
print("Supply shapes beyond the edge: " + ", ".join(f"{name} {len(overhang.get(name, ()))}" for name in signal_layers[1:]))
if not overhang:
    fail("no supply shape found beyond the partition's edge: the outer rails' via stacks are missing")

# Metal5 is blocked between the keep-outs of the reserved tracks where the
# partition has a shape in the gap, and left free elsewhere, so the top
# routes its own nets across on the reserved tracks and the free gaps.
reserved = stage.setting("reserved(layer)")
reserved_layer = stage.layer(reserved)
spans = {}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                boxes = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                         for box in via.getBoxes()]
            else:
                boxes = [(sbox.getTechLayer(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())]
            for layer, x1, y1, x2, y2 in boxes:
                if layer != reserved_layer:
                    continue
                track = (((y1 + y2) // 2 - die.yMin()) // pitch) * pitch + die.yMin()
                if y1 < track + half_keepout or y2 > track + pitch - half_keepout:
                    fail(f"{net.getName()} {reserved} shape at y = {y1}..{y2} crosses a reserved track")
                spans.setdefault(track, []).append((max(x1, die.xMin()), min(x2, die.xMax())))
lines.append(f"    LAYER {reserved} ;")
gaps = 0
free = 0
for track in range(die.yMin(), die.yMax(), pitch):
    low = track + half_keepout
    high = min(track + pitch - half_keepout, die.yMax())
    if high <= low:
        continue
    merged = []
    for x1, x2 in sorted(spans.get(track, [])):
        if merged and x1 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x2)
        else:
            merged.append([x1, x2])
    for x1, x2 in merged:
        lines.append(rect(x1, low, x2, high))
    gaps += 1
    if not merged:
        free += 1
if not spans:
    fail(f"no {reserved} supply shape found in the partition")
lines.append("  END")
lines.append(f"END {block.getName()}")
lines.append("")
lines.append("END LIBRARY")

path = os.path.join(stage.build_dir, "views", f"{block.getName()}.lef")
os.makedirs(os.path.dirname(path), exist_ok=True)
with open(path, "w") as channel:
    channel.write("\n".join(lines) + "\n")
print(f"Abstract {path}: {width:.2f} x {height:.2f} um, {pins} pins, {reserved} gaps {gaps}, {free} of them free across the partition")
