#!/usr/bin/env python3
# ============================================================================
# run_fourstate.py : four-state reset simulation in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "fourstate_tb.sv"
BUILD = PROJECT_ROOT / "build" / "fourstate"
COMPILE_SECONDS = 900
RUN_SECONDS = 900
ICARUS_RELEASE = 13

# A flop output without delay races a clock that passes through tree buffers
# in a netlist, and the capturing flop can then take the new value. The
# run-time copy of the cell models gives every flop output 100 ps.
FLOP_OUTPUTS = re.compile(r"buf \((Q|Q_N), (int_fwire_IQN?)\);")
Q_DELAY = "buf #(0.1) (\\1, \\2);"

# The self-test removes the reset of out_last, which nothing else loads
# until a packet starts.
BROKEN_FILE = "rtl/result_output.sv"
BROKEN_LINE = re.compile(r"^[ \t]*out_last[ \t]*<=[ \t]*1'b0;[ \t]*\n", re.MULTILINE)
BROKEN_SIGNAL = "out_last"


class RunError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------------

def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RunError("PDK_ROOT is not set, so the kit models can't be found")
    reference = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    models = {
        "cells": reference / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "primitives": reference / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": reference / "sg13g2_sram" / "verilog",
    }
    for path in models.values():
        if not path.exists():
            raise RunError(f"missing kit model {path}")
    return models


def design():
    path = PROJECT_ROOT / "design.json"
    try:
        description = json.loads(path.read_text())
        files = [PROJECT_ROOT / name for name in description["files"]]
        macros = list(description["macros"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"{path} can't be read: {error}")
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise RunError("missing RTL files: " + ", ".join(missing))
    return files, macros


def sram_models(models, macros):
    files = [models["sram"] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [models["sram"] / f"{macro}.v" for macro in macros]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise RunError("missing SRAM models: " + ", ".join(missing))
    return files


def delayed_cells(models, folder):
    text, count = FLOP_OUTPUTS.subn(Q_DELAY, models["cells"].read_text())
    if count == 0:
        raise RunError(f"no flop output found in {models['cells']}")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "sg13g2_stdcell_q_delay.v"
    path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def icarus():
    """iverilog and the vvp beside it. Release 12 rejects the $error calls in
    the RTL and leaves the delayed pins of the cell models undriven."""
    compiler = shutil.which("iverilog")
    if not compiler:
        raise RunError("iverilog is not installed")
    runtime = Path(compiler).resolve().parent / "vvp"
    if not runtime.is_file():
        raise RunError(f"no vvp beside {compiler}")
    try:
        banner = subprocess.run([compiler, "-V"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=60).stdout
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RunError(f"{compiler} -V failed: {error}")
    match = re.search(r"Icarus Verilog version (\d+)", banner)
    if not match or int(match.group(1)) < ICARUS_RELEASE:
        raise RunError(f"{compiler} is not Icarus Verilog {ICARUS_RELEASE} or later")
    return compiler, str(runtime)


def run(command, seconds, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
    except FileNotFoundError:
        raise RunError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise RunError(f"{command[0]} took more than {seconds} s")
    log.write_text(result.stdout)
    return result


def simulate(name, sources, libraries):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "fourstate.vvp"
    compiler, runtime = icarus()

    # FUNCTIONAL selects the SRAM models without timing checks
    command = [compiler, "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(binary)]
    for library in libraries:
        command += ["-l", str(library)]
    command += [str(source) for source in sources]
    compiled = run(command, COMPILE_SECONDS, folder / "compile.log")
    if compiled.returncode != 0:
        messages = [line for line in compiled.stdout.splitlines() if "ifnone" not in line]
        print("\n".join(messages[-40:]))
        raise RunError(f"iverilog failed, see {folder / 'compile.log'}")

    simulated = run([runtime, "-n", str(binary)], RUN_SECONDS, folder / "simulation.log")
    lines = [line for line in simulated.stdout.splitlines() if line.startswith("FOURSTATE")]
    for line in lines:
        print(line)
    if simulated.returncode != 0:
        raise RunError(f"vvp stopped with status {simulated.returncode}, see {folder / 'simulation.log'}")
    summary = [line for line in lines if line.startswith("FOURSTATE clk edges")]
    if not summary or not lines or lines[-1] not in ("FOURSTATE PASS", "FOURSTATE FAIL"):
        raise RunError(f"the bench gave no verdict, see {folder / 'simulation.log'}")
    passed = lines[-1] == "FOURSTATE PASS" and not any(line.startswith("FOURSTATE FAIL") for line in lines)
    return passed, lines


def rtl_sources(models, files, macros):
    sources = [BENCH] + files + sram_models(models, macros) + [models["primitives"]]
    return sources, [models["cells"]]


def netlist_sources(models, netlist, macros):
    if not netlist.is_file():
        raise RunError(f"no netlist at {netlist}")
    cells = delayed_cells(models, BUILD / "cells")
    sources = [BENCH, netlist] + sram_models(models, macros) + [models["primitives"]]
    return sources, [cells]


def self_test(models, files, macros):
    copy = BUILD / "broken_rtl"
    if copy.exists():
        shutil.rmtree(copy)
    broken = []
    changed = 0
    for path in files:
        target = copy / path.relative_to(PROJECT_ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        text = path.read_text()
        if path == PROJECT_ROOT / BROKEN_FILE:
            text, changed = BROKEN_LINE.subn("", text)
        target.write_text(text)
        broken.append(target)
    if changed != 1:
        raise RunError(f"the reset of {BROKEN_SIGNAL} was found {changed} times in {BROKEN_FILE}, "
                       "so the broken copy can't be made")
    print(f"fourstate self-test: {BROKEN_FILE} without the reset of {BROKEN_SIGNAL}, in {copy}")

    sources, libraries = rtl_sources(models, broken, macros)
    passed, lines = simulate("broken_rtl", sources, libraries)
    caught = any(line.startswith("FOURSTATE FAIL") and f"{BROKEN_SIGNAL} is" in line for line in lines)
    if passed or not caught:
        raise RunError(f"the bench did not report an unknown {BROKEN_SIGNAL} in the broken copy")
    print("fourstate self-test: passed, the broken copy was rejected")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of aberration_corrector.")
    parser.add_argument("netlist", nargs="?", type=Path, help="gate-level netlist; the RTL when left out")
    parser.add_argument("--self-test", action="store_true",
                        help="run on an RTL copy with one reset removed, which must fail")
    arguments = parser.parse_args()

    try:
        models = kit_models()
        files, macros = design()
        if arguments.self_test:
            self_test(models, files, macros)
            return 0
        if arguments.netlist:
            sources, libraries = netlist_sources(models, arguments.netlist.resolve(), macros)
            name, subject = "netlist", str(arguments.netlist)
        else:
            sources, libraries = rtl_sources(models, files, macros)
            name, subject = "rtl", "RTL"
        passed, lines = simulate(name, sources, libraries)
    except RunError as error:
        print(f"fourstate: FAIL {error}")
        return 1

    print(f"fourstate: {subject}: {'passed' if passed else 'failed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
