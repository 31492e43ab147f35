#!/usr/bin/env python3
"""Reset a netlist from all X and look for unknown control outputs, in four states."""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = "platforms/asap7/verilog/stdcell"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|SRAM)\b")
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
    command = os.environ.get("SIM_GATES", "").strip()
    if not command:
        fail("SIM_GATES is not set (the gate-level simulator command, from tools/tools.mk)")
    if "{filelist}" not in command or "{top}" not in command:
        fail("SIM_GATES must hold the fields {filelist} and {top}")
    flow_home = os.environ.get("FLOW_HOME", "")
    kit = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*.v")))
    if not flow_home or not kit:
        fail(f"no cell models under $FLOW_HOME/{KIT_MODELS}")
    kit.append(os.path.join(flow_home, KIT_MODELS, "empty.v"))
    if not os.path.isfile(args.netlist):
        fail(f"missing {args.netlist}")

    # Netlist with every Vt flavour on the kit's RVT models, which have the same function
    with open(args.netlist) as handle:
        text = VT_SUFFIX.sub("_ASAP7_75t_R", handle.read())
    modules = set(re.findall(r"\bmodule\s+(\w+)", text))
    if args.top not in modules:
        fail(f"{args.netlist} has no module {args.top}")
    models = args.models if args.models is not None else sorted(glob.glob("sim/*.v"))
    defined = set(modules)
    for path in kit + models:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    missing = sorted(set(CELL.findall(text)) - defined - keywords)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")

    # Simulation inputs
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    netlist_copy = os.path.join(work, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    setup = os.path.join(work, "setup.svh")
    with open(setup, "w") as handle:
        handle.write(f"`define RESET_TOP {args.top}\n")
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        sources = [setup] + kit + [os.path.abspath(path) for path in models]
        sources += [netlist_copy, os.path.join(ROOT, "scripts/reset_xcheck_tb.sv")]
        handle.write("\n".join(sources) + "\n")

    # Run
    words = [word.replace("{filelist}", filelist).replace("{top}", "reset_xcheck_tb")
             for word in shlex.split(command)]
    log_path = os.path.join(work, "sim.log")
    print(f"reset_xcheck: {args.netlist}")
    try:
        run = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    with open(log_path, "w") as handle:
        handle.write(run.stdout)
    for line in run.stdout.splitlines():
        if re.match(r"^\s*[\d.]+ ns: |^\d+ samples", line):
            print(line.strip())

    if run.returncode != 0 or "RESET XCHECK PASS" not in run.stdout or "RESET XCHECK FAIL" in run.stdout:
        fail(f"simulator exit {run.returncode}, see {log_path}")
    print("reset_xcheck: PASS")


if __name__ == "__main__":
    main()
