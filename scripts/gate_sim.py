"""Shared steps of the gate-level simulations of the final netlist."""
import glob
import os
import re
import shlex
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = "platforms/asap7/verilog/stdcell"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL|SRAM)\b")


def simulator_command(fail):
    """The simulator command line from SIM_GATES, with its {filelist} and {top} fields."""
    command = os.environ.get("SIM_GATES", "").strip()
    if not command:
        fail("SIM_GATES is not set (the gate-level simulator command, from tools/tools.mk)")
    if "{filelist}" not in command or "{top}" not in command:
        fail("SIM_GATES must hold the fields {filelist} and {top}")
    return command


def kit_models(fail):
    """The kit's cell models, used in place."""
    flow_home = os.environ.get("FLOW_HOME", "")
    kit = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*.v")))
    if not flow_home or not kit:
        fail(f"no cell models under $FLOW_HOME/{KIT_MODELS}")
    return kit + [os.path.join(flow_home, KIT_MODELS, "empty.v")]


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def write_inputs(work, text, setup_lines, kit, models, bench):
    """Netlist copy, setup header and file list in the work folder; returns the file list."""
    os.makedirs(work, exist_ok=True)
    netlist_copy = os.path.join(work, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)
    setup = os.path.join(work, "setup.svh")
    with open(setup, "w") as handle:
        handle.write("".join(line + "\n" for line in setup_lines))
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        sources = [setup] + kit + [os.path.abspath(path) for path in models]
        sources += [netlist_copy, os.path.join(ROOT, bench)]
        handle.write("\n".join(sources) + "\n")
    return filelist


def run(command, filelist, top, work, timeout, fail):
    """Runs the simulation and keeps its log; returns the finished process and the log's path."""
    words = [word.replace("{filelist}", filelist).replace("{top}", top) for word in shlex.split(command)]
    log_path = os.path.join(work, "sim.log")
    try:
        process = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {timeout} s")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    with open(log_path, "w") as handle:
        handle.write(process.stdout)
    return process, log_path
