#!/usr/bin/env python3
# ============================================================================
# check_views_slack.py : slack of every hand-off view session
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROLES = ("timing", "model")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
NUMBER = r"([-+]?\d+\.\d+)"
LINE = re.compile(rf"^VIEWS (\w+) (\w+) (\w+) setup {NUMBER} hold {NUMBER} "
                  rf"internal_setup {NUMBER} internal_hold {NUMBER}$")


def session_figures(path, role, mode, corner):
    found = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith(f"VIEWS {role} {mode} {corner} setup"):
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ValueError(f"{path.name}: unparsed line: {line.strip()!r}")
        found.append(tuple(float(value) for value in match.groups()[3:]))
    if len(found) != 1:
        raise ValueError(f"{path.name}: {len(found)} slack lines of {role} {mode} {corner}, 1 expected")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Hold and setup slack of each views session against the targets.")
    parser.add_argument("log_folder", type=Path, help="session logs of one views set, such as build/views/lib_0p1p4_log")
    parser.add_argument("--hold-min", type=float, default=0.010, help="hold target in ns")
    parser.add_argument("--setup-min", type=float, default=0.0, help="setup target in ns")
    arguments = parser.parse_args()

    failures = []
    print(f"{'session':24s} {'setup':>8s} {'hold':>8s}")
    for role in ROLES:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{role}_{mode}_{corner}"
                path = arguments.log_folder / f"{name}.log"
                if not path.is_file():
                    failures.append(f"{name}: no log {path}")
                    continue
                try:
                    setup, hold, _, _ = session_figures(path, role, mode, corner)
                except ValueError as error:
                    failures.append(str(error))
                    continue
                print(f"{name:24s} {setup:8.4f} {hold:8.4f}")
                if setup < arguments.setup_min:
                    failures.append(f"{name}: setup {setup:.4f} ns under {arguments.setup_min:.3f}")
                if hold < arguments.hold_min:
                    failures.append(f"{name}: hold {hold:.4f} ns under {arguments.hold_min:.3f}")

    for failure in failures:
        print(f"FAIL {failure}")
    sessions = len(ROLES) * len(MODES) * len(CORNERS)
    if failures:
        print(f"VIEWS SLACK FAIL: {len(failures)} of {sessions} sessions in {arguments.log_folder}")
        return 1
    print(f"VIEWS SLACK PASS: {sessions} sessions, setup >= {arguments.setup_min:.3f} ns, "
          f"hold >= {arguments.hold_min:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
