#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist, in four states."""
import argparse
import glob
import os
import re
import sys

from gate_sim import ROOT, VT_SUFFIX, defined_modules, kit_models, run, simulator_command, write_inputs
from spare_map import InputError, kit_lefs, plain, read_lef, read_spare_map, read_unscanned, tie_problems

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def fail(message):
    print(f"scan_flush: FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = match.group(2).lstrip("\\").replace("\\", "")
        pins = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
        instances[name] = (match.group(1), pins)
    return text, modules, instances


class Connectivity:
    """Nets of a flat netlist. Ports and assign statements join their nets as members of their own."""

    def __init__(self, text, instances, pins):
        self.masters = {name: cell for name, (cell, _) in instances.items()}
        self.pins = pins
        self.connections = {}
        self.members = {}
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            name = plain(match.group(2))
            nets = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            self.connections[name] = nets
            for pin, net in nets.items():
                self.members.setdefault(net, []).append((name, pin))

        by_base = {}
        for net in self.members:
            by_base.setdefault(net.split("[")[0], []).append(net)
        self.inputs = set()
        for direction, names in re.findall(r"\b(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text):
            for port in (plain(name.strip()) for name in names.split(",")):
                for net in by_base.get(port, []):
                    self.members[net].append(("PIN" if direction == "input" else "PORT", port))
                    if direction == "input":
                        self.inputs.add(net)
        for statement in re.findall(r"\bassign\s+([^;]+);", text):
            for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement):
                self.members.get(plain(net), []).append(("assign", statement.strip()))

    def master_of(self, instance):
        return self.masters.get(instance)

    def net_members(self, net):
        return self.members.get(net, [])

    def clock_of(self, net, seen=None):
        """The input port that a net comes from through buffers, inverters and clock gates."""
        seen = seen if seen is not None else set()
        if net in self.inputs:
            return net
        for instance, pin in self.net_members(net):
            master = self.master_of(instance) or ""
            for prefix, (input_pin, output_pin) in PASS_THROUGH.items():
                if master.startswith(prefix) and pin == output_pin and instance not in seen:
                    seen.add(instance)
                    source = self.connections[instance].get(input_pin)
                    return self.clock_of(source, seen) if source else None
        return None


def excuse_unchained(unchained, scan_flops, leave_out, connectivity):
    """Unchained flops that are listed as unscanned or are tied-off spares. A spare that is not tied off fails."""
    spares, unscanned = leave_out
    for name in sorted(unscanned):
        if name not in scan_flops:
            fail(f"the unscanned list names {name}, which is not a scan flop of the netlist")
        if name not in unchained:
            fail(f"the unscanned list names {name}, which is on a chain")
    problems = []
    excused = set()
    for flop in sorted(unchained):
        if flop in unscanned:
            excused.add(flop)
            continue
        if flop not in spares:
            continue
        excused.add(flop)
        master = connectivity.master_of(flop)
        if spares[flop].master != master:
            problems.append(f"spare flop {flop} is a {master}, the spare map says {spares[flop].master}")
            continue
        found = tie_problems(flop, connectivity.connections[flop], connectivity.net_members,
                             connectivity.master_of, connectivity.pins, connectivity.clock_of)
        problems += [f"spare flop {flop}: {problem}" for problem in found]
    for problem in problems:
        print(f"scan_flush: FAIL: {problem}")
    if problems:
        sys.exit(1)
    listed = len(excused & set(unscanned))
    print(f"scan_flush: unchained: {len(excused) - listed} tied-off spare flops, {listed} listed as unscanned")
    return excused


def read_chains(path, instances, count, leave_out=None, connectivity=None):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            # chain INDEX [CLOCK] LENGTH
            if words[0] == "chain":
                if len(words) not in (3, 4) or not words[1].isdigit() or not words[-1].isdigit():
                    fail(f"{path}:{number}: unparsed chain header: {line.strip()}")
                current = int(words[1])
                if current in chains:
                    fail(f"{path}:{number}: chain {current} given twice")
                chains[current] = {"length": int(words[-1]), "flops": []}
                continue
            if len(words) != 1 or current is None:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            chains[current]["flops"].append(words[0].replace("\\", ""))

    if sorted(chains) != list(range(count)):
        fail(f"{path} describes chains {sorted(chains)}, expected 0 to {count - 1}")

    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    scan_flops = {name for name, (cell, pins) in instances.items() if "SI" in pins}
    if len(set(listed)) != len(listed):
        fail(f"{path} lists a flop twice")
    excused = set()
    if leave_out is not None:
        excused = excuse_unchained(scan_flops - set(listed), scan_flops, leave_out, connectivity)
    if scan_flops - set(listed) - excused:
        unlisted = sorted(scan_flops - set(listed) - excused)
        fail(f"{len(unlisted)} scan flops are on no chain, such as {unlisted[0]}")

    table = []
    for index in range(count):
        flops = chains[index]["flops"]
        if len(flops) != chains[index]["length"] or not flops:
            fail(f"chain {index}: header says {chains[index]['length']} flops, {len(flops)} listed")
        inversions = 0
        for flop in flops:
            if flop not in instances:
                fail(f"chain {index}: {flop} is not in the netlist")
            cell, pins = instances[flop]
            if "SI" not in pins or "SE" not in pins:
                fail(f"chain {index}: {flop} ({cell}) is not a scan flop")
            if "QN" in pins:
                inversions += 1
            elif "Q" not in pins:
                fail(f"chain {index}: {flop} ({cell}) has no Q or QN connection")
        table.append((len(flops), inversions % 2))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pd/final/diaspore_spmm.v")
    parser.add_argument("--chains", default="build/pd/scan_stitch/chains.txt")
    parser.add_argument("--top", default="diaspore_spmm")
    parser.add_argument("--count", type=int, default=16, help="number of chains the design must have")
    parser.add_argument("--models", nargs="*", default=None, help="macro models (default: sim/*.v)")
    parser.add_argument("--work", default="build/checks/scan_flush")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--spare-map", help="spare map of the layout, whose tied-off flops may stay off the chains")
    parser.add_argument("--unscanned", help="flops left off the chains on purpose, each with a reason")
    args = parser.parse_args()

    os.chdir(ROOT)
    command = simulator_command(fail)
    kit = kit_models(fail)
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Netlist and chain table
    text, modules, instances = read_netlist(args.netlist)
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    leave_out = connectivity = None
    if args.spare_map or args.unscanned:
        try:
            spares = read_spare_map(args.spare_map).cells if args.spare_map else {}
            unscanned = read_unscanned(args.unscanned) if args.unscanned else {}
            connectivity = Connectivity(text, instances, read_lef(kit_lefs()).pins)
        except InputError as error:
            fail(str(error))
        leave_out = (spares, unscanned)
    table = read_chains(args.chains, instances, args.count, leave_out, connectivity)

    # Models for every cell and macro
    models = args.models if args.models is not None else sorted(glob.glob("sim/*.v"))
    defined = set(modules) | defined_modules(kit + models)
    # Every Vt flavour is simulated with the kit's RVT model, which has the same function.
    text = VT_SUFFIX.sub("_ASAP7_75t_R", text)
    missing = sorted({VT_SUFFIX.sub("_ASAP7_75t_R", cell) for cell, _ in instances.values()} - defined)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")

    # Simulation inputs
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    table_path = os.path.join(work, "chains.hex")
    with open(table_path, "w") as handle:
        for length, inverted in table:
            handle.write(f"{(inverted << 31) | length:08x}\n")
    setup_lines = [f"`define SCAN_TOP {args.top}", f"`define SCAN_CHAINS {args.count}",
                   f'`define SCAN_TABLE "{table_path}"']
    filelist = write_inputs(work, text, setup_lines, kit, models, "scripts/scan_flush_tb.sv")

    # Run
    lengths = [length for length, _ in table]
    print(f"scan_flush: {args.netlist}, {args.count} chains of {min(lengths)} to {max(lengths)} flops")
    process, log_path = run(command, filelist, "scan_flush_tb", work, args.timeout, fail)
    for line in process.stdout.splitlines():
        if line.startswith("chain "):
            print(line)

    if process.returncode != 0 or "SCAN FLUSH PASS" not in process.stdout or "SCAN FLUSH FAIL" in process.stdout:
        fail(f"simulator exit {process.returncode}, see {log_path}")
    print("scan_flush: PASS")


if __name__ == "__main__":
    main()
