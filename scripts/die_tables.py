#!/usr/bin/env python3
"""Notch boxes and bump sites of the final top, written into the integration notes."""

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

NETS = ("VDD", "VDD_DEM", "VSS")


def die_and_unit(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    box = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not match or not box:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    unit = float(match.group(1))
    return [float(v) / unit for v in box.groups()], unit


def notch_boxes(top_def, tile_def):
    """Die size, tile size and, for each tile, its origin, orientation and notch box in um."""
    text = Path(top_def).read_text()
    die, unit = die_and_unit(text, top_def)
    tile_die, _ = die_and_unit(Path(tile_def).read_text()[:20000], tile_def)
    width, height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    rows = []
    for name, x, y, orient in re.findall(r"- (u_tile\d) dem_tile \+ \w+ \( (\S+) (\S+) \) (\w+)", text):
        x0, y0 = float(x) / unit, float(y) / unit
        # The notch is the southeast quarter in the tile's own frame; FS mirrors it about x.
        if orient == "N":
            south = y0
        elif orient == "FS":
            south = y0 + height - height / 2
        else:
            raise ValueError(f"{top_def}: {name} is placed {orient}, which has no notch rule")
        rows.append((name, x0, y0, orient, x0 + width / 2, south, x0 + width, south + height / 2))
    if len(rows) != 8:
        raise ValueError(f"{top_def}: found {len(rows)} tiles, not 8")
    return die, (width, height), sorted(rows, key=lambda row: int(row[0][6:]))


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def notch_table(die, tile, rows):
    edge = {"N": "south", "FS": "north"}
    lines = textwrap.wrap(f"Die {die[2]:.3f} x {die[3]:.3f} um, tile {tile[0]:.3f} x {tile[1]:.3f} um, "
                          f"from the top's and the tile's final DEF.", 88) + [""]
    lines += rst_table(
        ["Tile", "Placed at (um)", "Orientation", "Notch x (um)", "Notch y (um)", "Die edge"],
        [(f"``{name}``", f"{x0:.3f}, {y0:.3f}", orient, f"{xl:.3f} to {xh:.3f}", f"{yl:.3f} to {yh:.3f}", edge[orient])
         for name, x0, y0, orient, xl, yl, xh, yh in rows])
    return lines


def bump_table(path):
    with open(path, newline="") as handle:
        sites = [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(handle)]
    if not sites or any(net not in NETS for net, _, _ in sites):
        raise ValueError(f"{path}: no sites, or a net other than {', '.join(NETS)}")
    columns = sorted({x for _, x, _ in sites})
    rows = sorted({y for _, _, y in sites}, reverse=True)
    grid = {(x, y): net for net, x, y in sites}
    counts = {net: sum(1 for site in sites if site[0] == net) for net in NETS}
    lines = textwrap.wrap(f"{len(sites)} sites on {len(rows)} rows and {len(columns)} columns "
                          f"({', '.join(f'{counts[net]} {net}' for net in NETS)}), from the top's floorplan. "
                          "Each column is headed by its x in um.", 88) + [""]
    lines += rst_table(["y (um)"] + [f"{x:.3f}" for x in columns],
                       [[f"{y:.3f}"] + [grid.get((x, y), "") for x in columns] for y in rows])
    return lines


def replace_block(text, name, lines):
    begin, end = f".. begin {name}\n", f".. end {name}\n"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise ValueError(f"the document has no single block '{name}'")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    return head + begin + "\n" + "\n".join(lines) + "\n\n" + end + tail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF")
    parser.add_argument("--bumps", required=True, help="bump sites written by the top's floorplan")
    parser.add_argument("--doc", help="document whose blocks are rewritten; without it the tables are printed")
    args = parser.parse_args()

    die, tile, rows = notch_boxes(args.top_def, args.tile_def)
    notches = notch_table(die, tile, rows)
    bumps = bump_table(args.bumps)
    if not args.doc:
        print("\n".join(notches + [""] + bumps))
        return 0
    doc = Path(args.doc)
    text = replace_block(doc.read_text(), "notches", notches)
    text = replace_block(text, "bumps", bumps)
    doc.write_text(text)
    print(f"die_tables: {len(rows)} notch boxes and the bump map written into {doc}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"die_tables: {error}")
        sys.exit(1)
