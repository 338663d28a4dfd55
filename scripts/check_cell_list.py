#!/usr/bin/env python3
# ============================================================================
# check_cell_list.py : withdrawn cells in a netlist or DEF
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

from apply_cell_list import DEFAULT_LIST, CellListError, default_platform, kit_cells, read_withdrawn

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "integer", "genvar"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "initial", "generate", "function", "task", "begin", "end",
             "if", "case", "for", "specify", "primitive"}


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------

def verilog_tokens(text, where):
    """Identifiers, escaped identifiers, numbers and punctuation, with the line of each."""
    pattern = re.compile(r"""
        (?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<attribute>\(\*.*?\*\))
      | (?P<directive>`[^\n]*)
      | (?P<string>"(?:\\.|[^"\\])*")
      | (?P<escaped>\\\S+)
      | (?P<word>[A-Za-z_][\w$]*)
      | (?P<number>\d*'[sS]?[bBoOdDhH][\w?]+|\d[\w.]*)
      | (?P<mark>[()\[\]{},;:#.=~&|^!?+\-*/<>])
    """, re.VERBOSE | re.DOTALL)
    line = 1
    position = 0
    while position < len(text):
        found = pattern.match(text, position)
        if not found:
            raise CellListError(f"{where}:{line}: can't read {text[position:position + 20]!r}")
        kind = found.lastgroup
        if kind in ("word", "escaped", "number", "mark", "string"):
            yield kind, found.group(), line
        line += found.group().count("\n")
        position = found.end()


def statements(tokens):
    """Token lists ended by ';' outside brackets, with 'module' headers and 'endmodule' on their own."""
    current = []
    depth = 0
    for kind, value, line in tokens:
        if kind == "word" and value == "endmodule" and depth == 0 and not current:
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == ";" and depth == 0:
            yield current
            current = []
    if current:
        yield current


def instance_names(statement, where):
    """The instance names of one statement 'MASTER [#(...)] NAME [range] (...) [, NAME (...)] ;'."""
    names = []
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        depth = 0
        index += 1
        while index < len(statement):
            value = statement[index][1]
            depth += value == "("
            depth -= value == ")"
            index += 1
            if depth == 0:
                break
    while index < len(statement):
        kind, value, line = statement[index]
        if kind not in ("word", "escaped"):
            raise CellListError(f"{where}:{line}: expected an instance name, found {value!r}")
        names.append(value)
        index += 1
        if index < len(statement) and statement[index][1] == "[":
            while index < len(statement) and statement[index][1] != "]":
                index += 1
            index += 1
        if index >= len(statement) or statement[index][1] != "(":
            raise CellListError(f"{where}:{line}: instance {value} has no connection list")
        depth = 0
        while index < len(statement):
            value = statement[index][1]
            depth += value == "("
            depth -= value == ")"
            index += 1
            if depth == 0:
                break
        if index < len(statement) and statement[index][1] == ",":
            index += 1
        elif index < len(statement) and statement[index][1] != ";":
            raise CellListError(f"{where}:{statement[index][2]}: unexpected {statement[index][1]!r} after an instance")
        elif index < len(statement):
            break
    return names


def read_verilog(path):
    """(instances as (module, instance, master), names of the modules defined)."""
    where = str(path)
    instances = []
    modules = set()
    module = None
    for statement in statements(verilog_tokens(Path(path).read_text(), where)):
        kind, first, line = statement[0]
        if first == "module":
            if module is not None or len(statement) < 2:
                raise CellListError(f"{where}:{line}: module inside module {module}")
            module = statement[1][1]
            modules.add(module)
        elif first == "endmodule":
            if module is None:
                raise CellListError(f"{where}:{line}: endmodule without module")
            module = None
        elif module is None:
            raise CellListError(f"{where}:{line}: {first!r} outside a module")
        elif first in DECLARATIONS:
            continue
        elif first in BEHAVIOUR or kind not in ("word", "escaped"):
            raise CellListError(f"{where}:{line}: {first!r} is not gate-level netlist")
        else:
            instances += [(module, name, first) for name in instance_names(statement, where)]
    if module is not None:
        raise CellListError(f"{where}: module {module} has no endmodule")
    if not modules:
        raise CellListError(f"{where}: no module found")
    return instances, modules


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    where = str(path)
    text = Path(path).read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CellListError(f"{where}: no COMPONENTS section")
    instances = [("DEF", name, master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)]
    if len(instances) != int(section.group(1)):
        raise CellListError(f"{where}: COMPONENTS declares {section.group(1)}, {len(instances)} read")
    return instances


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(sources, table, platform, macros):
    withdrawn = set(read_withdrawn(table))
    kit = kit_cells(platform)
    stale = sorted(withdrawn - kit)
    if stale:
        raise CellListError(f"listed cells not in the kit: {', '.join(stale)}")

    failures = []
    for label, instances, modules in sources:
        leaves = [row for row in instances if row[2] not in modules]
        if not leaves:
            raise CellListError(f"{label}: no cell instance found")
        masters = collections.Counter(master for _, _, master in leaves)
        approved = sorted(name for name in masters if name in kit and name not in withdrawn)
        used_macros = sorted(name for name in masters if name not in kit and any(fnmatch.fnmatchcase(name, pattern) for pattern in macros))
        print(f"{label}: {len(leaves)} instances checked, {len(approved)} approved masters used, "
              f"{len(used_macros)} macro masters ({', '.join(used_macros) or 'none'})")
        for module, instance, master in leaves:
            if master in withdrawn:
                print(f"  withdrawn: {master:24s} {module}/{instance}")
                failures.append(master)
            elif master not in kit and master not in used_macros:
                print(f"  unknown:   {master:24s} {module}/{instance}")
                failures.append(master)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Fail on any instance of a withdrawn cell.")
    parser.add_argument("netlist", type=Path, help="gate-level Verilog netlist")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF, fillers and taps included")
    parser.add_argument("--list", type=Path, default=DEFAULT_LIST, help="withdrawn-cell table")
    parser.add_argument("--platform", type=Path, help="ORFS platform folder (default $FLOW_HOME/platforms/ihp-sg13g2)")
    parser.add_argument("--macro", action="append", help="pattern of allowed macro masters (default RM_IHPSG13_*)")
    arguments = parser.parse_args()
    try:
        sources = [(str(arguments.netlist), *read_verilog(arguments.netlist))]
        if arguments.def_file:
            sources.append((str(arguments.def_file), read_def(arguments.def_file), set()))
        failures = check(sources, arguments.list, arguments.platform or default_platform(), arguments.macro or ["RM_IHPSG13_*"])
    except (CellListError, OSError) as error:
        print(f"check_cell_list: {error}", file=sys.stderr)
        return 2
    if failures:
        print(f"FAIL: {len(failures)} instances outside the approved list")
        return 1
    print("PASS: every instance is an approved cell or a macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
