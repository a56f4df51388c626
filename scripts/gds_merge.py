#!/usr/bin/env python3
"""Stream a routed ASAP7 DEF to GDS, with the kit's cell layouts and any hardened blocks' GDS
placed as instances."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block: its abstract and its final GDS")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    # Layer map and reader settings from the platform's technology file
    platform = args.platform
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from
    # elsewhere then loses its vias with only a warning. Every LEF is given by full path instead.
    lef = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + [
        os.path.abspath(macro_lef) for macro_lef, _ in args.macro]
    config.read_lef_with_def = False

    # Cells come from the kit's GDS through their FOREIGN names, never from their LEF shapes
    libraries = []
    for vt in ("L", "R", "SL"):
        library = db.Layout()
        library.read(os.path.join(platform, f"gds/asap7sc7p5t_28_{vt}_220121a.gds"))
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Hardened blocks. The DEF leaves each one an empty cell of its name, which the block's GDS
    # then overwrites; the kit cells inside that GDS are the same as those already read.
    macro_options = db.LoadLayoutOptions()
    macro_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for _, macro_gds in args.macro:
        layout.read(macro_gds, macro_options)
    if args.macro:
        print(f"gds_merge: {len(args.macro)} hardened blocks merged")

    # Every placed cell must have found its layout
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_empty()})
    if empty:
        print(f"gds_merge: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
        return 1
    vias = sum(1 for _ in top.each_inst() if layout.cell(_.cell_index).name.startswith("VIA"))
    cells = top.child_instances()
    if vias == 0:
        print("gds_merge: the layout has no vias", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    print(f"gds_merge: {top.name}, {cells} instances ({vias} vias), {layout.cells()} cells, to {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
