#!/usr/bin/env python3
"""Write the south-edge pin order of diaspore_spmm from the bus widths in the package."""

import argparse
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
package = (root / "rtl" / "diaspore_pkg.sv").read_text()


def width(name):
    match = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)\s*;", package)
    if not match:
        sys.exit(f"write_pin_order: {name} not found in rtl/diaspore_pkg.sv")
    return int(match.group(1))


# The streamer's order, west to east: each bus bit-ascending with its
# handshake beside it.
buses = [
    ("nz_data", width("NZ_BITS"), ["nz_valid", "nz_ready"]),
    ("fill_data", width("FILL_BITS"), ["fill_valid", "fill_ready"]),
    ("res_data", width("RES_BITS"), ["res_valid", "res_ready"]),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output", nargs="?", default=root / "flow" / "pin_order.txt")
parser.add_argument("--design", default="diaspore_spmm", help="design named in the heading")
args = parser.parse_args()

lines = [f"# {args.design} south edge on M5, west to east (scripts/write_pin_order.py)"]
for bus, bits, handshake in buses:
    lines += [f"{bus}[{bit}]" for bit in range(bits)]
    lines += handshake

Path(args.output).write_text("\n".join(lines) + "\n")
