#!/usr/bin/env python3
"""Hold every macro clock pin of a layout to its own clock gate, a leaf of the tree beside the pin."""

import argparse
import glob
import os
import re
import sys

from check_floorplan import Design, read_lef_sizes

REACH_UM = 5.0

failures = []


def fail(message):
    failures.append(message)


def read_pin_centres(paths):
    """The centre of the first shape of every pin, by master, in the cell's own frame."""
    centres = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                rect = re.search(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))
                if rect:
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    pins[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
            centres[name] = pins
    return centres


def pin_location(design, sizes, centres, component, pin):
    master, location = design.components[component]
    if location is None:
        return None
    x, y, orient = location
    width, height = sizes[master]
    px, py = centres[master][pin]
    if orient in ("FN", "S"):
        px = width - px
    if orient in ("FS", "S"):
        py = height - py
    return x + px, y + py


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--reach", type=float, default=REACH_UM,
                        help="farthest a gate's GCLK pin may stand from its macro's clock pin, in um")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    sizes, _ = read_lef_sizes(lef_paths)
    centres = read_pin_centres(lef_paths)
    design = Design(args.def_file, sizes)

    def master(component):
        return design.components.get(component, ("",))[0]

    clock_pins = [(name, pin) for name, (cell, _) in sorted(design.components.items()) if cell.startswith("fake")
                  for pin in sorted(centres[cell]) if pin.endswith("clk")]
    if not clock_pins:
        fail("the layout has no macro clock pins")

    gates = set()
    worst = 0.0
    for macro, pin in clock_pins:
        net = design.net_of.get((macro, pin))
        if net is None:
            fail(f"{macro}/{pin} is on no net")
            continue
        members = design.nets[net]
        drivers = [m for m in members if m[0] != "PIN" and master(m[0]).startswith("ICG") and m[1] == "GCLK"]
        if len(drivers) != 1:
            fail(f"{macro}/{pin} is not driven by a clock gate (net {net})")
            continue
        gate = drivers[0][0]
        gates.add(gate)

        # Leaf: the gated net reaches macro clock pins and nothing else.
        others = [m for m in members if m != drivers[0] and (m[0] == "PIN" or not master(m[0]).startswith("fake"))]
        if others:
            fail(f"{gate} drives {others[0][0]}/{others[0][1]} besides {macro}/{pin}, so it is no leaf")

        clock_net = design.net_of.get((gate, "CLK"))
        feeders = [m for m in design.nets.get(clock_net, []) if m[0] != "PIN" and m[0] != gate
                   and master(m[0]).startswith(("BUF", "CKINV", "INV")) and m[1] == "Y"]
        if not feeders:
            fail(f"{gate}/CLK is not driven by a clock buffer (net {clock_net})")

        gate_at = pin_location(design, sizes, centres, gate, "GCLK")
        macro_at = pin_location(design, sizes, centres, macro, pin)
        if gate_at is None or macro_at is None:
            fail(f"{gate} or {macro} is not placed")
            continue
        distance = abs(gate_at[0] - macro_at[0]) + abs(gate_at[1] - macro_at[1])
        worst = max(worst, distance)
        if distance > args.reach:
            fail(f"{gate} stands {distance:.2f} um from {macro}/{pin}, more than {args.reach:.1f} um")

    print(f"macro_gates: {len(clock_pins)} macro clock pins on {len(gates)} gates, "
          f"the farthest {worst:.2f} um from its pin")
    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print(f"check_macro_gates: {len(failures)} violations")
        return 1
    print("check_macro_gates: every macro clock pin has its own gate, a leaf beside the pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
