#!/usr/bin/env python3
"""Standard cells of a layout build, stage by stage, beside another build's."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import Design, read_lef_sizes

STAGES = [
    ("synthesis", None),
    ("scan swap and taps", "scan_swap"),
    ("placement, port buffers and repair", "place"),
    ("spares", "spares"),
    ("trees and hold repair", "cts"),
    ("global route and its repair", "global_route"),
    ("final", "finish"),
]


def synthesized(build):
    path = os.path.join(build, "synth", "report.txt")
    cells = area = None
    for line in open(path):
        if re.match(r"cells\s+\d+", line):
            cells = int(line.split()[1])
        if line.startswith("area_cells"):
            area = float(line.split()[1])
    if cells is None or area is None:
        raise ValueError(f"{path} gives no cell count or cell area")
    return cells, area


def placed(path, sizes):
    # Taps count as cells here, fillers do not.
    design = Design(path, sizes)
    cells = 0
    area = 0.0
    for master, _ in design.components.values():
        if master.startswith(("fake", "FILLER")):
            continue
        width, height = sizes[master]
        cells += 1
        area += width * height
    return cells, area


def column(build, sizes):
    figures = []
    for _, stage in STAGES:
        if stage is None:
            figures.append(synthesized(build))
            continue
        path = os.path.join(build, "pd", stage, "diaspore_spmm.def")
        figures.append(placed(path, sizes) if os.path.exists(path) else None)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", help="NAME=BUILD_FOLDER, one column each")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes, _ = read_lef_sizes(sorted(glob.glob(os.path.join(lef_dir, "*.lef"))))
    columns = []
    try:
        for item in args.builds:
            name, _, build = item.partition("=")
            if not build:
                raise ValueError(f"'{item}' is not NAME=BUILD_FOLDER")
            columns.append((name, column(build, sizes)))
    except (OSError, ValueError, KeyError) as error:
        print(f"area_by_stage: FAIL: {error}")
        return 1

    print("stage".ljust(38) + "".join(f"{name:>22}" for name, _ in columns))
    for row, (label, _) in enumerate(STAGES):
        cells = []
        for _, figures in columns:
            figure = figures[row]
            cells.append("not run" if figure is None else f"{figure[0]:,} / {figure[1]:,.1f}")
        print(label.ljust(38) + "".join(f"{cell:>22}" for cell in cells))
    if any(figures[1] is None or figures[2] is None for _, figures in columns):
        print("area_by_stage: FAIL: a build has no placed stages")
        return 1
    print("area_by_stage: cells / um2 of standard cells, taps included, fillers left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
