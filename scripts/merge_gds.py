#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeregfile_64x64.lef",
]
CELL_GDS = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]
# the register-file macros ship as LEF views only, so they stay abstract in the GDS
ALLOW_EMPTY = ["fakeregfile_*"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the platform's layer map and reader settings, with the LEF files given by full path,
    # since the technology names them relative to the DEF's folder
    tech = db.Technology()
    tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(PLATFORM, name) for name in LEF_FILES]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # cell layouts replace the abstract views, and stay cells of their own
    replaced = set()
    for name in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, name))
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name in replaced:
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)

    # every cell placed in the top needs a layout, the allowed macros aside
    missing = []
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in replaced or cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in ALLOW_EMPTY):
            empty.append(cell.name)
            continue
        missing.append(cell.name)
    for name in sorted(missing):
        print(f"merge_gds: no layout for {name}")
    if missing:
        sys.exit(f"merge_gds: {len(missing)} cells have no layout")

    instances = sum(1 for _ in top.each_inst())
    print(f"merge_gds: top {top.name}, {instances} instances, {len(replaced)} cell layouts, "
          f"abstract: {', '.join(sorted(empty)) or 'none'}")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
