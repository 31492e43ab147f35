#!/usr/bin/env python3
"""A small GDS of kit cells, or a copy of a given GDS, with one cell moved or swapped or a wire added, for mask_diff."""
import argparse
import os
import re
import sys

import klayout.db as db

# The DEF reader keeps each instance's name in property 1.
NAME_PROPERTY = 1

FLAVOUR = re.compile(r"^(.+)_ASAP7_75t_(L|R|SL|SRAM)$")
KIT_GDS = "gds/asap7sc7p5t_28_{}_220121a.gds"

# Small layout
DBU_UM = 0.00025
ROW_HEIGHT = 1080
ROWS = [
    [("TAPCELL_ASAP7_75t_R", "TAP_0"), ("INVx2_ASAP7_75t_R", "u_inv0"), ("NAND2x1_ASAP7_75t_R", "u_nand0"),
     ("FILLER_ASAP7_75t_R", "FILLER_0_0"), ("BUFx2_ASAP7_75t_R", "u_buf0"), ("FILLERxp5_ASAP7_75t_R", "FILLER_0_1")],
    [("TAPCELL_ASAP7_75t_R", "TAP_1"), ("INVx2_ASAP7_75t_L", "spare_0_inv0"), ("NAND2x1_ASAP7_75t_L", "spare_0_nand2_0"),
     ("NOR2x1_ASAP7_75t_L", "spare_0_nor2_0"), ("FILLER_ASAP7_75t_L", "FILLER_1_0")],
    [("TAPCELL_ASAP7_75t_R", "TAP_2"), ("TIELOx1_ASAP7_75t_L", "spare_0_tie0"), ("DECAPx1_ASAP7_75t_R", "DECAP_2_0"),
     ("INVx2_ASAP7_75t_SL", "u_inv1"), ("FILLER_ASAP7_75t_R", "FILLER_2_0"), ("FILLER_ASAP7_75t_R", "FILLER_2_1"),
     ("INVx2_ASAP7_75t_R", "u_inv2")],
]
CORE_MARGIN = 1080

# Layers the small layout draws, by their numbers in the kit's layer map
LAYERS = {"BOUNDARY": (100, 0), "M2": (20, 0), "V1": (21, 0), "M3": (30, 0), "V2": (25, 0), "M4": (40, 0),
          "M8": (80, 0), "M8.LABEL": (80, 2), "V8": (85, 0), "M9": (90, 0), "DIEAREA": (235, 0)}

# Wire widths and pitches in database units
M2_WIDTH = 72
M2_PITCH = 144
VIA_SIZE = 72
POWER_WIDTH = 1536


class LayoutError(Exception):
    pass


def kit_path(platform, flavour):
    path = os.path.join(platform, KIT_GDS.format(flavour))
    if not os.path.isfile(path):
        raise LayoutError(f"no kit cell layout {path}")
    return path


def kit_cell(layout, platform, master, libraries):
    """The cell named master in layout, copied in from the kit's GDS when missing."""
    cell = layout.cell(master)
    if cell is not None:
        return cell
    match = FLAVOUR.match(master)
    if not match:
        raise LayoutError(f"{master} is not a kit cell name")
    flavour = match.group(2)
    if flavour not in libraries:
        library = db.Layout()
        library.read(kit_path(platform, flavour))
        libraries[flavour] = library
    source = libraries[flavour].cell(master)
    if source is None:
        raise LayoutError(f"the kit has no cell {master}")
    if abs(libraries[flavour].dbu - layout.dbu) > 1e-12:
        raise LayoutError(f"the kit's database unit {libraries[flavour].dbu} differs from the layout's {layout.dbu}")
    cell = layout.create_cell(master)
    cell.copy_tree(source)
    return cell


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.Box(left, bottom, right, top))


def small_layout(platform):
    layout = db.Layout()
    layout.dbu = DBU_UM
    top = layout.create_cell("mask_small")
    libraries = {}

    # Rows of cells, every other row flipped
    width = 0
    for row, cells in enumerate(ROWS):
        x = CORE_MARGIN
        for master, name in cells:
            cell = kit_cell(layout, platform, master, libraries)
            if row % 2:
                trans = db.Trans(db.Trans.M0, x, CORE_MARGIN + (row + 1) * ROW_HEIGHT)
            else:
                trans = db.Trans(x, CORE_MARGIN + row * ROW_HEIGHT)
            instance = top.insert(db.CellInstArray(cell.cell_index(), trans))
            instance.set_property(NAME_PROPERTY, name)
            x += cell.bbox_per_layer(layout.layer(*LAYERS["BOUNDARY"])).width()
        width = max(width, x)
    die_right = width + CORE_MARGIN
    die_top = CORE_MARGIN * 2 + len(ROWS) * ROW_HEIGHT

    # Signal wires on M2 to M4
    middle = CORE_MARGIN + ROW_HEIGHT // 2
    upper = die_top - CORE_MARGIN
    box(layout, top, "M2", CORE_MARGIN + 432, middle - M2_WIDTH // 2, CORE_MARGIN + 2592, middle + M2_WIDTH // 2)
    box(layout, top, "V1", CORE_MARGIN + 2448, middle - VIA_SIZE // 2, CORE_MARGIN + 2520, middle + VIA_SIZE // 2)
    box(layout, top, "M3", CORE_MARGIN + 2448, middle - M2_WIDTH, CORE_MARGIN + 2520, upper)
    box(layout, top, "V2", CORE_MARGIN + 2448, upper - VIA_SIZE, CORE_MARGIN + 2520, upper)
    box(layout, top, "M4", CORE_MARGIN + 2304, upper - VIA_SIZE, die_right - CORE_MARGIN, upper)

    # Power grid on M8 and M9, with a label
    box(layout, top, "M8", 0, 0, die_right, POWER_WIDTH)
    box(layout, top, "M9", die_right - POWER_WIDTH, 0, die_right, die_top)
    box(layout, top, "V8", die_right - POWER_WIDTH + 256, 256, die_right - 256, POWER_WIDTH - 256)
    top.shapes(layout.layer(*LAYERS["M8.LABEL"])).insert(db.Text("VSS", db.Trans(die_right // 2, POWER_WIDTH // 2)))

    box(layout, top, "DIEAREA", 0, 0, die_right, die_top)
    return layout, top


def read_layout(path):
    if not os.path.isfile(path):
        raise LayoutError(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayoutError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def find_instance(top, name):
    found = [instance for instance in top.each_inst() if instance.property(NAME_PROPERTY) == name]
    if len(found) != 1:
        raise LayoutError(f"{len(found)} instances named {name} in {top.name}")
    return found[0]


def free_window(top, layer, length, area):
    """A box of one M2 width and the given length inside area, one pitch clear of every shape on the layer."""
    for y in range(area.bottom + M2_PITCH, area.top - M2_PITCH, M2_PITCH):
        for x in range(area.left + M2_PITCH, area.right - length - M2_PITCH, length):
            wire = db.Box(x, y - M2_WIDTH // 2, x + length, y + M2_WIDTH // 2)
            if top.begin_shapes_rec_overlapping(layer, wire.enlarged(M2_PITCH, M2_PITCH)).at_end():
                return wire
    raise LayoutError("no free place for the wire")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--from", dest="source", help="GDS to copy (default: the small layout of kit cells)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--move", metavar="INSTANCE")
    parser.add_argument("--by", nargs=2, type=float, default=[0.108, 0.0], metavar=("DX", "DY"),
                        help="move distance in um (default 0.108 0, two sites)")
    parser.add_argument("--swap-vt", nargs=2, metavar=("INSTANCE", "FLAVOUR"), help="FLAVOUR is L, R, SL or SRAM")
    parser.add_argument("--swap-cell", nargs=2, metavar=("INSTANCE", "MASTER"))
    parser.add_argument("--add-wire", metavar="LAYER", choices=["M2", "M8"],
                        help="add a 1 um wire on M2 (metal-only) or M8 (power grid)")
    parser.add_argument("--near", metavar="INSTANCE", help="put the wire within 5 um of this instance")
    parser.add_argument("--add-shape", metavar="LAYER/DATATYPE", help="add a box on any GDS layer")
    parser.add_argument("--empty", action="store_true", help="write the top cell with nothing in it")
    args = parser.parse_args()

    try:
        if args.source:
            layout, top = read_layout(args.source)
        else:
            layout, top = small_layout(args.platform)
        libraries = {}
        dbu = layout.dbu

        if args.move:
            instance = find_instance(top, args.move)
            instance.transform(db.Trans(round(args.by[0] / dbu), round(args.by[1] / dbu)))
            print(f"mask_layout: moved {args.move} by {args.by[0]} {args.by[1]} um")

        swaps = []
        if args.swap_vt:
            name, flavour = args.swap_vt
            instance = find_instance(top, name)
            match = FLAVOUR.match(instance.cell.name)
            if not match:
                raise LayoutError(f"{name} is a {instance.cell.name}, which has no Vt flavour")
            swaps.append((instance, f"{match.group(1)}_ASAP7_75t_{flavour}"))
        if args.swap_cell:
            swaps.append((find_instance(top, args.swap_cell[0]), args.swap_cell[1]))
        for instance, master in swaps:
            old_cell = instance.cell
            instance.cell_index = kit_cell(layout, args.platform, master, libraries).cell_index()
            print(f"mask_layout: {instance.property(NAME_PROPERTY)} is now a {master} (was {old_cell.name})")
            if old_cell.is_top():
                old_cell.prune_cell()

        if args.add_wire:
            layer = layout.layer(*LAYERS[args.add_wire])
            area = top.bbox()
            if args.near:
                area = find_instance(top, args.near).bbox().enlarged(round(5.0 / dbu), round(5.0 / dbu)) & area
            wire = free_window(top, layer, round(1.0 / dbu), area)
            top.shapes(layer).insert(wire)
            print(f"mask_layout: added a wire on {args.add_wire} at {wire.to_dtype(dbu)} um")

        if args.add_shape:
            match = re.fullmatch(r"(\d+)/(\d+)", args.add_shape)
            if not match:
                raise LayoutError(f"--add-shape {args.add_shape}: give LAYER/DATATYPE")
            area = top.bbox()
            top.shapes(layout.layer(int(match.group(1)), int(match.group(2)))).insert(
                db.Box(area.left, area.bottom, area.left + 400, area.bottom + 400))
            print(f"mask_layout: added a box on {args.add_shape}")

        if args.empty:
            top.prune_subcells()
            top.clear()
            print(f"mask_layout: emptied {top.name}")
    except (LayoutError, RuntimeError) as error:
        print(f"mask_layout: ERROR: {error}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"mask_layout: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
