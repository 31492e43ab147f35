#!/usr/bin/env python3
"""Runs the bench with scripts/head_monitor.sv bound in, and reports where each case of the FIFO head is reached."""
import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from bench_runs import PASS_LINE, run_name, run_words, simulate, write_filelist
from gate_sim import ROOT, simulator_command
from port_compare import Failure

MONITOR = os.path.join(ROOT, "scripts", "head_monitor.sv")
MAX_JOBS = 4
CASES = ["stall_r_minus_1", "stall_r", "token_at_r", "backlog_drained", "load_with_accept", "load_with_waiting"]
CASE_TEXT = {
    "stall_r_minus_1": "FIFO stall of exactly R-1 cycles with nz_valid high",
    "stall_r": "FIFO stall of exactly R cycles with nz_valid high",
    "token_at_r": "pass-end token with the FIFO level at R",
    "backlog_drained": "backlog over R into the macros, refilled until the flag fell",
    "load_with_accept": "tile load with a chunk accepted in the cycle of a fill beat",
    "load_with_waiting": "tile load with chunks of the next pass waiting in the FIFO",
}
SUMMARY = re.compile(r"head R (\d+) cycles (\d+) slot_loads (\d+) captures (\d+) loads (\d+) peak_level (\d+) "
                     r"errors (\d+)$")
CASE_LINE = re.compile(r"case (\w+) count (\d+) first (-?\d+)$")
MONITOR_ERROR = re.compile(r".*head_monitor: (bench cycle .*)")


def fail(message):
    print(f"head_cases: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Summary and cases of one run, or raises Failure for a missing or partial report."""
    if not os.path.isfile(path):
        raise Failure(f"no report {path}")
    lines = [line.strip() for line in open(path) if line.strip()]
    if not lines or lines[-1] != "end":
        raise Failure(f"{path} does not end with its end line")
    summary = SUMMARY.match(lines[0])
    if not summary:
        raise Failure(f"{path}: cannot read '{lines[0]}'")
    keys = ("R", "cycles", "slot_loads", "captures", "loads", "peak_level", "errors")
    figures = dict(zip(keys, (int(value) for value in summary.groups())))
    cases = {}
    for line in lines[1:-1]:
        found = CASE_LINE.match(line)
        if not found:
            raise Failure(f"{path}: cannot read '{line}'")
        cases[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if sorted(cases) != sorted(CASES):
        raise Failure(f"{path} reports the cases {', '.join(sorted(cases))}, expected {', '.join(sorted(CASES))}")
    return figures, cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder of release 4.0 or a copy of it")
    parser.add_argument("--tb", required=True, help="testbench")
    parser.add_argument("--design", required=True, help="design.json whose bench.plusargs lists the runs")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2, help="value of the DIASPORE_LANES define")
    parser.add_argument("--work", required=True, help="folder for file lists, logs and reports")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at once, 1 to {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one simulation")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")

    command = simulator_command(fail)
    work = os.path.abspath(args.work)
    try:
        with open(args.design) as handle:
            plusargs = json.load(handle).get("bench", {}).get("plusargs") or []
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    if not plusargs:
        fail(f"{args.design} lists no bench.plusargs")
    try:
        filelist = write_filelist(os.path.join(work, "files.f"), os.path.abspath(args.rtl), os.path.abspath(args.tb),
                                  args.lanes)
    except Failure as error:
        fail(str(error))
    with open(filelist, "a") as handle:
        handle.write(MONITOR + "\n")

    runs = run_words(plusargs, None, False)
    names = [run_name(index, words) for index, words in enumerate(runs, 1)]
    print(f"head_cases: RTL {os.path.abspath(args.rtl)}, bench {os.path.abspath(args.tb)}, {len(runs)} runs of "
          f"{args.design}")

    cpus = sorted(os.sched_getaffinity(0))[:args.jobs]
    os.sched_setaffinity(0, cpus)
    started = time.monotonic()
    reports = {name: os.path.join(work, name, "head_cases.txt") for name in names}
    for report in reports.values():
        if os.path.exists(report):
            os.remove(report)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(simulate, command, filelist, f"{words} +head_cases={reports[name]}",
                                     os.path.join(work, name), ROOT, args.timeout)
                   for name, words in zip(names, runs)}
    results = {name: future.result() for name, future in futures.items()}

    # Each run must pass the bench, leave a whole report and raise no monitor error.
    failed = []
    head = set()
    reached = {case: [] for case in CASES}
    for name, words in zip(names, runs):
        verdict, _, _, seconds = results[name]
        problems = [] if verdict == PASS_LINE else [verdict]
        log = os.path.join(work, name, "sim.log")
        monitor_errors = []
        if os.path.isfile(log):
            monitor_errors = [found.group(1) for found in map(MONITOR_ERROR.match, open(log)) if found]
        try:
            figures, cases = read_report(reports[name])
        except Failure as error:
            problems.append(str(error))
            figures, cases = None, {}
        if figures:
            head.add(figures["R"])
            if figures["errors"]:
                problems.append(f"{figures['errors']} monitor errors")
            if figures["cycles"] == 0 or figures["captures"] == 0:
                problems.append(f"the monitor saw {figures['cycles']} cycles and {figures['captures']} captures")
        if monitor_errors and not any("monitor errors" in problem for problem in problems):
            problems.append(f"{len(monitor_errors)} monitor errors in the log")
        if problems:
            failed.append(name)
            print(f"head_cases: {name} ({words}): FAIL: {'; '.join(problems)}")
            for line in monitor_errors[:5]:
                print(f"head_cases:     {line.strip()}")
            continue
        counts = " ".join(f"{case} {cases[case][0]}" for case in CASES)
        print(f"head_cases: {name}: {verdict}, {figures['cycles']} cycles, {figures['slot_loads']} slot loads and "
              f"{figures['captures']} captures checked, peak level {figures['peak_level']}, {seconds:.1f} s; {counts}")
        for case in CASES:
            count, first = cases[case]
            if count:
                reached[case].append((name, count, first))

    if len(head) > 1:
        failed.append("R")
        print(f"head_cases: the runs report different R: {sorted(head)}")
    print(f"head_cases: R = {', '.join(str(value) for value in sorted(head)) or 'unknown'} (FIFO_HEAD of the package)")
    unreached = []
    for case in CASES:
        runs_reached = reached[case]
        if not runs_reached:
            unreached.append(case)
            print(f"head_cases: {case}: NOT REACHED ({CASE_TEXT[case]})")
            continue
        name, _, first = runs_reached[0]
        total = sum(count for _, count, _ in runs_reached)
        print(f"head_cases: {case}: first in {name} at bench cycle {first}, {total} times in "
              f"{len(runs_reached)} runs ({CASE_TEXT[case]})")

    elapsed = time.monotonic() - started
    if failed or unreached:
        parts = []
        if failed:
            parts.append(f"{len(failed)} runs failed: {' '.join(failed)}")
        if unreached:
            parts.append(f"not reached: {' '.join(unreached)}")
        fail(f"{'; '.join(parts)} ({elapsed:.1f} s wall)")
    print(f"head_cases: PASS: every case reached, {len(names)} of {len(names)} runs passed with no monitor error "
          f"({elapsed:.1f} s wall, --jobs {args.jobs})")


if __name__ == "__main__":
    main()
