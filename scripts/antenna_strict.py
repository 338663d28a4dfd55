#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py : strict antenna check of a GDS
# ============================================================================
"""The strict copy of the kit's antenna deck is written into the output folder
at run time. In it a metal or via layer's ratio counts only while no diode
(any source or drain diffusion over 0.16 um2, drivers included) is joined by
the layers up to that one, and every net is held to the no-diode limits.
Exit status is 1 on a failing marker and 2 if the check cannot run.
"""

import argparse
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

METAL_LIMIT    = 200.0
METAL_STANDING = 220.0
VIA_LIMIT      = 20.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------

def literal(text):
    return re.compile(re.escape(text))


def substitutions(deck_folder):
    return [
        (literal("area(d) > 0.16 ? 1 : 0"), lambda match: "0"),
        (literal("{ var =>"), lambda match: '{ "d" => diode, var =>'),
        (literal("area(#{var})"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        (re.compile(r"^ *script_dir = .*"), lambda match: f"script_dir = '{deck_folder}'"),
    ]


def strict_deck(kit_deck, deck_folder):
    """Each substitution must find its text exactly once in the kit deck."""
    lines = kit_deck.read_text().split("\n")
    for pattern, replacement in substitutions(deck_folder):
        hits = [(index, len(pattern.findall(line))) for index, line in enumerate(lines)]
        hits = [(index, count) for index, count in hits if count]
        total = sum(count for _, count in hits)
        if total != 1:
            text = pattern.pattern.replace("\\", "")
            raise CheckError(f"kit deck changed: '{text}' found {total} times in {kit_deck}, "
                             "expected once")
        index = hits[0][0]
        lines[index] = pattern.sub(replacement, lines[index], count=1)
    return "\n".join(lines)


def deck_rules(deck_text):
    """Marker categories of the deck, and the ratio property of each step."""
    for needed in ("threads($threads)", "setup_run_mode($run_mode)"):
        if needed not in deck_text:
            raise CheckError(f"kit deck changed: no '{needed}'")
    metals = re.findall(r"met_name: '(\w+)',\s*ratio: \"(\w+)\"", deck_text)
    vias = re.findall(r"via_name: '(\w+)',\s*ratio: \"(\w+)\"", deck_text)
    if len(metals) != 7 or len(vias) != 6:
        raise CheckError(f"kit deck changed: {len(metals)} metal and {len(vias)} via steps, "
                         "expected 7 and 6")

    ratio_tags = {}
    for name, tag in metals:
        ratio_tags[f"Ant.b_{name}"] = ratio_tags[f"Ant.e_{name}"] = tag
    for name, tag in vias:
        ratio_tags[f"Ant.d_{name}"] = ratio_tags[f"Ant.f_{name}"] = tag

    categories = []
    for output in re.findall(r"\.output\(\s*['\"]([^'\"]+)['\"]", deck_text):
        if "#{met_name}" in output:
            categories += [output.replace("#{met_name}", name) for name, _ in metals]
        elif "#{via_name}" in output:
            categories += [output.replace("#{via_name}", name) for name, _ in vias]
        elif "#{" in output:
            raise CheckError(f"kit deck changed: unknown output name {output}")
        else:
            categories.append(output)
    return categories, ratio_tags


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
PROPERTY = re.compile(r"^\[#?(\w+)\]\s*(\w+):\s*(\S+)$")
GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path|text):\s*(.*)$")
TRANS = re.compile(rf"^(?:([rm])({NUMBER})\s*)?(?:\*({NUMBER})\s*)?({NUMBER}),({NUMBER})$")


def parse_trans(text):
    match = TRANS.match(text.strip())
    if not match:
        raise CheckError(f"report: unreadable cell reference '{text}'")
    kind, angle, magnification, x, y = match.groups()
    mirror = kind == "m"
    angle = float(angle or 0) * (2 if mirror else 1)
    return mirror, math.radians(angle), float(magnification or 1), float(x), float(y)


def apply_trans(trans, point):
    mirror, angle, magnification, dx, dy = trans
    x, y = point
    if mirror:
        y = -y
    cosine, sine = math.cos(angle), math.sin(angle)
    return (magnification * (cosine * x - sine * y) + dx,
            magnification * (sine * x + cosine * y) + dy)


def read_cells(root):
    cells = {}
    for cell in root.iterfind("cells/cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        references = [((ref.findtext("parent") or "").strip(), ref.findtext("trans") or "")
                      for ref in cell.iterfind("references/ref")]
        cells[f"{name}:{variant}" if variant else name] = references
    return cells


def top_position(cells, cell, point, top):
    """Position in the top cell through each cell's first listed instance."""
    seen = set()
    while cell != top:
        references = cells.get(cell)
        if not references or cell in seen:
            return None
        seen.add(cell)
        cell, trans = references[0]
        point = apply_trans(parse_trans(trans), point)
    return point


def centre(text):
    """Centre of a marker's bounding box in um."""
    match = GEOMETRY.match(text)
    numbers = re.findall(rf"({NUMBER}),({NUMBER})", match.group(2)) if match else []
    if not numbers:
        return None
    xs = [float(x) for x, _ in numbers]
    ys = [float(y) for _, y in numbers]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"report {path} unreadable: {error}")
    if root.tag != "report-database" or root.find("categories") is None \
            or root.find("items") is None:
        raise CheckError(f"report {path}: no categories or items section")

    categories = {}
    for category in root.iterfind(".//categories/category"):
        name = (category.findtext("name") or "").strip().strip("'")
        categories[name] = (category.findtext("description") or "").strip()
    cells = read_cells(root)

    items = []
    for number, item in enumerate(root.iterfind("items/item"), 1):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if not rule or not cell:
            raise CheckError(f"report item {number}: no category or cell")
        properties = {}
        location = None
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            found = PROPERTY.match(text)
            if found:
                properties[found.group(1)] = found.group(3)
            elif location is None and GEOMETRY.match(text):
                location = centre(text)
        if location is None:
            raise CheckError(f"report item {number} ({rule}): no marker shape")
        items.append({
            "rule": rule,
            "cell": cell,
            "location": location,
            "top_location": top_position(cells, cell, location, top),
            "multiplicity": item.findtext("multiplicity") or "1",
            "properties": properties,
        })
    return categories, items


def deck_limit(categories, rule):
    match = re.search(rf"= ({NUMBER})\.?$", categories.get(rule, ""))
    return float(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def ratio_of(item, ratio_tags):
    tag = ratio_tags.get(item["rule"])
    if tag is None:
        return None
    try:
        value = float(item["properties"][tag])
    except (KeyError, ValueError):
        return None
    return value if math.isfinite(value) else None


def judge(item, ratio):
    rule = item["rule"]
    if rule.startswith("Ant.b_"):
        if ratio is None:
            return "FAIL", "ratio unread"
        return ("STANDS", "") if ratio <= METAL_STANDING else ("FAIL", "")
    # Every via marker fails at the deck's limit of 20, because the allowance
    # up to 220 is for metal ratios only, and the strict copy already counts
    # via area only below the layer where a diode joins the gate.
    if rule.startswith("Ant.d_"):
        return "FAIL", "" if ratio is not None else "ratio unread"
    return "FAIL", "rule allows no marker"


def marker_line(status, item, ratio, note, top):
    figure = f"{ratio:9.3f}" if ratio is not None else f"{'-':>9s}"
    x, y = item["location"]
    text = f"{status:6s} {item['rule']:18s} ratio {figure}  cell {item['cell']} at ({x:.3f}, {y:.3f}) um"
    if item["top_location"] is not None and item["cell"] != top:
        x, y = item["top_location"]
        text += f", first placement at ({x:.3f}, {y:.3f}) um in top"
    if item["multiplicity"] != "1":
        text += f", multiplicity {item['multiplicity']}"
    if note:
        text += f", {note}"
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(arguments, output, summary):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    deck_folder = pathlib.Path(pdk_root) / DECK_FOLDER
    kit_deck = deck_folder / "antenna.drc"
    if not kit_deck.is_file():
        raise CheckError(f"no kit deck {kit_deck}")
    gds = arguments.gds.resolve()
    if not gds.is_file():
        raise CheckError(f"no layout {gds}")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CheckError("klayout not found")

    deck_text = strict_deck(kit_deck, deck_folder)
    categories_expected, ratio_tags = deck_rules(deck_text)
    deck = output / "antenna_strict.drc"
    deck.write_text(deck_text)

    # The deck writes a relative report path beside the layout, so pass it
    # absolute, and remove the last run's report so that it cannot be read.
    report = output / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={arguments.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}",
               "-rd", "run_mode=deep"]
    print("antenna_strict: " + " ".join(command), flush=True)
    start = time.monotonic()
    with open(output / "klayout.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout timed out after {arguments.timeout} s")
    summary["seconds"] = round(time.monotonic() - start, 1)
    print(f"antenna_strict: klayout exit {result.returncode} after {summary['seconds']} s, "
          f"log {output / 'klayout.log'}")
    if result.returncode != 0:
        raise CheckError(f"klayout exit {result.returncode}, see {output / 'klayout.log'}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}")

    categories, items = read_report(report, arguments.topcell)
    missing = [name for name in categories_expected if name not in categories]
    if missing:
        raise CheckError(f"report lacks categories {', '.join(missing)}")
    for prefix, limit in (("Ant.b_", METAL_LIMIT), ("Ant.d_", VIA_LIMIT)):
        for rule in (name for name in categories_expected if name.startswith(prefix)):
            if deck_limit(categories, rule) != limit:
                raise CheckError(f"kit deck changed: {rule} limit "
                                 f"{deck_limit(categories, rule)}, expected {limit}")

    # Markers
    rules = {}
    for item in items:
        ratio = ratio_of(item, ratio_tags)
        status, note = judge(item, ratio)
        print(marker_line(status, item, ratio, note, arguments.topcell))
        entry = rules.setdefault(item["rule"], {"markers": 0, "failing": 0, "standing": 0,
                                                "worst_ratio": None})
        entry["markers"] += 1
        entry["failing" if status == "FAIL" else "standing"] += 1
        if ratio is not None and (entry["worst_ratio"] is None or ratio > entry["worst_ratio"]):
            entry["worst_ratio"] = ratio
    order = {name: index for index, name in enumerate(categories_expected)}
    summary["rules"] = dict(sorted(rules.items(),
                                   key=lambda pair: (order.get(pair[0], len(order)), pair[0])))
    summary["markers"] = len(items)
    summary["failing"] = sum(entry["failing"] for entry in rules.values())
    summary["standing"] = sum(entry["standing"] for entry in rules.values())

    # Counts by rule
    if rules:
        print(f"{'rule':18s} {'markers':>8s} {'failing':>8s} {'standing':>9s} {'worst ratio':>12s}")
    for rule, entry in summary["rules"].items():
        worst = f"{entry['worst_ratio']:.3f}" if entry["worst_ratio"] is not None else "-"
        print(f"{rule:18s} {entry['markers']:8d} {entry['failing']:8d} "
              f"{entry['standing']:9d} {worst:>12s}")

    if summary["failing"]:
        summary["verdict"] = "FAIL"
        failing = ", ".join(f"{rule} {entry['failing']}" for rule, entry in summary["rules"].items()
                            if entry["failing"])
        print(f"ANTENNA FAIL {summary['failing']} of {len(items)} markers fail ({failing}), "
              f"{summary['standing']} stand")
        return 1
    summary["verdict"] = "PASS"
    print(f"ANTENNA PASS {len(items)} markers, {summary['standing']} stand "
          f"(ratio {METAL_LIMIT:.0f} to {METAL_STANDING:.0f})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="strict antenna check of a GDS")
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("topcell")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    arguments = parser.parse_args()
    if arguments.threads < 1:
        parser.error("--threads must be at least 1")

    output = arguments.output.resolve()
    output.mkdir(parents=True, exist_ok=True)
    summary_path = output / "summary.json"
    summary_path.unlink(missing_ok=True)
    summary = {"gds": str(arguments.gds), "topcell": arguments.topcell,
               "threads": arguments.threads, "verdict": "FAIL"}
    try:
        status = run(arguments, output, summary)
    except CheckError as error:
        summary["error"] = str(error)
        print(f"ANTENNA FAIL check did not run: {error}")
        status = 2
    summary_path.write_text(json.dumps(summary, indent=2) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
