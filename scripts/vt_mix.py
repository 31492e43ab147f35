#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed DEF, against the specification's 32% cap."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.IGNORECASE)
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def count_cells(path):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS"):
                in_components = True
                continue
            if text.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            pending += " " + text
            if not text.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"vt_mix: unparsed component in {path}: {' '.join(words)}")
            master = words[2]
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    counts = count_cells(args.def_file)
    total = counts["SL"] + counts["L"] + counts["R"] + counts["SRAM"]
    if total == 0:
        print(f"vt_mix: FAIL no standard cells found in {args.def_file}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"vt_mix: cells {total} SLVT {counts['SL']} LVT {counts['L']} RVT {counts['R']} SRAM {counts['SRAM']}")
    print(f"vt_mix: slvt_pct {share:.2f} limit {args.max_slvt_pct:.2f}")
    if share > args.max_slvt_pct:
        print("vt_mix: FAIL SLVT share over the limit")
        return 1
    print("vt_mix: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
