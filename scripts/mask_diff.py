#!/usr/bin/env python3
"""Masks that differ between two GDS files of the block, against the layers a metal-only ECO may change."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Layers a metal-only ECO may change, in every purpose the kit gives them.
# M8, M9, V7 and V8 carry the power grid and stay off this list.
METAL_ONLY = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}

LAYER_PROPERTIES = "KLayout/asap7.lyp"
TECHNOLOGY = "KLayout/asap7.lyt"
SOURCE = re.compile(r"^\s*(\d+)\s*/\s*(\d+)(@\d+)?\s*$")
NUMBER_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s+")
MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)\s*/\s*(\d+)\s*'")
GDS_HEADER = bytes([0, 6, 0, 2])
EXTRA_LAYER = re.compile(r"^([A-Za-z_][\w.]*)=(\d+)/(\d+)$")


class CheckError(Exception):
    pass


def read_layer_map(platform):
    """Names of the kit's layers by (layer, datatype), from the .lyp and the DEF layer map of the .lyt."""
    names = {}
    properties_path = os.path.join(platform, LAYER_PROPERTIES)
    technology_path = os.path.join(platform, TECHNOLOGY)
    for path in (properties_path, technology_path):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read the layer map: no file {path}")

    try:
        properties = ElementTree.parse(properties_path).getroot()
        technology = ElementTree.parse(technology_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot parse the layer map: {error}")

    # The .lyp's names begin with the layer's own numbers ("19 / 0 M1
    # drawing"), which are dropped.
    for entry in properties.iter("properties"):
        match = SOURCE.match(entry.findtext("source") or "")
        name = NUMBER_PREFIX.sub("", entry.findtext("name") or "").strip()
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)

    # The .lyt's DEF map names a few layers that the .lyp leaves unnamed
    # or out (DIEAREA on 235/0, V0.LABEL on 29/0).
    for text in technology.iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(text.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    missing = METAL_ONLY - {base_layer(name) for name in names.values()}
    if missing:
        raise CheckError(f"the kit's layer map has no {', '.join(sorted(missing))}")
    return names


def base_layer(name):
    return name.split()[0].split(".")[0]


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")

    # KLayout reads OASIS, DEF and others as well, so the GDS header
    # record is checked first.
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise CheckError(f"cannot read {path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            listed = ", ".join(cell.name for cell in tops[:5]) or "none"
            raise CheckError(f"{path} has {len(tops)} top cells ({listed}), name one with --top")
        top = tops[0]

    if top.bbox().empty():
        raise CheckError(f"top cell {top.name} of {path} is empty")
    layers = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    return layout, top, layers


def compare_layer(old, new, key, scale):
    """Differences on one layer of both top cells, as a short text, or None when it is equal."""
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    details = []

    old_region = db.Region(old_top.begin_shapes_rec(old_layers[key]))
    new_region = db.Region(new_top.begin_shapes_rec(new_layers[key]), scale)
    difference = old_region ^ new_region
    if not difference.is_empty():
        details.append(f"xor {difference.area() * old_layout.dbu ** 2:.4f} um2")

    old_texts = Counter(str(text) for text in db.Texts(old_top.begin_shapes_rec(old_layers[key])).each())
    new_texts = Counter(str(text) for text in db.Texts(new_top.begin_shapes_rec(new_layers[key]), scale).each())
    text_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    if text_changes:
        details.append(f"{text_changes} texts")
    return ", ".join(details) or None


def gds_name(key):
    return f"{key[0]}/{key[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the ECO layout")
    parser.add_argument("--list", dest="list_path", help="file to write the differing layers to")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"),
                        help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--layer", action="append", default=[], metavar="NAME=LAYER/DATATYPE",
                        help="a layer the kit's map lacks, compared as a base layer")
    args = parser.parse_args()

    # A list left from an earlier run must not be handed off by mistake.
    if args.list_path and os.path.exists(args.list_path):
        os.remove(args.list_path)

    started = time.monotonic()
    try:
        names = read_layer_map(args.platform)
        for text in args.layer:
            match = EXTRA_LAYER.match(text)
            if not match:
                raise CheckError(f"--layer {text}: give NAME=LAYER/DATATYPE")
            key = (int(match.group(2)), int(match.group(3)))
            if key in names:
                raise CheckError(f"--layer {text}: {gds_name(key)} is already {names[key]} in the kit's map")
            names[key] = match.group(1)
        old = read_gds(args.old, args.top)
        new = read_gds(args.new, args.top)
    except CheckError as error:
        print(f"mask_diff: ERROR: {error}")
        return 2

    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    print(f"mask_diff: old {args.old} (top {old_top.name})")
    print(f"mask_diff: new {args.new} (top {new_top.name})")
    if old_top.name != new_top.name:
        print("mask_diff: note: the top cells are named differently, and only their geometry is compared")
    if abs(new_layout.dbu - old_layout.dbu) > 1e-12:
        print(f"mask_diff: note: database units {old_layout.dbu} and {new_layout.dbu} um, new is scaled to old")
    scale = db.ICplxTrans(new_layout.dbu / old_layout.dbu)

    # Layer by layer
    differing = []
    unknown = []
    keys = sorted(set(old_layers) | set(new_layers))
    for key in keys:
        name = names.get(key, "unknown")
        if key not in names:
            kind = "unknown"
            unknown.append(gds_name(key))
        elif base_layer(name) in METAL_ONLY:
            kind = "metal"
        else:
            kind = "base"

        if key not in new_layers:
            detail = "only in old"
        elif key not in old_layers:
            detail = "only in new"
        else:
            detail = compare_layer(old, new, key, scale)
        if detail:
            differing.append((name, key, kind, detail))
        if detail or kind == "unknown":
            print(f"{name:<18} {gds_name(key):<8} {kind:<8} {detail or 'equal'}")

    if args.list_path:
        with open(args.list_path, "w") as handle:
            handle.write(f"# Layers that differ between {args.old} and {args.new}\n")
            handle.write("# layer\tgds\tkind\tdetail\n")
            for name, key, kind, detail in differing:
                handle.write(f"{name}\t{gds_name(key)}\t{kind}\t{detail}\n")

    # Verdict
    seconds = time.monotonic() - started
    base = [f"{name} {gds_name(key)}" for name, key, kind, _ in differing if kind == "base"]
    print(f"mask_diff: {len(keys)} layers compared in {seconds:.0f} s, {len(differing)} differ")
    if unknown:
        print(f"mask_diff: FAIL: not in the layer map: {', '.join(unknown)}")
    if base:
        print(f"mask_diff: FAIL: base layers differ: {', '.join(base)}")
    if unknown or base:
        return 1
    if differing:
        metals = ", ".join(f"{name} {gds_name(key)}" for name, key, *_ in differing)
        print(f"mask_diff: PASS: only signal metals and vias differ: {metals}")
    else:
        print("mask_diff: PASS: every layer is equal")
    return 0

if __name__ == "__main__":
    sys.exit(main())
