# ============================================================================
# grid_check.py : every shape and placement of a GDS on the drawing grid
# ============================================================================
#
# $PYTHON_EXE scripts/grid_check.py GDS TOPCELL GRID_UM [BLACK_BOX_CELL ...]
#
# Walks the hierarchy under TOPCELL, leaving out each named black-box cell
# and everything under it, and reports every polygon or box vertex, path
# point and half width, instance placement and array step that is off a
# multiple of GRID_UM, and every placement with a magnification or
# an angle other than a multiple of 90 degrees. A black-box name that is not
# placed under TOPCELL, an unreadable file or an unknown top cell fails.
# Exit status 0 only with no miss.
#
# Sign-off's DRC takes the kit's SRAM as a black box where it is placed,
# and a partition as a black box at the top only where the partition's own
# sign-off run is in the same build folder. Without that run it read the
# partition's GDS flat, the SRAM included, whose own layout has a Metal1
# pin shape 1 nm off the 5 nm grid (run top-route-6). This check reads the
# top and the partitions with the SRAM left out, in any build folder.
# Text labels are not drawn features and are not checked: the kit's own
# standard cells place some off the grid.

import collections
import sys

import klayout.db as db


def fail(message):
    print(f"GRID CHECK ERROR: {message}")
    sys.exit(2)


def main():
    if len(sys.argv) < 4:
        fail("usage: grid_check.py GDS TOPCELL GRID_UM [BLACK_BOX_CELL ...]")
    path, top_name, grid_um, black_boxes = sys.argv[1], sys.argv[2], float(sys.argv[3]), set(sys.argv[4:])
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises its own RuntimeError types
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    grid = round(grid_um / layout.dbu)
    if grid <= 0 or abs(grid * layout.dbu - grid_um) > 1e-9:
        fail(f"grid {grid_um} um is not a whole number of database units ({layout.dbu} um)")

    # Cells under the top, black boxes and their contents left out
    checked, seen_boxes, queue = set(), set(), [top.cell_index()]
    while queue:
        index = queue.pop()
        if index in checked:
            continue
        checked.add(index)
        for child in layout.cell(index).each_child_cell():
            name = layout.cell(child).name
            if name in black_boxes:
                seen_boxes.add(name)
            else:
                queue.append(child)
    missing = sorted(black_boxes - seen_boxes)
    if missing:
        fail(f"black-box cells not placed under {top_name}: {' '.join(missing)}")

    def off(value):
        return value % grid != 0

    misses = collections.Counter()
    examples = {}

    def miss(kind, cell, x, y):
        misses[kind] += 1
        examples.setdefault(kind, f"{cell.name} ({x * layout.dbu:.4f}, {y * layout.dbu:.4f})")

    shapes = 0
    for index in sorted(checked):
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            name = f"{info.layer}/{info.datatype}"
            for shape in cell.shapes(layer).each():
                shapes += 1
                if shape.is_box() or shape.is_polygon():
                    polygon = shape.polygon
                    points = list(polygon.each_point_hull())
                    for hole in range(polygon.holes()):
                        points.extend(polygon.each_point_hole(hole))
                    for point in points:
                        if off(point.x) or off(point.y):
                            miss(f"layer {name} vertex", cell, point.x, point.y)
                            break
                elif shape.is_path():
                    spine = list(shape.path.each_point())
                    if any(off(point.x) or off(point.y) for point in spine) or off(shape.path.width // 2) \
                            or shape.path.width % 2:
                        miss(f"layer {name} path", cell, spine[0].x, spine[0].y)
        for instance in cell.each_inst():
            trans = instance.cplx_trans
            disp = instance.trans.disp
            if abs(trans.mag - 1.0) > 1e-12 or abs(trans.angle % 90.0) > 1e-9:
                miss("placement angle or magnification", cell, disp.x, disp.y)
            if off(disp.x) or off(disp.y):
                miss("placement", cell, disp.x, disp.y)
            if instance.is_regular_array():
                for step in (instance.a, instance.b):
                    if off(step.x) or off(step.y):
                        miss("array step", cell, disp.x, disp.y)

    if shapes == 0:
        fail(f"no shape under {top_name} outside the black boxes")
    print(f"Grid {grid_um} um: {len(checked)} cells and {shapes} shapes checked under {top_name}, "
          f"black boxes left out: {' '.join(sorted(seen_boxes)) or 'none'}")
    for kind in sorted(misses):
        print(f"  MISS {misses[kind]:7d} {kind}, first in {examples[kind]}")
    if misses:
        print(f"GRID CHECK FAIL: {sum(misses.values())} misses")
        sys.exit(1)
    print("GRID CHECK PASS")


if __name__ == "__main__":
    main()
