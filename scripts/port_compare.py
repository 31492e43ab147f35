#!/usr/bin/env python3
"""Cycle-by-cycle comparison of every output port of diaspore_spmm between two RTL trees, over the bench runs."""
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest

from gate_sim import ROOT, simulator_command

TOP = "diaspore_spmm"
PASS_LINE = "BENCH PASS"
TRACE_MODULE = os.path.join(ROOT, "scripts", "port_trace.sv")
MACRO_MODELS = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v"]
KIT_MODELS = "platforms/asap7/verilog/stdcell"
MAX_JOBS = 4
PLAIN_TYPES = {"logic", "wire", "reg", "bit", "var", "signed", "unsigned"}


class Failure(Exception):
    pass


def fail(message):
    print(f"port_compare: FAIL: {message}")
    sys.exit(1)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


# Port lists
def width_of(dimensions):
    width = 1
    for msb, lsb in re.findall(r"\[([^:\]]+):([^\]]+)\]", dimensions):
        try:
            width *= abs(int(msb) - int(lsb)) + 1
        except ValueError:
            return None
    return width


def output_ports(folder):
    """Outputs of the top module in an RTL folder, in order, with their widths (None for a width by parameter)."""
    holders = []
    for path in sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v"))):
        text = strip_comments(open(path).read())
        header = re.search(rf"\bmodule\s+{TOP}\b(.*?)\)\s*;", text, re.S)
        if header:
            holders.append((path, header.group(1)))
    if len(holders) != 1:
        raise Failure(f"{folder} holds {len(holders)} definitions of module {TOP}, expected one")
    path, header = holders[0]

    header = re.sub(r"\bimport\s+[^;]*;", "", header)
    header = re.sub(r"^\s*#\s*\(.*?\)\s*(?=\()", "", header, flags=re.S)
    if not header.lstrip().startswith("("):
        raise Failure(f"{path}: cannot find the port list of {TOP}")
    outputs = {}
    direction = None
    width = None
    for item in header.lstrip()[1:].split(","):
        item = " ".join(item.split())
        declared = re.match(r"(input|output|inout)\b\s*(.*?)\s*([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)$", item)
        if declared:
            direction, kind, name, unpacked = declared.groups()
            named_types = set(re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", kind))) - PLAIN_TYPES
            width = None if named_types or unpacked else width_of(kind)
        elif direction is not None and re.fullmatch(r"[A-Za-z_]\w*", item):
            name = item
        else:
            raise Failure(f"{path}: cannot read the port declaration '{item}' of {TOP} (ANSI style expected)")
        if direction == "output":
            outputs[name] = width
    if not outputs:
        raise Failure(f"{path}: {TOP} has no output ports")
    return path, outputs


def traced_ports(bench_top):
    """Signals that the trace module prints, in its order."""
    text = strip_comments(open(TRACE_MODULE).read())
    bind = re.search(r"\bbind\s+(\w+)\s+(\w+)", text)
    if not bind:
        raise Failure(f"{TRACE_MODULE} binds to no module")
    if bind.group(1) != bench_top:
        raise Failure(f"{TRACE_MODULE} binds to {bind.group(1)}, but the bench top is {bench_top}")
    prefix = re.escape(f"{bench_top}.dut.")
    clock = re.findall(rf"@\(\s*posedge\s+{prefix}(\w+)\s*\)", text)
    if clock != ["core_clk"]:
        raise Failure(f"{TRACE_MODULE} must sample at one clock, posedge of {bench_top}.dut.core_clk")
    signals = re.findall(rf"\b{prefix}(\w+)", text)
    signals.remove("core_clk")
    duplicates = sorted({name for name in signals if signals.count(name) > 1})
    if duplicates:
        raise Failure(f"{TRACE_MODULE} traces {', '.join(duplicates)} more than once")
    return signals


def check_port_lists(traced, trees):
    problems = []
    for label, (path, outputs) in trees.items():
        missing = [name for name in outputs if name not in traced]
        extra = [name for name in traced if name not in outputs]
        if missing:
            problems.append(f"outputs of {path} not traced: {', '.join(missing)}")
        if extra:
            problems.append(f"traced but not outputs of {path}: {', '.join(extra)}")
    reference, candidate = trees["ref"][1], trees["new"][1]
    for name in reference:
        if name in candidate and reference[name] != candidate[name]:
            problems.append(f"{name} is {reference[name]} bits wide in ref and {candidate[name]} in new")
    if problems:
        raise Failure("; ".join(problems))


# Simulation inputs
def kit_cells(sources):
    """Kit models of the library cells that the RTL instantiates (the clock gate)."""
    names = set()
    for path in sources:
        names.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", strip_comments(open(path).read()), re.M))
    if not names:
        return []
    flow_home = os.environ.get("FLOW_HOME", "")
    models = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "*.v")))
    if not flow_home or not models:
        raise Failure(f"the RTL names {', '.join(sorted(names))}, and there are no cell models under "
                      f"$FLOW_HOME/{KIT_MODELS}")
    found = {}
    for model in models:
        for name in re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M):
            if name in names:
                found.setdefault(name, model)
    missing = sorted(names - set(found))
    if missing:
        raise Failure(f"no kit model for {', '.join(missing)}")
    return sorted(set(found.values()))


def write_filelist(label, folder, bench, lanes, work):
    package = os.path.join(folder, "diaspore_pkg.sv")
    if not os.path.isfile(package):
        raise Failure(f"{folder} has no diaspore_pkg.sv")
    sources = [package] + sorted(path for path in glob.glob(os.path.join(folder, "*.sv")) + glob.glob(
        os.path.join(folder, "*.v")) if os.path.basename(path) != "diaspore_pkg.sv")
    macros = [os.path.join(ROOT, path) for path in MACRO_MODELS]
    for path in macros:
        if not os.path.isfile(path):
            raise Failure(f"missing macro model {path}")
    lines = [f"+define+DIASPORE_LANES={lanes}"] + sources + macros + kit_cells(sources) + [bench, TRACE_MODULE]
    os.makedirs(os.path.join(work, label), exist_ok=True)
    filelist = os.path.join(work, label, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return filelist


# Runs
def run_names(plusargs):
    names = []
    for index, words in enumerate(plusargs, 1):
        values = [word.split("=", 1)[1] for word in shlex.split(words) if "=" in word]
        names.append(f"{index:02d}_" + "_".join(re.sub(r"\W", "", value) for value in values))
    return names


def simulate(command, filelist, top, words, folder, timeout):
    """One bench run with the trace; returns (problem or None, seconds)."""
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "ports.trace")
    log = os.path.join(folder, "sim.log")
    for stale in (trace, log):
        if os.path.exists(stale):
            os.remove(stale)
    argv = [word.replace("{filelist}", filelist).replace("{top}", top) for word in shlex.split(command)]
    argv += shlex.split(words) + [f"+port_trace={trace}"]
    start = time.monotonic()
    try:
        process = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                 timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"simulation ran past {timeout} s", time.monotonic() - start
    except OSError as error:
        return f"simulator did not start: {error}", time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(process.stdout)
    lines = [line.strip() for line in process.stdout.splitlines()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if process.returncode != 0:
        return f"simulator exit {process.returncode} ({log})", seconds
    if verdicts != [PASS_LINE]:
        found = verdicts[-1] if verdicts else "no verdict"
        return f"bench did not pass: {found} ({log})", seconds
    return None, seconds


def trace_pattern(ports, widths):
    fields = []
    for name in ports:
        digits = (widths[name] + 3) // 4 if widths[name] else None
        fields.append(f"[0-9a-fA-FxXzZ]{{{digits}}}" if digits else "[0-9a-fA-FxXzZ]+")
    return re.compile(r"(\d+) " + " ".join(fields) + "$")


def compare_traces(paths, ports, widths):
    """Returns (identical cycles, problem or None)."""
    for label, path in paths.items():
        if not os.path.isfile(path):
            return 0, f"{label} trace missing ({path})"
        if os.path.getsize(path) == 0:
            return 0, f"{label} trace empty ({path})"
    header = " ".join(["cycle"] + ports)
    pattern = trace_pattern(ports, widths)
    with open(paths["ref"]) as reference, open(paths["new"]) as candidate:
        for label, handle in (("ref", reference), ("new", candidate)):
            first = handle.readline().rstrip("\n")
            if first != header:
                return 0, f"{label} trace header '{first}' is not '{header}'"
        cycle = 0
        for ref_line, new_line in zip_longest(reference, candidate):
            if ref_line is None or new_line is None:
                ref_cycles = cycle + (0 if ref_line is None else 1 + sum(1 for _ in reference))
                new_cycles = cycle + (0 if new_line is None else 1 + sum(1 for _ in candidate))
                return cycle, f"trace lengths differ: ref {ref_cycles} cycles, new {new_cycles} cycles"
            cycle += 1
            checked = [("ref", ref_line)] if ref_line == new_line else [("ref", ref_line), ("new", new_line)]
            for label, line in checked:
                match = pattern.match(line.rstrip("\n"))
                if not match or int(match.group(1)) != cycle:
                    return cycle - 1, f"{label} trace line {cycle + 1} cannot be read: {line.strip()[:80]}"
            if ref_line != new_line:
                pairs = zip(ports, ref_line.split()[1:], new_line.split()[1:])
                differing = [f"{port} ref {old} new {new}" for port, old, new in pairs if old != new]
                ref_cycles = cycle + sum(1 for _ in reference)
                new_cycles = cycle + sum(1 for _ in candidate)
                lengths = f" (traces of {ref_cycles} and {new_cycles} cycles)" if ref_cycles != new_cycles else ""
                return cycle - 1, f"first difference at cycle {cycle}: {', '.join(differing)}{lengths}"
    if cycle == 0:
        return 0, "traces hold no cycle"
    return cycle, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", required=True, help="RTL folder of the reference")
    parser.add_argument("--new", required=True, help="RTL folder under test")
    parser.add_argument("--tb", required=True, help="testbench")
    parser.add_argument("--design", required=True, help="design.json whose bench.plusargs lists the runs")
    parser.add_argument("--work", required=True, help="folder for file lists, logs and traces")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at once, 1 to {MAX_JOBS}")
    parser.add_argument("--lanes", type=int, default=2, help="value of the DIASPORE_LANES define")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")

    command = simulator_command(fail)
    folders = {"ref": os.path.abspath(args.ref), "new": os.path.abspath(args.new)}
    bench = os.path.abspath(args.tb)
    work = os.path.abspath(args.work)

    # runs of the bench
    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    plusargs = design.get("bench", {}).get("plusargs") or []
    bench_top = design.get("bench", {}).get("top", "")
    if not plusargs or not bench_top:
        fail(f"{args.design} lists no bench.plusargs or no bench.top")
    if not os.path.isfile(bench):
        fail(f"missing testbench {bench}")
    if not re.search(rf'\$display\(\s*"{PASS_LINE}"\s*\)', open(bench).read()):
        fail(f"{bench} never prints '{PASS_LINE}'")

    # port lists of both trees and of the trace
    try:
        trees = {}
        for label, folder in folders.items():
            if not os.path.isdir(folder):
                raise Failure(f"missing RTL folder {folder}")
            trees[label] = output_ports(folder)
        ports = traced_ports(bench_top)
        check_port_lists(ports, trees)
        filelists = {label: write_filelist(label, folder, bench, args.lanes, work) for label, folder in folders.items()}
    except Failure as error:
        fail(str(error))
    widths = trees["ref"][1]
    print(f"port_compare: ref {folders['ref']}, new {folders['new']}")
    print(f"port_compare: {len(ports)} output ports traced: {' '.join(ports)}")

    # The simulator starts build threads on every CPU it may use, so the whole
    # comparison is held to as many CPUs as there are jobs.
    cpus = sorted(os.sched_getaffinity(0))[:args.jobs]
    os.sched_setaffinity(0, cpus)

    names = run_names(plusargs)
    problems = {name: [] for name in names}
    for name, words in zip(names, plusargs):
        case = re.search(r"\+case=(\S+)", words)
        if case and not os.path.isdir(os.path.join(ROOT, "tests", "cases", case.group(1))):
            problems[name].append(f"no case folder tests/cases/{case.group(1)}")

    started = time.monotonic()
    jobs = [(name, words, label) for name, words in zip(names, plusargs) if not problems[name] for label in folders]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(name, label): pool.submit(simulate, command, filelists[label], bench_top, words,
                                              os.path.join(work, label, name), args.timeout)
                   for name, words, label in jobs}
    seconds = {}
    for (name, label), future in futures.items():
        problem, seconds[name, label] = future.result()
        if problem:
            problems[name].append(f"{label} {problem}")

    # traces, run by run
    identical_runs = 0
    total_cycles = 0
    for name, words in zip(names, plusargs):
        cycles = 0
        if (name, "ref") in futures:
            paths = {label: os.path.join(work, label, name, "ports.trace") for label in folders}
            cycles, difference = compare_traces(paths, ports, widths)
            if difference:
                problems[name].append(difference)
        times = ", ".join(f"{label} {seconds[name, label]:.1f} s" for label in folders if (name, label) in seconds)
        times = times or "not run"
        if problems[name]:
            print(f"port_compare: {name} ({words}): FAIL: {'; '.join(problems[name])} [{times}]")
        else:
            identical_runs += 1
            total_cycles += cycles
            print(f"port_compare: {name} ({words}): {cycles} cycles identical [{times}]")

    elapsed = time.monotonic() - started
    simulated = sum(seconds.values())
    if identical_runs == len(names):
        print(f"port_compare: PASS: {len(names)} runs, {total_cycles} cycles identical on every output port "
              f"({simulated:.1f} s simulated, {elapsed:.1f} s wall, --jobs {args.jobs})")
        return
    print(f"port_compare: FAIL: {len(names) - identical_runs} of {len(names)} runs differ or did not complete "
          f"({simulated:.1f} s simulated, {elapsed:.1f} s wall, --jobs {args.jobs})")
    sys.exit(1)


if __name__ == "__main__":
    main()
