#!/usr/bin/env python3
# ============================================================================
# path_summary.py : worst paths of an OpenSTA report, one line each
# ============================================================================

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
CHECK = re.compile(r"^\s*\((\S+) check against")


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        path = {"start": lines[0].split()[0], "check": None, "group": None, "edges": [], "stages": [[], []]}
        half = 0
        for line in lines[1:]:
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path["group"] = line.split(": ", 1)[1].strip()
            elif CHECK.match(line):
                path["check"] = CHECK.match(line).group(1)
            elif EDGE.match(line):
                path["edges"].append(float(EDGE.match(line).group(2)))
            elif "data arrival time" in line:
                half = 1
            elif STAGE.match(line):
                slew, delay, time, _, pin, cell = STAGE.match(line).groups()
                path["stages"][half].append((pin, cell, float(delay), float(time)))
            elif SLACK.match(line):
                path["slack"] = float(SLACK.match(line).group(1))
                break
        if "slack" not in path or "end" not in path or path["group"] is None:
            sys.exit(f"path_summary: unparsed path from {path['start']}")
        paths.append(path)
    return paths


def clock_pin(stages, edge):
    """Arrival at the first register or macro clock pin, counted from the edge."""
    for pin, cell, delay, time in stages:
        if pin.endswith(("/CLK", "/A_CLK", "/B_CLK")):
            return time - edge, pin
    return None, None


def summary(path):
    launch, _ = clock_pin(path["stages"][0], path["edges"][0])
    capture = None
    if path["edges"][1] is not None:
        capture, _ = clock_pin(path["stages"][1], path["edges"][1])
    start_index = 0
    for index, (pin, *_rest) in enumerate(path["stages"][0]):
        if pin.endswith(("/CLK", "/A_CLK", "/B_CLK")):
            start_index = index
            break
    data = path["stages"][0][start_index:] if launch is not None else path["stages"][0]
    pin, cell, delay, _ = max(data[1:] or data, key=lambda stage: stage[2])
    arrival = data[-1][3] - path["edges"][0]
    return {
        "slack": path["slack"], "group": path["group"], "check": path["check"] or "setup/hold",
        "start": path["start"], "end": path["end"],
        "launch": launch, "capture": capture,
        "data": arrival - (launch or 0.0), "stages": len(data) - 1,
        "dominant": f"{pin} ({cell}) {delay:.3f}",
        "pin": data[-1][0].rsplit("/", 1)[-1],
    }


def main():
    parser = argparse.ArgumentParser(description="Summarize the worst paths of an OpenSTA report.")
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--groups", default="", help="comma-separated path groups, default all data checks")
    arguments = parser.parse_args()

    with open(arguments.report) as report:
        paths = parse(report.read())
    if not paths:
        sys.exit(f"path_summary: no path in {arguments.report}")

    wanted = [group for group in arguments.groups.split(",") if group]
    # Recovery and removal paths are left out unless named. A max-delay path
    # has no capture clock, and its launch is counted from time zero.
    chosen = [path for path in paths
              if (path["group"] in wanted if wanted else path["group"] != "asynchronous")]
    if not chosen:
        sys.exit(f"path_summary: no path of the groups wanted in {arguments.report}")
    for path in chosen:
        if path["group"] == "path delay" and not path["edges"]:
            path["edges"] = [0.0, None]
        if len(path["edges"]) != 2:
            sys.exit(f"path_summary: no launch and capture edge on the path from {path['start']}")

    def clock(value):
        return "none" if value is None else f"{value:.3f}"

    for path in sorted(chosen, key=lambda path: path["slack"])[:arguments.count]:
        item = summary(path)
        print(f"slack {item['slack']:+.3f}  group {item['group']}  {item['start']} -> {item['end']} ({item['pin']})")
        print(f"    clock at launch {clock(item['launch'])}, at capture {clock(item['capture'])} ns; "
              f"data {item['data']:.3f} ns in {item['stages']} stages; largest {item['dominant']}")


if __name__ == "__main__":
    main()
