#!/usr/bin/env python3
"""Add to a block's abstract every part of its drawn metal and cuts that lies outside its outline.

A block's rows end on its outline, so the supply rails of its edge rows, centred on the outline,
and the vias that tie them to the grid stick out past it by up to half a rail and an enclosure.
An abstract whose obstructions stop at the outline hides those parts from the router of the level
above, which may then draw a wire closer to them than the kit allows. This script reads the
block's final GDS, takes on each routing and cut layer the shapes outside the LEF's outline, and
writes them into the abstract's OBS section as rectangles, so that the router keeps its spacing to
them. Parts inside the outline are left to the obstructions already there.

The LEF is rewritten in place. Exit 1 when the LEF has no OBS section or its MACRO is missing,
exit 2 when a file cannot be read.
"""

import argparse
import re
import sys

import klayout.db as db

# The platform's layer map: drawing and pin datatypes of each routing and cut layer
LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
          "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
DATATYPES = (0, 251)


def outside_rects(layout, cell, number, outline, close):
    """Rectangles of the merged shapes of one layer that lie outside the outline box. Gaps below
    twice close (in database units) are filled first, which joins a row of cuts into one bar."""
    # Only shapes that reach past the outline matter, so only the strips between the outline and
    # the cell's extent are searched; a shape found there is taken whole
    extent = cell.bbox()
    strips = [db.Box(extent.left, extent.bottom, extent.right, outline.bottom),
              db.Box(extent.left, outline.top, extent.right, extent.top),
              db.Box(extent.left, extent.bottom, outline.left, extent.top),
              db.Box(outline.right, extent.bottom, extent.right, extent.top)]
    region = db.Region()
    for datatype in DATATYPES:
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        for strip in strips:
            if strip.width() > 0 and strip.height() > 0:
                region += db.Region(cell.begin_shapes_rec_overlapping(layer, strip))
    if close:
        region = region.sized(close).sized(-close)
    outside = (region - db.Region(outline)).merged()
    rects = []
    for polygon in outside.each():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple):
            box = piece.bbox()
            if db.Polygon(box).area() != piece.area():
                raise ValueError(f"a shape outside the outline is not rectilinear near {box}")
            rects.append(box)
    return sorted(rects, key=lambda box: (box.bottom, box.left, box.top, box.right))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        print(f"lef_overhang: cannot read {args.lef}: {error}")
        return 2
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"lef_overhang: cannot read {args.gds}: {error}")
        return 2
    if not layout.has_cell(args.cell):
        print(f"lef_overhang: {args.gds} has no cell {args.cell}")
        return 2
    cell = layout.cell(args.cell)

    macro = re.search(rf"^MACRO {re.escape(args.cell)}\n(.*?)^END {re.escape(args.cell)}\n?", text, re.S | re.M)
    if not macro:
        print(f"lef_overhang: {args.lef} has no MACRO {args.cell}")
        return 1
    body = macro.group(1)
    origin = re.search(r"^\s+ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    size = re.search(r"^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size or (origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0)):
        print(f"lef_overhang: {args.lef} gives no SIZE for {args.cell}, or an ORIGIN other than 0 0")
        return 1
    width, height = (round(float(value) / layout.dbu) for value in size.groups())
    outline = db.Box(0, 0, width, height)

    # Cuts in a row on the rails are 18 nm apart; the obstruction takes the row as one bar, as no
    # cut of the level above fits between them
    close = round(0.010 / layout.dbu)
    added = []
    lines = ""
    for name, number in LAYERS.items():
        rects = outside_rects(layout, cell, number, outline, close if name.startswith("V") else 0)
        if not rects:
            continue
        added.append(f"{name} {len(rects)}")
        lines += f"    LAYER {name} ;\n"
        for box in rects:
            lines += "      RECT " + " ".join(f"{value * layout.dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + " ;\n"

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not obstruction:
        print(f"lef_overhang: {args.lef} has no OBS section in {args.cell}")
        return 1
    start = macro.start(1) + obstruction.end(1)
    text = text[:start] + lines + text[start:]
    with open(args.lef, "w") as handle:
        handle.write(text)
    drawn = cell.dbbox()
    print(f"lef_overhang: {args.cell} outline 0 0 {width * layout.dbu:.3f} {height * layout.dbu:.3f}, drawn "
          f"{drawn.left:.3f} {drawn.bottom:.3f} {drawn.right:.3f} {drawn.top:.3f}; obstructions added outside it: "
          + (", ".join(added) if added else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
