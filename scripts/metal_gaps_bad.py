#!/usr/bin/env python3
"""Write a bad copy of a GDS for scripts/metal_gaps.py. On M2 and on M3 it draws two faults of the
kinds that the flow's deck leaves out: a 36 nm long line end of 18 nm width facing the side of a
wire 10 nm away, and two wires 15 nm apart side by side over 200 nm, one of them with a short stub,
as a top wire ran under a tile's edge rail. The shapes go into the top cell at --at (um), which
should be an empty place, and the script prints where each gap lies so that the check's list can
be matched against it."""

import argparse
import sys

import klayout.db as db

LAYERS = {"M2": (20, 0), "M3": (30, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("bad_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--at", nargs=2, type=float, default=(-2.0, -2.0), metavar=("X", "Y"))
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        print(f"metal_gaps_bad: {args.gds} has no cell {args.top}")
        return 2
    top = layout.cell(args.top)
    x, y = (round(value / layout.dbu) for value in args.at)
    nm = round(1e-3 / layout.dbu)
    for index, (name, (number, datatype)) in enumerate(LAYERS.items()):
        layer = layout.layer(number, datatype)
        y0 = y + index * 500 * nm
        # Horizontal wire 18 nm wide and 200 nm long, and a vertical stub 18 nm wide and 36 nm
        # long whose end faces the wire's upper side 10 nm above it
        top.shapes(layer).insert(db.Box(x, y0, x + 200 * nm, y0 + 18 * nm))
        top.shapes(layer).insert(db.Box(x + 91 * nm, y0 + 28 * nm, x + 109 * nm, y0 + 64 * nm))
        print(f"metal_gaps_bad: {name} gap 10 nm at ({(x + 100 * nm) * layout.dbu:.3f}, "
              f"{(y0 + 23 * nm) * layout.dbu:.3f}) um")
        # Two wires side by side, 15 nm apart, the upper one with a 36 nm stub on its top side
        y1 = y0 + 200 * nm
        top.shapes(layer).insert(db.Box(x, y1, x + 200 * nm, y1 + 18 * nm))
        top.shapes(layer).insert(db.Box(x, y1 + 33 * nm, x + 200 * nm, y1 + 51 * nm))
        top.shapes(layer).insert(db.Box(x + 150 * nm, y1 + 51 * nm, x + 168 * nm, y1 + 87 * nm))
        print(f"metal_gaps_bad: {name} gap 15 nm at ({(x + 100 * nm) * layout.dbu:.3f}, "
              f"{(y1 + 25.5 * nm) * layout.dbu:.3f}) um")
    layout.write(args.bad_gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
