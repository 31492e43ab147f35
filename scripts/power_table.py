#!/usr/bin/env python3
"""Power of a sign-off power check by group of cells and by unit of the block."""
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KIT_CELL = re.compile(r"(\w+?)_ASAP7_75t_(?:L|R|SL|SRAM)$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK", "rdata_out", "rd_out"}
PHYSICAL = ("FILLER", "FILLERxp5", "TAPCELL", "DECAP")
CLOCK_TREE_UNIT = "clock tree"
GROUPS = ("flops and latches", "clock gates", "clock-tree buffers", "other combinational", "fill and tap")
SIGNOFF_GROUPS = {"sequential": ("flops and latches",), "clock": ("clock gates", "clock-tree buffers"),
                  "combinational": ("other combinational", "fill and tap"), "macro": ("macros",)}


class Failure(Exception):
    pass


def fail(message):
    print(f"power_table: FAIL: {message}")
    sys.exit(1)


# Inputs
def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in watts."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    instances = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise Failure(f"{path}: header {header} is not {list(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = tuple(float(field) for field in fields[2:])
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} cannot be read: {line.strip()[:100]}")
            if fields[0] in instances:
                raise Failure(f"{path} line {number}: instance {fields[0]} is listed twice")
            instances[fields[0]] = (fields[1],) + values
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise Failure(f"{path}: the power check did not pass ({power.get('status', 'not run')})")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "sequential_power_mw",
              "combinational_power_mw", "clock_power_mw", "macro_power_mw", "workload_ns"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    notes = [note for note in power.get("notes", []) if note.startswith("activity is counted")]
    return figures, total, notes


def macro_power(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    stated = {}
    seen = set()

    def visit(path):
        if path in seen:
            return
        seen.add(path)
        try:
            with open(path, "rb") as handle:
                table = tomllib.load(handle)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise Failure(f"{path}: {error}")
        included = table.get("include", [])
        for other in [included] if isinstance(included, str) else included:
            visit(other)
        for name, milliwatts in table.get("power", {}).get("macro_mw", {}).items():
            stated[name] = milliwatts

    visit(config)
    return stated


def split_connections(text):
    """Pins of one instance statement: {pin: [net, ...]}, bits of a concatenation in order."""
    pins = {}
    for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", text):
        expression = expression.strip().strip("{}")
        nets = [net.strip() for net in expression.split(",") if net.strip()]
        pins[pin] = [net[1:].strip() if net.startswith("\\") else net for net in nets]
    return pins


def read_netlist(path):
    """{instance: (cell, {pin: [nets]})} and the top's ports, from a flat Verilog netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, expected one flat module")
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "output", "inout")):
            continue
        if statement.startswith("input"):
            inputs.update(re.findall(r"(\w+)\s*$", statement))
            continue
        if statement.startswith("assign"):
            raise Failure(f"{path}: cannot follow an assign statement ({statement[:80]})")
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read the statement '{' '.join(statement.split())[:100]}'")
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        instances[name] = (cell, split_connections(body))
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances, inputs


# Classes
def base_cell(cell):
    match = KIT_CELL.match(cell)
    return match.group(1) if match else None


def is_physical(cell):
    base = base_cell(cell)
    return base is not None and base.startswith(PHYSICAL)


def is_sequential(cell):
    base = base_cell(cell) or ""
    return "DFF" in base or base.startswith(("SDF", "DHL", "DLL"))


def is_clock_gate(cell):
    return (base_cell(cell) or "").startswith("ICG")


def clock_network(netlist, ports):
    """Instances whose outputs carry a clock, from the clock ports through every cell that is not a register or a macro."""
    sinks = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    sinks[net].append((name, pin))
    reached = set()
    frontier = list(ports)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in sinks.get(net, []):
            cell, pins = netlist[name]
            if base_cell(cell) is None or is_sequential(cell) or (is_clock_gate(cell) and pin != "CLK"):
                continue
            reached.add(name)
            for out_pin, nets in pins.items():
                if out_pin in OUTPUT_PINS:
                    for out in nets:
                        if out not in seen:
                            seen.add(out)
                            frontier.append(out)
    return reached


def named_unit(name, cell):
    """Unit by the instance's own name, or None for a name that the flow made up."""
    if is_physical(cell) or name.startswith(("FILLER_", "TAP_", "PHY_EDGE_")):
        return "fill and tap"
    if name.startswith("spare_"):
        return "spares"
    if "." in name:
        return name.split(".", 1)[0]
    if "$" in name or name.endswith("_q"):
        return "top registers"
    return None


def attribute(netlist, units):
    """Units of the cells with made-up names: the most common unit among the nearest named cells that they feed,
    else among those that feed them; returns {instance: unit} and how many took each way."""
    drivers, sinks = {}, defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks[net].append(name)
    fanout = {name: {sink for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets for sink in sinks[net]}
              for name, (cell, pins) in netlist.items()}
    fanin = {name: {drivers[net] for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets if net in drivers}
             for name, (cell, pins) in netlist.items()}
    known = dict(units)
    ways = Counter()
    for way, neighbours in (("fan-out", fanout), ("fan-in", fanin)):
        # Layer by layer, so that each cell takes the units of its nearest named neighbours.
        while True:
            layer = {}
            for name in netlist:
                if name in known:
                    continue
                votes = Counter(known[other] for other in neighbours[name] if other in known)
                if votes:
                    best = max(votes.values())
                    layer[name] = min(unit for unit, count in votes.items() if count == best)
            if not layer:
                break
            known.update(layer)
            ways[way] += len(layer)
    return {name: unit for name, unit in known.items() if name not in units}, ways


# Table
def row(label, values, total, width=26):
    cells = "".join(f"{value * 1e3:11.3f}" if isinstance(value, float) else f"{value:>11}" for value in values)
    share = f"{100 * values[-1] / total:7.1f}%" if total and isinstance(values[-1], float) else ""
    return f"{label:<{width}}{cells}{share}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with its power check")
    parser.add_argument("--config", required=True, help="the run's configuration, for power.macro_mw")
    parser.add_argument("--title", default="", help="a line that names the workload and window")
    parser.add_argument("--out", help="also write the table to this file")
    args = parser.parse_args()

    try:
        instances = read_instances(os.path.join(args.run, "power", "instances.tsv"))
        figures, total_text, window_notes = read_report(os.path.join(args.run, "report.json"))
        stated_mw = macro_power(args.config)
        netlist, inputs = read_netlist(os.path.join(args.run, "layout", "final.v"))
    except Failure as error:
        fail(str(error))

    # The timer's instances and the netlist's must be the same cells.
    logical = {name for name, (cell, *_) in instances.items() if not is_physical(cell)}
    if logical != set(netlist):
        only_timer = sorted(logical - set(netlist))
        only_netlist = sorted(set(netlist) - logical)
        fail(f"the power table and layout/final.v name different instances: {len(only_timer)} only in the table "
             f"({', '.join(only_timer[:3])}), {len(only_netlist)} only in the netlist ({', '.join(only_netlist[:3])})")
    for name, (cell, _) in netlist.items():
        if instances[name][0] != cell:
            fail(f"{name} is a {instances[name][0]} in the power table and a {cell} in the netlist")

    clock_ports = [port for port in ("core_clk", "cfg_clk") if port in inputs]
    if len(clock_ports) != 2:
        fail("layout/final.v has no input core_clk or cfg_clk")
    on_clock = clock_network(netlist, clock_ports)

    # groups
    macros = sorted({cell for cell, *_ in instances.values() if base_cell(cell) is None})
    unknown_macros = [cell for cell in macros if cell not in stated_mw]
    if unknown_macros:
        fail(f"{args.config} states no power.macro_mw for {', '.join(unknown_macros)}")
    group_of = {}
    for name, (cell, *_) in instances.items():
        if base_cell(cell) is None:
            group_of[name] = cell
        elif is_physical(cell):
            group_of[name] = "fill and tap"
        elif is_clock_gate(cell):
            group_of[name] = "clock gates"
        elif is_sequential(cell):
            group_of[name] = "flops and latches"
        elif name in on_clock:
            group_of[name] = "clock-tree buffers"
        else:
            group_of[name] = "other combinational"
    copies = Counter(instances[name][0] for name in instances if base_cell(instances[name][0]) is None)
    stated = {cell: copies[cell] * stated_mw[cell] / 1e3 for cell in macros}
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = Counter()
    for name, (cell, *values) in instances.items():
        counts[group_of[name]] += 1
        for index, value in enumerate(values):
            sums[group_of[name]][index] += value
    table_total = sum(values[3] for values in sums.values())
    total = table_total + sum(stated.values())
    reported = figures["power_mw"] / 1e3
    if abs(total - reported) > 1e-6 * reported + 1e-7:
        fail(f"the instances ({table_total * 1e3:.4f} mW) and the stated macro power ({sum(stated.values()) * 1e3:.4f} mW) "
             f"add up to {total * 1e3:.4f} mW, and report.json gives {figures['power_mw']:.4f} mW")

    # units
    units = {}
    for name, (cell, *_) in instances.items():
        units[name] = CLOCK_TREE_UNIT if name in on_clock and "." not in name else named_unit(name, cell)
    named = {name: unit for name, unit in units.items() if unit is not None and name in netlist}
    attributed, ways = attribute(netlist, named)
    unit_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, *values) in instances.items():
        unit = units[name] or attributed.get(name) or "top, not attributed"
        unit_sums[unit][0] += 1
        unit_sums[unit][1 if units[name] else 2] += values[3]
        if base_cell(cell) is None:
            unit_sums[unit][3] += stated_mw[cell] / 1e3

    # print
    lines = []
    if args.title:
        lines += [args.title]
    lines += [f"Sign-off run {args.run}: {total_text}"] + [f"  ({note})" for note in window_notes]
    lines += ["", "By group (mW)", f"{'group':<26}{'cells':>11}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}  share"]
    order = [cell for cell in macros] + list(GROUPS)
    for group in order:
        values = sums[group] if group in sums else [0.0] * 4
        label = f"macros {group}" if group in macros else group
        lines.append(row(label, [counts[group]] + list(values), total))
    for cell in macros:
        lines.append(row(f"stated {cell}", ["", "", "", "", stated[cell]], total) + f"  ({copies[cell]} x {stated_mw[cell]:g} mW)")
    lines.append(row("total", ["", sum(v[0] for v in sums.values()), sum(v[1] for v in sums.values()),
                               sum(v[2] for v in sums.values()), total], total))

    lines += ["", "Against the groups of report.json (mW)", f"{'sign-off group':<26}{'report':>11}{'table':>11}{'difference':>11}"]
    for group, parts in SIGNOFF_GROUPS.items():
        mine = sum(sums[part][3] for part in parts if part in sums)
        if group == "macro":
            mine = sum(sums[cell][3] for cell in macros) + sum(stated.values())
        lines.append(row(group, [figures[f"{group}_power_mw"] / 1e3, mine, mine - figures[f"{group}_power_mw"] / 1e3], 0))
    for part, index in (("internal", 0), ("switching", 1), ("leakage", 2)):
        mine = sum(values[index] for values in sums.values())
        lines.append(row(part, [figures[f"{part}_power_mw"] / 1e3, mine, mine - figures[f"{part}_power_mw"] / 1e3], 0))

    lines += ["", "By unit (mW)", f"{'unit':<26}{'cells':>11}{'by name':>11}{'by cone':>11}{'stated':>11}{'total':>11}  share"]
    ranked = sorted(unit_sums.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
    for unit, (cells, own, cone, macro) in ranked:
        lines.append(row(unit, [cells, own, cone, macro, own + cone + macro], total))
    lines.append(row("total", [sum(v[0] for v in unit_sums.values()), sum(v[1] for v in unit_sums.values()),
                               sum(v[2] for v in unit_sums.values()), sum(v[3] for v in unit_sums.values()), total], total))
    flat = sum(ways.values())
    lines += ["", f"Cells whose names the flow made up ({flat} of {len(netlist)}) go to the unit of the nearest named "
                  f"cells that they feed ({ways['fan-out']}), else of those that feed them ({ways['fan-in']}). "
                  f"Stated is power.macro_mw, which the sign-off adds to each macro whatever its activity, "
                  f"in the total and the macro group only."]
    text = "\n".join(lines)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
