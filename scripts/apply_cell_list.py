#!/usr/bin/env python3
# ============================================================================
# apply_cell_list.py : kit views without the withdrawn cells
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LIST = PROJECT_ROOT / "flow" / "withdrawn_cells.txt"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CELL_NAME = re.compile(r"sg13g2_\w+")
TOOL_SECONDS = 300


class CellListError(Exception):
    pass


# ----------------------------------------------------------------------------
# Table and kit
# ----------------------------------------------------------------------------

def read_withdrawn(path):
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not CELL_NAME.fullmatch(text):
            raise CellListError(f"{path}:{number}: not a cell name: {text!r}")
        if text in names:
            raise CellListError(f"{path}:{number}: {text} is listed twice")
        names.append(text)
    if not names:
        raise CellListError(f"{path} lists no cell")
    return names


def default_platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CellListError("FLOW_HOME is not set, so the platform views can't be found")
    return Path(flow_home) / "platforms" / "ihp-sg13g2"


def source_views(platform, liberty=None):
    """The platform's Liberty and LEF, or with liberty set only the Liberty
    files of that folder (such as another revision in the kit)."""
    folder = liberty or platform / "lib"
    views = {f"sg13g2_stdcell_{corner}.lib": folder / f"sg13g2_stdcell_{corner}.lib" for corner in CORNERS}
    if liberty is None:
        views["sg13g2_stdcell.lef"] = platform / "lef" / "sg13g2_stdcell.lef"
    missing = [str(path) for path in views.values() if not path.is_file()]
    if missing:
        raise CellListError("missing kit views: " + ", ".join(missing))
    return views


def lef_macros(text):
    return re.findall(r"^MACRO[ \t]+(\S+)[ \t]*$", text, flags=re.MULTILINE)


def kit_cells(platform):
    return set(lef_macros((platform / "lef" / "sg13g2_stdcell.lef").read_text()))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def liberty_groups(text, where):
    """Every brace pair outside comments and strings, as {open: (close, depth)}."""
    pairs = {}
    stack = []
    position = 0
    token = re.compile(r'/\*|"|[{}]')
    while True:
        found = token.search(text, position)
        if not found:
            break
        mark = found.group()
        if mark == "/*":
            end = text.find("*/", found.end())
            if end < 0:
                raise CellListError(f"{where}: comment never closed")
            position = end + 2
        elif mark == '"':
            end = found.end()
            while True:
                end = text.find('"', end)
                if end < 0:
                    raise CellListError(f"{where}: string never closed")
                if text[end - 1] != "\\":
                    break
                end += 1
            position = end + 1
        elif mark == "{":
            stack.append(found.start())
            position = found.end()
        else:
            if not stack:
                raise CellListError(f"{where}: unbalanced '}}' at offset {found.start()}")
            opened = stack.pop()
            pairs[opened] = (found.start(), len(stack))
            position = found.end()
    if stack:
        raise CellListError(f"{where}: {len(stack)} groups never closed")
    return pairs


def liberty_cells(text, where):
    """{cell name: (start, end)} of the cell groups directly inside the library group."""
    pairs = liberty_groups(text, where)
    cells = {}
    for header in re.finditer(r'^[ \t]*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, flags=re.MULTILINE):
        opened = header.end() - 1
        if opened not in pairs or pairs[opened][1] != 1:
            continue
        closed = pairs[opened][0]
        line_end = text.find("\n", closed)
        cells[header.group(1)] = (header.start(), len(text) if line_end < 0 else line_end + 1)
    if not cells:
        raise CellListError(f"{where}: no cell group found")
    return cells


def filter_liberty(text, withdrawn, where):
    cells = liberty_cells(text, where)
    stale = [name for name in withdrawn if name not in cells]
    if stale:
        raise CellListError(f"{where}: listed cells not in the kit: {', '.join(stale)}")
    spans = sorted(cells[name] for name in withdrawn)
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    body = "".join(kept)
    note = f"/* Written by scripts/apply_cell_list.py: {len(withdrawn)} withdrawn cells removed. */\n"
    return note + body, len(cells)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def filter_lef(text, withdrawn, where):
    macros = set(lef_macros(text))
    stale = [name for name in withdrawn if name not in macros]
    if stale:
        raise CellListError(f"{where}: listed cells not in the kit: {', '.join(stale)}")
    body = text
    for name in withdrawn:
        block = re.compile(rf"^MACRO\s+{re.escape(name)}\s*\n.*?^END\s+{re.escape(name)}\s*\n\n?", re.MULTILINE | re.DOTALL)
        body, count = block.subn("", body)
        if count != 1:
            raise CellListError(f"{where}: MACRO {name} found {count} times")
    note = f"# Written by scripts/apply_cell_list.py: {len(withdrawn)} withdrawn cells removed.\n"
    return note + body, len(macros)


# ----------------------------------------------------------------------------
# Checks of the written views
# ----------------------------------------------------------------------------

def run_tool(command, script, folder, where):
    if not shutil.which(command[0]):
        raise CellListError(f"{command[0]} is not installed, so {where} can't be checked")
    script_path = folder / f"check_{where.replace('.', '_')}.tcl"
    script_path.write_text(script)
    try:
        result = subprocess.run(command + [str(script_path)], capture_output=True, text=True, timeout=TOOL_SECONDS)
    except subprocess.TimeoutExpired:
        raise CellListError(f"{command[0]} timed out reading {where}")
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if re.match(r"\s*(\[?ERROR|Error|FAILED)", line)]
    counted = re.search(r"^COUNT (\d+)$", output, flags=re.MULTILINE)
    if result.returncode != 0 or errors or not counted:
        shown = "\n".join(errors or output.splitlines()[-10:])
        raise CellListError(f"{command[0]} failed to read {where} (exit {result.returncode}):\n{shown}")
    return int(counted.group(1))


def check_liberty(path, expected, folder):
    script = f"""
if {{[catch {{read_liberty {{{path}}}}} message]}} {{ puts "FAILED $message"; exit 1 }}
puts "COUNT [llength [get_lib_cells */*]]"
exit 0
"""
    count = run_tool(["sta", "-no_init", "-no_splash", "-exit"], script, folder, path.name)
    if count != expected:
        raise CellListError(f"{path.name}: sta reads {count} cells, {expected} expected")


def check_lef(path, tech_lef, expected, folder):
    script = f"""
if {{[catch {{read_lef {{{tech_lef}}}; read_lef {{{path}}}}} message]}} {{ puts "FAILED $message"; exit 1 }}
set count 0
foreach lib [[ord::get_db] getLibs] {{ incr count [llength [$lib getMasters]] }}
puts "COUNT $count"
exit 0
"""
    count = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], script, folder, path.name)
    if count != expected:
        raise CellListError(f"{path.name}: openroad reads {count} macros, {expected} expected")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def liberty_revision(text):
    found = re.search(r'revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"', text)
    return found.group(1) if found else "unknown"


def apply(output, table, platform, liberty=None):
    withdrawn = read_withdrawn(table)
    views = source_views(platform, liberty)
    output.mkdir(parents=True, exist_ok=True)
    staging = Path(tempfile.mkdtemp(prefix=".cell_list_", dir=output))
    try:
        for name, source in views.items():
            text = source.read_text()
            if name.endswith(".lib"):
                filtered, total = filter_liberty(text, withdrawn, name)
                left = liberty_cells(filtered, f"filtered {name}")
                if set(left) & set(withdrawn):
                    raise CellListError(f"filtered {name} still holds {', '.join(sorted(set(left) & set(withdrawn)))}")
                (staging / name).write_text(filtered)
                check_liberty(staging / name, total - len(withdrawn), staging)
            else:
                filtered, total = filter_lef(text, withdrawn, name)
                if set(lef_macros(filtered)) & set(withdrawn):
                    raise CellListError(f"filtered {name} still holds a withdrawn cell")
                (staging / name).write_text(filtered)
                check_lef(staging / name, platform / "lef" / "sg13g2_tech.lef", total - len(withdrawn), staging)
            revision = f", revision {liberty_revision(text)}" if name.endswith(".lib") else ""
            print(f"{name:40s} {total:3d} cells, {total - len(withdrawn):3d} kept{revision}")

        dont_use = "# Written by scripts/apply_cell_list.py from flow/withdrawn_cells.txt\n" + "\n".join(withdrawn) + "\n"
        (staging / "dont_use.txt").write_text(dont_use)

        for name in [*views, "dont_use.txt"]:
            os.replace(staging / name, output / name)
    finally:
        shutil.rmtree(staging, ignore_errors=True)
    print(f"{len(withdrawn)} withdrawn cells removed from {len(views)} views of {liberty or platform}, written to {output}")


def main():
    parser = argparse.ArgumentParser(description="Write the kit's standard-cell views without the withdrawn cells.")
    parser.add_argument("output", type=Path, help="folder for the filtered views, such as build/kit")
    parser.add_argument("--list", type=Path, default=DEFAULT_LIST, help="withdrawn-cell table")
    parser.add_argument("--platform", type=Path, help="ORFS platform folder (default $FLOW_HOME/platforms/ihp-sg13g2)")
    parser.add_argument("--liberty", type=Path,
                        help="write only the Liberty files of this folder, such as the kit's own revision")
    arguments = parser.parse_args()
    try:
        apply(arguments.output, arguments.list, arguments.platform or default_platform(), arguments.liberty)
    except (CellListError, OSError) as error:
        print(f"apply_cell_list: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
