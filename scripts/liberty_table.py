#!/usr/bin/env python3
"""Port timing of the block's Liberty models, by interface and corner."""

import argparse
import re
import sys
import tomllib

# Pins are driven and clocked with 10 ps edges, and loaded as the SDC says.
TRANSITION_PS = 10.0

INTERFACES = [
    ("nz_*", "Streamer nonzeros"),
    ("fill_*", "Streamer fill"),
    ("res_*", "Result"),
    ("axi_*", "AXI4-Lite"),
    ("irq", "Interrupt"),
    ("*_rst_n", "Resets"),
    ("scan_*", "Scan"),
]

failures = []


def fail(message):
    failures.append(message)


def blocks(text, keyword):
    """(name, body) of each 'keyword("name") { ... }' group, matched by brace depth."""
    found = []
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced group {keyword}({match.group(1)})")
            break
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\\"]+", text) if value]


def read_library(path):
    text = open(path).read()
    templates = {}
    for name, body in blocks(text, "lu_table_template"):
        variables = re.findall(r"variable_(\d)\s*:\s*(\w+)", body)
        indices = {int(n): numbers(v) for n, v in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)}
        templates[name] = [(variable, indices.get(int(number), [])) for number, variable in variables]
    cells = blocks(text, r"\bcell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
        return templates, {}
    pins = {}
    for name, body in blocks(cells[0][1], r"\bpin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        if re.search(r"\bclock\s*:\s*true", body):
            pins[name] = (direction.group(1) if direction else None, arcs)
            continue
        for _, timing in blocks(body, r"\btiming"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or not kind:
                fail(f"{path}: pin {name} has a timing group without related_pin or timing_type")
                continue
            tables = {}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                match = re.search(table + r'\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)', timing)
                if match:
                    tables[table] = (match.group(1), numbers(match.group(2)))
            arcs.append((related.group(1), kind.group(1), tables))
        pins[name] = (direction.group(1) if direction else None, arcs)
    return templates, pins


def interpolate(index, value):
    """Position of value on an index as (lower, upper, weight)."""
    if len(index) == 1:
        return 0, 0, 0.0
    for lower in range(len(index) - 1):
        if value <= index[lower + 1] or lower == len(index) - 2:
            weight = (value - index[lower]) / (index[lower + 1] - index[lower])
            return lower, lower + 1, weight
    return 0, 0, 0.0


def evaluate(templates, table, point):
    template, values = table
    if template not in templates:
        fail(f"table template {template} is not defined")
        return None
    axes = templates[template]
    want = [point.get(variable) for variable, _ in axes]
    if None in want or len(axes) not in (1, 2):
        fail(f"template {template} has variables {[v for v, _ in axes]} that the table does not handle")
        return None
    if len(axes) == 1:
        index = axes[0][1]
        if len(values) != len(index):
            fail(f"template {template}: {len(values)} values for {len(index)} points")
            return None
        low, high, weight = interpolate(index, want[0])
        return values[low] + weight * (values[high] - values[low])
    rows, columns = axes[0][1], axes[1][1]
    if len(values) != len(rows) * len(columns):
        fail(f"template {template}: {len(values)} values for {len(rows)} x {len(columns)} points")
        return None
    row_low, row_high, row_weight = interpolate(rows, want[0])
    col_low, col_high, col_weight = interpolate(columns, want[1])

    def at(row, column):
        return values[row * len(columns) + column]

    low = at(row_low, col_low) + col_weight * (at(row_low, col_high) - at(row_low, col_low))
    high = at(row_high, col_low) + col_weight * (at(row_high, col_high) - at(row_high, col_low))
    return low + row_weight * (high - low)


def read_loads(path):
    loads = []
    for value, ports in re.findall(r"set_load\s+([\d.]+)\s+\[get_ports\s+\{([^}]*)\}\]", open(path).read()):
        for pattern in ports.split():
            loads.append((pattern, float(value)))
    return loads


def read_cases(path):
    return {port for ports in re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]*)\}?\]", open(path).read())
            for port in ports.split()}


def matches(pattern, name):
    """SDC object pattern, in which only * and ? are wildcards and brackets are bus indices."""
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, name) is not None


def load_of(loads, port):
    for pattern, value in loads:
        if matches(pattern, port):
            return value
    return None


def interface_of(port):
    for pattern, label in INTERFACES:
        if matches(pattern, port):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH of a Liberty model")
    parser.add_argument("--sdc", required=True, help="constraints with the output loads")
    parser.add_argument("--config", required=True, help="sign-off configuration with the constant outputs")
    args = parser.parse_args()

    config = tomllib.load(open(args.config, "rb"))
    allowed = {}
    for entry in config.get("allow", []):
        for name in entry.get("names", []):
            allowed[name] = entry.get("what")
    loads = read_loads(args.sdc)
    cases = read_cases(args.sdc)
    clocks = {"core_clk", "cfg_clk"}

    rows = {}
    for item in args.lib:
        corner, _, path = item.partition("=")
        templates, pins = read_library(path)
        if not pins:
            fail(f"{path}: no pins read")
            continue
        for port, (direction, arcs) in sorted(pins.items()):
            if port in clocks:
                continue
            label = interface_of(port)
            if label is None:
                fail(f"{corner}: port {port} belongs to no interface")
                continue
            kinds = {kind for _, kind, _ in arcs}
            related = {clock for clock, _, _ in arcs}
            if not arcs:
                # Constant outputs, unread inputs and inputs held by case analysis have no arc.
                if allowed.get(port) == {"output": "constant_output", "input": "unread_input"}.get(direction):
                    continue
                if direction == "input" and any(matches(pattern, port) for pattern in cases):
                    continue
                fail(f"{corner}: port {port} has no timing arc")
                continue
            if not related <= clocks:
                fail(f"{corner}: port {port} is timed against {sorted(related - clocks)}")
            need = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            if direction not in ("input", "output") or kinds != need:
                fail(f"{corner}: {direction} port {port} has arcs {sorted(kinds)}")
                continue
            key = (label, corner)
            entry = rows.setdefault(key, {"clocks": set(), "ports": 0, "setup": None, "hold": None,
                                          "out_max": None, "out_min": None})
            entry["clocks"] |= related
            entry["ports"] += 1
            load = load_of(loads, port)
            if direction == "output" and load is None:
                fail(f"{corner}: output {port} has no set_load in {args.sdc}")
                continue
            point = {"related_pin_transition": TRANSITION_PS, "constrained_pin_transition": TRANSITION_PS,
                     "input_net_transition": TRANSITION_PS, "total_output_net_capacitance": load}
            for _, kind, tables in arcs:
                names = ("rise_constraint", "fall_constraint") if kind != "rising_edge" else ("cell_rise", "cell_fall")
                values = [evaluate(templates, tables[name], point) for name in names if name in tables]
                if len(values) != 2 or None in values:
                    fail(f"{corner}: port {port} arc {kind} lacks a readable table")
                    continue
                if kind == "setup_rising":
                    entry["setup"] = max(values + ([entry["setup"]] if entry["setup"] is not None else []))
                elif kind == "hold_rising":
                    entry["hold"] = max(values + ([entry["hold"]] if entry["hold"] is not None else []))
                else:
                    entry["out_max"] = max(values + ([entry["out_max"]] if entry["out_max"] is not None else []))
                    entry["out_min"] = min(values + ([entry["out_min"]] if entry["out_min"] is not None else []))

    def text(value):
        return "" if value is None else f"{value:.0f}"

    header = ("Interface", "Corner", "Clock", "Ports", "Setup", "Hold", "Clock to out (max)", "Clock to out (min)")
    lines = [header] + [
        (label, corner.upper(), " ".join(sorted(entry["clocks"])), str(entry["ports"]), text(entry["setup"]),
         text(entry["hold"]), text(entry["out_max"]), text(entry["out_min"]))
        for (label, corner), entry in rows.items()]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, line in enumerate(lines):
        print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)

    for message in failures[:20]:
        print(f"liberty_table: {message}")
    if failures:
        print(f"liberty_table: FAIL, {len(failures)} problems")
        return 1
    print("liberty_table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
