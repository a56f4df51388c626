#!/usr/bin/env python3
"""Summary and maps of the top's early IR run."""

import argparse
import csv
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VDD_DEM", "VSS")
NODE = re.compile(r"node_(m\d+)_(\d+)_(\d+)")


def read_log(path):
    """Worst drop, supply and total power per rail, from the analysis log."""
    results = {}
    net = None
    for line in Path(path).read_text().splitlines():
        key, _, value = (part.strip() for part in line.partition(":"))
        if key == "Net":
            net = value
            results[net] = {}
        elif net and key in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
            results[net][key] = float(value.split()[0])
    return results


def solve(deck, work):
    """Operating point of the network that the router wrote for a rail.

    The router reports only the worst drop; solving its network again gives the drop at every node
    for the maps, and a second figure for the worst drop. Returns {(layer, x_um, y_um): volts}.
    """
    body = [line.replace(" R=", " ") for line in deck.read_text().splitlines()
            if not line.upper().startswith((".END", ".SAVE", ".OP", ".OPTION"))]
    raw = work / (deck.stem + ".raw")
    control = [".control", "set filetype=ascii", "op", f"write {raw}", ".endc", ".end"]
    solved = work / (deck.stem + ".op.sp")
    solved.write_text("\n".join(body + control) + "\n")
    run = subprocess.run(["ngspice", "-b", str(solved)], capture_output=True, text=True, timeout=900)
    if run.returncode != 0 or not raw.exists():
        raise RuntimeError(f"ngspice failed on {solved}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    lines = raw.read_text().splitlines()
    count = int(next(l for l in lines if l.startswith("No. Variables")).split(":")[1])
    start = lines.index("Variables:") + 1
    names = [lines[start + k].split()[1] for k in range(count)]
    first = lines.index("Values:") + 1
    values = [float(lines[first].split()[1])] + [float(lines[first + k]) for k in range(1, count)]
    voltages = {}
    for name, volts in zip(names, values):
        match = NODE.search(name.lower())
        if match:
            layer, x, y = match.groups()
            voltages[(layer, int(x) / 1000, int(y) / 1000)] = volts
    return voltages


def read_outline(def_path, lef_path):
    """Die size and tile boxes in um, from the placed DEF and the tile's abstract."""
    text = Path(def_path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+)", Path(lef_path).read_text()).groups())
    tiles = []
    for x, y in re.findall(r"- u_tile\d dem_tile \+ \w+ \( (\S+) (\S+) \)", text):
        x0, y0 = float(x) / unit, float(y) / unit
        tiles.append((x0, y0, x0 + width, y0 + height))
    return die, tiles


def colour(fraction):
    """Blue at no drop, through green and yellow, to red at the share; purple beyond it."""
    if fraction > 1.0:
        return (160, 0, 200)
    stops = [(0.0, (30, 60, 200)), (0.35, (0, 180, 90)), (0.7, (240, 220, 0)), (1.0, (230, 30, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def draw_map(path, rail, drops, share_v, die, tiles, bumps, scale=2):
    """Worst drop in each pixel, tiles outlined, the rail's own bump pads in white."""
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    pixels = bytearray([16, 16, 16] * width * height)

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = 3 * ((height - 1 - py) * width + px)
            pixels[offset:offset + 3] = bytes(rgb)

    def outline(x0, y0, x1, y1, rgb):
        for px in range(int(x0 * scale), int(x1 * scale) + 1):
            put(px, int(y0 * scale), rgb)
            put(px, int(y1 * scale), rgb)
        for py in range(int(y0 * scale), int(y1 * scale) + 1):
            put(int(x0 * scale), py, rgb)
            put(int(x1 * scale), py, rgb)

    worst = {}
    for (_, x, y), drop in drops.items():
        key = (int(x * scale), int(y * scale))
        worst[key] = max(worst.get(key, drop), drop)
    for (px, py), drop in worst.items():
        rgb = colour(drop / share_v)
        for dx in range(-1, 2):
            for dy in range(-1, 2):
                put(px + dx, py + dy, rgb)
    for box in tiles:
        outline(*box, (110, 110, 110))
    for net, x, y in bumps:
        outline(x - 8, y - 8, x + 8, y + 8, (255, 255, 255) if net == rail else (90, 90, 90))
    write_png(path, pixels, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", help="the top's build folder")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--share-pct", type=float, default=2.0, help="the top's share of the IR limit")
    args = parser.parse_args()
    build = Path(args.build)
    ir_dir = build / "ir"

    results = read_log(build / "ir.log")
    missing = [rail for rail in RAILS if "Percentage drop" not in results.get(rail, {})]
    if missing:
        print("ir report: no result for " + ", ".join(missing))
        return 1
    die, tiles = read_outline(build / "placed.def", args.tile_lef)
    with open(build / "bumps.csv") as sites:
        bumps = [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(sites)]

    lines = ["| rail | bumps | power (mW) | worst drop (mV) | drop (%) | solved again (mV) | worst node (um) | share (%) | result |",
             "|---|---|---|---|---|---|---|---|---|"]
    failed = False
    for rail in RAILS:
        figures = results[rail]
        supply = figures["Supply voltage"] if rail != "VSS" else 0.7
        voltages = solve(ir_dir / f"{rail}.sp", ir_dir)
        drops = {node: (volts if rail == "VSS" else supply - volts) for node, volts in voltages.items()}
        node, worst = max(drops.items(), key=lambda item: item[1])
        draw_map(build / f"ir_{rail}.png", rail, drops, supply * args.share_pct / 100, die, tiles, bumps)
        drop_pct = max(figures["Percentage drop"], 100 * worst / supply)
        verdict = "pass" if drop_pct <= args.share_pct else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"| {rail} | {sum(1 for b in bumps if b[0] == rail)} | {figures['Total power'] * 1e3:.1f} | "
                     f"{figures['Worstcase IR drop'] * 1e3:.2f} | {figures['Percentage drop']:.2f} | "
                     f"{worst * 1e3:.2f} | {node[0].upper()} ({node[1]:.1f}, {node[2]:.1f}) | "
                     f"{args.share_pct:.1f} | {verdict} |")
    summary = "\n".join(lines)
    (ir_dir / "summary.md").write_text(summary + "\n")
    print(summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
