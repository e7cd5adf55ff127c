# ============================================================================
# gds.py : GDS stream-out merged with the kit's cell layouts
# ============================================================================
#
# $PYTHON_EXE gds.py DESIGN DEF GDS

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


def main(design, def_path, gds_path):
    for path in [TECH_FILE, LAYER_MAP, def_path] + LEF_FILES + GDS_FILES:
        if not os.path.isfile(path):
            print(f"GDS ERROR: {path} not found")
            return 1

    # LEF paths are given in full, because the technology file would look
    # for them beside the DEF, and a missing via LEF only warns.
    technology = kdb.Technology()
    technology.load(TECH_FILE)
    options = technology.load_layout_options
    options.lefdef_config.map_file = LAYER_MAP
    options.lefdef_config.lef_files = LEF_FILES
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
    if len(sys.argv) != 4:
        print("usage: gds.py DESIGN DEF GDS")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
