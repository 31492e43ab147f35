#!/usr/bin/env python3
"""Nets whose connections differ between two netlists, held to the list of nets that a change routes."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_cones import parse_netlist  # noqa: E402


def members(path):
    nets = {}
    _, cells = parse_netlist(path)
    if not cells:
        sys.exit(f"netlist_diff: FAIL: no cells in {path}")
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, set()).add((name, pin))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--expect", required=True, help="names of the nets that the change routes")
    args = parser.parse_args()

    old, new = members(args.old), members(args.new)
    differ = {net for net in set(old) | set(new) if old.get(net) != new.get(net)}
    expected = set(Path(args.expect).read_text().split())
    for net in sorted(differ - expected):
        print(f"netlist_diff: FAIL: {net} differs and is not a routed net")
    for net in sorted(expected - differ):
        print(f"netlist_diff: FAIL: {net} is routed but its connections are those of {args.old}")
    verdict = "PASS" if differ == expected else "FAIL"
    print(f"netlist_diff: {verdict}: {len(differ)} nets differ, {len(expected)} routed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
