"""Compare two GDS files by content: cells, shapes, instances and properties, not the header dates."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    layouts = []
    for path in (args.reference, args.candidate):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_same: cannot read {path}: {error}")
            return 2
        layouts.append(layout)

    if db.LayoutDiff().compare(layouts[0], layouts[1], 0):
        print(f"gds_same: {args.candidate} has the content of {args.reference}")
        return 0
    print(f"gds_same: {args.candidate} differs from {args.reference}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
