#!/usr/bin/env python3
"""Drawing commands that mark each overflowing gcell of a congestion report on a picture of the layout."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 of the picture, in um")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.area.split())
    text = open(args.report).read()
    entries = re.findall(r"violation type: .*?\n(?:.*\n)*?\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"mark_congestion: {text.count('violation type:')} entries, {len(entries)} with a box")
    print(f"mark_congestion: {len(entries)} overflowing gcells", file=sys.stderr)
    for left, bottom, right, top in entries:
        left, bottom, right, top = float(left), float(bottom), float(right), float(top)
        print("rectangle %d,%d %d,%d" % (
            round((left - x0) / args.resolution), round((y1 - top) / args.resolution),
            round((right - x0) / args.resolution), round((y1 - bottom) / args.resolution)))


if __name__ == "__main__":
    main()
