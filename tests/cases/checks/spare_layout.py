#!/usr/bin/env python3
"""Spare groups on a grid, in a small synthetic DEF or a copy of a given one, with their spare map."""
import argparse
import glob
import math
import os
import re
import sys

# Group contents, largest cells first
GROUP = [("SDFHx1", "sdfh", 2), ("ICGx1", "icg", 1), ("XOR2x1", "xor2", 1), ("AOI22x1", "aoi22", 1),
         ("OAI22x1", "oai22", 1), ("AO22x1", "ao22", 1), ("NAND2x1", "nand2", 2), ("NOR2x1", "nor2", 2),
         ("AND2x2", "and2", 1), ("OR2x2", "or2", 1), ("BUFx2", "buf", 1), ("INVx2", "inv", 2),
         ("TIELOx1", "tie", 4)]
SUFFIX = "_ASAP7_75t_L"

# Spares keep just over the floorplan check's 2 um halo from the macros.
HALO_UM = 2.1
ROW_REACH_UM = 3.0
CELL_REACH_UM = 4.5

# Synthetic layout, with one macro over the north-east grid point
SYNTHETIC_ROWS = 213
SYNTHETIC_SITES = 1777
SYNTHETIC_MACRO = ("fakeram7_128x64", 81938, 38610)


def read_lef(paths):
    sizes, pins, blocks = {}, {}, set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
            pins[name] = re.findall(r"PIN (\S+)\s+DIRECTION INPUT", body)
    return sizes, pins, blocks


def synthetic_def():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_layout ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2 * 2700 + SYNTHETIC_SITES * 54} {2 * 2700 + SYNTHETIC_ROWS * 270} ) ;"]
    for row in range(SYNTHETIC_ROWS):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 2700 {2700 + 270 * row} {orient} DO {SYNTHETIC_SITES} BY 1 STEP 54 0 ;")
    master, x, y = SYNTHETIC_MACRO
    lines += ["COMPONENTS 1 ;", f"    - u_macro {master} + FIXED ( {x} {y} ) N ;", "END COMPONENTS",
              "NETS 0 ;", "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def lattice(low, high, pitch):
    count = math.ceil((high - low) / pitch)
    step = (high - low) / count
    return [round(low + step * (index + 0.5)) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--into", help="DEF to add the groups to (default: the synthetic layout)")
    parser.add_argument("--pitch", type=float, default=20.0)
    parser.add_argument("--clock-net", help="net that the first spare flop's CLK is put on")
    args = parser.parse_args()

    lef_paths = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/*.lef")))
    if not lef_paths:
        sys.exit("spare_layout: no LEF files under $FLOW_HOME/platforms/asap7/lef")
    sizes, input_pins, blocks = read_lef(lef_paths)
    text = open(args.into).read() if args.into else synthetic_def()
    if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;", text, re.M):
        sys.exit("spare_layout: the DEF must be in units of 1/1000 um")

    # Rows and macros
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x), int(y), orient, int(count), int(step)))
    if not rows:
        sys.exit("spare_layout: the DEF has no rows of one site height")
    halo = round(HALO_UM * 1000)
    macros = []
    for match in re.finditer(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M):
        master, x, y, orient = match.groups()
        if master in blocks:
            width, height = sizes[master][::-1] if orient in ("E", "W", "FE", "FW") else sizes[master]
            macros.append((int(x), int(y), int(x) + width, int(y) + height))

    def in_macro(x0, y0, x1, y1, margin=0):
        return any(x0 < m[2] + margin and x1 > m[0] - margin and y0 < m[3] + margin and y1 > m[1] - margin
                   for m in macros)

    def on_row(x, y):
        return any(rx <= x <= rx + count * step and ry <= y <= ry + 270 for rx, ry, _, count, step in rows)

    # Groups at the grid points that lie on rows outside the macros. They
    # go on top of any cells already placed, which no spare check judges.
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + 270)
    pitch = round(args.pitch * 1000)
    occupied = {}
    components, nets, map_lines = [], [], []
    group = 0
    for gy in lattice(core[1], core[3], pitch):
        for gx in lattice(core[0], core[2], pitch):
            if not on_row(gx, gy) or in_macro(gx, gy, gx, gy):
                continue
            ties, loads = [], []
            for kind, token, count in GROUP:
                master = kind + SUFFIX
                width, height = sizes[master]
                for index in range(count):
                    name = f"spare_{group}_{token}{'_' if token[-1].isdigit() else ''}{index}"
                    best = None
                    for rx, ry, orient, sites, step in rows:
                        if abs(ry + height / 2 - gy) > ROW_REACH_UM * 1000:
                            continue
                        start = round((gx - width / 2 - rx) / step)
                        for offset in range(0, 2 * round(CELL_REACH_UM * 1000 / step)):
                            position = start + (offset + 1) // 2 * (1 if offset % 2 else -1)
                            x0 = rx + position * step
                            if position < 0 or x0 + width > rx + sites * step:
                                continue
                            if in_macro(x0, ry, x0 + width, ry + height, halo):
                                continue
                            if any(x0 < right and x0 + width > left for left, right in occupied.get(ry, [])):
                                continue
                            cost = abs(x0 + width / 2 - gx) + abs(ry + height / 2 - gy)
                            if best is None or cost < best[0]:
                                best = (cost, x0, ry, orient)
                            break
                    if best is None or best[0] > CELL_REACH_UM * 1000:
                        sys.exit(f"spare_layout: no room for {name} near ({gx / 1000:.3f}, {gy / 1000:.3f})")
                    _, x0, y0, orient = best
                    occupied.setdefault(y0, []).append((x0, x0 + width))
                    components.append(f"    - {name} {master} + SOURCE DIST + PLACED ( {x0} {y0} ) {orient} ;")
                    map_lines.append("\t".join(["cell", name, master, str(group), f"{gx / 1000:.3f}", f"{gy / 1000:.3f}",
                                                f"{(x0 + width / 2) / 1000:.3f}", f"{(y0 + height / 2) / 1000:.3f}"]))
                    if kind == "TIELOx1":
                        ties.append(name)
                    else:
                        loads += [(name, pin) for pin in input_pins[master]]

            # Tie nets, the loads dealt out over the group's ties
            for index, tie in enumerate(ties):
                members = [(tie, "L")] + loads[index::len(ties)]
                if args.clock_net and group == 0:
                    members = [m for m in members if m != ("spare_0_sdfh0", "CLK")]
                nets.append(f"    - spare_{group}_lo{index} " + " ".join(f"( {n} {p} )" for n, p in members)
                            + " + USE SIGNAL ;")
            map_lines.append(f"point\t{group}\t{gx / 1000:.3f}\t{gy / 1000:.3f}")
            for clock in ("core_clk", "cfg_clk"):
                map_lines.append(f"leaf\t{group}\t{clock}\t{clock}\t0.000\t0.000\t0.000")
            group += 1

    # Written into the DEF, with the section counts brought up to date
    def extend(text, section, lines):
        head = re.search(rf"^{section} (\d+) ;$", text, re.M)
        end = text.find(f"\nEND {section}", head.end())
        if not head or end < 0:
            sys.exit(f"spare_layout: the DEF has no {section} section")
        return (text[:head.start()] + f"{section} {int(head.group(1)) + len(lines)} ;" + text[head.end():end]
                + "".join("\n" + line for line in lines) + text[end:])

    text = extend(text, "COMPONENTS", components)
    text = extend(text, "NETS", nets)
    if args.clock_net:
        nets = re.search(r"^NETS \d+ ;$", text, re.M).end()
        net = re.compile(rf"^\s*- {re.escape(args.clock_net)} ", re.M).search(text, nets)
        if not net:
            sys.exit(f"spare_layout: no net {args.clock_net} in the DEF")
        text = text[:net.end()] + "( spare_0_sdfh0 CLK ) " + text[net.end():]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spare_layout.def"), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "spare_map.tsv"), "w") as handle:
        handle.write("# Spare map written by spare_layout.py\n" + "\n".join(map_lines) + "\n")
    print(f"spare_layout: {group} groups, {len(components)} cells in {args.out}")


if __name__ == "__main__":
    main()
