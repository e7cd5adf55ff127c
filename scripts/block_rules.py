# ============================================================================
# block_rules.py : shared rules and database access for layout checks
# ============================================================================

import os
import re
import sys

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Manufacturability rules
# ----------------------------------------------------------------------------

RESERVED_LAYER = "Metal5"
RESERVED_PITCH_UM = 1.68          # every fourth 0.42 um Metal5 track
RESERVED_WIRE_UM = 0.20           # minimum Metal5 width
RESERVED_SPACING_UM = 0.21        # minimum Metal5 spacing
ORIGIN_GRID_UM = 15.12            # rows (3.78) and reserved pitch in common
SITE_GRID_UM = 0.48

LEVELS = {
    "ase_part": {
        "top_layer": "Metal4",
        "pin_rule": "north rej_ rec_, south the rest",
        "pin_sides": [
            (r"^(smp_|cfg_|scan_|test_)", "south"),
            (r"^(clk_core|rst_core_n)$", "south"),
            (r"^(rej_|rec_)", "north"),
        ],
        "chains": 4,
        "grid_on_metal5": True,
    },
    "ase_top": {
        "top_layer": "Metal5",
        "pin_rule": "south smp_, north rej_ rec_, west the rest",
        "pin_sides": [
            (r"^smp_", "south"),
            (r"^(rej_|rec_)", "north"),
            (r"^(reg_|clk_|rst_|scan_|test_)", "west"),
        ],
        "chains": 8,
        "grid_on_metal5": False,
    },
}

# ----------------------------------------------------------------------------
# Cell classes of the kit
# ----------------------------------------------------------------------------

FLOP = re.compile(r"^sg13g2_s?df\w+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH_PHYSICAL", "ENDCAP_PRE", "ENDCAP_POST"}


class CheckError(Exception):
    """A check that cannot run."""


def signal_inputs(master):
    return sum(1 for mterm in master.getMTerms()
               if mterm.getIoType() == "INPUT" and mterm.getSigType() == "SIGNAL")


def is_standard_cell(master):
    return not master.isBlock() and not master.isPad() and master.getType() not in PHYSICAL_ONLY


def needs_padding(master):
    name = master.getName()
    return bool(SCAN_FLOP.match(name) or CLOCK_GATE.match(name)) or signal_inputs(master) >= 4


def plain_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Database access
# ----------------------------------------------------------------------------

# read_db aborts the whole process on a file that is not a database, so the
# header is checked first to give a readable failure instead.
ODB_MAGIC = b"EHTABDAN"


def load_block(path, level):
    if level not in LEVELS:
        raise CheckError(f"unknown level {level}, expected one of {', '.join(LEVELS)}")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, "rb") as stream:
        header = stream.read(len(ODB_MAGIC))
    if header != ODB_MAGIC:
        raise CheckError(f"{path}: not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckError(f"{path}: the database holds no block")
    if block.getName() != level:
        raise CheckError(f"{path}: block is {block.getName()}, expected {level}")
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def to_dbu(block, value_um):
    return int(round(value_um * block.getDbUnitsPerMicron()))


def find_layer(block, name):
    layer = block.getTech().findLayer(name)
    if layer is None:
        raise CheckError(f"layer {name} is not in the technology")
    return layer


def via_shapes(shape):
    """Boxes of a placed via, as (layer name, rectangle)."""
    via = shape.getTechVia() or (shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia())
    x, y = shape.getViaXY()
    return [(box.getTechLayer().getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def wire_shapes(wire):
    """Shapes of a routed signal wire, as (layer name, rectangle, via or not)."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                shapes += [(layer, rect, True) for layer, rect in via_shapes(shape)]
            else:
                shapes.append((shape.getTechLayer().getName(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False))
    return shapes


# ----------------------------------------------------------------------------
# Reserved Metal5 tracks
# ----------------------------------------------------------------------------

def reserved_tracks(block):
    """Centre lines of the reserved tracks, on the pitch from the die origin."""
    die = block.getDieArea()
    pitch = to_dbu(block, RESERVED_PITCH_UM)
    first = die.yMin()
    return list(range(first, die.yMax() + 1, pitch))


def keepout_half_width(block):
    return to_dbu(block, RESERVED_WIRE_UM / 2 + RESERVED_SPACING_UM)


def tracks_hit(block, tracks, y_min, y_max, reach):
    """Reserved tracks whose keep-out band overlaps [y_min, y_max]."""
    if not tracks:
        return []
    pitch = tracks[1] - tracks[0] if len(tracks) > 1 else 1
    first = tracks[0]
    low = max(0, (y_min - reach - first) // pitch)
    high = min(len(tracks) - 1, (y_max + reach - first) // pitch + 1)
    return [tracks[k] for k in range(low, high + 1)
            if y_min < tracks[k] + reach and y_max > tracks[k] - reach]


# ----------------------------------------------------------------------------
# Report table
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.details = []
        self.errors = []

    def add(self, item, measured, target, misses, result=None):
        if result is None:
            result = "pass" if misses == 0 else "FAIL"
        self.rows.append((item, measured, target, str(misses), result))

    def detail(self, item, text):
        self.details.append(f"  {item}: {text}")

    def error(self, item, text):
        self.errors.append(f"  {item}: {text}")
        self.rows.append((item, "not measured", "", "-", "ERROR"))

    def failed(self):
        return [row[0] for row in self.rows if row[4] in ("FAIL", "ERROR")]

    def print(self, stream=sys.stdout):
        header = ("item", "measured", "target", "misses", "result")
        widths = [max(len(row[column]) for row in self.rows + [header]) for column in range(5)]
        print(self.title, file=stream)
        print("", file=stream)
        for row in [header, tuple("-" * width for width in widths)] + self.rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), file=stream)
        if self.details or self.errors:
            print("", file=stream)
        for line in self.errors + self.details:
            print(line, file=stream)
        print("", file=stream)


def first_names(names, count=5):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")
