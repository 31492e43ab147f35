#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist, in four states."""
import argparse
import glob
import os
import re
import sys

from gate_sim import ROOT, VT_SUFFIX, defined_modules, kit_models, run, simulator_command, write_inputs

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)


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


def read_chains(path, instances, count):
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
    if scan_flops - set(listed):
        unlisted = sorted(scan_flops - set(listed))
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
    table = read_chains(args.chains, instances, args.count)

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
