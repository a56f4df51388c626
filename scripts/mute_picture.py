#!/usr/bin/env python3
"""Pictures of the ECO'd top from its DEF: start cells grey, new cells red, tiles blue, fill left out."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
MACRO = re.compile(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", re.M | re.S)
GREY = (150, 150, 150)
RED = (230, 30, 20)
BLUE = (175, 210, 230)
BACKGROUND = (20, 20, 20)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' sizes, repeated")
    parser.add_argument("--prefix", default="u_mute.")
    parser.add_argument("--out", required=True, help="PNG of the whole die")
    parser.add_argument("--zoom", required=True, help="PNG of the west end")
    parser.add_argument("--box", default="0,30,60,140", help="zoom box x0,y0,x1,y1 in um")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for name, width, height in MACRO.findall(Path(lef).read_text()):
            sizes[name] = (float(width), float(height))
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    cells = []
    new = 0
    for name, master, x, y, orient in COMPONENT.findall(components):
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"mute_picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        is_new = name.startswith(args.prefix) and not name.startswith(args.prefix + "fill_")
        new += is_new
        colour = BLUE if master == "dem_tile" else (RED if is_new else GREY)
        cells.append((int(x) / units, int(y) / units, width, height, colour, is_new))

    def draw(path, x0, y0, x1, y1, scale):
        width = int((x1 - x0) * scale)
        height = int((y1 - y0) * scale)
        image = np.zeros((height, width, 3), dtype=np.uint8)
        image[:, :] = BACKGROUND
        for layer in (False, True):
            for x, y, w, h, colour, is_new in cells:
                if is_new != layer:
                    continue
                left = max(0, int((x - x0) * scale))
                right = min(width, max(left + 1, int((x + w - x0) * scale)))
                top = max(0, int((y1 - y - h) * scale))
                bottom = min(height, max(top + 1, int((y1 - y) * scale)))
                if left < right and top < bottom:
                    image[top:bottom, left:right] = colour
        write_png(path, image.reshape(-1).tolist(), width, height)

    draw(args.out, die[0], die[1], die[2], die[3], 2)
    box = [float(v) for v in args.box.split(",")]
    draw(args.zoom, *box, 8)
    print(f"mute_picture: {new} new cells drawn in red, {len(cells)} cells in all")


if __name__ == "__main__":
    main()
