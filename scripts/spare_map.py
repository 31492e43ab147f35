"""Readers of the spare map, the unscanned list and the kit LEF, shared by the spare checks."""
import glob
import os
import re
from collections import namedtuple

# Spares of one group, by kind, and the name token of each kind
KINDS = {
    "INVx2": 2, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1,
    "XOR2x1": 1, "AOI22x1": 1, "OAI22x1": 1, "AO22x1": 1, "SDFHx1": 2, "ICGx1": 1,
}
TIE = "TIELOx1"
SUFFIX = "_ASAP7_75t_L"
TOKENS = {
    "INVx2": "inv", "BUFx2": "buf", "NAND2x1": "nand2", "NOR2x1": "nor2", "AND2x2": "and2",
    "OR2x2": "or2", "XOR2x1": "xor2", "AOI22x1": "aoi22", "OAI22x1": "oai22", "AO22x1": "ao22",
    "SDFHx1": "sdfh", "ICGx1": "icg", "TIELOx1": "tie",
}
CLOCKS = ("core_clk", "cfg_clk")
FLOP_INPUTS = ("CLK", "D", "SI", "SE")

Cell = namedtuple("Cell", "name master kind group grid centre line")
Leaf = namedtuple("Leaf", "group clock net distance arrival_ss arrival_ff line")
SpareMap = namedtuple("SpareMap", "cells leaves points used")

MICRONS = re.compile(r"-?\d+\.\d{3}$")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


class InputError(Exception):
    pass


def plain(name):
    """An instance name without the escapes of DEF or Verilog."""
    return name.lstrip("\\").replace("\\", "")


def numbered_lines(path, what):
    try:
        with open(path) as handle:
            return list(enumerate(handle, 1))
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")


def read_spare_map(path):
    cells, leaves, points, used = {}, [], {}, {}
    for number, line in numbered_lines(path, "spare map"):
        text = line.rstrip("\n")
        if not text.strip() or text.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = text.split("\t")
        if fields[0] == "cell" and len(fields) == 8:
            cell = parse_cell(fields, where)
            if cell.name in cells:
                raise InputError(f"{where}: {cell.name} is given twice")
            cells[cell.name] = cell
        elif fields[0] == "leaf" and len(fields) == 7:
            leaves.append(parse_leaf(fields, where))
        elif fields[0] == "used" and len(fields) == 3 and fields[1] and fields[2].strip():
            if fields[1] in used:
                raise InputError(f"{where}: {fields[1]} is marked used twice")
            used[fields[1]] = fields[2].strip()
        elif fields[0] == "point" and len(fields) == 4:
            _, group, *numbers = fields
            if not group.isdigit() or not all(MICRONS.match(value) for value in numbers):
                raise InputError(f"{where}: unparsed point row: {' '.join(fields)}")
            if int(group) in points:
                raise InputError(f"{where}: group {group} has two grid points")
            points[int(group)] = tuple(float(value) for value in numbers)
        else:
            raise InputError(f"{where}: unparsed line: {text.strip()}")
    for name in used:
        if name not in cells:
            raise InputError(f"{path}: used spare {name} has no cell row")
    return SpareMap(cells, leaves, points, used)


def parse_cell(fields, where):
    _, name, master, group, *numbers = fields
    kind = master[:-len(SUFFIX)] if master.endswith(SUFFIX) else None
    if kind not in KINDS and kind != TIE:
        raise InputError(f"{where}: {master} is not a spare or tie master")
    if not group.isdigit():
        raise InputError(f"{where}: group {group!r} is not an index")
    if not all(MICRONS.match(value) for value in numbers):
        raise InputError(f"{where}: coordinates must be microns with three decimals: {' '.join(numbers)}")
    if not re.match(rf"spare_{int(group)}_{TOKENS[kind]}_?\d+$", name):
        raise InputError(f"{where}: {name} is not named spare_{int(group)}_{TOKENS[kind]}<index>")
    grid_x, grid_y, x, y = (float(value) for value in numbers)
    return Cell(name, master, kind, int(group), (grid_x, grid_y), (x, y), where)


def parse_leaf(fields, where):
    _, group, clock, net, *numbers = fields
    if not group.isdigit() or clock not in CLOCKS or not net or not all(NUMBER.match(v) for v in numbers):
        raise InputError(f"{where}: unparsed leaf row: {' '.join(fields)}")
    return Leaf(int(group), clock, net, *(float(value) for value in numbers), where)


def read_unscanned(path):
    """Flops left out of the chains on purpose, each with its written reason."""
    reasons = {}
    for number, line in numbered_lines(path, "unscanned list"):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise InputError(f"{path}:{number}: {words[0]} is listed with no reason")
        name = plain(words[0])
        if name in reasons:
            raise InputError(f"{path}:{number}: {name} is listed twice")
        reasons[name] = words[1]
    return reasons


Lef = namedtuple("Lef", "sizes classes pins sites")


def kit_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not os.environ.get("FLOW_HOME") or not paths:
        raise InputError("no LEF files under $FLOW_HOME/platforms/asap7/lef")
    return paths


def read_lef(paths):
    sizes, classes, pins, sites = {}, {}, {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(MACRO|SITE) (\S+)(.*?)^\s*END \2\s*$", text, re.S | re.M):
            kind, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: {name} has no SIZE")
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
                continue
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            cell_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            classes[name] = cell_class.group(1) if cell_class else None
            pins[name] = {
                pin.group(1): pin.group(2)
                for pin in re.finditer(r"^\s*PIN (\S+).*?^\s*DIRECTION\s+(\w+)", body, re.S | re.M)
            }
    return Lef(sizes, classes, pins, sites)


def tie_problems(flop, connections, members, master_of, pins, clock_of):
    """Why an unchained spare flop is not tied off: an empty list when it is.

    connections maps the flop's pins to nets, members gives the (instance,
    pin) pairs on a net, with ("PIN", port) for a port of the block.
    """
    directions = pins.get(master_of(flop), {})
    if not directions:
        return [f"its master {master_of(flop)} has no pins in the LEF"]

    def driven_by_tie(net):
        drivers = [(instance, pin) for instance, pin in members(net)
                   if pins.get(master_of(instance), {}).get(pin, "OUTPUT") != "INPUT"]
        return len(drivers) == 1 and (master_of(drivers[0][0]) or "").startswith("TIELO")

    problems = []
    for pin in FLOP_INPUTS:
        net = connections.get(pin)
        if net is None:
            problems.append(f"{pin} is unconnected, not on a tie net")
        elif not driven_by_tie(net):
            clock = clock_of(net)
            if pin == "CLK" and clock:
                problems.append(f"CLK is on clock net {net} (from {clock}), not on a tie net")
            else:
                problems.append(f"{pin} is on net {net}, which is not driven by a TIELO cell alone")
    for pin, direction in directions.items():
        net = connections.get(pin)
        if direction == "OUTPUT" and net is not None and [m for m in members(net) if m != (flop, pin)]:
            problems.append(f"its output {pin} drives net {net}")
    return problems
