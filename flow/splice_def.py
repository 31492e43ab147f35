#!/usr/bin/env python3
"""Copy the wiring of the spare tie nets from the routing session's DEF into the layout's DEF."""

import argparse
import re
import sys

TIE_NET = re.compile(r"spare_\d+_lo\d+$")


def fail(message):
    print(f"splice_def: {message}", file=sys.stderr)
    sys.exit(1)


def net_entries(lines, path):
    # Every entry of the NETS section, by name, as (first line, last line)
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        fail(f"{path} has no NETS section")
    entries = {}
    index = start + 1
    while not lines[index].startswith("END NETS"):
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: expected a net, found {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    return re.findall(r"\( (\S+ \S+) \)", text.split("+")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the layout with unrouted tie nets")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as base_file:
        base = base_file.read().splitlines()
    with open(args.routed) as routed_file:
        routed = routed_file.read().splitlines()
    base_nets = net_entries(base, args.base)
    routed_nets = net_entries(routed, args.routed)

    ties = sorted(name for name in base_nets if TIE_NET.match(name))
    if not ties:
        fail(f"{args.base} has no tie nets")
    replaced = {}
    for name in ties:
        if name not in routed_nets:
            fail(f"{name} is missing from {args.routed}")
        entry = routed[routed_nets[name][0]:routed_nets[name][1] + 1]
        if connections(routed, routed_nets[name]) != connections(base, base_nets[name]):
            fail(f"{name} connects other pins in {args.routed}")
        if not any("+ ROUTED" in line for line in entry):
            fail(f"{name} has no wiring in {args.routed}")
        if any("+ ROUTED" in line for line in base[base_nets[name][0]:base_nets[name][1] + 1]):
            fail(f"{name} is already routed in {args.base}")
        replaced[base_nets[name][0]] = (base_nets[name][1], entry)

    out = []
    index = 0
    while index < len(base):
        if index in replaced:
            last, entry = replaced[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as out_file:
        out_file.write("\n".join(out) + "\n")
    print(f"splice_def: wiring of {len(ties)} tie nets copied into {args.out}")


if __name__ == "__main__":
    main()
