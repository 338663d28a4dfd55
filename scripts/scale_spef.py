#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : SPEF copy with every capacitance scaled
# ============================================================================

import argparse
import sys


def scale_line(line, factor):
    head, _, value = line.rstrip("\n").rpartition(" ")
    return f"{head} {float(value) * factor:.6g}\n"


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitances of a SPEF file.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    arguments = parser.parse_args()

    nets = 0
    capacitances = 0
    section = None
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            if line.startswith("*D_NET "):
                line = scale_line(line, arguments.factor)
                nets += 1
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                line = scale_line(line, arguments.factor)
                capacitances += 1
            target.write(line)

    if nets == 0 or capacitances == 0:
        sys.exit(f"scale_spef: no net or capacitance found in {arguments.source}")
    print(f"scale_spef: {nets} nets, {capacitances} capacitances scaled by {arguments.factor}")


if __name__ == "__main__":
    main()
