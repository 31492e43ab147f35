#!/usr/bin/env python3
"""Level of the nonzero FIFO and the enables of the SRAM macros at every core_clk edge, over the bench runs."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

from gate_sim import ROOT, simulator_command
from port_compare import MACRO_MODELS, PASS_LINE, Failure, kit_cells, run_names

TRACE_MODULE = os.path.join(ROOT, "scripts", "fifo_level_trace.sv")
MAX_JOBS = 4
WINDOW_FIGURES = ("stream_start_ns", "stream_end_ns")
HEADER = "time_ps bench_cycle level fifo_wen fifo_ren x_ce nz_accept fill_accept res_valid axi core_rst_n cfg_rst_n"
BIT = "[01xXzZ]"
LINE = re.compile(rf"(\d+) (\d+) (\d+|[xXzZ]) ({BIT}{{3}}) ({BIT}{{3}}) ({BIT}{{4}}) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({BIT})$")
FIFO_MACROS = ["g_word[2]", "g_word[1]", "g_word[0]"]
X_MACROS = ["g_copy[3]", "g_copy[2]", "g_copy[1]", "g_copy[0]"]


def fail(message):
    print(f"fifo_level_trace: FAIL: {message}")
    sys.exit(1)


def write_filelist(rtl, bench, lanes, work):
    package = os.path.join(rtl, "diaspore_pkg.sv")
    if not os.path.isfile(package):
        raise Failure(f"{rtl} has no diaspore_pkg.sv")
    sources = [package] + sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                                 if name.endswith((".sv", ".v")) and name != "diaspore_pkg.sv")
    macros = [os.path.join(ROOT, path) for path in MACRO_MODELS]
    for path in macros:
        if not os.path.isfile(path):
            raise Failure(f"missing macro model {path}")
    lines = [f"+define+DIASPORE_LANES={lanes}"] + sources + macros + kit_cells(sources) + [bench, TRACE_MODULE]
    os.makedirs(work, exist_ok=True)
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return filelist


def simulate(command, filelist, top, words, folder, timeout):
    """One bench run with the trace; returns (problem or None, printed lines, seconds)."""
    os.makedirs(folder, exist_ok=True)
    trace = os.path.join(folder, "fifo.trace")
    log = os.path.join(folder, "sim.log")
    for stale in (trace, log):
        if os.path.exists(stale):
            os.remove(stale)
    argv = [word.replace("{filelist}", filelist).replace("{top}", top) for word in shlex.split(command)]
    argv += shlex.split(words) + [f"+fifo_trace={trace}"]
    start = time.monotonic()
    try:
        process = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                 timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"simulation ran past {timeout} s", [], time.monotonic() - start
    except OSError as error:
        return f"simulator did not start: {error}", [], time.monotonic() - start
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(process.stdout)
    lines = [line.strip() for line in process.stdout.splitlines()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if process.returncode != 0:
        return f"simulator exit {process.returncode} ({log})", lines, seconds
    if verdicts != [PASS_LINE]:
        found = verdicts[-1] if verdicts else "no verdict"
        return f"bench did not pass: {found} ({log})", lines, seconds
    return None, lines, seconds


def figures(lines):
    found = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def period_of(lines):
    for line in lines:
        match = re.search(r"core clock (\d+(?:\.\d+)?) ns", line)
        if match:
            return float(match.group(1))
    return None


# Traces
class Tally:
    """Edges of one stretch of a run: level counts and cycles with each macro enable high."""

    def __init__(self):
        self.edges = 0
        self.levels = Counter()
        self.unknown = 0
        self.fifo_write = [0] * 3
        self.fifo_read = [0] * 3
        self.x_enable = [0] * 4
        self.accepts = 0

    def add(self, edge):
        self.edges += 1
        if edge["level"] is None:
            self.unknown += 1
        else:
            self.levels[edge["level"]] += 1
        for counts, bits in ((self.fifo_write, edge["fifo_wen"]), (self.fifo_read, edge["fifo_ren"]),
                             (self.x_enable, edge["x_ce"])):
            for index, bit in enumerate(bits):
                counts[index] += bit == "1"
        self.accepts += edge["nz_accept"] == "1"

    @property
    def peak(self):
        return max(self.levels) if self.levels else None

    def summary(self):
        return {"edges": self.edges, "peak": self.peak, "levels": {str(level): count for level, count in sorted(self.levels.items())},
                "unknown_level": self.unknown, "nz_accepts": self.accepts,
                "fifo_write_enable": dict(zip(FIFO_MACROS, self.fifo_write)),
                "fifo_read_enable": dict(zip(FIFO_MACROS, self.fifo_read)),
                "x_enable": dict(zip(X_MACROS, self.x_enable))}


def quiet(edge):
    """Nothing moves at the ports or the macros, the FIFO is empty and both resets are released."""
    return (edge["level"] == 0 and edge["fifo_wen"] == "000" and edge["fifo_ren"] == "000" and edge["x_ce"] == "0000"
            and edge["nz_accept"] == "0" and edge["fill_accept"] == "0" and edge["res_valid"] == "0" and edge["axi"] == "0"
            and edge["core_rst_n"] == "1" and edge["cfg_rst_n"] == "1")


def read_trace(path, window):
    """Tallies of the whole run and of the window (bench cycles, from inclusive, to exclusive), stream and idle bounds."""
    if not os.path.isfile(path):
        raise Failure(f"trace missing ({path})")
    whole, inside = Tally(), Tally()
    accepts = []
    longest = (0, None, None)
    run_start = None
    last_time = None
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != HEADER:
            raise Failure(f"trace header '{first}' is not '{HEADER}' ({path})")
        for number, line in enumerate(handle, 2):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"trace line {number} cannot be read: {line.strip()[:80]} ({path})")
            values = match.groups()
            level = values[2]
            edge = {"time_ps": int(values[0]), "cycle": int(values[1]), "level": int(level) if level.isdigit() else None,
                    "fifo_wen": values[3], "fifo_ren": values[4], "x_ce": values[5], "nz_accept": values[6],
                    "fill_accept": values[7], "res_valid": values[8], "axi": values[9], "core_rst_n": values[10],
                    "cfg_rst_n": values[11]}
            whole.add(edge)
            if window and window[0] <= edge["cycle"] < window[1]:
                inside.add(edge)
            if edge["nz_accept"] == "1":
                accepts.append(edge["time_ps"])
            if quiet(edge):
                run_start = edge["time_ps"] if run_start is None else run_start
                if edge["time_ps"] - run_start >= longest[0]:
                    longest = (edge["time_ps"] - run_start, run_start, edge["time_ps"])
            else:
                run_start = None
            last_time = edge["time_ps"]
    if whole.edges == 0:
        raise Failure(f"trace holds no edge ({path})")
    stream = (accepts[0], accepts[-1]) if accepts else None
    idle = (longest[1], longest[2]) if longest[1] is not None else None
    return whole, inside, stream, idle, last_time


# Report
def distribution(levels, width=8):
    """Cycles at each level, eight levels to a line."""
    pairs = [f"{level}: {count}" for level, count in sorted(levels.items())]
    return [", ".join(pairs[start:start + width]) for start in range(0, len(pairs), width)] or ["none"]


def ns(picoseconds):
    return f"{picoseconds / 1000:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--tb", required=True, help="testbench")
    parser.add_argument("--design", required=True, help="design.json whose bench.plusargs lists the runs")
    parser.add_argument("--window-run", default="+test=workload +case=workload",
                        help="the run whose FIGURE stream_start_ns and stream_end_ns lines give the window")
    parser.add_argument("--work", required=True, help="folder for file lists, logs, traces and the report")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"simulations at once, 1 to {MAX_JOBS}")
    parser.add_argument("--lanes", type=int, default=2, help="value of the DIASPORE_LANES define")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must be 1 to {MAX_JOBS}")

    command = simulator_command(fail)
    rtl = os.path.abspath(args.rtl)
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
    if args.window_run not in plusargs:
        fail(f"the window run '{args.window_run}' is not among the bench runs of {args.design}")
    if not os.path.isdir(rtl):
        fail(f"missing RTL folder {rtl}")
    if not os.path.isfile(bench):
        fail(f"missing testbench {bench}")
    try:
        filelist = write_filelist(rtl, bench, args.lanes, work)
    except Failure as error:
        fail(str(error))

    # The simulator starts build threads on every CPU it may use, so the runs
    # are held to as many CPUs as there are jobs.
    os.sched_setaffinity(0, sorted(os.sched_getaffinity(0))[:args.jobs])

    names = run_names(plusargs)
    problems = {name: [] for name in names}
    for name, words in zip(names, plusargs):
        case = re.search(r"\+case=(\S+)", words)
        if case and not os.path.isdir(os.path.join(ROOT, "tests", "cases", case.group(1))):
            problems[name].append(f"no case folder tests/cases/{case.group(1)}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(simulate, command, filelist, bench_top, words, os.path.join(work, name), args.timeout)
                   for name, words in zip(names, plusargs) if not problems[name]}
    results = {}
    for name, future in futures.items():
        problem, lines, seconds = future.result()
        if problem:
            problems[name].append(problem)
        results[name] = (lines, seconds)

    # the window, in the bench's cycles
    window_name = names[plusargs.index(args.window_run)]
    window = None
    period = None
    if not problems[window_name]:
        lines = results[window_name][0]
        found = figures(lines)
        period = period_of(lines)
        missing = [figure for figure in WINDOW_FIGURES if figure not in found]
        if missing:
            problems[window_name].append(f"printed no FIGURE {' or '.join(missing)}")
        elif period is None:
            problems[window_name].append("printed no core clock period")
        elif found[WINDOW_FIGURES[1]] <= found[WINDOW_FIGURES[0]]:
            problems[window_name].append(f"its window {found[WINDOW_FIGURES[0]]} to {found[WINDOW_FIGURES[1]]} ns is empty")
        else:
            window = tuple(round(found[figure] / period) for figure in WINDOW_FIGURES)

    tallies = {}
    for name in names:
        if problems[name]:
            continue
        try:
            tallies[name] = read_trace(os.path.join(work, name, "fifo.trace"), window if name == window_name else None)
        except Failure as error:
            problems[name].append(str(error))
    if window and window_name in tallies and tallies[window_name][1].edges != window[1] - window[0]:
        problems[window_name].append(f"the window holds {tallies[window_name][1].edges} edges, "
                                     f"not the {window[1] - window[0]} of bench cycles {window[0]} to {window[1]}")

    report = [f"FIFO level (u_nz_fifo.level, write_ptr_q - read_ptr_q) at each core_clk edge",
              f"RTL {rtl}", f"bench {bench}", ""]
    summary = {"rtl": rtl, "bench": bench, "runs": {}}
    if window_name in tallies and not problems[window_name]:
        inside = tallies[window_name][1]
        report += [f"Window of {window_name} ({args.window_run}): bench cycles {window[0]} to {window[1]} "
                   f"({window[0] * period:g} to {window[1] * period:g} ns in the bench's count), {inside.edges} edges",
                   f"  peak level {inside.peak}, edges with an unknown level {inside.unknown}",
                   "  cycles at each level:"]
        report += [f"    {text}" for text in distribution(inside.levels)]
        report += ["  cycles with the macro enable high:"]
        for label, macros, counts in (("FIFO write", FIFO_MACROS, inside.fifo_write), ("FIFO read", FIFO_MACROS, inside.fifo_read),
                                      ("x tile", X_MACROS, inside.x_enable)):
            report.append(f"    {label:10} " + ", ".join(f"{macro} {count}" for macro, count in zip(macros, counts))
                          + f" (of {inside.edges})")
        report.append("")
        summary["window"] = {"run": window_name, "bench_cycles": list(window), "period_ns": period} | inside.summary()

    report += ["Whole runs"]
    for name, words in zip(names, plusargs):
        if name not in tallies or problems[name]:
            continue
        whole, _, stream, idle, last_time = tallies[name]
        report.append(f"  {name} ({words}): {whole.edges} edges to {ns(last_time)} ns, peak level {whole.peak}, "
                      f"{whole.unknown} edges with an unknown level")
        report += [f"    {text}" for text in distribution(whole.levels)]
        stream_text = (f"{whole.accepts} chunks accepted at edges {ns(stream[0])} to {ns(stream[1])} ns" if stream
                       else "no chunk accepted")
        idle_text = (f"longest quiet stretch at edges {ns(idle[0])} to {ns(idle[1])} ns ({(idle[1] - idle[0]) // 1000 + 1} edges)"
                     if idle else "no quiet edge")
        report.append(f"    {stream_text}; {idle_text}")
        summary["runs"][name] = {"plusargs": words, "seconds": round(results[name][1], 1),
                                 "stream_edges_ns": [stream[0] / 1000, stream[1] / 1000] if stream else None,
                                 "idle_edges_ns": [idle[0] / 1000, idle[1] / 1000] if idle else None} | whole.summary()
    report.append("")
    report.append("Edge times are simulation times of the rising edges. Quiet edges have the FIFO empty, no macro "
                  "enable, no transfer or AXI valid at the ports and both resets released.")

    failed = [name for name in names if problems[name]]
    for name in failed:
        report.append(f"FAIL {name} ({plusargs[names.index(name)]}): {'; '.join(problems[name])}")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("\n".join(report))
    if failed:
        print(f"fifo_level_trace: FAIL: {len(failed)} of {len(names)} runs failed or gave no trace")
        sys.exit(1)
    print(f"fifo_level_trace: PASS: {len(names)} runs traced, report in {os.path.join(work, 'report.txt')}")


if __name__ == "__main__":
    main()
