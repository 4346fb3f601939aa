import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def main():
    # arguments given with -rd
    for name in ("design", "def", "lefs", "gds", "empty", "out"):
        if name not in globals():
            print(f"gds: missing -rd {name}")
            return 1
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # The technology's LEF list counts from the DEF's folder, so the LEFs are
    # given with full paths.  Otherwise the streamed signal vias are lost with
    # a warning only.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.cell(design)
    if top is None:
        print(f"gds: no cell {design} in the DEF")
        return 1

    # The cells read from LEF hold only pins, so the layouts replace them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds.split():
        layout.read(path, merge)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design).copy_tree(top)

    # The SRAMs have no layout in the kit and may stay empty (pattern 'empty').
    # Any other empty cell, or a cell that nothing places, is an error.
    errors = 0
    allowed = re.compile(empty)
    empty_cells = []
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                empty_cells.append(cell.name)
            else:
                print(f"gds: cell {cell.name} has no layout")
                errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    result.write(out)
    print(f"gds: {out}, {result.cells()} cells, empty as allowed: {', '.join(sorted(empty_cells)) or 'none'}")
    print(f"gds_errors {errors}")
    return 1 if errors else 0


sys.exit(main())
