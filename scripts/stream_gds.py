import glob
import os
import re
import sys

import pya


def main():
    # Values come from klayout -rd NAME=VALUE.
    values = globals()
    def_path = values["def_file"]
    gds_path = values["gds_file"]
    platform = os.path.abspath(values["platform"])
    allow_empty = re.compile(values.get("allow_empty", "^$"))

    # LAYER MAP AND VIEWS
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    ) + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeregfile_32x46", "fakeram_256x64")]
    lefdef.read_lef_with_def = False

    # Each FOREIGN cell is taken from the cell libraries, so that the cells
    # stay instances of their real layouts and no LEF shape stands in.
    cells = pya.Layout()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(path)
    lefdef.macro_layouts = [cells]
    lefdef.macro_resolution_mode = 0

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"stream: {len(top)} top cells in {def_path}")
    top = top[0]

    # EMPTY CELLS
    # A cell without layout is allowed only where the pattern names it,
    # which the memories need: their library has no GDS.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not allow_empty.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")

    layout.write(gds_path)
    print(f"stream: {gds_path}, top {top.name}, {len(top.called_cells())} cells")


main()
