#!/usr/bin/env python3
"""Hold the floorplan and the placed design of diaspore_spmm to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import Counter

from spare_map import InputError, plain, read_lef, read_spare_map, read_unscanned, tie_problems

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
MACRO_HALO_UM = 2.0
CHANNEL_UM = 10.0
NORTH_GAP_UM = 0.1
CHAINS = 16
CHAIN_OVER_IDEAL = 0.10
TOP_SIGNAL_LAYER = 7

failures = []


def fail(message):
    failures.append(message)


def read_lef_sizes(paths):
    """Cell sizes, and for each block the side of the core that its signal pins lie on in R0."""
    sizes, pin_side = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                xs = []
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE POWER" in pin.group(2) or "USE GROUND" in pin.group(2):
                        continue
                    for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+)", pin.group(2)):
                        xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
                centre = sum(xs) / len(xs)
                pin_side[name] = "west" if centre < sizes[name][0] / 2 else "east"
    return sizes, pin_side


def sections(text):
    """The statements of each DEF section, split at semicolons."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return found


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.unit for v in die]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        self.core = [
            min(int(r[0]) for r in rows) / self.unit,
            min(int(r[1]) for r in rows) / self.unit,
            max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / self.unit,
            (max(int(r[1]) for r in rows) + self.unit * sizes["TAPCELL_ASAP7_75t_R"][1]) / self.unit,
        ]
        self.row_area = sum(int(r[2]) * int(r[3]) for r in rows) / self.unit * sizes["TAPCELL_ASAP7_75t_R"][1]
        parts = sections(text)

        self.components = {}
        for statement in parts.get("COMPONENTS", []):
            match = re.match(r"- (\S+) (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit, place.group(4))
            self.components[match.group(1)] = (match.group(2), location)

        self.pins = {}
        for statement in parts.get("PINS", []):
            name = re.match(r"- (\S+)", statement).group(1)
            if "USE POWER" in statement or "USE GROUND" in statement:
                continue
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            self.pins[name] = (
                layer.group(1) if layer else None,
                (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit) if place else None,
            )

        self.nets = {}
        self.net_of = {}
        self.routed_layers = Counter()
        for statement in parts.get("NETS", []):
            name = re.match(r"- (\S+)", statement).group(1)
            head = statement.split("+")[0]
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                self.routed_layers[layer] += 1


def cell_area(design, sizes, skip_physical):
    cells = macros = 0.0
    for master, _ in design.components.values():
        width, height = sizes[master]
        if master.startswith("fake"):
            macros += width * height
        elif not (skip_physical and master.startswith(("TAPCELL", "FILLER", "DECAP"))):
            cells += width * height
    return cells, macros


def check_floorplan(design, sizes, target):
    cells, macros = cell_area(design, sizes, skip_physical=True)
    left, bottom, right, top = design.core
    core_area = (right - left) * (top - bottom)
    utilization = (cells + macros) / core_area
    print(f"floorplan: core {right - left:.2f} x {top - bottom:.2f} um, cells {cells:.1f} um2, "
          f"macros {macros:.1f} um2, utilization {100 * utilization:.1f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        fail(f"floorplan utilization {100 * utilization:.1f}% is not within 1 point of {100 * target:.1f}%")
    aspect = (right - left) / (top - bottom)
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"core aspect {aspect:.3f} is not 2:1 with the long edge south")


def read_outline(path):
    """Die and core of a settings file that fixes them as numbers."""
    numbers = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(margin|core_width|core_height)\s+([\d.]+)\s*$", line)
        if match:
            numbers[match.group(1)] = float(match.group(2))
    missing = {"margin", "core_width", "core_height"} - set(numbers)
    if missing:
        raise InputError(f"{path} does not fix {', '.join(sorted(missing))} as numbers")
    margin = numbers["margin"]
    return ([0.0, 0.0, numbers["core_width"] + 2 * margin, numbers["core_height"] + 2 * margin],
            [margin, margin, margin + numbers["core_width"], margin + numbers["core_height"]])


def check_outline(design, outline, path):
    die, core = outline
    for what, want, have in (("die", die, design.die), ("core", core, design.core)):
        if any(abs(a - b) > 0.0005 for a, b in zip(want, have)):
            fail(f"the {what} is {have[2] - have[0]:.3f} x {have[3] - have[1]:.3f} um, "
                 f"{path} fixes it at {want[2] - want[0]:.3f} x {want[3] - want[1]:.3f} um")
    print(f"outline: die {design.die[2] - design.die[0]:.3f} x {design.die[3] - design.die[1]:.3f} um, "
          f"{(design.die[2] - design.die[0]) * (design.die[3] - design.die[1]):.1f} um2")


def check_placed_area(design, sizes, ceiling):
    # Every placed standard cell counts, taps, repair and hold buffers and
    # spares included. Only fillers are left out.
    area = 0.0
    for master, _ in design.components.values():
        if master.startswith(("fake", "FILLER")):
            continue
        width, height = sizes[master]
        area += width * height
    print(f"placed: standard cells {area:.1f} um2, ceiling {ceiling:.1f} um2")
    if area >= ceiling:
        fail(f"placed standard-cell area {area:.1f} um2 is not below the ceiling of {ceiling:.1f} um2")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design.components.items():
        if not master.startswith("fake"):
            continue
        if location is None:
            fail(f"macro {name} is not placed")
            continue
        width, height = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_macros(design, sizes, pin_side, pin_order):
    boxes = macro_boxes(design, sizes)
    left, bottom, right, top = design.core
    fifo = sorted((b for b in boxes.values() if b[0] == "fakeregfile_128x64"), key=lambda b: b[2])
    copies = sorted((b for b in boxes.values() if b[0].startswith("fakeram")), key=lambda b: b[2])
    if len(fifo) != 3 or len(copies) != 4:
        fail(f"expected 3 FIFO macros and 4 x copies, found {len(fifo)} and {len(copies)}")
        return boxes
    if fifo[-1][4] > copies[0][2]:
        fail("the FIFO macros do not all stand west of the x copies")

    for master, orient, x0, y0, x1, y1 in boxes.values():
        if y1 > top + 1e-6 or top - y1 > NORTH_GAP_UM:
            fail(f"{master} at x {x0:.2f} does not end at the north edge of the core ({y1:.3f} against {top:.3f})")
        if orient not in ("N", "FN", "S", "FS"):
            fail(f"{master} at x {x0:.2f} is turned ({orient}), so its pins do not face the logic")
            continue
        side = pin_side[master]
        if orient in ("FN", "S"):
            side = "east" if side == "west" else "west"
        if side == "west":
            edge = x0
            neighbours = [b[4] for b in boxes.values() if b[4] <= x0 + 1e-6 and b[3] < y1 and b[5] > y0]
            gap = edge - max(neighbours + [left])
        else:
            edge = x1
            neighbours = [b[2] for b in boxes.values() if b[2] >= x1 - 1e-6 and b[3] < y1 and b[5] > y0]
            gap = min(neighbours + [right]) - edge
        if gap < CHANNEL_UM:
            fail(f"{master} at x {x0:.2f}: the channel before its {side} pin edge is {gap:.2f} um")

    south = {name: index for index, name in enumerate(pin_order)}
    pins = [design.pins[name][1][0] for name in pin_order if name in design.pins and design.pins[name][1]]
    if len(pins) == len(pin_order):
        for group, first, last in ((fifo, "nz_data[0]", "nz_ready"), (copies, "fill_data[0]", "fill_ready")):
            span = (pins[south[first]], pins[south[last]])
            centre = (group[0][2] + group[-1][4]) / 2
            if not span[0] <= centre <= span[1]:
                fail(f"{group[0][0]} macros are centred at {centre:.1f} um, not over their pins {span[0]:.1f} .. {span[1]:.1f} um")
    return boxes


def check_keepouts(design, sizes, boxes):
    for name, (master, location) in design.components.items():
        if master.startswith("fake") or location is None:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for macro, (_, _, x0, y0, x1, y1) in boxes.items():
            if (x < x1 + MACRO_HALO_UM and x + width > x0 - MACRO_HALO_UM
                    and y < y1 + MACRO_HALO_UM and y + height > y0 - MACRO_HALO_UM):
                fail(f"{name} ({master}) lies within {MACRO_HALO_UM} um of macro {macro}")


def check_pins(design, pin_order):
    die_left, die_bottom, die_right, die_top = design.die
    south = []
    for name, (layer, location) in design.pins.items():
        if location is None:
            fail(f"pin {name} is not placed")
            continue
        x, y = location
        if abs(y - die_bottom) < 1.0 and layer == "M5":
            south.append((x, name))
        elif abs(x - die_left) < 1.0 and layer == "M4":
            continue
        else:
            fail(f"pin {name} on {layer} at ({x:.3f}, {y:.3f}) is neither a south M5 pin nor a west M4 pin")
    placed = [name for _, name in sorted(south)]
    if placed != pin_order:
        for index, (want, have) in enumerate(zip(pin_order, placed)):
            if want != have:
                fail(f"south pin {index} from the west is {have}, the pin-order file says {want}")
                break
        else:
            fail(f"the south edge holds {len(placed)} pins, the pin-order file {len(pin_order)}")


def driver_pin(master):
    if master.startswith("ICG"):
        return "GCLK", "CLK"
    if master.startswith(("BUF", "HB", "INV", "CKINV")):
        return "Y", "A"
    return None, None


def check_chains(design, leave_out=None):
    loads = {}
    for net, members in design.nets.items():
        for component, pin in members:
            loads.setdefault(net, []).append((component, pin))

    def next_stage(net, seen):
        """Scan inputs and the scan_out pin reached from a net through buffers and inverters."""
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = design.components[component][0]
            if master.startswith("SDFH") and pin == "SI":
                found.append((component, pin))
            output, input_pin = driver_pin(master)
            if output and pin == input_pin and component not in seen:
                seen.add(component)
                onward = design.net_of.get((component, output))
                if onward:
                    found += next_stage(onward, seen)
        return found

    sources = {}
    for net, members in design.nets.items():
        for component, pin in members:
            if component == "PIN":
                sources.setdefault(net, ("PIN", pin))
                continue
            output, input_pin = driver_pin(design.components[component][0])
            if output == pin:
                sources[net] = (component, input_pin)

    clock_cache = {}

    def clock_of_net(net):
        if net is None or net not in sources:
            return None
        if net not in clock_cache:
            clock_cache[net] = None
            component, pin = sources[net]
            clock_cache[net] = pin if component == "PIN" else clock_of_net(design.net_of.get((component, pin)))
        return clock_cache[net]

    def clock_of(component):
        return clock_of_net(design.net_of.get((component, "CLK")))

    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    others = [name for name, (master, _) in design.components.items()
              if master.startswith(("DFF", "SDFL", "DHL", "DLL"))]
    if others:
        fail(f"{len(others)} flops are not SDFH scan flops, such as {others[0]}")

    lengths, domains = [], []
    stitched = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design.net_of.get(("PIN", port))
        members, clocks = [], set()
        ended = False
        while net is not None:
            stages = next_stage(net, set())
            flops_here = [s for s in stages if s[0] != "PIN"]
            if any(s == ("PIN", f"scan_out[{chain}]") for s in stages) and not flops_here:
                ended = True
                break
            if len(flops_here) != 1:
                fail(f"chain {chain} forks or stops after {len(members)} flops ({len(flops_here)} scan inputs on one net)")
                break
            flop = flops_here[0][0]
            if flop in stitched:
                fail(f"chain {chain} runs into {flop} a second time")
                break
            stitched.add(flop)
            members.append(flop)
            clocks.add(clock_of(flop))
            net = design.net_of.get((flop, "QN"))
        if not ended:
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        if len(clocks) != 1 or None in clocks:
            fail(f"chain {chain} is not of one clock domain: {sorted(str(c) for c in clocks)}")
        lengths.append(len(members))
        domains.append(", ".join(sorted(str(c) for c in clocks)))
        print(f"chain {chain:2d}: {len(members):5d} flops on {', '.join(sorted(str(c) for c in clocks))}")

    excused = set()
    if leave_out is not None:
        excused = excuse_unchained(design, flops, stitched, clock_of_net, *leave_out)
    if flops - stitched - excused:
        fail(f"{len(flops - stitched - excused)} scan flops are in no chain")

    # The shift takes as long as the longest chain. A domain too small for
    # a full chain (cfg_clk) gets a short one of its own, so only chains of
    # one domain are held to one length.
    if flops:
        ideal = len(flops - excused) / CHAINS
        if max(lengths) > (1 + CHAIN_OVER_IDEAL) * ideal:
            fail(f"the longest chain holds {max(lengths)} flops, more than 10% over {ideal:.0f}")
        by_domain = {}
        for length, clock in zip(lengths, domains):
            by_domain.setdefault(clock, []).append(length)
        for clock, group in by_domain.items():
            if max(group) - min(group) > 1 + 0.02 * max(group):
                fail(f"the chains on {clock} range from {min(group)} to {max(group)} flops")


def excuse_unchained(design, flops, stitched, clock_of_net, spares, unscanned, pins):
    """Unchained flops that are listed as unscanned or are tied-off spares of the map."""
    names = {plain(flop): flop for flop in flops}
    for name in sorted(unscanned):
        if name not in names:
            fail(f"the unscanned list names {name}, which is not a scan flop of the design")
        elif names[name] in stitched:
            fail(f"the unscanned list names {name}, which is on a chain")

    def master_of(instance):
        return design.components.get(instance, (None, None))[0]

    excused = set()
    tied = listed = 0
    for flop in sorted(flops - stitched):
        name = plain(flop)
        if name in unscanned:
            excused.add(flop)
            listed += 1
            continue
        if name not in spares:
            continue
        excused.add(flop)
        if spares[name].master != master_of(flop):
            fail(f"spare flop {name} is a {master_of(flop)}, the spare map says {spares[name].master}")
            continue
        connections = {pin: design.net_of[(flop, pin)] for pin in pins.get(master_of(flop), {})
                       if (flop, pin) in design.net_of}
        problems = tie_problems(flop, connections, lambda net: design.nets[net], master_of, pins, clock_of_net)
        for problem in problems:
            fail(f"spare flop {name}: {problem}")
        tied += not problems
    print(f"unchained: {tied} tied-off spare flops, {listed} listed as unscanned")
    return excused


def check_layers(design, flow_dir, settings_file):
    # A release's settings file names its layers. The flow of 1.0 names
    # them in its stage files.
    settings = []
    if settings_file:
        for line in open(settings_file):
            match = re.match(r"\s*set\s+(signal_layers|clock_layers)\s+(\S+)\s*$", line)
            if match:
                settings.append((settings_file, match.group(2)))
        if len(settings) != 2:
            fail(f"{settings_file} does not set both signal_layers and clock_layers")
    else:
        for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
            for line in open(path):
                match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if match:
                    settings.append((path, match.group(1)))
        if not settings:
            fail(f"no set_routing_layers in {flow_dir}")
    for path, words in settings:
        # A stage file of 1.0 may name its layers by a variable, which
        # is left out. A settings file must give the range itself.
        ranges = re.findall(r"M(\d+)-M(\d+)", words)
        if not ranges and settings_file:
            fail(f"{path}: no layer range in '{words}'")
        for low, high in ranges:
            if int(low) < 1 or int(high) > TOP_SIGNAL_LAYER:
                fail(f"{path}: routing layers M{low}-M{high} go past M1 to M{TOP_SIGNAL_LAYER}")
    for layer, count in design.routed_layers.items():
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            fail(f"{count} signal wires are routed on {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", default="build/pd/floorplan/diaspore_spmm.def")
    parser.add_argument("--placed", default="build/pd/place/diaspore_spmm.def")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--spare-map", help="spare map of the layout, whose tied-off flops may stay off the chains")
    parser.add_argument("--unscanned", help="flops left off the chains on purpose, each with a reason")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="floorplan utilization target of the synthesized cells and macros")
    parser.add_argument("--max-cell-area", type=float, help="ceiling of the placed standard-cell area in um2")
    parser.add_argument("--settings", help="the release's settings file, whose die, core and layers the layout must have")
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    sizes, pin_side = read_lef_sizes(lef_paths)
    pin_order = [line.strip() for line in open(args.pin_order) if line.strip() and not line.startswith("#")]

    outline = None
    if args.settings:
        try:
            outline = read_outline(args.settings)
        except InputError as error:
            print(f"FAIL: {error}")
            print("check_floorplan: 1 violations")
            return 1

    leave_out = None
    if args.spare_map or args.unscanned:
        try:
            spares = read_spare_map(args.spare_map).cells if args.spare_map else {}
            unscanned = read_unscanned(args.unscanned) if args.unscanned else {}
            leave_out = (spares, unscanned, read_lef(lef_paths).pins)
        except InputError as error:
            print(f"FAIL: {error}")
            print("check_floorplan: 1 violations")
            return 1

    floorplan = Design(args.floorplan, sizes)
    check_floorplan(floorplan, sizes, args.utilization)
    placed = Design(args.placed, sizes)
    if outline:
        check_outline(floorplan, outline, args.settings)
        check_outline(placed, outline, args.settings)
    if args.max_cell_area:
        check_placed_area(placed, sizes, args.max_cell_area)
    boxes = check_macros(placed, sizes, pin_side, pin_order)
    check_keepouts(placed, sizes, boxes)
    check_pins(placed, pin_order)
    check_chains(placed, leave_out)
    check_layers(placed, args.flow, args.settings)

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print(f"check_floorplan: {len(failures)} violations")
        return 1
    print("check_floorplan: floorplan, pins, macros and scan chains as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
