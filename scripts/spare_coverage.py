#!/usr/bin/env python3
"""Spare cells of a layout against its spare map: agreement, groups at their grid points and reach from every row site."""
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from spare_map import CLOCKS, KINDS, TIE, InputError, kit_lefs, plain, read_lef, read_spare_map

CENTRE_TOLERANCE_UM = 0.01
GRID_REACH_UM = 5.0
SITE_REACH_UM = 25.0
PITCH_TOLERANCE_UM = 0.01
SHOWN = 20

ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
TURNED = ("E", "W", "FE", "FW")


def box(location, size, units):
    """Placed box in DBU of a cell at a DEF location."""
    x, y, orient = location
    width, height = (round(v * units) for v in size)
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


class Layout:
    def __init__(self, path, lef):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read DEF {path}: {error.strerror}")

        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(units.group(1))

        # Rows, one line of sites each
        self.lines = []
        for line in re.findall(r"^\s*ROW\b.*$", text, re.M):
            match = ROW.match(line.strip())
            if not match:
                raise InputError(f"{path}: unparsed row: {line.strip()}")
            _, site, x, y, orient, across, up, step_x, step_y = match.groups()
            if site not in lef.sites:
                raise InputError(f"{path}: row site {site} is in no LEF")
            width, height = (round(v * self.units) for v in lef.sites[site])
            if orient in TURNED:
                width, height = height, width
            across, up = int(across or 1), int(up or 1)
            step_x, step_y = int(step_x or 0), int(step_y or 0)
            if (across > 1 and step_x <= 0) or (up > 1 and step_y <= 0):
                raise InputError(f"{path}: row without a step: {line.strip()}")
            for j in range(up):
                self.lines.append((int(x), int(y) + j * step_y, across, step_x, width, height))
        if not self.lines:
            raise InputError(f"{path}: no ROW statements")

        # Spares and macros among the components
        head = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
        end = text.find("END COMPONENTS", head.end()) if head else -1
        if end < 0:
            raise InputError(f"{path}: no COMPONENTS section")
        section = text[head.end():end]
        self.spares, self.macros, self.masters = {}, {}, {}
        count = 0
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
            count += 1
            name, master, rest = match.groups()
            if master not in lef.sizes:
                raise InputError(f"{path}: {name} is a {master}, which is in no LEF")
            self.masters[plain(name)] = master
            spare = plain(name).startswith("spare_")
            if not spare and lef.classes.get(master) != "BLOCK":
                continue
            place = PLACEMENT.search(rest)
            location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            if spare:
                self.spares[plain(name)] = (master, location)
            elif location is None:
                raise InputError(f"{path}: macro {name} is not placed")
            else:
                self.macros[name] = box(location, lef.sizes[master], self.units)
        if count != int(head.group(1)) or section.count(";") != count:
            raise InputError(f"{path}: COMPONENTS says {head.group(1)}, {count} parsed")

    def in_macro(self, x0, y0, x1, y1):
        return any(x0 >= m[0] and y0 >= m[1] and x1 <= m[2] and y1 <= m[3] for m in self.macros.values())

    def on_site(self, x, y):
        """Whether a point in DBU lies on a row site that is not inside a macro."""
        for left, bottom, across, step, width, height in self.lines:
            if not (bottom <= y <= bottom + height and left <= x <= left + (across - 1) * step + width):
                continue
            index = min(max((x - left) // step if step else 0, 0), across - 1)
            site_x = left + index * step
            if site_x <= x <= site_x + width and not self.in_macro(site_x, bottom, site_x + width, bottom + height):
                return True
        return False

    def site_rows(self):
        """Site centres in DBU of every row line, without the sites inside macros."""
        excluded = 0
        rows = []
        for left, bottom, across, step, width, height in self.lines:
            xs = left + np.arange(across, dtype=np.int64) * step
            keep = np.ones(across, dtype=bool)
            for m in self.macros.values():
                if bottom >= m[1] and bottom + height <= m[3]:
                    keep &= ~((xs >= m[0]) & (xs + width <= m[2]))
            excluded += across - int(keep.sum())
            if keep.any():
                rows.append(((xs[keep] + width / 2).astype(np.float64), bottom + height / 2))
        return rows, excluded


def nearest(xs, y, cx, cy):
    """Manhattan distance from sites (xs, y) to the nearest of cells sorted by cx."""
    dy = np.abs(cy - y)
    before = np.minimum.accumulate(dy - cx)
    after = np.minimum.accumulate((dy + cx)[::-1])[::-1]
    left = np.searchsorted(cx, xs, side="right") - 1
    right = np.searchsorted(cx, xs, side="left")
    distance = np.full(xs.shape, np.inf)
    has = left >= 0
    distance[has] = xs[has] + before[left[has]]
    has = right < len(cx)
    distance[has] = np.minimum(distance[has], after[right[has]] - xs[has])
    return distance


class Report:
    def __init__(self):
        self.failures = defaultdict(list)

    def fail(self, rule, message):
        self.failures[rule].append(message)

    def count(self):
        return sum(len(v) for v in self.failures.values())

    def print(self):
        for rule, messages in self.failures.items():
            for message in messages[:SHOWN]:
                print(f"spare_coverage: FAIL: {rule}: {message}")
            if len(messages) > SHOWN:
                print(f"spare_coverage: FAIL: {rule}: {len(messages) - SHOWN} more like these")


def um(value):
    return f"{value:.3f}"


def check_agreement(spares, layout, lef, report):
    units = layout.units
    centres = {}
    for cell in spares.cells.values():
        if cell.name not in layout.spares:
            report.fail("map", f"{cell.name} is not in the DEF")
            continue
        master, location = layout.spares[cell.name]
        if master != cell.master:
            report.fail("map", f"{cell.name} is a {master} in the DEF, a {cell.master} in the map")
            continue
        if location is None:
            report.fail("map", f"{cell.name} is not placed in the DEF")
            continue
        x0, y0, x1, y1 = box(location, lef.sizes[master], units)
        centre = ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)
        centres[cell.name] = centre
        offset = np.hypot(centre[0] - cell.centre[0], centre[1] - cell.centre[1])
        if offset > CENTRE_TOLERANCE_UM + 1e-9:
            report.fail("map", f"{cell.name} is centred at ({um(centre[0])}, {um(centre[1])}) in the DEF, "
                               f"({um(cell.centre[0])}, {um(cell.centre[1])}) in the map")
    for name in sorted(set(layout.spares) - set(spares.cells)):
        report.fail("map", f"DEF component {name} is not in the map")

    groups = defaultdict(list)
    for cell in spares.cells.values():
        groups[cell.group].append(cell)
    for group, cells in sorted(groups.items()):
        kinds = Counter(cell.kind for cell in cells)
        for kind, wanted in KINDS.items():
            if kinds[kind] != wanted:
                report.fail("map", f"group {group} holds {kinds[kind]} of {wanted} {kind}")
        if not kinds[TIE]:
            report.fail("map", f"group {group} has no {TIE}")
        if group not in spares.points:
            report.fail("map", f"group {group} has no point row")
        elif any(cell.grid != spares.points[group] for cell in cells):
            report.fail("map", f"group {group}: a cell names another grid point than the point row")
    seen = {}
    for group, point in sorted(spares.points.items()):
        if point in seen:
            report.fail("map", f"groups {seen[point]} and {group} share grid point ({um(point[0])}, {um(point[1])})")
        seen.setdefault(point, group)

    leaves = Counter((leaf.group, leaf.clock) for leaf in spares.leaves)
    for leaf in spares.leaves:
        if leaf.group not in spares.points:
            report.fail("map", f"{leaf.line}: leaf row of group {leaf.group}, which has no point row")
    for group in spares.points:
        for clock in CLOCKS:
            if leaves[(group, clock)] != 1:
                report.fail("map", f"group {group} has {leaves[(group, clock)]} leaf rows for {clock}")
    return groups, centres


def check_grid(spares, groups, centres, layout, report):
    # Each point row of the map is a grid point of the plan. Its group
    # must stand there whole, because the 25 um reach of the sites alone
    # does not show a hole of one group in a 20 um grid. A spare that an
    # ECO has used no longer counts, and a kind that a group has given up
    # entirely is left to the site reach.
    worst = 0
    given_up = 0
    for group, (gx, gy) in sorted(spares.points.items()):
        point = f"point ({um(gx)}, {um(gy)})"
        if not layout.on_site(round(gx * layout.units), round(gy * layout.units)):
            report.fail("grid", f"{point} of group {group} is not on a row site outside the macros")
        if group not in groups:
            report.fail("grid", f"{point} has no spare group")
            continue
        near = set()
        unused = [cell for cell in groups[group] if cell.name not in spares.used]
        used_kinds = {cell.kind for cell in groups[group] if cell.name in spares.used}
        kept = set(KINDS) - (used_kinds - {cell.kind for cell in unused})
        given_up += len(set(KINDS) - kept)
        for cell in unused:
            centre = centres.get(cell.name, cell.centre)
            distance = abs(centre[0] - gx) + abs(centre[1] - gy)
            worst = max(worst, distance)
            if distance > GRID_REACH_UM + 1e-9:
                report.fail("grid", f"{point}, group {group}: {cell.name} is {distance:.2f} um from it")
            else:
                near.add(cell.kind)
        for kind in KINDS:
            if kind in kept and kind not in near:
                report.fail("grid", f"{point}, group {group} has no {kind} within {GRID_REACH_UM:g} um")
    print(f"spare_coverage: {len(spares.points)} grid points, worst cell {worst:.2f} um from its point"
          + (f", {given_up} kinds given up by their groups" if spares.used else ""))


def check_sites(spares, centres, layout, report):
    rows, excluded = layout.site_rows()
    if not rows:
        report.fail("sites", "every row site lies inside a macro")
        return 0.0, "none"
    sites = sum(len(xs) for xs, _ in rows)
    print(f"spare_coverage: {sites} row sites in {len(rows)} rows, {excluded} inside macros left out")
    units = layout.units
    worst = {}
    for kind in KINDS:
        points = np.array([centres[c.name] for c in spares.cells.values()
                           if c.kind == kind and c.name in centres and c.name not in spares.used])
        if not len(points):
            report.fail("sites", f"no {kind} in the layout")
            continue
        points = points[np.argsort(points[:, 0])] * units
        far, kind_worst, where = 0, -1.0, None
        for xs, y in rows:
            distance = nearest(xs, y, points[:, 0], points[:, 1])
            far += int((distance > SITE_REACH_UM * units + 1e-6).sum())
            index = int(distance.argmax())
            if distance[index] > kind_worst:
                kind_worst, where = distance[index], (xs[index] / units, y / units)
        worst[kind] = kind_worst / units
        unused = "unused " if spares.used else ""
        print(f"spare_coverage: {unused}{kind:8s} worst site {worst[kind]:6.2f} um at ({um(where[0])}, {um(where[1])})")
        if far:
            report.fail("sites", f"site ({um(where[0])}, {um(where[1])}) is {worst[kind]:.2f} um from the nearest "
                                 f"{kind} ({far} sites beyond {SITE_REACH_UM:g} um)")
    if not worst:
        return 0.0, "none"
    kind = max(worst, key=worst.get)
    return worst[kind], kind


def read_connections(path, spares):
    """The use and connect rows of an ECO's connection list."""
    uses, connects = {}, []
    try:
        with open(path) as handle:
            lines = list(enumerate(handle, 1))
    except OSError as error:
        raise InputError(f"cannot read connection list {path}: {error.strerror}")
    for number, line in lines:
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        fields = text.split("\t")
        if fields[0] == "use" and len(fields) == 3:
            uses[fields[1]] = fields[2]
        elif fields[0] == "connect" and len(fields) == 4:
            connects.append(tuple(fields[1:]))
        else:
            raise InputError(f"{path}:{number}: unparsed line: {text.strip()}")
    if set(uses) != set(spares.used):
        raise InputError(f"{path} uses {len(uses)} spares and the map marks {len(spares.used)}, not the same")
    return uses, connects


def read_net_pins(path):
    """The (instance, pin) members of every net of a DEF, and the net of each pin."""
    with open(path) as handle:
        text = handle.read()
    head = re.search(r"^\s*NETS\s+(\d+)\s*;", text, re.M)
    end = text.find("END NETS", head.end()) if head else -1
    if end < 0:
        raise InputError(f"{path}: no NETS section")
    net_of = {}
    members = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[head.end():end], re.M | re.S):
        name = plain(match.group(1))
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])]
        members[name] = pins
        for pin in pins:
            net_of[pin] = name
    if len(members) != int(head.group(1)):
        raise InputError(f"{path}: NETS says {head.group(1)}, {len(members)} parsed")
    return net_of, members


def check_connections(spares, connects, def_path, layout, lef, report):
    # Every listed pin is on its net. The other inputs of a used spare
    # stay on a net driven by a tie cell alone, and an output that the
    # list does not name stays open.
    net_of, members = read_net_pins(def_path)
    listed = {(instance, pin): net for instance, pin, net in connects}
    for (instance, pin), net in sorted(listed.items()):
        if net_of.get((instance, pin)) != net:
            report.fail("connections", f"{instance} {pin} is on {net_of.get((instance, pin), 'no net')}, "
                                       f"the list says {net}")
    for name in sorted(spares.used):
        master = spares.cells[name].master
        for pin, direction in lef.pins[master].items():
            if pin in ("VDD", "VSS") or (name, pin) in listed:
                continue
            net = net_of.get((name, pin))
            if direction == "INPUT":
                drivers = [member for member in members.get(net, [])
                           if lef.pins.get(layout.masters.get(member[0]), {}).get(member[1]) == "OUTPUT"]
                if len(drivers) != 1 or not layout.masters.get(drivers[0][0], "").startswith(TIE):
                    report.fail("connections", f"used spare {name}: unlisted input {pin} is not on a tie net")
            elif net is not None and len(members[net]) > 1:
                report.fail("connections", f"used spare {name}: unlisted output {pin} drives {net}")
    print(f"spare_coverage: {len(spares.used)} used spares, {len(listed)} listed pins checked in the DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", help="LEF files (default: every LEF of the kit)")
    parser.add_argument("--connections", help="an ECO's connection list, whose use rows must match the map's used rows")
    parser.add_argument("--planned", action="store_true",
                        help="the list is not applied yet: check the reach of the unused spares only")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef or kit_lefs())
        spares = read_spare_map(args.map)
        if not spares.cells:
            raise InputError(f"no spare cells in {args.map}")
        if not spares.points:
            raise InputError(f"no grid points in {args.map}")
        layout = Layout(args.def_file, lef)
        connects = None
        if spares.used and not args.connections:
            raise InputError(f"{args.map} marks used spares, so give their --connections")
        if args.connections:
            uses, connects = read_connections(args.connections, spares)
    except InputError as error:
        print(f"spare_coverage: FAIL: {error}")
        return 1

    report = Report()
    groups, centres = check_agreement(spares, layout, lef, report)
    check_grid(spares, groups, centres, layout, report)
    distance, kind = check_sites(spares, centres, layout, report)
    if connects is not None and not args.planned:
        try:
            check_connections(spares, connects, args.def_file, layout, lef, report)
        except InputError as error:
            report.fail("connections", str(error))

    summary = f"{len(groups)} groups, {len(spares.cells)} cells, worst site distance {distance:.2f} um (kind {kind})"
    if spares.used:
        summary += f", {len(spares.used)} used" + (" (planned, connections not checked)" if args.planned else "")
    if report.count():
        report.print()
        print(f"spare_coverage: FAIL: {report.count()} violations, {summary}")
        return 1
    print(f"spare_coverage: PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
