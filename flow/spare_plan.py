#!/usr/bin/env python3
"""Grid points and sites of the spare cell groups on the final layout of 1.1."""

import argparse
import math
import re
import sys

import numpy
from bisect import bisect_left

PITCH_UM = 20.0
GROUP_RADIUS_UM = 5.0
MERGE_UM = 10.0
SITE_BOUND_UM = 19.0
SEARCH_UM = 6.0
VIA_GUARD = 54
METAL_SPACING = 18

# Spare kinds of a group, largest first, with the instance stem of each
GROUP = [
    ("SDFHx1", "sdfh", 2),
    ("ICGx1", "icg", 1),
    ("XOR2x1", "xor2_", 1),
    ("AOI22x1", "aoi22_", 1),
    ("OAI22x1", "oai22_", 1),
    ("AO22x1", "ao22_", 1),
    ("NAND2x1", "nand2_", 2),
    ("NOR2x1", "nor2_", 2),
    ("AND2x2", "and2_", 1),
    ("OR2x2", "or2_", 1),
    ("BUFx2", "buf", 1),
    ("INVx2", "inv", 2),
]
INPUTS = {"SDFHx1": 4, "ICGx1": 3, "XOR2x1": 2, "AOI22x1": 4, "OAI22x1": 4, "AO22x1": 4,
          "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 2, "OR2x2": 2, "BUFx2": 1, "INVx2": 1}
TIES_PER_GROUP = 4
SUFFIX = "_ASAP7_75t_L"


def fail(message):
    print(f"spare_plan: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def outward(start, low, high):
    # Sites from start outwards, nearest first, within [low, high]
    yield start
    for offset in range(1, high - low + 1):
        if start - offset < low and start + offset > high:
            return
        if start - offset >= low:
            yield start - offset
        if start + offset <= high:
            yield start + offset


def read_lef_shapes(paths, masters, layers):
    # Obstruction and pin rectangles of the spare masters on the given layers
    shapes = {master: [] for master in masters}
    for path in paths:
        master = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1] if words[1] in shapes else None
                elif master and words[0] == "LAYER":
                    layer = words[1]
                elif master and words[0] == "RECT" and layer in layers:
                    shapes[master].append((layer, *(float(v) for v in words[1:5])))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return shapes


class Layout:
    def __init__(self, path, sizes):
        self.rows = []
        self.components = []
        self.vias = {}
        with open(path) as def_file:
            text = def_file.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            fail(f"{path} has no UNITS line")
        self.dbu = int(units.group(1))
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, orient, count, step = match.groups()
            self.rows.append((int(y), int(x), int(count), int(step), orient))
        if not self.rows:
            fail(f"{path} has no rows")
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            fail(f"{path} has no COMPONENTS section")
        for line in section.group(1).splitlines():
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
            if not match:
                fail(f"unparsed component line: {line.strip()}")
            name, master, x, y, orient = match.groups()
            if master.startswith("FILLER"):
                continue
            if master not in sizes:
                fail(f"no size for {master}")
            self.components.append((name, master, int(x), int(y), orient))
        section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        if not section:
            fail(f"{path} has no NETS section")
        self.read_vias(section.group(1))

    def read_vias(self, text):
        # Contacts of routed nets to M1 pins, whose access a spare must not
        # take, and the M2 and V1 shapes of the routed nets, which the
        # M2 and V1 shapes inside a spare must keep clear of
        self.metal = []
        last = [0, 0]
        layer = None
        previous = None
        pattern = r"(ROUTED|NEW) (M\d)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(VIA\d\d)\b|(;)"
        for token in re.finditer(pattern, text):
            if token.group(2):
                layer = token.group(2)
                previous = None
            elif token.group(3) is not None:
                for axis, value in enumerate(token.group(3, 4)):
                    if value != "*":
                        last[axis] = int(value)
                if layer == "M2" and previous is not None:
                    x0, x1 = sorted((previous[0], last[0]))
                    y0, y1 = sorted((previous[1], last[1]))
                    self.metal.append(("M2", x0 - 9, y0 - 9, x1 + 9, y1 + 9))
                previous = tuple(last)
            elif token.group(5) is not None:
                dx0, dy0, dx1, dy1 = (int(v) for v in token.group(5, 6, 7, 8))
                if layer == "M2":
                    self.metal.append(("M2", last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            elif token.group(9):
                via = token.group(9)
                if via == "VIA12":
                    self.vias.setdefault(last[1], []).append(last[0])
                    self.metal.append(("V1", last[0] - 9, last[1] - 9, last[0] + 9, last[1] + 9))
                if via in ("VIA12", "VIA23"):
                    self.metal.append(("M2", last[0] - 14, last[1] - 9, last[0] + 14, last[1] + 9))
            else:
                previous = None
        for xs in self.vias.values():
            xs.sort()


def add_avoided(args):
    # Spares whose pins the router could not reach, or that sit under a
    # marker of their own, give up their sites for the next round. A round
    # that failed only on tie wires beside clock wires moves no spare.
    sizes = read_lef_sizes(args.lef)
    boxes = {}
    with open(args.out) as plan:
        for line in plan:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            name, master, x, y = fields[1], fields[2], int(fields[6]), int(fields[7])
            width, height = sizes[master]
            boxes[name] = (x / 1000, y / 1000, x / 1000 + width, y / 1000 + height)
    failed = set()
    log, report = args.failed.split(",")
    with open(log) as text:
        for line in text:
            match = re.search(r"No access point for (spare_\w+)/", line)
            if match:
                failed.add(match.group(1))
    with open(report) as text:
        markers = [m for m in text.read().split("violation type:") if re.search(r"srcs:[^\n]*spare_", m)]
        for match in re.finditer(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", "\n".join(markers)):
            x0, y0, x1, y1 = (float(v) for v in match.groups())
            for name, (bx0, by0, bx1, by1) in boxes.items():
                if bx0 < x1 + 0.1 and bx1 > x0 - 0.1 and by0 < y1 and by1 > y0:
                    failed.add(name)
    with open(log) as text:
        neighbours = sum(1 for line in text if line.startswith("spares_route: clock neighbour"))
    if not failed and not neighbours:
        fail("the last round failed, but no spare is named in its log or markers")
    with open(args.avoid, "a") as avoid:
        for name in sorted(failed):
            avoid.write("%.3f %.3f %.3f %.3f %s\n" % (*boxes[name], name))
    with open(args.avoid + ".last", "w") as last:
        last.write("\n".join(sorted(failed)) + "\n")
    print(f"spare_plan: {len(failed)} spares move to other sites: {' '.join(sorted(failed))}")
    print(f"spare_plan: {neighbours} tie wires beside clock wires become keep-outs")


def keep_plan(args, sizes, dbu, row_height, free, block_spot, place):
    # The spares of the last plan stay where they are, with their groups,
    # grid points and tie nets. Only those that --avoid names are placed
    # again, on free sites nearest their grid point (a tie nearest its
    # loads), so that each round leaves the routed spares alone.
    with open(args.avoid + ".last") as last:
        moved = set(last.read().split())
    with open(args.out) as plan:
        rows = [line.rstrip("\n").split("\t") for line in plan if not line.startswith("#")]
    for fields in rows:
        if fields[1] not in moved:
            x, y = int(fields[6]), int(fields[7])
            block_spot(x, y, x + round(sizes[fields[2]][0] * dbu))
    loads = {}
    for fields in rows:
        if fields[9]:
            loads.setdefault(fields[9], []).append(fields)
    out_rows = []
    for fields in rows:
        name, master, px, py = fields[1], fields[2], float(fields[4]) * dbu, float(fields[5]) * dbu
        if name in moved:
            if fields[9]:
                spot = place(master, px, py, SEARCH_UM * dbu)
                if spot is None or spot[3] > GROUP_RADIUS_UM * dbu:
                    fail(f"{name} has no other site within {GROUP_RADIUS_UM} um of its grid point")
            else:
                members = loads[name.replace("_tie", "_lo")]
                centre_x = sum(int(m[6]) + sizes[m[2]][0] * dbu / 2 for m in members) / len(members)
                centre_y = sum(int(m[7]) + row_height / 2 for m in members) / len(members)
                spot = place(master, centre_x, centre_y, SEARCH_UM * dbu)
                if spot is None:
                    fail(f"{name} has no other site")
            fields = fields[:6] + [str(spot[0]), str(spot[1]), spot[2]] + fields[9:]
        out_rows.append(fields)
    with open(args.out, "w") as out:
        out.write("# Spare cells of release 1.2, written by flow/spare_plan.py\n")
        out.write("# cell instance master group grid_x_um grid_y_um x_dbu y_dbu orient tie_net\n")
        for fields in out_rows:
            out.write("\t".join(fields) + "\n")
    print(f"spare_plan: {len(moved)} spares moved, the others kept")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--avoid", help="boxes in um where no spare may stand, one 'x0 y0 x1 y1' a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--failed", help="router log and marker report of the last round; their spares' sites are added to --avoid")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="lattice pitch in um")
    parser.add_argument("--bound", type=float, default=SITE_BOUND_UM,
                        help="largest distance in um from a site to its nearest grid point")
    parser.add_argument("--keep", action="store_true",
                        help="keep every spare of the plan in --out that --avoid does not name, and move only those")
    args = parser.parse_args()

    if args.failed:
        add_avoided(args)
        return

    if not args.def_file:
        fail("--def is needed")
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file, sizes)
    dbu = layout.dbu
    row_height = round(sizes["TIELOx1" + SUFFIX][1] * dbu)

    # Free sites of every row segment, as sorted [first, last) site intervals
    segments = sorted(layout.rows)
    by_y = {}
    for index, (y, x, count, step, orient) in enumerate(segments):
        by_y.setdefault(y, []).append(index)
    occupied = [[] for _ in segments]

    def block(x0, y0, x1, y1):
        for y, indices in by_y.items():
            if y + row_height <= y0 or y >= y1:
                continue
            for index in indices:
                _, start, count, step, _ = segments[index]
                first = max(0, (x0 - start) // step)
                last = min(count, -(-(x1 - start) // step))
                if first < last:
                    occupied[index].append((first, last))

    for name, master, x, y, orient in layout.components:
        width, height = sizes[master]
        block(x, y, x + round(width * dbu), y + round(height * dbu))
    if args.avoid:
        with open(args.avoid) as avoid:
            for line in avoid:
                if line.strip() and not line.startswith("#"):
                    x0, y0, x1, y1 = (round(float(v) * dbu) for v in line.split()[:4])
                    block(x0, y0, x1, y1)

    def block_spot(x0, y0, x1):
        # Takes the sites of a kept cell out of the free intervals
        for index in by_y.get(y0, []):
            _, start, count, step, _ = segments[index]
            first = max(0, (x0 - start) // step)
            last = min(count, -(-(x1 - start) // step))
            if first >= last:
                continue
            intervals = []
            for low, high in free[index]:
                if high <= first or low >= last:
                    intervals.append([low, high])
                    continue
                if low < first:
                    intervals.append([low, first])
                if high > last:
                    intervals.append([last, high])
            free[index] = intervals

    free = []
    for index, spans in enumerate(occupied):
        count = segments[index][2]
        intervals = []
        cursor = 0
        for first, last in sorted(spans):
            if first > cursor:
                intervals.append([cursor, first])
            cursor = max(cursor, last)
        if cursor < count:
            intervals.append([cursor, count])
        free.append(intervals)

    # Grid points
    # A lattice of about 20 um over the core. A point off the rows moves
    # to the nearest row site, and a point that lands within 10 um of one
    # already taken is dropped.
    left = min(x for _, x, _, _, _ in segments)
    right = max(x + count * step for _, x, count, step, _ in segments)
    bottom = min(y for y, *_ in segments)
    top = max(y for y, *_ in segments) + row_height
    columns = math.ceil((right - left) / (args.pitch * dbu))
    lines = math.ceil((top - bottom) / (args.pitch * dbu))
    pitch_x = (right - left) / columns
    pitch_y = (top - bottom) / lines

    def nearest_site(px, py):
        best = None
        for y, x, count, step, _ in segments:
            cy = y + row_height / 2
            cx = min(max(px, x + step / 2), x + (count - 0.5) * step)
            distance = abs(cx - px) + abs(cy - py)
            if best is None or distance < best[0]:
                best = (distance, cx, cy)
        return best

    candidates = []
    for j in range(lines):
        for i in range(columns):
            px = left + (i + 0.5) * pitch_x
            py = bottom + (j + 0.5) * pitch_y
            moved, cx, cy = nearest_site(px, py)
            candidates.append((moved, j, i, cx, cy))
    points = []
    for moved, j, i, cx, cy in sorted(candidates):
        if all(abs(cx - qx) + abs(cy - qy) >= MERGE_UM * dbu for qx, qy in points):
            points.append((cx, cy))

    # Site coverage of the points, sampled every micron along each row
    samples = []
    for y, x, count, step, _ in segments:
        cy = y + row_height / 2
        n = max(1, round(count * step / dbu))
        for k in range(n + 1):
            samples.append((x + min(count * step, k * dbu), cy))

    sample_x = numpy.array([s[0] for s in samples])
    sample_y = numpy.array([s[1] for s in samples])

    def worst_sample():
        distance = numpy.full(len(samples), numpy.inf)
        for qx, qy in points:
            distance = numpy.minimum(distance, numpy.abs(sample_x - qx) + numpy.abs(sample_y - qy))
        worst = int(numpy.argmax(distance))
        return float(distance[worst]), samples[worst]

    added = 0
    while True:
        distance, site = worst_sample()
        if distance <= args.bound * dbu:
            break
        points.append(site)
        added += 1
    points.sort(key=lambda p: (round(p[1]), round(p[0])))

    # Sites of each group
    # Each cell takes the free sites whose centre lies nearest the grid
    # point, and never those next to a routed net's M1 contact.
    vias = {}
    for via_y, via_xs in layout.vias.items():
        vias.setdefault(bottom + (via_y - bottom) // row_height * row_height, []).extend(via_xs)
    for via_xs in vias.values():
        via_xs.sort()

    # M2 and V1 shapes of routed nets, by row and layer, sorted by x
    widest = {}
    metal = {}
    for layer_name, x0, y0, x1, y1 in layout.metal:
        first = (y0 - bottom) // row_height
        last = (y1 - bottom) // row_height
        for row in range(first, last + 1):
            metal.setdefault((layer_name, bottom + row * row_height), []).append((x0, y0, x1, y1))
        widest[layer_name] = max(widest.get(layer_name, 0), x1 - x0)
    for shapes in metal.values():
        shapes.sort()
    metal_x = {key: [shape[0] for shape in shapes] for key, shapes in metal.items()}
    inside = read_lef_shapes(args.lef, [kind + SUFFIX for kind, _, _ in GROUP], {"M2", "V1"})

    def via_clear(y, x0, x1):
        via_xs = vias.get(y, [])
        position = bisect_left(via_xs, x0 - VIA_GUARD)
        return position == len(via_xs) or via_xs[position] > x1 + VIA_GUARD

    def metal_clear(master, x, y, orient):
        # The spare's own M2 and V1 shapes keep the layer's spacing from
        # every routed shape of 1.1.
        height = round(sizes[master][1] * dbu)
        for layer_name, rx0, ry0, rx1, ry1 in inside.get(master, []):
            if orient == "FS":
                ry0, ry1 = sizes[master][1] - ry1, sizes[master][1] - ry0
            x0 = x + round(rx0 * dbu) - METAL_SPACING
            x1 = x + round(rx1 * dbu) + METAL_SPACING
            y0 = y + round(ry0 * dbu) - METAL_SPACING
            y1 = y + round(ry1 * dbu) + METAL_SPACING
            for row_y in {y - row_height, y, y + row_height}:
                key = (layer_name, row_y)
                if key not in metal:
                    continue
                shapes = metal[key]
                start = bisect_left(metal_x[key], x0 - widest[layer_name])
                for sx0, sy0, sx1, sy1 in shapes[start:]:
                    if sx0 >= x1:
                        break
                    if sx1 > x0 and sy0 < y1 and sy1 > y0:
                        return False
        return True

    def place(master, px, py, radius):
        width = round(sizes[master][0] * dbu)
        best = None
        for index, (y, x, count, step, orient) in enumerate(segments):
            cy = y + row_height / 2
            if abs(cy - py) > radius:
                continue
            sites = -(-width // step)
            for interval in free[index]:
                first, last = interval
                if last - first < sites:
                    continue
                ideal = min(max(round((px - x - width / 2) / step), first), last - sites)
                for site in outward(ideal, first, last - sites):
                    x0 = x + site * step
                    cost = abs(x0 + width / 2 - px) + abs(cy - py)
                    if best is not None and cost >= best[0]:
                        break
                    if via_clear(y, x0, x0 + width) and metal_clear(master, x0, y, orient):
                        best = (cost, index, interval, site, sites)
                        break
        if best is None:
            return None
        cost, index, interval, site, sites = best
        first, last = interval
        free[index].remove(interval)
        if site > first:
            free[index].append([first, site])
        if site + sites < last:
            free[index].append([site + sites, last])
        free[index].sort()
        y, x, count, step, orient = segments[index]
        return x + site * step, y, orient, cost

    def place_group(px, py):
        cells = []
        worst = 0
        for kind, stem, count in GROUP:
            for k in range(count):
                master = kind + SUFFIX
                spot = place(master, px, py, SEARCH_UM * dbu)
                if spot is None or spot[3] > GROUP_RADIUS_UM * dbu:
                    return None, 0
                worst = max(worst, spot[3])
                cells.append((f"{stem}{k}", master, spot))
        return cells, worst

    if args.keep:
        keep_plan(args, sizes, dbu, row_height, free, block_spot, place)
        return

    # A point where the group does not fit within 5 um moves by steps of
    # 2 um, nearest first, until it does.
    shifts = sorted(((dx, dy) for dx in range(-8, 9, 2) for dy in range(-8, 9, 2)),
                    key=lambda d: (abs(d[0]) + abs(d[1]), d[1], d[0]))
    rows_out = []
    worst_cost = 0
    moved_points = 0
    for group, (px, py) in enumerate(points):
        for dx, dy in shifts:
            saved = [list(map(list, intervals)) for intervals in free]
            gx, gy = px + dx * dbu, py + dy * dbu
            cells, worst = place_group(gx, gy)
            if cells:
                break
            free[:] = saved
        if not cells:
            fail(f"group {group} at ({px / dbu:.2f}, {py / dbu:.2f}) has no room within {GROUP_RADIUS_UM} um")
        if (dx, dy) != (0, 0):
            moved_points += 1
            points[group] = (gx, gy)
        px, py = gx, gy
        worst_cost = max(worst_cost, worst)
        cells = [(f"spare_{group}_{stem}", master, spot) for stem, master, spot in cells]

        # Ties: the group's spares are split in x order into four sets of
        # about ten inputs, and each set's tie stands nearest its centre.
        cells.sort(key=lambda c: c[2][0])
        total = sum(INPUTS[c[1][:-len(SUFFIX)]] for c in cells)
        sets = [[] for _ in range(TIES_PER_GROUP)]
        running = 0
        for cell in cells:
            inputs = INPUTS[cell[1][:-len(SUFFIX)]]
            sets[min(TIES_PER_GROUP - 1, int((running + inputs / 2) * TIES_PER_GROUP / total))].append(cell)
            running += inputs
        for k, members in enumerate(sets):
            if not members:
                fail(f"group {group}: tie {k} has no load")
            centre_x = sum(c[2][0] + sizes[c[1]][0] * dbu / 2 for c in members) / len(members)
            centre_y = sum(c[2][1] + row_height / 2 for c in members) / len(members)
            master = "TIELOx1" + SUFFIX
            spot = place(master, centre_x, centre_y, SEARCH_UM * dbu)
            if spot is None:
                fail(f"group {group}: no site for tie {k}")
            tie = f"spare_{group}_tie{k}"
            rows_out.append(("cell", tie, master, group, px, py, spot, ""))
            for name, spare_master, spare_spot in members:
                rows_out.append(("cell", name, spare_master, group, px, py, spare_spot, f"spare_{group}_lo{k}"))

    with open(args.out, "w") as out:
        out.write("# Spare cells of release 1.2, written by flow/spare_plan.py\n")
        out.write("# cell instance master group grid_x_um grid_y_um x_dbu y_dbu orient tie_net\n")
        for kind, name, master, group, px, py, (x, y, orient, cost), net in rows_out:
            out.write(f"{kind}\t{name}\t{master}\t{group}\t{px / dbu:.3f}\t{py / dbu:.3f}\t{x}\t{y}\t{orient}\t{net}\n")

    spares = sum(1 for r in rows_out if r[7])
    print(f"spare_plan: {len(points)} groups ({added} added for coverage), {spares} spares, "
          f"{len(rows_out) - spares} ties, {moved_points} points moved, lattice {columns} x {lines} at {pitch_x / dbu:.1f} x {pitch_y / dbu:.1f} um, "
          f"worst grid-point coverage {worst_sample()[0] / dbu:.1f} um, farthest spare {worst_cost / dbu:.2f} um from its point")


if __name__ == "__main__":
    main()
