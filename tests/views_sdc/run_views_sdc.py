#!/usr/bin/env python3
# ============================================================================
# run_views_sdc.py : hand-off SDC in plain OpenSTA, and its bad inputs
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "aberration_corrector"
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
SCRIPT = Path(__file__).resolve().parent / "read_views_sdc.tcl"
STA_SECONDS = 900

# The SDC of each mode and corner ties every port budget to the register
# that at_mean_arrival chose at that corner, as the views session and the
# sign-off do, so the slack must agree to the last digit at every corner.
# (With one SDC for all corners, tied to the typ choice, a port path moved
# by the offset of that register from the corner's mean arrival: 25.7 ps at
# fast with Liberty 0.1.4 in run signoff_1p1.)
TOLERANCE_NS = {"slow": 0.001, "typ": 0.001, "fast": 0.001}

VIEWS_LINE = re.compile(r"^VIEWS timing (\w+) (\w+) setup (\S+) hold (\S+) ")
SLACK_LINE = re.compile(r"^SDC slack setup (\S+) hold (\S+)$")
UNCONSTRAINED_LINE = re.compile(r"^SDC unconstrained (\d+)$")
TOOL_MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR) ")


class SdcMiss(Exception):
    pass


# ----------------------------------------------------------------------------
# Views session and OpenSTA session
# ----------------------------------------------------------------------------

def views_slack(name, log_folder, mode, corner):
    log = log_folder / f"timing_{mode}_{corner}.log"
    if not log.is_file():
        raise SdcMiss(f"{name}: views log {log} is missing")
    for line in log.read_text().splitlines():
        found = VIEWS_LINE.match(line)
        if found and found.group(1, 2) == (mode, corner):
            return float(found.group(3)), float(found.group(4))
    raise SdcMiss(f"{name}: {log} has no VIEWS slack line for {mode} {corner}")


def read_sdc(name, netlist, spef, sdc, corner, work, threads):
    """One session of sta; returns (unconstrained, setup, hold) or raises SdcMiss."""
    for path in (netlist, spef, sdc):
        if not path.is_file():
            raise SdcMiss(f"{name}: {path} is missing")

    log = work / f"{name}.log"
    environment = dict(os.environ, SDC_CORNER=corner, SDC_NETLIST=str(netlist), SDC_SPEF=str(spef),
                       SDC_FILE=str(sdc), SDC_REPORT=str(work / f"{name}_unconstrained.rpt"))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)],
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=STA_SECONDS)
    except subprocess.TimeoutExpired:
        raise SdcMiss(f"{name}: sta did not end within {STA_SECONDS} s")
    except OSError as error:
        raise SdcMiss(f"{name}: sta can't be started ({error})")
    log.write_text(result.stdout)

    lines = result.stdout.splitlines()
    messages = [line for line in lines if TOOL_MESSAGE.search(line)]
    if messages:
        raise SdcMiss(f"{name}: sta reports '{messages[0]}' ({len(messages)} messages), see {log}")
    if result.returncode != 0 or "SDC done" not in lines:
        raise SdcMiss(f"{name}: sta stopped with status {result.returncode}, see {log}")

    unconstrained = slack = None
    for line in lines:
        found = UNCONSTRAINED_LINE.match(line)
        if found:
            unconstrained = int(found.group(1))
        found = SLACK_LINE.match(line)
        if found:
            slack = float(found.group(1)), float(found.group(2))
    if unconstrained is None or slack is None:
        raise SdcMiss(f"{name}: no slack or unconstrained count in {log}")
    return unconstrained, *slack


def check(name, views, log_folder, mode, corner, work, threads, sdc=None, spef=None):
    """Raises SdcMiss unless the SDC reads clean and gives the views session's slack."""
    netlist = views / f"{DESIGN}.v"
    spef = spef or views / f"{DESIGN}_{corner}.spef"
    sdc = sdc or views / f"{DESIGN}_{mode}_{corner}.sdc"
    expected_setup, expected_hold = views_slack(name, log_folder, mode, corner)
    unconstrained, setup, hold = read_sdc(name, netlist, spef, sdc, corner, work, threads)

    if unconstrained:
        raise SdcMiss(f"{name}: {unconstrained} unconstrained endpoints, see {work / name}_unconstrained.rpt")
    for kind, measured, expected in (("setup", setup, expected_setup), ("hold", hold, expected_hold)):
        if abs(measured - expected) > TOLERANCE_NS[corner]:
            raise SdcMiss(f"{name}: worst {kind} slack {measured:+.4f} ns, views session {expected:+.4f} ns, "
                          f"more than {TOLERANCE_NS[corner]} ns apart")
    return f"setup {setup:+.4f} ns (views {expected_setup:+.4f}), hold {hold:+.4f} ns (views {expected_hold:+.4f})"


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def without_clock(source, target, clock):
    """Copy of an SDC with one clock and every line that names it removed."""
    names_clock = re.compile(rf"get_clocks \{{{clock}\}}|-name {clock} |^set_clock_uncertainty .* {clock}$")
    kept = [line for line in source.read_text().splitlines() if not names_clock.search(line)]
    target.write_text("\n".join(kept) + "\n")


def with_renamed_pin(source, target):
    """Copy of an SDC whose first reference pin names no pin of the netlist."""
    text = source.read_text()
    renamed = re.sub(r"(-reference_pin \[get_pins \{[^}]*)/CLK\}", r"\1/CLK_MISSING}", text, count=1)
    target.write_text(renamed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read each hand-off SDC in plain OpenSTA.")
    parser.add_argument("views", type=Path, help="folder of the hand-off views")
    parser.add_argument("log", type=Path, help="folder of the views session logs")
    parser.add_argument("work", type=Path)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for name in ("FLOW_VARS", "FLOW_HOME"):
        if not os.environ.get(name):
            print(f"FAIL {name} is not set")
            return 1
    arguments.work.mkdir(parents=True, exist_ok=True)
    misses = 0

    # hand-off SDC, every mode and corner
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            try:
                print(f"PASS {name}: {check(name, arguments.views, arguments.log, mode, corner, arguments.work, arguments.threads)}")
            except SdcMiss as miss:
                print(f"FAIL {miss}")
                misses += 1
            sys.stdout.flush()

    # bad inputs, each of which must be rejected with its cause
    no_clock = arguments.work / "no_pclk.sdc"
    renamed_pin = arguments.work / "renamed_pin.sdc"
    source = arguments.views / f"{DESIGN}_func_typ.sdc"
    if source.is_file():
        without_clock(source, no_clock, "pclk")
        with_renamed_pin(source, renamed_pin)
    bad_inputs = (
        ("no_pclk", {"sdc": no_clock}, "unconstrained endpoints"),
        ("renamed_pin", {"sdc": renamed_pin}, "sta reports"),
        ("no_spef", {"spef": arguments.work / "missing.spef"}, "missing.spef is missing"),
    )
    for name, change, cause in bad_inputs:
        try:
            check(name, arguments.views, arguments.log, "func", "typ", arguments.work, arguments.threads, **change)
            print(f"FAIL {name} was accepted")
            misses += 1
        except SdcMiss as miss:
            if cause in str(miss):
                print(f"PASS {name} is rejected: {miss}")
            else:
                print(f"FAIL {name} is rejected for another cause: {miss}")
                misses += 1

    if misses:
        print(f"FAIL views SDC test: {misses} misses")
        return 1
    print("PASS views SDC test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
