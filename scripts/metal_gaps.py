#!/usr/bin/env python3
"""Measure every gap between shapes of one ASAP7 metal layer across a whole GDS.

The flow's KLayout deck judges M2 and M3 spacing by the lengths of the two facing edges, and a gap
whose marker touches an edge of 36 nm or less is not judged by its 18 nm rule, while its rules for
short edges ask for more room and skip markers that also touch a long edge. A line end facing the
side of a wire thus falls between the rules. This check takes no edge lengths into account: no
rule of the kit allows two shapes of M2 or M3 closer than 18 nm, so every gap below that, at any
edges, in any direction and corner to corner, is a fault. It reads the whole layout, never windows
of it, and keeps the hierarchy so that the gaps between a block and the level above are seen.

Exit 0: no gap below the limit. Exit 1: gaps below it, each listed with its place and width.
Exit 2: the check could not run (unreadable file, no such top cell, the layer empty).
"""

import argparse
import sys

import klayout.db as db

# Drawing layers of the platform's layer map, as the flow's deck reads them, each with the smallest
# spacing in nm that any of the kit's rules for that layer allows
LAYERS = {"M1": ((19, 0), 18), "M2": ((20, 0), 18), "M3": ((30, 0), 18), "M4": ((40, 0), 24), "M5": ((50, 0), 24),
          "M6": ((60, 0), 32), "M7": ((70, 0), 32), "M8": ((80, 0), 40), "M9": ((90, 0), 40)}


def measure(layout, top, name, limit_nm):
    """Return the edge pairs of all gaps on one layer that are narrower than limit_nm, flat in the
    top cell's coordinates."""
    layer = layout.find_layer(*LAYERS[name][0])
    if layer is None:
        return None
    store = db.DeepShapeStore()
    store.threads = 4
    region = db.Region(top.begin_shapes_rec(layer), store)
    if region.is_empty():
        return None
    limit = int(round(limit_nm * 1e-3 / layout.dbu))
    # Euclidian metrics, no projection or edge length filter, so line ends and corners count too
    pairs = region.space_check(limit, False, db.Metrics.Euclidian)
    return list(pairs.flatten().each())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the file's only top cell)")
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated, of " + ", ".join(LAYERS))
    parser.add_argument("--list", type=int, default=20, help="gaps listed per layer")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"metal_gaps: cannot read {args.gds}: {error}")
        return 2
    if args.top:
        if not layout.has_cell(args.top):
            print(f"metal_gaps: {args.gds} has no cell {args.top}")
            return 2
        top = layout.cell(args.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"metal_gaps: {args.gds} has {len(tops)} top cells; name one with --top")
            return 2
        top = tops[0]

    status = 0
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"metal_gaps: no layer {name}")
            return 2
        limit_nm = LAYERS[name][1]
        pairs = measure(layout, top, name, limit_nm)
        if pairs is None:
            print(f"metal_gaps: {top.name} {name}: the layer is empty")
            return 2
        gaps = sorted(pairs, key=lambda pair: (pair.distance(), pair.bbox().left, pair.bbox().bottom))
        if not gaps:
            print(f"metal_gaps: {top.name} {name}: no gap below {limit_nm} nm")
            continue
        status = 1
        smallest = gaps[0].distance() * layout.dbu * 1e3
        print(f"metal_gaps: {top.name} {name}: {len(gaps)} gaps below {limit_nm} nm, smallest {smallest:.0f} nm")
        for pair in gaps[:args.list]:
            box = pair.bbox()
            edges = " ".join(f"{edge.length() * layout.dbu * 1e3:.0f}" for edge in (pair.first, pair.second))
            print(f"  {name} gap {pair.distance() * layout.dbu * 1e3:.0f} nm at "
                  f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) um, "
                  f"box {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                  f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}, facing edges {edges} nm")
    return status


if __name__ == "__main__":
    sys.exit(main())
