#!/usr/bin/env python3
"""Drawing commands that mark each spare group on a picture of the layout."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 of the picture, in um")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--margin", type=float, default=1.5, help="um around each group")
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.area.split())
    boxes = {}
    with open(args.map) as spare_map:
        for line in spare_map:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "cell":
                continue
            group, x, y = fields[3], float(fields[6]), float(fields[7])
            left, bottom, right, top = boxes.get(group, (x, y, x, y))
            boxes[group] = (min(left, x), min(bottom, y), max(right, x), max(top, y))
    if not boxes:
        sys.exit("mark_spares: no spare cells in the map")
    for left, bottom, right, top in boxes.values():
        print("rectangle %d,%d %d,%d" % (
            round((left - args.margin - x0) / args.resolution), round((y1 - top - args.margin) / args.resolution),
            round((right + args.margin - x0) / args.resolution), round((y1 - bottom + args.margin) / args.resolution)))


if __name__ == "__main__":
    main()
