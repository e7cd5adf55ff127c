# ============================================================================
# check_damage.py : damaged database copies for the layout check self-test
# ============================================================================
#
# openroad -python -exit tests/cases/check_damage.py KIND LEVEL SOURCE TARGET
#
# Each kind breaks exactly one rule that check_floorplan.py or compliance.py
# holds, on a copy of a placed database. The source is never written.

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import block_rules as rules

odb = rules.odb


def middle_track(block):
    tracks = rules.reserved_tracks(block)
    return tracks[len(tracks) // 2]


# ----------------------------------------------------------------------------
# Floorplan damage
# ----------------------------------------------------------------------------

def turn_macro(block, level):
    """Face macro A west, or move a partition off the origin grid."""
    if level == "ase_part":
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and re.search(r"u_sram_a(?:[./]|$)", rules.plain_name(inst.getName())):
                box = inst.getBBox()
                inst.setPlacementStatus("PLACED")
                inst.setOrient("R270" if inst.getOrient() == "R90" else "R90")
                inst.setLocation(box.xMin(), box.yMin())
                inst.setPlacementStatus("FIRM")
                return f"{inst.getName()} turned to {inst.getOrient()}"
        raise SystemExit("no macro A")
    for inst in block.getInsts():
        if inst.getMaster().getName() == "ase_part":
            box = inst.getBBox()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(box.xMin(), box.yMin() + rules.to_dbu(block, 3.78))
            inst.setPlacementStatus("FIRM")
            return f"{inst.getName()} moved up one row"
    raise SystemExit("no partition")


def open_keepout(block, level):
    """Remove the obstruction over one reserved track."""
    centre = middle_track(block)
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == rules.RESERVED_LAYER and box.yMin() <= centre <= box.yMax():
            odb.dbObstruction_destroy(obstruction)
            return f"obstruction at y = {rules.microns(block, centre):.2f} removed"
    raise SystemExit("no obstruction on the middle reserved track")


def move_pin(block, level):
    """Put the first sample pin on the north edge."""
    die = block.getDieArea()
    bterm = next((bterm for bterm in block.getBTerms() if bterm.getName().startswith("smp_")), None)
    if bterm is None:
        raise SystemExit("no smp_ pin")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(bterm)
    x = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(moved, layer, x, die.yMax() - height, x + width, die.yMax())
    moved.setPlacementStatus("PLACED")
    return f"{bterm.getName()} moved to the north edge"


def plain_flop(block, level):
    """Replace one scan flop by a flop without scan."""
    master = block.getDataBase().findMaster("sg13g2_dfrbpq_1")
    for inst in block.getInsts():
        if inst.getMaster().getName() != "sg13g2_sdfrbpq_1":
            continue
        name = inst.getName()
        if re.search(r"stage[12]|u_rst_core", rules.plain_name(name)):
            continue
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "RESET_B", "Q")}
        location = inst.getLocation()
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, name)
        flop.setLocation(*location)
        flop.setPlacementStatus("PLACED")
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        return f"{name} made a plain flop"
    raise SystemExit("no sg13g2_sdfrbpq_1 to replace")


def raise_layers(block, level):
    """Record one signal layer more than the level allows."""
    top = block.getTech().findLayer(rules.LEVELS[level]["top_layer"])
    block.setMaxRoutingLayer(top.getRoutingLevel() + 1)
    return f"signal layers raised above {top.getName()}"


def remove_rows(block, level):
    """Take every second row away, which about doubles the utilization."""
    rows = list(block.getRows())
    for row in rows[::2]:
        odb.dbRow_destroy(row)
    return f"{len(rows[::2])} of {len(rows)} rows removed"


def stretch_die(block, level):
    """Make the die a fifth taller, which takes the strip off 5:1."""
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dy() * 6 // 5))
    return "die height raised by a fifth"


def break_chain(block, level):
    """Open the scan input of one flop in the middle of a chain."""
    flops = [inst for inst in block.getInsts()
             if rules.SCAN_FLOP.match(inst.getMaster().getName())
             and inst.findITerm("SCD").getNet() is not None]
    if not flops:
        raise SystemExit("no stitched scan flop")
    inst = flops[len(flops) // 2]
    inst.findITerm("SCD").disconnect()
    return f"{inst.getName()} scan input opened"


# ----------------------------------------------------------------------------
# Compliance damage
# ----------------------------------------------------------------------------

def track_shape(block, level):
    """Draw a grid strap across the middle reserved track."""
    layer = block.getTech().findLayer(rules.RESERVED_LAYER)
    net = odb.dbNet_create(block, "DAMAGE_STRAP")
    net.setSpecial()
    net.setSigType("POWER")
    wire = odb.dbSWire_create(net, "ROUTED")
    centre = middle_track(block)
    half = rules.to_dbu(block, 0.4)
    die = block.getDieArea()
    odb.dbSBox_create(wire, layer, die.xMin(), centre - half, die.xMin() + rules.to_dbu(block, 50), centre + half,
                      "STRIPE")
    return f"Metal5 strap across y = {rules.microns(block, centre):.2f}"


def remove_padding(block, level):
    """Slide one padded cell against its east neighbour."""
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE_SPACER" or not inst.isPlaced():
            continue
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    for cells in rows.values():
        cells.sort(key=lambda inst: inst.getBBox().xMin())
        for inst, neighbour in zip(cells, cells[1:]):
            if not rules.needs_padding(inst.getMaster()) or inst.isFixed():
                continue
            box = inst.getBBox()
            gap = neighbour.getBBox().xMin() - box.xMax()
            if gap > 0:
                inst.setLocation(inst.getLocation()[0] + gap, inst.getLocation()[1])
                return f"{inst.getName()} moved against {neighbour.getName()}"
    raise SystemExit("no padded cell with an east neighbour")


def remove_metal5(block, level):
    """Take every Metal5 grid shape away."""
    removed = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in list(swire.getWires()):
                if not sbox.isVia() and sbox.getTechLayer().getName() == rules.RESERVED_LAYER:
                    odb.dbSBox_destroy(sbox)
                    removed += 1
    return f"{removed} Metal5 grid shapes removed"


DAMAGE = {
    "macro": turn_macro,
    "keepout": open_keepout,
    "pin": move_pin,
    "scan": plain_flop,
    "layers": raise_layers,
    "utilization": remove_rows,
    "aspect": stretch_die,
    "chain": break_chain,
    "track": track_shape,
    "padding": remove_padding,
    "density": remove_metal5,
}


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in DAMAGE or sys.argv[2] not in rules.LEVELS:
        raise SystemExit(f"usage: check_damage.py {{{','.join(DAMAGE)}}} LEVEL SOURCE TARGET")
    kind, level, source, target = sys.argv[1:]
    if os.path.abspath(source) == os.path.abspath(target):
        raise SystemExit("the target must be a copy")
    database, block = rules.load_block(source, level)
    print(f"{kind}: {DAMAGE[kind](block, level)}")
    odb.write_db(database, target)


if __name__ == "__main__":
    main()
