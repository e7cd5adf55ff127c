# ============================================================================
# grid_selftest.py : scripts/grid_check.py passes a clean layout and fails
# damaged ones
# ============================================================================
#
# $PYTHON_EXE tests/cases/grid_selftest.py OUTPUT_DIR
#
# Writes small GDS files (generated here, not committed) and runs the grid
# check on each: a clean one, one with a vertex 1 nm off the 5 nm grid, one
# with an instance placed off the grid, one with a 45-degree placement, and
# one whose only off-grid shape lies in a cell named as a black box, which
# must pass, and fail once that cell is not named.

import os
import subprocess
import sys

import klayout.db as db

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPOSITORY, "scripts", "grid_check.py")


def build(path, box_offset=0, place_offset=0, angle=0, boxed_offset=0):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    top = layout.create_cell("TOP")
    leaf = layout.create_cell("LEAF")
    boxed = layout.create_cell("KIT_MACRO")
    leaf.shapes(metal).insert(db.Box(0, 0, 400 + box_offset, 200))
    boxed.shapes(metal).insert(db.Box(boxed_offset, 0, 300, 300))
    top.shapes(metal).insert(db.Box(-1000, -1000, 5000, -500))
    if angle:
        top.insert(db.CellInstArray(leaf.cell_index(), db.ICplxTrans(1.0, angle, False, 1000, 1000)))
    else:
        top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(1000 + place_offset, 1000)))
    top.insert(db.CellInstArray(boxed.cell_index(), db.Trans(db.Trans.R90, 3000, 1000)))
    layout.write(path)


CASES = [
    # name, builder arguments, black boxes, expected exit status
    ("clean", {}, ["KIT_MACRO"], 0),
    ("vertex", {"box_offset": 1}, ["KIT_MACRO"], 1),
    ("placement", {"place_offset": 3}, ["KIT_MACRO"], 1),
    ("angle", {"angle": 45}, ["KIT_MACRO"], 1),
    ("black_box", {"boxed_offset": 1}, ["KIT_MACRO"], 0),
    ("black_box_named_not", {"boxed_offset": 1}, [], 1),
    ("black_box_absent", {}, ["NO_SUCH_CELL"], 2),
]


def main():
    if len(sys.argv) != 2:
        print("usage: grid_selftest.py OUTPUT_DIR")
        sys.exit(2)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    failed = 0
    for name, arguments, boxes, expected in CASES:
        path = os.path.join(out, f"grid_{name}.gds")
        build(path, **arguments)
        result = subprocess.run([sys.executable, CHECK, path, "TOP", "0.005", *boxes],
                                capture_output=True, text=True)
        verdict = "ok" if result.returncode == expected else "WRONG"
        failed += verdict != "ok"
        print(f"{name:22s} exit {result.returncode} (expected {expected}) {verdict}")
        if verdict != "ok":
            print(result.stdout + result.stderr)
    if failed:
        print(f"GRID SELFTEST FAIL: {failed} of {len(CASES)} cases")
        sys.exit(1)
    print(f"GRID SELFTEST PASS: {len(CASES)} cases")


if __name__ == "__main__":
    main()
