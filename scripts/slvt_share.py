#!/usr/bin/env python3
"""SLVT share of the instances at each level and over the whole design, against 28%."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 28.0
TILE_CELL = "dem_tile"
TILE_COUNT = 8

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Fill, decap and tap cells are physical only, so they stay out of the instance count. Leaving
# them out gives the higher, safer share.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


class InputError(Exception):
    pass


def def_cells(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise InputError("no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(cells) != int(match.group(1)):
        raise InputError(f"COMPONENTS declares {match.group(1)} but lists {len(cells)}")
    return cells


def verilog_cells(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"expected one flat module, found {len(modules)}")
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                         statement, re.S)
        if match and match.group(1) not in VERILOG_WORDS:
            cells.append(match.group(1))
    return cells


def count(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text(errors="replace")
    try:
        cells = def_cells(text) if path.suffix == ".def" else verilog_cells(text)
    except InputError as error:
        raise InputError(f"{path}: {error}") from None
    if not cells:
        raise InputError(f"{path}: no instances")

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    tiles = 0
    for cell in cells:
        if cell == TILE_CELL:
            tiles += 1
            continue
        match = KIT_CELL.search(cell)
        if not match:
            raise InputError(f"{path}: cell {cell} has no threshold flavour")
        if PHYSICAL.match(cell):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1
    return counts, physical, tiles


def pick(build, level):
    final = build / level / "final.def"
    return final if final.is_file() else build / level / "placed.def"


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--tile", type=Path, help="tile DEF or netlist (default: final.def, else placed.def)")
    parser.add_argument("--top", type=Path, help="top DEF or netlist (default: final.def, else placed.def)")
    args = parser.parse_args()

    tile_path = args.tile or pick(args.build, "dem_tile")
    top_path = args.top or pick(args.build, "dem_top")
    try:
        tile, tile_physical, tile_inner = count(tile_path)
        top, top_physical, tiles = count(top_path)
        if tile_inner:
            raise InputError(f"{tile_path}: holds {tile_inner} {TILE_CELL} instances")
        if tiles != TILE_COUNT:
            raise InputError(f"{top_path}: {tiles} {TILE_CELL} instances, expected {TILE_COUNT}")
    except (InputError, OSError) as error:
        print(f"slvt_share: {error}")
        print("SLVT SHARE FAIL")
        return 2

    design = {name: top[name] + tiles * tile[name] for name in tile}
    rows = [
        (f"dem_tile ({tile_path.name})", tile, tile_physical),
        (f"dem_top, own cells ({top_path.name})", top, top_physical),
        (f"design, top + {tiles} x tile", design, top_physical + tiles * tile_physical),
    ]

    print(f"{'level':38} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'counted':>9} {'physical':>9} {'SLVT %':>7}")
    failed = []
    for label, counts, physical in rows:
        pct = share(counts)
        print(f"{label:38} {counts['LVT']:8d} {counts['RVT']:8d} {counts['SLVT']:8d} "
              f"{sum(counts.values()):9d} {physical:9d} {pct:7.2f}")
        if pct > LIMIT_PCT:
            failed.append(f"{label}: {pct:.2f}% SLVT, above {LIMIT_PCT:.0f}%")

    print(f"FIGURE slvt_share_tile {share(tile):.2f}")
    print(f"FIGURE slvt_share_top {share(top):.2f}")
    print(f"FIGURE slvt_share_design {share(design):.2f}")
    for line in failed:
        print(f"slvt_share: {line}")
    print("SLVT SHARE FAIL" if failed else "SLVT SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
