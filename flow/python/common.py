# ============================================================================
# common.py : OpenDB session and shared geometry for flow stages
# ============================================================================

import os
import sys

import odb
import openroad


class Stage:
    """One OpenROAD session on one level's database."""

    def __init__(self, odb_in):
        self.design_name = os.environ["DESIGN"]
        self.build_dir = os.environ["BUILD_DIR"]
        self.flow_dir = os.environ["FLOW_DIR"]
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.tcl(f"source {self.flow_dir}/scripts/common.tcl")
        self.design.readDb(odb_in)
        self.block = self.design.getBlock()
        self.db = self.design.getDb()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.report_lines = []

    def tcl(self, command):
        return self.design.evalTclString(command)

    def setting(self, name):
        return self.tcl(f"set {name}")

    def number(self, name):
        return float(self.setting(name))

    def to_dbu(self, microns):
        return int(round(microns * self.dbu))

    def to_um(self, dbu):
        return dbu / self.dbu

    def layer(self, name):
        return self.db.getTech().findLayer(name)

    def report(self, line=""):
        print(line)
        self.report_lines.append(line)

    def write_report(self, name):
        path = os.path.join(self.build_dir, "reports", name)
        with open(path, "w") as channel:
            channel.write("\n".join(self.report_lines) + "\n")

    def write(self, odb_out):
        self.design.writeDb(odb_out)


def plain_name(obj):
    """Hierarchical name without the escapes of a flat netlist."""
    return obj.getName().replace("\\/", "/")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Standard-cell area
# ----------------------------------------------------------------------------

def cell_area_um2(stage):
    area = 0
    for inst in stage.block.getInsts():
        master = inst.getMaster()
        if master.isCore():
            area += master.getWidth() * master.getHeight()
    return area / stage.dbu / stage.dbu


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def subtract(intervals, low, high):
    result = []
    for start, end in intervals:
        if high <= start or low >= end:
            result.append((start, end))
            continue
        if low > start:
            result.append((start, low))
        if high < end:
            result.append((high, end))
    return result


def build_rows(stage, core, keepouts):
    """Rows over the core in alternating orientation, cut by keep-out boxes.

    core and keepouts are (x1, y1, x2, y2) in DBU. Returns the row area in um2.
    """
    for row in list(stage.block.getRows()):
        odb.dbRow_destroy(row)
    site = None
    for library in stage.db.getLibs():
        site = site or library.findSite(stage.setting("site_name"))
    site_width = site.getWidth()
    site_height = site.getHeight()
    x1, y1, x2, y2 = core
    count = (y2 - y1) // site_height
    area = 0
    for index in range(count):
        bottom = y1 + index * site_height
        top = bottom + site_height
        intervals = [(x1, x2)]
        for kx1, ky1, kx2, ky2 in keepouts:
            if ky1 < top and ky2 > bottom:
                intervals = subtract(intervals, kx1, kx2)
        orient = "R0" if index % 2 == 0 else "MX"
        for part, (start, end) in enumerate(intervals):
            first = x1 + -(-(start - x1) // site_width) * site_width
            sites = (end - first) // site_width
            if sites <= 0:
                continue
            odb.dbRow_create(stage.block, f"ROW_{index}_{part}", site, first, bottom,
                             orient, "HORIZONTAL", sites, site_width)
            area += sites * site_width * site_height
    return area / stage.dbu / stage.dbu


# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------

def block_reserved_tracks(stage, wire_only=False):
    """A Metal5 obstruction of the keep-out width on every reserved track.

    The keep-out is a minimum-width wire on the track plus the minimum
    spacing on both sides. With wire_only the obstruction is the wire
    alone, and the router's spacing rule keeps the rest clear. Tracks start
    at the die origin.
    """
    layer = stage.layer(stage.setting("reserved(layer)"))
    pitch = stage.to_dbu(stage.number("reserved(pitch)"))
    half_keepout = stage.to_dbu(stage.number("reserved(width)") / 2 + (0 if wire_only else stage.number("reserved(spacing)")))
    die = stage.block.getDieArea()
    count = 0
    for y in range(die.yMin(), die.yMax() + 1, pitch):
        low = max(die.yMin(), y - half_keepout)
        high = min(die.yMax(), y + half_keepout)
        odb.dbObstruction_create(stage.block, layer, die.xMin(), low, die.xMax(), high)
        count += 1
    return count


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def bus_key(name):
    if "[" in name:
        base, index = name[:-1].split("[")
        return (base, int(index))
    return (name, -1)


def select_pins(stage, patterns):
    """Block terminals matching each glob pattern in turn, bits in order."""
    import fnmatch
    chosen = []
    taken = set()
    terms = sorted(stage.block.getBTerms(), key=lambda term: bus_key(term.getName()))
    for pattern in patterns:
        for term in terms:
            name = term.getName()
            if name not in taken and fnmatch.fnmatchcase(name, pattern):
                chosen.append(term)
                taken.add(name)
    return chosen


def place_pin_row(stage, terms, edge, centre, pitch, layer_name, length):
    """Pins side by side on one die edge, centred on a coordinate in DBU."""
    layer = stage.layer(layer_name)
    die = stage.block.getDieArea()
    half = layer.getWidth() // 2
    if edge in ("south", "north"):
        grid = stage.to_dbu(0.48)
    else:
        grid = stage.to_dbu(0.42)
    start = centre - (len(terms) - 1) * pitch // 2
    start = (start // grid) * grid
    for index, term in enumerate(terms):
        position = start + index * pitch
        for pin in list(term.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(term)
        if edge == "south":
            box = (position - half, die.yMin(), position + half, die.yMin() + length)
        elif edge == "north":
            box = (position - half, die.yMax() - length, position + half, die.yMax())
        elif edge == "west":
            box = (die.xMin(), position - half, die.xMin() + length, position + half)
        else:
            box = (die.xMax() - length, position - half, die.xMax(), position + half)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    return start, start + (len(terms) - 1) * pitch
