#!/usr/bin/env python3
"""IR drop of each rail through both levels at 1.25 times the peak workload, with maps."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import colour, write_png  # noqa: E402

# Static drop scales with current, so the sign-off drop at the workload's own power is scaled
# to the 1.25 times peak of the requirements.
PEAK_FACTOR = 1.25
LIMIT_PCT = 3.0

# rail at the top, and the tile rail that it feeds
RAILS = {"VDD": None, "VDD_DEM": "VDD", "VSS": "VSS"}


def read_voltages(path):
    """Points (x, y, volts) of one sign-off voltage file."""
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames} lack {sorted(needed)}")
        for row in reader:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        raise ValueError(f"{path}: no points")
    return points


def drops(points, supply, ground):
    """Drop in volts at every point: below the supply on a power rail, above 0 on ground."""
    if ground:
        return [(x, y, v) for x, y, v in points]
    return [(x, y, supply - v) for x, y, v in points]


def draw(path, drop_points, full_scale, scale):
    """Worst drop in each pixel, red at the limit's full scale, purple beyond it."""
    width = int(max(x for x, _, _ in drop_points) * scale) + 2
    height = int(max(y for _, y, _ in drop_points) * scale) + 2
    pixels = bytearray([16, 16, 16] * width * height)
    worst = {}
    for x, y, drop in drop_points:
        key = (int(x * scale), int(y * scale))
        worst[key] = max(worst.get(key, drop), drop)
    for (px, py), drop in worst.items():
        offset = 3 * ((height - 1 - py) * width + px)
        pixels[offset:offset + 3] = bytes(colour(drop / full_scale))
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the power corner, V")
    parser.add_argument("--maps", required=True, help="folder for the PNG maps")
    args = parser.parse_args()

    maps = Path(args.maps)
    maps.mkdir(parents=True, exist_ok=True)
    failed = False
    print(f"{'rail':<8} {'top mV':>8} {'tile mV':>8} {'sum mV':>8} {'x1.25 %':>8} {'limit %':>8}")
    for rail, tile_rail in RAILS.items():
        ground = rail == "VSS"
        top_points = drops(read_voltages(Path(args.top) / "ir" / f"{rail}.voltage.csv"), args.supply, ground)
        top_worst = max(d for _, _, d in top_points)
        tile_worst = 0.0
        if tile_rail:
            tile_points = drops(read_voltages(Path(args.tile) / "ir" / f"{tile_rail}.voltage.csv"), args.supply, ground)
            tile_worst = max(d for _, _, d in tile_points)
            draw(maps / f"ir_tile_{tile_rail}.png", tile_points, args.supply * LIMIT_PCT / 100 / PEAK_FACTOR, 4)
        draw(maps / f"ir_top_{rail}.png", top_points, args.supply * LIMIT_PCT / 100 / PEAK_FACTOR, 2)
        total_pct = PEAK_FACTOR * (top_worst + tile_worst) / args.supply * 100
        verdict = "pass" if total_pct <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{rail:<8} {top_worst * 1000:8.2f} {tile_worst * 1000:8.2f} {(top_worst + tile_worst) * 1000:8.2f} "
              f"{total_pct:8.3f} {LIMIT_PCT:8.1f}  {verdict}")
        print(f"ir_peak_{rail.lower()}_pct {total_pct:.3f}")
    print("IR MAPS FAIL" if failed else "IR MAPS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"IR MAPS FAIL: {error}")
        sys.exit(1)
