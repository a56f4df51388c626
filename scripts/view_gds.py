#!/usr/bin/env python3
"""Open a hand-off GDS and count its top cell and the instances in it."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="name the single top cell must have")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "COUNT"),
                        help="a hardened block and how often the top cell must place it")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"view_gds: {args.gds} has top cells {tops}, not {args.top} alone", file=sys.stderr)
        return 1
    top = layout.top_cell()
    instances = top.child_instances()
    counts = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        counts[name] = counts.get(name, 0) + inst.size()
    if instances == 0 or top.bbox().empty():
        print(f"view_gds: {args.top} in {args.gds} is empty", file=sys.stderr)
        return 1

    failed = False
    placed = []
    for block, count in args.block:
        found = counts.get(block, 0)
        placed.append(f"{found} {block}")
        if found != int(count):
            print(f"view_gds: {args.top} places {found} {block}, not {count}", file=sys.stderr)
            failed = True
        elif layout.cell(layout.cell_by_name(block)).is_empty():
            print(f"view_gds: {block} has no layout in {args.gds}", file=sys.stderr)
            failed = True
    box = top.dbbox()
    print(f"view {args.gds.rsplit('/', 1)[-1]}: 1 top cell {args.top}, {instances} instances "
          f"of {len(counts)} cells{', ' + ', '.join(placed) if placed else ''}, "
          f"{box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells in all")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"view_gds: {error}", file=sys.stderr)
        sys.exit(1)
