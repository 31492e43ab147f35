#!/usr/bin/env python3
"""Runs the bench over each hand-made mutant of tests/unit/head_mutants.tsv and judges it against its verdict."""
import argparse
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
BENCH_RUNS = os.path.join(SCRIPTS, "bench_runs.py")
VERDICTS = ("killed", "equivalent")
# Sign-off draws its mutants from the RTL without assertions, so the bench alone must catch them.
ASSERTION = re.compile(r"^\s*assert property\b.*$", re.M)


def fail(message):
    print(f"head_mutants: FAIL: {message}")
    sys.exit(1)


def read_list(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} columns, expected 6")
        name, source, expected, old, new, reason = fields
        if expected not in VERDICTS:
            fail(f"{path}:{number}: verdict '{expected}', expected one of {', '.join(VERDICTS)}")
        if expected == "equivalent" and not reason:
            fail(f"{path}:{number}: equivalent mutant {name} without a reason")
        mutants.append((name, source, expected, old, new))
    if not mutants:
        fail(f"{path} lists no mutant")
    return mutants


def mutated_copy(rtl, folder, source, old, new):
    """Copy of the RTL without assertions, with old replaced by new in source (None for the plain copy)."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder)
    for name in os.listdir(folder):
        path = os.path.join(folder, name)
        text = open(path).read()
        open(path, "w").write(ASSERTION.sub("", text))
    if source is None:
        return
    path = os.path.join(folder, source)
    if not os.path.isfile(path):
        fail(f"{rtl} has no {source}")
    text = open(path).read()
    if text.count(old) != 1:
        fail(f"'{old}' occurs {text.count(old)} times in {source}, expected once")
    open(path, "w").write(text.replace(old, new))


def bench(folder, args, work):
    """Returns (passed, first failing run and message) from bench_runs.py, or stops on a run that did not build."""
    command = [sys.executable, BENCH_RUNS, "--rtl", folder, "--tb", args.tb, "--design", args.design, "--lanes", "2",
               "--jobs", str(args.jobs), "--work", work]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if not lines or not re.match(r"bench_runs: (PASS|FAIL): ", lines[-1]):
        fail(f"no verdict from bench_runs.py for {folder}: {(lines or [result.stderr.strip()])[-1]}")
    if lines[-1].startswith("bench_runs: PASS"):
        return True, ""
    if any("no line of the bench" in line for line in lines):
        fail(f"a run of {folder} did not start the bench (see {work})")
    runs = [line for line in lines if re.match(r"bench_runs: \d+_\S+ \(.*\): FAIL: ", line)]
    details = [line[len("bench_runs:"):].strip() for line in lines if line.startswith("bench_runs:     ")]
    first = runs[0].split(" ")[1] if runs else "?"
    message = details[0] if details else lines[-1]
    return False, f"{len(runs)} runs failed, first {first}: {message}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder of release 4.0")
    parser.add_argument("--tb", required=True, help="testbench")
    parser.add_argument("--design", required=True, help="design.json whose bench.plusargs lists the runs")
    parser.add_argument("--list", required=True, help="mutant list (tests/unit/head_mutants.tsv)")
    parser.add_argument("--work", required=True, help="folder for the mutated copies and their runs")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, 1 to 4")
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    args.tb = os.path.abspath(args.tb)
    args.design = os.path.abspath(args.design)
    work = os.path.abspath(args.work)
    mutants = read_list(args.list)

    # with no mutant on, every run must pass
    plain = os.path.join(work, "plain", "rtl")
    mutated_copy(args.rtl, plain, None, None, None)
    passed, detail = bench(plain, args, os.path.join(work, "plain", "runs"))
    if not passed:
        fail(f"the bench fails on the RTL without a mutant: {detail}")
    print("head_mutants: no mutant: every run passes")

    wrong = []
    for name, source, expected, old, new in mutants:
        folder = os.path.join(work, name, "rtl")
        mutated_copy(args.rtl, folder, source, old, new)
        passed, detail = bench(folder, args, os.path.join(work, name, "runs"))
        verdict = "survived" if passed else "killed"
        agrees = verdict == "killed" if expected == "killed" else verdict == "survived"
        if not agrees:
            wrong.append(name)
        note = "" if agrees else f" (listed as {expected})"
        print(f"head_mutants: {name} ({source}): {verdict}{note}{'; ' + detail if detail else ''}")

    killed = sum(1 for _, _, expected, _, _ in mutants if expected == "killed")
    if wrong:
        fail(f"{len(wrong)} of {len(mutants)} mutants went against the list: {' '.join(wrong)}")
    print(f"head_mutants: PASS: {killed} mutants killed and {len(mutants) - killed} listed as equivalent survived, "
          f"as listed")


if __name__ == "__main__":
    main()
