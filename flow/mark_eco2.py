#!/usr/bin/env python3
"""Drawing commands that mark the used spares and the changed wires of ECO 2 on a picture of the layout."""

import argparse
import re
import sys

SPARE_HALF_UM = 0.6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--changed", required=True, help="names of the changed nets")
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 of the picture, in um")
    parser.add_argument("--resolution", type=float, required=True, help="um per pixel")
    args = parser.parse_args()

    x0, y0, x1, y1 = (float(value) for value in args.area.split())

    def pixel(x, y):
        return round((x - x0) / args.resolution), round((y1 - y) / args.resolution)

    # Used spares
    centres, used = {}, []
    with open(args.map) as spare_map:
        for line in spare_map:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                centres[fields[1]] = (float(fields[6]), float(fields[7]))
            elif fields[0] == "used":
                used.append(fields[1])
    if not used:
        sys.exit("mark_eco2: the map marks no used spare")
    commands = ["fill none", "stroke '#ffff00'", "stroke-width 3"]
    for name in used:
        x, y = centres[name]
        left, top = pixel(x - SPARE_HALF_UM, y + SPARE_HALF_UM)
        right, bottom = pixel(x + SPARE_HALF_UM, y - SPARE_HALF_UM)
        commands.append(f"rectangle {left},{top} {right},{bottom}")

    # Changed wires, as the centre lines of their routed segments
    with open(args.changed) as changed_file:
        changed = set(changed_file.read().split())
    with open(args.def_file) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    commands += ["stroke '#00ffff'", "stroke-width 2"]
    drawn = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in changed:
            continue
        drawn.add(name)
        routing = match.group(2).split("+ ROUTED", 1)
        if len(routing) < 2:
            sys.exit(f"mark_eco2: {name} has no wiring")
        for segment in re.split(r"\bNEW\b", routing[1]):
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous and x == "*":
                    x = previous[0]
                if previous and y == "*":
                    y = previous[1]
                if not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
                    break
                point = (x, y)
                if previous and previous != point:
                    start = pixel(int(previous[0]) / units, int(previous[1]) / units)
                    end = pixel(int(point[0]) / units, int(point[1]) / units)
                    commands.append(f"line {start[0]},{start[1]} {end[0]},{end[1]}")
                previous = point
    missing = changed - drawn
    if missing:
        sys.exit(f"mark_eco2: changed nets missing from the DEF: {', '.join(sorted(missing))}")
    print(" ".join(commands))


if __name__ == "__main__":
    main()
