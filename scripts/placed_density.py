#!/usr/bin/env python3
"""Placed density by region: standard-cell area over free site area in square bins."""

import argparse
import glob
import math
import os
import re
import sys

from check_floorplan import read_lef_sizes


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(count), int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            box = re.search(r"PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if box:
                blockages.append([int(v) for v in box.groups()])
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components or not rows:
        raise ValueError(f"{path} has no rows or no components")
    cells = []
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components.group(1)):
        cells.append((match.group(2), int(match.group(3)), int(match.group(4))))
    return unit, rows, blockages, cells


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--bin", type=float, default=20.0, help="bin edge in um, rounded so that bins fill the core")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, _ = read_lef_sizes(sorted(glob.glob(os.path.join(lef_dir, "*.lef"))))
    try:
        unit, rows, blockages, cells = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"placed_density: FAIL: {error}")
        return 1
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1] * unit
    left = min(x for x, _, _, _ in rows)
    bottom = min(y for _, y, _, _ in rows)
    right = max(x + count * step for x, _, count, step in rows)
    top = max(y for _, y, _, _ in rows) + row_height
    columns = max(1, round((right - left) / (args.bin * unit)))
    lines = max(1, round((top - bottom) / (args.bin * unit)))
    width = (right - left) / columns
    height = (top - bottom) / lines

    # Free site area: rows less the soft blockages of the channels
    sites = [[0.0] * columns for _ in range(lines)]
    for x, y, count, step in rows:
        for j in range(lines):
            y0 = bottom + j * height
            dy = overlap(y, y + row_height, y0, y0 + height)
            if not dy:
                continue
            for i in range(columns):
                x0 = left + i * width
                dx = overlap(x, x + count * step, x0, x0 + width)
                for bx0, by0, bx1, by1 in blockages:
                    if by0 <= y and y + row_height <= by1:
                        dx -= overlap(max(x, bx0), min(x + count * step, bx1), x0, x0 + width)
                sites[j][i] += dx * dy

    # Cell area, each cell in the bin of its centre
    area = [[0.0] * columns for _ in range(lines)]
    unknown = set()
    for master, x, y in cells:
        if master.startswith(("fake", "FILLER")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        i = min(columns - 1, max(0, int((x + cell_width * unit / 2 - left) // width)))
        j = min(lines - 1, max(0, int((y + cell_height * unit / 2 - bottom) // height)))
        area[j][i] += cell_width * cell_height * unit * unit
    if unknown:
        print(f"placed_density: FAIL: no LEF size for {', '.join(sorted(unknown))}")
        return 1

    # North row first; a bin with under a quarter of its area in free sites is '-'
    print(f"placed_density: {args.def_file}, {columns} x {lines} bins of {width / unit:.2f} x {height / unit:.2f} um")
    print("y \\ x " + "".join(f"{(left + (i + 0.5) * width) / unit:7.1f}" for i in range(columns)))
    densities = []
    for j in reversed(range(lines)):
        cells_line = []
        for i in range(columns):
            if sites[j][i] < 0.25 * width * height:
                cells_line.append("      -")
                continue
            density = area[j][i] / sites[j][i]
            densities.append(density)
            cells_line.append(f"{density:7.2f}")
        print(f"{(bottom + (j + 0.5) * height) / unit:6.1f}" + "".join(cells_line))
    total = sum(map(sum, area)) / sum(map(sum, sites))
    print(f"placed_density: {min(densities):.2f} to {max(densities):.2f} by bin, {total:.2f} over the core's free sites")
    return 0


if __name__ == "__main__":
    sys.exit(main())
