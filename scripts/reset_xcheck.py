#!/usr/bin/env python3
"""Reset a netlist from all X and look for unknown control outputs, in four states."""
import argparse
import glob
import os
import re
import sys

from gate_sim import ROOT, VT_SUFFIX, defined_modules, kit_models, run, simulator_command, write_inputs

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"reset_xcheck: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/pd/final/diaspore_spmm.v")
    parser.add_argument("--top", default="diaspore_spmm")
    parser.add_argument("--models", nargs="*", default=None, help="macro models (default: sim/*.v)")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.chdir(ROOT)
    command = simulator_command(fail)
    kit = kit_models(fail)
    if not os.path.isfile(args.netlist):
        fail(f"missing {args.netlist}")

    # Netlist with every Vt flavour on the kit's RVT models, which have the same function
    with open(args.netlist) as handle:
        text = VT_SUFFIX.sub("_ASAP7_75t_R", handle.read())
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    models = args.models if args.models is not None else sorted(glob.glob("sim/*.v"))
    defined = set(modules) | defined_modules(kit + models)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    missing = sorted(set(CELL.findall(text)) - defined - keywords)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")

    # Simulation inputs
    work = os.path.abspath(args.work)
    filelist = write_inputs(work, text, [f"`define RESET_TOP {args.top}"], kit, models, "scripts/reset_xcheck_tb.sv")

    # Run
    print(f"reset_xcheck: {args.netlist}")
    process, log_path = run(command, filelist, "reset_xcheck_tb", work, args.timeout, fail)
    for line in process.stdout.splitlines():
        if re.match(r"^\s*[\d.]+ ns: |^\d+ samples", line):
            print(line.strip())

    if process.returncode != 0 or "RESET XCHECK PASS" not in process.stdout or "RESET XCHECK FAIL" in process.stdout:
        fail(f"simulator exit {process.returncode}, see {log_path}")
    print("reset_xcheck: PASS")


if __name__ == "__main__":
    main()
