#!/usr/bin/env python3
"""Runs tb_macro_gating on the macro wrappers of an RTL folder and the project's macro models."""
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_sim import ROOT, simulator_command  # noqa: E402

PASS_LINE = "MACRO_GATING PASS"


def fail(message):
    print(f"macro_gating: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="RTL folder with diaspore_pkg.sv, clock_gate.sv and the wrappers")
    parser.add_argument("--wrappers", help="folder whose fifo_ram.sv and x_ram.sv replace those of --rtl")
    parser.add_argument("--models", required=True, help="folder of the macro models")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    wrappers = args.wrappers or args.rtl
    sources = [os.path.join(args.rtl, "diaspore_pkg.sv"), os.path.join(args.rtl, "clock_gate.sv"),
               os.path.join(wrappers, "fifo_ram.sv"), os.path.join(wrappers, "x_ram.sv"),
               os.path.join(ROOT, "tests", "unit", "ICGx1_ASAP7_75t_R.sv")]
    sources += [os.path.join(args.models, name) for name in
                ("fakeregfile_128x64.v", "fakeram_256x64.v", "fakeram7_256x32.v")]
    sources.append(os.path.join(ROOT, "tests", "unit", "tb_macro_gating.sv"))
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    command = simulator_command(fail).format(filelist=filelist, top="tb_macro_gating")
    log = os.path.join(args.work, "sim.log")
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not end in {args.timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("ERROR", "MACRO_GATING")):
            print(f"macro_gating: {line}")
    if result.returncode != 0:
        fail(f"simulator exit {result.returncode} ({log})")
    if PASS_LINE not in result.stdout.splitlines():
        fail(f"no '{PASS_LINE}' line ({log})")
    print(f"macro_gating: PASS ({log})")


if __name__ == "__main__":
    main()
