#!/usr/bin/env python3
"""Copy the changed nets of ECO 2, with their wiring, from the routing session's DEF into the DEF of release 1.2."""

import argparse
import re
import sys

from splice_def import connections, fail, net_entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of release 1.2")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changed", required=True, help="names of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as base_file:
        base = base_file.read().splitlines()
    with open(args.routed) as routed_file:
        routed = routed_file.read().splitlines()
    with open(args.changed) as changed_file:
        changed = sorted(set(changed_file.read().split()))
    if not changed:
        fail(f"{args.changed} names no net")
    base_nets = net_entries(base, args.base)
    routed_nets = net_entries(routed, args.routed)

    # A pin of a changed net may sit on no net that stays as it was.
    changed_pins = {}
    for name in changed:
        if name not in routed_nets:
            fail(f"{name} is missing from {args.routed}")
        entry = routed[routed_nets[name][0]:routed_nets[name][1] + 1]
        if not any("+ ROUTED" in line for line in entry):
            fail(f"{name} has no wiring in {args.routed}")
        for pin in connections(routed, routed_nets[name]):
            if pin in changed_pins:
                fail(f"pin {pin} is on {changed_pins[pin]} and on {name}")
            changed_pins[pin] = name
    for name, span in base_nets.items():
        if name in changed:
            continue
        for pin in connections(base, span):
            if pin in changed_pins:
                fail(f"pin {pin} is on {changed_pins[pin]} and on {name}, which is not a changed net")

    replaced = {}
    added = []
    for name in changed:
        entry = routed[routed_nets[name][0]:routed_nets[name][1] + 1]
        if name in base_nets:
            replaced[base_nets[name][0]] = (base_nets[name][1], entry)
        else:
            added.extend(entry)

    new = sum(1 for line in added if re.match(r"\s*- ", line))
    out = []
    index = 0
    while index < len(base):
        line = base[index]
        if index in replaced:
            last, entry = replaced[index]
            out.extend(entry)
            index = last + 1
            continue
        if line.startswith("NETS "):
            line = f"NETS {int(line.split()[1]) + new} ;"
        if line.startswith("END NETS"):
            out.extend(added)
        out.append(line)
        index += 1
    with open(args.out, "w") as out_file:
        out_file.write("\n".join(out) + "\n")
    print(f"eco2_splice: {len(replaced)} nets rewired and {new} new nets copied into {args.out}")


if __name__ == "__main__":
    sys.exit(main())
