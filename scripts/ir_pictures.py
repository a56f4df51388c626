#!/usr/bin/env python3
"""Pictures of the static drop on each rail through both levels at 1.25 times the peak workload."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import LIMIT_PCT, PEAK_FACTOR, drops, read_voltages  # noqa: E402
from ir_report import colour, write_png  # noqa: E402

# rail at the top, and the tile rail behind it
RAILS = {"VDD": None, "VDD_DEM": "VDD", "VSS": "VSS"}
SCALE = 2
MARGIN = 12
HEADER = 30
FOOTER = 44
BACKGROUND = (24, 24, 24)
NOTCH = (48, 48, 48)
OUTLINE = (120, 120, 120)
FONT = "DejaVu-Sans"


def read_placement(def_path):
    """Die size in um and each tile's box, orientation and name, from the top's final DEF."""
    text = Path(def_path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    tiles = {}
    for name, x, y, orient in re.findall(r"- (u_tile\d) dem_tile \+ \w+ \( (\S+) (\S+) \) (\w+)", text):
        tiles[name] = (float(x) / unit, float(y) / unit, orient)
    if len(tiles) != 8:
        raise ValueError(f"{def_path}: found {len(tiles)} tiles, not 8")
    return die, tiles


def tile_size(def_path):
    text = Path(def_path).read_text()[:20000]
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    return x1 - x0, y1 - y0


def place(points, x0, y0, orient, width, height):
    """Tile points moved to the die. The north row is mirrored about x (FS)."""
    if orient == "N":
        return [(x0 + x, y0 + y, d) for x, y, d in points]
    if orient == "FS":
        return [(x0 + x, y0 + height - y, d) for x, y, d in points]
    raise ValueError(f"no rule for a tile placed {orient}")


def read_bumps(path):
    with open(path, newline="") as handle:
        return [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(handle)]


def draw(path, title, points, die, tiles, tile_box, bumps, rail):
    """Worst drop in each pixel in % of the supply, tiles outlined and the rail's bumps in white."""
    width, height = tile_box
    map_w, map_h = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    canvas_w, canvas_h = map_w + 2 * MARGIN, map_h + HEADER + FOOTER
    image = np.zeros((canvas_h, canvas_w, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def to_pixel(x, y):
        return MARGIN + int(x * SCALE), HEADER + map_h - 1 - int(y * SCALE)

    def rectangle(x0, y0, x1, y1, rgb, fill=False):
        px0, py1 = to_pixel(x0, y0)
        px1, py0 = to_pixel(x1, y1)
        if fill:
            image[py0:py1 + 1, px0:px1 + 1] = rgb
        else:
            image[py0:py1 + 1, [px0, px1]] = rgb
            image[[py0, py1], px0:px1 + 1] = rgb

    for x0, y0, orient in tiles.values():
        south = y0 if orient == "N" else y0 + height / 2
        rectangle(x0 + width / 2, south, x0 + width, south + height / 2, NOTCH, fill=True)

    worst = {}
    for x, y, pct in points:
        key = to_pixel(x, y)
        if pct > worst.get(key, -1.0):
            worst[key] = pct
    for (px, py), pct in worst.items():
        image[py - 1:py + 1, px:px + 2] = colour(pct / LIMIT_PCT)

    for x0, y0, _ in tiles.values():
        rectangle(x0, y0, x0 + width, y0 + height, OUTLINE)
    for net, x, y in bumps:
        if net == rail:
            rectangle(x - 8, y - 8, x + 8, y + 8, (255, 255, 255))

    # Scale bar: the limit's full range in the colours of the map, and beyond it
    bar_x, bar_y, bar_w = MARGIN, HEADER + map_h + 10, 300
    for k in range(bar_w):
        image[bar_y:bar_y + 10, bar_x + k] = colour(k / (bar_w - 1))
    image[bar_y:bar_y + 10, bar_x + bar_w + 40:bar_x + bar_w + 60] = colour(2.0)

    raw = Path(path).with_suffix(".raw.png")
    write_png(raw, bytearray(image.tobytes()), canvas_w, canvas_h)
    labels = []
    for pct in range(int(LIMIT_PCT) + 1):
        labels += ["-annotate", f"+{bar_x + int(pct / LIMIT_PCT * (bar_w - 1)) - 4}+{bar_y + 24}", f"{pct}%"]
    labels += ["-annotate", f"+{bar_x + bar_w + 66}+{bar_y + 10}", f"over {LIMIT_PCT:g}%"]
    subprocess.run(["convert", str(raw), "-font", FONT, "-fill", "white", "-pointsize", "14",
                    "-annotate", f"+{MARGIN}+{HEADER - 10}", title, "-pointsize", "12", *labels,
                    "-colors", "64", f"PNG8:{path}"], check=True)
    raw.unlink()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--tile-def", required=True, help="the tile's final DEF")
    parser.add_argument("--bumps", required=True, help="bump sites written by the top's floorplan")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, V")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    args = parser.parse_args()

    die, tiles = read_placement(args.top_def)
    tile_box = tile_size(args.tile_def)
    bumps = read_bumps(args.bumps)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    to_pct = PEAK_FACTOR / args.supply * 100

    for rail, tile_rail in RAILS.items():
        ground = rail == "VSS"
        with open(Path(args.top) / "ir" / f"{rail}.voltage.csv", newline="") as handle:
            top_rows = [row["Instance"] for row in csv.DictReader(handle)]
        top_points = drops(read_voltages(Path(args.top) / "ir" / f"{rail}.voltage.csv"), args.supply, ground)
        if len(top_rows) != len(top_points):
            raise ValueError(f"{rail}: instance names and points of the top do not pair up")

        # The top reports one point for each tile, the drop at its supply pins
        tile_drop = {name: d for name, (_, _, d) in zip(top_rows, top_points) if name in tiles}
        points = [(x, y, d * to_pct) for name, (x, y, d) in zip(top_rows, top_points) if name not in tiles]
        if tile_rail:
            if sorted(tile_drop) != sorted(tiles):
                raise ValueError(f"{rail}: the top's report has {len(tile_drop)} of the 8 tiles")
            inner = drops(read_voltages(Path(args.tile) / "ir" / f"{tile_rail}.voltage.csv"), args.supply, ground)
            for name, (x0, y0, orient) in tiles.items():
                points += [(x, y, (tile_drop[name] + d) * to_pct)
                           for x, y, d in place(inner, x0, y0, orient, *tile_box)]
        elif tile_drop:
            raise ValueError(f"{rail}: the top's report names tiles on a rail that does not feed them")

        worst = max(points, key=lambda point: point[2])
        levels = "top and tile drops added" if tile_rail else "top only, the tiles draw nothing from it"
        title = (f"{rail}: static drop at {PEAK_FACTOR:g} x peak workload, {levels}; "
                 f"worst {worst[2]:.2f}% at ({worst[0]:.0f}, {worst[1]:.0f}) um")
        path = out / f"ir_{rail}.png"
        draw(path, title, points, die, tiles, tile_box, bumps, rail)
        print(f"ir_pictures: {path}, worst {worst[2]:.3f}% of {args.supply} V at ({worst[0]:.1f}, {worst[1]:.1f}) um, "
              f"{path.stat().st_size} bytes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"ir_pictures: {error}")
        sys.exit(1)
