#!/usr/bin/env python3
"""Damaged copies of the hand-off views, for showing that the view checks fail."""

import argparse
import os
import re
import shutil


def swap_south_pins(lef, order):
    """Exchange the shapes of the first two south pins of the pin-order file."""
    first, second = order[0], order[1]
    shapes = {}
    for name in (first, second):
        match = re.search(r"(  PIN " + re.escape(name) + r"\n.*?PORT\n)(.*?)(    END\n)", lef, re.S)
        if not match:
            raise SystemExit(f"damage_views: pin {name} not found in the LEF")
        shapes[name] = match
    # replace the later one first so that the earlier offsets stay valid
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -shapes[pair[0]].start(2)):
        match = shapes[name]
        lef = lef[:match.start(2)] + shapes[other].group(2) + lef[match.end(2):]
    return lef


def drop_arcs(liberty, port):
    """Remove every timing group of one pin."""
    start = liberty.find(f'pin("{port}")')
    if start < 0:
        raise SystemExit(f"damage_views: pin {port} not found in the Liberty model")
    end = liberty.find("\n    }\n", start)
    body = liberty[start:end]
    stripped = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", body, flags=re.S)
    if stripped == body:
        raise SystemExit(f"damage_views: pin {port} has no timing group to drop")
    return liberty[:start] + stripped + liberty[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="nz_valid")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    order = [line.strip() for line in open(os.path.join(args.views, "pin_order.txt"))
             if line.strip() and not line.startswith("#")]
    shutil.copy(os.path.join(args.views, "pin_order.txt"), args.out)

    lef = open(os.path.join(args.views, "diaspore_spmm.lef")).read()
    open(os.path.join(args.out, "diaspore_spmm.lef"), "w").write(swap_south_pins(lef, order))

    liberty = open(os.path.join(args.views, "diaspore_spmm_ss.lib")).read()
    open(os.path.join(args.out, "diaspore_spmm_ss.lib"), "w").write(drop_arcs(liberty, args.port))
    sdc = open(os.path.join(args.views, "diaspore_spmm_func.sdc")).read()
    sdc += "set_input_delay 100 -clock core_clk [get_ports {nz_stray}]\n"
    open(os.path.join(args.out, "diaspore_spmm_func.sdc"), "w").write(sdc)
    print(f"damage_views: {order[0]} and {order[1]} swapped in the LEF, the arcs of {args.port} dropped, "
          "a missing port constrained")


if __name__ == "__main__":
    main()
