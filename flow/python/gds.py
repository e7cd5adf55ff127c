# ============================================================================
# gds.py : GDS stream-out merged with the kit's cell layouts
# ============================================================================
#
# $PYTHON_EXE gds.py DESIGN DEF GDS [--block LEF GDS]...

import argparse
import os
import sys

import klayout.db as kdb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

TECH_FILE = os.path.join(PLATFORM, "sg13g2.lyt")
LAYER_MAP = os.path.join(PLATFORM, "sg13g2.map")
LEF_FILES = [
    os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef", f"{SRAM}.lef"),
]
GDS_FILES = [
    os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds"),
    os.path.join(PLATFORM, "gds", f"{SRAM}.gds"),
]


def cell_content(cell):
    """Polygons by GDS layer and the placed child cells of one cell."""
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = kdb.Region(cell.shapes(index))
    children = sorted((inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                      for inst in cell.each_inst())
    return shapes, children


def same_layout(first, second):
    """Whether two cells hold the same polygons and child cells."""
    first_shapes, first_children = cell_content(first)
    second_shapes, second_children = cell_content(second)
    if first_children != second_children or first_shapes.keys() != second_shapes.keys():
        return False
    return all((first_shapes[layer] ^ second_shapes[layer]).is_empty() for layer in first_shapes)


def main(design, def_path, gds_path, blocks):
    block_lefs = [os.path.abspath(lef) for lef, _ in blocks]
    block_gds = [gds for _, gds in blocks]
    for path in [TECH_FILE, LAYER_MAP, def_path] + LEF_FILES + GDS_FILES + block_lefs + block_gds:
        if not os.path.isfile(path):
            print(f"GDS ERROR: {path} not found")
            return 1

    # LEF paths are given in full, because the technology file would look
    # for them beside the DEF, and a missing via LEF only warns.
    technology = kdb.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    options.lefdef_config.map_file = LAYER_MAP
    options.lefdef_config.lef_files = LEF_FILES + block_lefs
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        print(f"GDS ERROR: no cell {design} in {def_path}")
        return 1

    # Cells from LEF hold abstracts only. They are emptied and filled from
    # the kit's GDS, which merges into cells of the same name. Via cells
    # made from the DEF stay as they are.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            abstracts.add(cell.name)
    for path in GDS_FILES:
        layout.read(path)

    # A hardened block's GDS holds the kit's cells and via cells of its own
    # again. Only its top cell, an emptied abstract here, is taken from it,
    # and any other cell of the same name must be the same layout, or the
    # block would be drawn with the top's version of it.
    for path in block_gds:
        block = kdb.Layout()
        block.read(path)
        block_tops = [cell for cell in block.top_cells()]
        if len(block_tops) != 1 or block_tops[0].name not in abstracts:
            names = ", ".join(cell.name for cell in block_tops)
            print(f"GDS ERROR: {path} has top cells {names}, none of them an abstract placed in {design}")
            return 1
        block_top = block_tops[0].name
        if not layout.cell(block_top).is_empty():
            print(f"GDS ERROR: {block_top} is filled twice")
            return 1
        differing = [cell.name for cell in block.each_cell()
                     if cell.name != block_top and layout.cell(cell.name) is not None
                     and not layout.cell(cell.name).is_empty()
                     and not same_layout(layout.cell(cell.name), cell)]
        if differing:
            print(f"GDS ERROR: {path} draws {len(differing)} cells unlike the top, first {differing[0]}")
            return 1
        layout.cell(block_top).ghost_cell = True
        block_options = kdb.LoadLayoutOptions()
        block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)
        print(f"GDS block {block_top} from {path}")

    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(design)
    merged_top.copy_tree(top)

    errors = 0
    # Some cells inside the SRAM layout are empty in the kit itself, so only
    # the cells that the DEF places are required to have shapes.
    for cell in merged.each_cell():
        if cell.name in abstracts and cell.is_empty():
            print(f"GDS ERROR: cell {cell.name} has no layout in the kit's GDS")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"GDS ERROR: cell {cell.name} is not placed under {design}")
            errors += 1
    if errors:
        return 1

    instances = sum(1 for _ in merged_top.each_inst())
    merged.write(gds_path)
    print(f"GDS {gds_path}: {instances} instances, {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(prog="gds.py")
    parser.add_argument("design")
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block's abstract and its GDS")
    arguments = parser.parse_args()
    sys.exit(main(arguments.design, arguments.def_path, arguments.gds_path, arguments.block))
