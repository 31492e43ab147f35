#!/usr/bin/env python3
"""Runs the testbench of diaspore_spmm over the runs of a design description, or two benches side by side."""
import argparse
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
from port_compare import Failure, compare_traces, kit_cells, output_ports, traced_ports

PASS_LINE = "BENCH PASS"
BENCH_START = re.compile(r"diaspore_spmm_tb: |ERROR \[|BENCH ")
TRACE_MODULE = os.path.join(ROOT, "scripts", "port_trace.sv")
MACRO_MODELS = ["sim/fakeregfile_128x64.v", "sim/fakeram_256x64.v", "sim/fakeram7_256x32.v"]
MAX_JOBS = 4
SHOWN_ERRORS = 5


def fail(message):
    print(f"bench_runs: FAIL: {message}")
    sys.exit(1)


def write_filelist(path, rtl, bench, lanes):
    package = os.path.join(rtl, "diaspore_pkg.sv")
    if not os.path.isfile(package):
        raise Failure(f"{rtl} has no diaspore_pkg.sv")
    sources = [package] + sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                                 if name.endswith((".sv", ".v")) and name != "diaspore_pkg.sv")
    macros = [os.path.join(ROOT, model) for model in MACRO_MODELS]
    for model in macros + [bench]:
        if not os.path.isfile(model):
            raise Failure(f"missing {model}")
    lines = [f"+define+DIASPORE_LANES={lanes}"] + sources + macros + kit_cells(sources) + [bench, TRACE_MODULE]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Runs
def run_words(plusargs, case_root, fixed_root):
    """Plusargs of each run with its case root set, or taken out for a bench that reads tests/cases."""
    if case_root is None:
        return list(plusargs)
    runs = []
    for words in plusargs:
        kept = [word for word in shlex.split(words) if not word.startswith("+case_root=")]
        if not fixed_root:
            kept.append(f"+case_root={case_root}")
        runs.append(" ".join(kept))
    return runs


def run_name(index, words):
    values = [word.split("=", 1)[1] for word in shlex.split(words)
              if "=" in word and not word.startswith("+case_root=")]
    return f"{index:02d}_" + "_".join(re.sub(r"\W", "", value) for value in values)


def simulate(command, filelist, words, folder, cwd, timeout):
    """One run; returns (verdict line or problem, bench lines, error lines, seconds)."""
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "ports.trace")
    log = os.path.join(folder, "sim.log")
    for stale in (trace, log):
        if os.path.exists(stale):
            os.remove(stale)
    argv = [word.replace("{filelist}", filelist).replace("{top}", "diaspore_spmm_tb") for word in shlex.split(command)]
    argv += shlex.split(words) + [f"+port_trace={trace}"]
    start = time.monotonic()
    try:
        process = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                                 timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"simulation ran past {timeout} s", [], [], time.monotonic() - start
    except OSError as error:
        return f"simulator did not start: {error}", [], [], time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(process.stdout)

    # The bench's own lines start at its banner, or at an error of the case load before it. The
    # simulator's notes ahead of them name source lines, which differ between two benches.
    lines = process.stdout.splitlines()
    starts = [number for number, line in enumerate(lines) if BENCH_START.match(line)]
    bench_lines = lines[starts[0]:] if starts else []
    errors = [line for line in bench_lines if line.startswith("ERROR")]
    verdicts = [line.strip() for line in bench_lines if line.startswith("BENCH ")]
    if not starts:
        return f"no line of the bench, simulator exit {process.returncode} ({log})", [], errors, seconds
    if not verdicts:
        return f"no verdict, simulator exit {process.returncode} ({log})", bench_lines, errors, seconds
    if process.returncode != 0 and verdicts[-1] == PASS_LINE:
        return f"simulator exit {process.returncode} after {PASS_LINE} ({log})", bench_lines, errors, seconds
    return verdicts[-1], bench_lines, errors, seconds


def compare_lines(reference, candidate):
    """Returns (identical lines, problem or None)."""
    for number, (old, new) in enumerate(zip_longest(reference, candidate), 1):
        if old != new:
            return number - 1, f"first difference at bench line {number}: ref '{old}' new '{new}'"
    return len(reference), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--tb", required=True, help="testbench")
    parser.add_argument("--ref-tb", help="second testbench, whose lines and port values every run must repeat")
    parser.add_argument("--design", required=True, help="design.json whose bench.plusargs lists the runs")
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True, help="value of the DIASPORE_LANES define")
    parser.add_argument("--case-root", help="value of +case_root in every run, in place of the run's own")
    parser.add_argument("--fixed-root", action="store_true",
                        help="start the runs in a folder whose tests/cases is the case root, for a bench that "
                             "reads its cases from tests/cases")
    parser.add_argument("--work", required=True, help="folder for file lists, logs and traces")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at once, 1 to {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one simulation")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")
    if args.fixed_root and not args.case_root:
        parser.error("--fixed-root needs --case-root")

    command = simulator_command(fail)
    work = os.path.abspath(args.work)
    rtl = os.path.abspath(args.rtl)
    benches = {"new": os.path.abspath(args.tb)}
    if args.ref_tb:
        benches["ref"] = os.path.abspath(args.ref_tb)

    try:
        with open(args.design) as handle:
            plusargs = json.load(handle).get("bench", {}).get("plusargs") or []
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    if not plusargs:
        fail(f"{args.design} lists no bench.plusargs")

    try:
        ports = traced_ports("diaspore_spmm_tb")
        widths = output_ports(rtl)[1]
        filelists = {label: write_filelist(os.path.join(work, label, "files.f"), rtl, bench, args.lanes)
                     for label, bench in benches.items()}
    except Failure as error:
        fail(str(error))

    # The fixed root holds only the link, so every path a bench opens from it is a case file.
    cwd = ROOT
    root_note = f"case root {args.case_root}" if args.case_root else "case roots as the runs give them"
    if args.fixed_root:
        cases = os.path.abspath(args.case_root)
        if not os.path.isdir(cases):
            fail(f"missing case root {cases}")
        cwd = os.path.join(work, "root")
        os.makedirs(os.path.join(cwd, "tests"), exist_ok=True)
        link = os.path.join(cwd, "tests", "cases")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(cases, link)
        root_note = f"started in {cwd}, whose tests/cases is {cases}"
    runs = run_words(plusargs, args.case_root, args.fixed_root)
    names = [run_name(index, words) for index, words in enumerate(runs, 1)]
    print(f"bench_runs: LANES {args.lanes}, RTL {rtl}, {root_note}")
    for label, bench in benches.items():
        print(f"bench_runs: {label} bench {bench}")

    cpus = sorted(os.sched_getaffinity(0))[:args.jobs]
    os.sched_setaffinity(0, cpus)
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(name, label): pool.submit(simulate, command, filelists[label], words,
                                              os.path.join(work, label, name), cwd, args.timeout)
                   for name, words in zip(names, runs) for label in benches}
    results = {key: future.result() for key, future in futures.items()}

    failed = []
    identical = [0, 0]
    for name, words in zip(names, runs):
        verdict, lines, errors, seconds = results[name, "new"]
        problems = [] if verdict == PASS_LINE else [verdict]
        detail = f"{len(lines)} bench lines, {seconds:.1f} s"
        if args.ref_tb:
            ref_verdict, ref_lines, _, ref_seconds = results[name, "ref"]
            if ref_verdict != PASS_LINE:
                problems.append(f"ref {ref_verdict}")
            same, difference = compare_lines(ref_lines, lines)
            if difference:
                problems.append(difference)
            cycles, trace_difference = compare_traces(
                {label: os.path.join(work, label, name, "ports.trace") for label in ("ref", "new")}, ports, widths)
            if trace_difference:
                problems.append(f"ports: {trace_difference}")
            identical[0] += same
            identical[1] += cycles
            detail = f"{same} bench lines and {cycles} cycles of every output port identical, " \
                     f"{seconds:.1f} s and ref {ref_seconds:.1f} s"
        if problems:
            failed.append(name)
            print(f"bench_runs: {name} ({words}): FAIL: {'; '.join(problems)} [{detail}]")
            for line in errors[:SHOWN_ERRORS]:
                print(f"bench_runs:     {line}")
            if len(errors) > SHOWN_ERRORS:
                print(f"bench_runs:     and {len(errors) - SHOWN_ERRORS} more errors")
        else:
            print(f"bench_runs: {name} ({words}): {verdict} [{detail}]")

    elapsed = time.monotonic() - started
    if not failed:
        same = f", {identical[0]} bench lines and {identical[1]} port cycles identical" if args.ref_tb else ""
        print(f"bench_runs: PASS: {len(names)} of {len(names)} runs passed{same} ({elapsed:.1f} s wall, "
              f"--jobs {args.jobs})")
        return
    print(f"bench_runs: FAIL: {len(failed)} of {len(names)} runs failed: {' '.join(failed)}")
    sys.exit(1)


if __name__ == "__main__":
    main()
