#!/usr/bin/env python3
"""Copies of a layout DEF and its spare map with spares removed, for showing that spare_coverage fails."""
import argparse
import os
import re
import sys

from spare_map import KINDS, InputError, plain, read_spare_map

MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"damage_spares: FAIL: {message}")
    sys.exit(1)


def interior_groups(spares):
    """Groups whose grid point has another grid point beyond it in each of the four directions, by distance from the middle."""
    points = spares.points
    middle_x = sum(x for x, _ in points.values()) / len(points)
    middle_y = sum(y for _, y in points.values()) / len(points)
    found = {}
    for group, (x, y) in points.items():
        others = [p for g, p in points.items() if g != group]
        if (any(px < x and abs(py - y) < abs(px - x) for px, py in others)
                and any(px > x and abs(py - y) < abs(px - x) for px, py in others)
                and any(py < y and abs(px - x) < abs(py - y) for px, py in others)
                and any(py > y and abs(px - x) < abs(py - y) for px, py in others)):
            found[group] = abs(x - middle_x) + abs(y - middle_y)
    return found


def pick_group(spares, text, interior):
    candidates = interior_groups(spares)
    if text == "interior":
        if not candidates:
            fail("no group has groups on all four sides")
        return min(candidates, key=lambda group: (candidates[group], group))
    if not text.isdigit() or int(text) not in {cell.group for cell in spares.cells.values()}:
        fail(f"no group {text} in the map")
    if interior and int(text) not in candidates:
        fail(f"group {text} does not have groups on all four sides")
    return int(text)


def damage_def(lines, removed):
    """Drop the removed components, their net connections and the nets left with none."""
    output = []
    section = None
    statement = []
    dropped = 0
    found = set()
    for line in lines:
        words = line.split()
        if section is None:
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                section, head, dropped = words[0], len(output), 0
            output.append(line)
            continue
        if words[:2] == ["END", section]:
            output[head] = f"{section} {int(output[head].split()[1]) - dropped} ;\n"
            output.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if section == "COMPONENTS":
            if plain(text.split()[1]) in removed:
                found.add(plain(text.split()[1]))
                dropped += 1
                continue
        else:
            cut = min(index for index in (text.find("+"), text.rfind(";")) if index >= 0)
            head_text = text[:cut]
            if any(plain(member.group(1)) in removed for member in MEMBER.finditer(head_text)):
                head_text = MEMBER.sub(lambda m: "" if plain(m.group(1)) in removed else m.group(0), head_text)
                if not MEMBER.search(head_text):
                    dropped += 1
                    continue
                text = head_text + text[cut:]
        output.append(text)
    if section is not None:
        fail(f"no END {section}")
    return output, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    damage = parser.add_mutually_exclusive_group(required=True)
    damage.add_argument("--drop-group", metavar="N|interior")
    damage.add_argument("--drop-kind", metavar="GROUP:KIND", help="GROUP is an index or 'interior'")
    args = parser.parse_args()

    try:
        spares = read_spare_map(args.map)
    except InputError as error:
        fail(str(error))
    if not os.path.isfile(args.def_file):
        fail(f"missing DEF {args.def_file}")

    # Spares to remove
    if args.drop_group:
        group = pick_group(spares, args.drop_group, interior=True)
        removed = {c.name for c in spares.cells.values() if c.group == group}
        what = f"group {group}"
    else:
        text, _, kind = args.drop_kind.partition(":")
        if kind not in KINDS:
            fail(f"{kind!r} is not a spare kind ({', '.join(KINDS)})")
        group = pick_group(spares, text, interior=False)
        removed = {c.name for c in spares.cells.values() if c.group == group and c.kind == kind}
        what = f"every {kind} of group {group}"

    if not removed:
        fail(f"{what} is no spare of the map")
    outputs = [os.path.join(args.out, os.path.basename(path)) for path in (args.def_file, args.map)]
    if any(os.path.realpath(path) in map(os.path.realpath, outputs) for path in (args.def_file, args.map)):
        fail(f"{args.out} holds the inputs themselves")

    # Damaged copies
    with open(args.def_file) as handle:
        lines = handle.readlines()
    damaged, found = damage_def(lines, removed)
    if found != removed:
        fail(f"{len(removed - found)} of the removed spares are not in {args.def_file}")
    os.makedirs(args.out, exist_ok=True)
    with open(outputs[0], "w") as handle:
        handle.writelines(damaged)
    with open(args.map) as source, open(outputs[1], "w") as handle:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            # Point and leaf rows stay: the plan still has the group.
            if fields[0] == "cell" and fields[1] in removed:
                continue
            handle.write(line)
    grid = spares.points[group]
    print(f"damage_spares: removed {what} ({len(removed)} cells, grid point {grid[0]:.3f}, {grid[1]:.3f}) in {args.out}")


if __name__ == "__main__":
    main()
