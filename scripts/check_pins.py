#!/usr/bin/env python3
"""Pins of a tile layout against those of the released tile: names, layers, shapes and places."""

import argparse
import re
import sys

PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S)


def signal_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_pins: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"check_pins: {path} has no units or no PINS section")
    pins = {}
    entries = PIN.findall(section.group(2))
    if len(entries) != int(section.group(1)):
        sys.exit(f"check_pins: {path} lists {section.group(1)} pins and {len(entries)} were read")
    for name, net, body in entries:
        if "+ SPECIAL" in body:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not shapes or not place:
            sys.exit(f"check_pins: pin {name} of {path} has no shape or place")
        pins[name] = (int(units.group(1)), tuple(shapes), place.groups())
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="DEF of the released tile")
    parser.add_argument("layout", help="DEF of the tile to check")
    args = parser.parse_args()

    released = signal_pins(args.released)
    layout = signal_pins(args.layout)
    faults = [f"missing pin {name}" for name in sorted(released.keys() - layout.keys())]
    faults += [f"extra pin {name}" for name in sorted(layout.keys() - released.keys())]
    for name in sorted(released.keys() & layout.keys()):
        if released[name] != layout[name]:
            faults.append(f"pin {name}: {layout[name]} in place of {released[name]}")
    print(f"pins: {len(layout)} signal pins read, {len(released)} in the released tile")
    for fault in faults:
        print(f"FAIL {fault}")
    print("PINS FAIL" if faults else "PINS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
