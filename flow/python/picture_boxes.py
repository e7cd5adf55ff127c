# ============================================================================
# picture_boxes.py : placed instance boxes by unit for the layout picture
# ============================================================================

import os
import sys

from common import Stage, plain_name

stage = Stage(os.path.join(os.environ["BUILD_DIR"], sys.argv[1]))
block = stage.block

# Units are the first level of the hierarchy, the front end's by its own
# sub-units. Flat synthesis keeps names only on flip-flops, so every other
# cell takes the unit most common among its neighbours, over a few passes.
# What stays unnamed is drawn as flow cells.
def named_unit(inst):
    parts = plain_name(inst).split("/")
    if len(parts) == 1:
        return None
    if parts[0] == "u_front_end" and len(parts) > 2:
        return "/".join(parts[:2])
    return parts[0]


units = {}
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
for inst in cells:
    unit = named_unit(inst)
    if unit:
        units[inst.getId()] = unit
for _ in range(6):
    found = {}
    for inst in cells:
        if inst.getId() in units:
            continue
        votes = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getITermCount() > 16:
                continue
            for other in net.getITerms():
                unit = units.get(other.getInst().getId())
                if unit:
                    votes[unit] = votes.get(unit, 0) + 1
        if votes:
            found[inst.getId()] = max(votes, key=votes.get)
    if not found:
        break
    units.update(found)

rows = []
die = block.getDieArea()
rows.append(("die", "die", die.xMin(), die.yMin(), die.xMax(), die.yMax()))
for inst in block.getInsts():
    unit = "macro" if inst.getMaster().isBlock() else units.get(inst.getId(), "flow")
    box = inst.getBBox()
    rows.append((unit, plain_name(inst), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            rows.append(("pin", term.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

with open(sys.argv[2], "w") as channel:
    channel.write(f"dbu\t{stage.dbu}\n")
    for row in rows:
        channel.write("\t".join(str(value) for value in row) + "\n")
print(f"Picture boxes: {len(rows)}")
