"""Stream a routed DEF to GDS and merge the cells' and partitions' layouts.

Run by KLayout:

    klayout -zz -r scripts/gds.py -rd design=NAME -rd def=FINAL.def \
        -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." \
        -rd empty="fakeram_.*|fakeregfile_.*" -rd out=FINAL.gds

The layer map and reader settings are the kit's KLayout technology.  Its
LEF list counts from the DEF's folder, so the LEFs are given here with
their full paths instead, or the streamed signal vias would be lost with a
warning only.  Cells named by the pattern 'empty' (the SRAMs, which have
no layout in the kit) stay as empty cells; any other cell without a layout,
or a cell that nothing places, ends the run with exit code 1.
"""

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def main():
    for name in ("design", "def", "lefs", "gds", "empty", "out"):
        if name not in globals():
            print(f"gds: missing -rd {name}")
            return 1
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.cell(design)
    if top is None:
        print(f"gds: no cell {design} in the DEF")
        return 1

    # The cells from LEF hold only pins; the layouts replace them.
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
