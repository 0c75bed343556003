#!/usr/bin/env python3
# =============================================================================
# vt_share.py : SLVT share of a netlist by count and area
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The qot block specification (9.3, Clock tree and cells) allows SLVT on at
# most 35% of the cells.
SLVT_LIMIT_PCT = 35.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CLASSES = [
    ("logic", "logic"),
    ("tie", "tie (TIEHI, TIELO)"),
    ("tap", "tap (TAPCELL)"),
    ("fill", "fill (FILLER, DECAP)"),
    ("macro", "macro"),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.=:\#])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Fault(Exception):
    pass


# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

def tech_lists(tech):
    text = Path(tech).read_text()
    lists = {}
    for name in ("cell_lefs", "macro_lefs"):
        found = re.search(rf"^set\s+{name}\s+(?:\{{([^}}]*)\}}|(\S+))", text, re.MULTILINE)
        if not found:
            raise Fault(f"{tech} does not set {name}")
        lists[name] = (found.group(1) if found.group(1) is not None else found.group(2)).split()
    return lists


def lef_sizes(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"LEF {path} is missing")
    sizes = {}
    macro = None
    for line in path.read_text().splitlines():
        tokens = line.split()
        if tokens[:1] == ["MACRO"] and len(tokens) == 2:
            macro = tokens[1]
        elif macro and tokens[:1] == ["SIZE"]:
            if len(tokens) < 4 or tokens[2] != "BY":
                raise Fault(f"{path}: SIZE of {macro} not understood: {line.strip()!r}")
            sizes[macro] = float(tokens[1]) * float(tokens[3])
        elif macro and tokens == ["END", macro]:
            if macro not in sizes:
                raise Fault(f"{path}: {macro} has no SIZE")
            macro = None
    if not sizes:
        raise Fault(f"{path}: no MACRO with a SIZE")
    return sizes


def cell_library(tech):
    lists = tech_lists(tech)
    cells = {}
    for lef in lists["cell_lefs"]:
        cells.update(lef_sizes(lef))
    macros = {}
    for lef in lists["macro_lefs"]:
        macros.update(lef_sizes(lef))
    return cells, macros, lists


def classify(master, cells, macros):
    """Class, flavour and area of a master; a master that fits no rule stops the count."""
    if master in macros:
        return "macro", None, macros[master]
    found = re.match(r"^(\w+?)_ASAP7_75t_(SL|L|R)$", master)
    if not found:
        raise Fault(f"cell {master} is neither a macro of the technology set-up nor an ASAP7 cell of a known "
                    f"threshold flavour")
    if master not in cells:
        raise Fault(f"cell {master} ({FLAVOURS[found.group(2)]}) is in none of the technology set-up's LEFs, "
                    f"so it has no area")
    base = found.group(1)
    if base.startswith("TAPCELL"):
        kind = "tap"
    elif base.startswith(("FILLER", "DECAP")):
        kind = "fill"
    elif base.startswith(("TIEHI", "TIELO")):
        kind = "tie"
    else:
        kind = "logic"
    return kind, FLAVOURS[found.group(2)], cells[master]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def tokens_of(path):
    text = Path(path).read_text()
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise Fault(f"{path}:{line}: character {value!r} not understood")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


def read_netlist(path):
    """Instances per master of the top module, with submodules flattened."""
    path = Path(path)
    if not path.is_file():
        raise Fault(f"netlist {path} is missing")
    modules = {}
    module = None
    statement = []
    for kind, value, line in tokens_of(path):
        if value == "endmodule" and kind == "name":
            if module is None or statement:
                raise Fault(f"{path}:{line}: endmodule out of place")
            module = None
            continue
        statement.append((kind, value, line))
        if value != ";" or kind != "punct":
            continue
        first_kind, first, first_line = statement[0]
        if first == "module":
            if module is not None or len(statement) < 3:
                raise Fault(f"{path}:{first_line}: module statement not understood")
            module = statement[1][1]
            modules[module] = []
        elif module is None:
            raise Fault(f"{path}:{first_line}: statement outside a module")
        elif first in DECLARATIONS or first == "assign":
            pass
        else:
            modules[module].append(instance(statement, path))
        statement = []
    if statement or module is not None:
        raise Fault(f"{path}: the netlist ends inside a statement or module")
    if not modules:
        raise Fault(f"{path}: no module")

    used = {master for members in modules.values() for master, _ in members if master in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Fault(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")

    def flatten(name, depth=0):
        if depth > 64:
            raise Fault(f"{path}: module {name} instantiates itself")
        counts = Counter()
        for master, _ in modules[name]:
            if master in modules:
                counts.update(flatten(master, depth + 1))
            else:
                counts[master] += 1
        return counts

    return tops[0], flatten(tops[0])


def instance(statement, path):
    kinds = [kind for kind, _, _ in statement]
    values = [value for _, value, _ in statement]
    line = statement[0][2]
    if kinds[0] not in ("name", "escaped"):
        raise Fault(f"{path}:{line}: statement starting {values[0]!r} not understood")
    position = 1
    if values[position] == "#":
        position = skip_group(values, position + 1, path, line)
    if kinds[position] not in ("name", "escaped") or values[position + 1] != "(":
        raise Fault(f"{path}:{line}: instance of {values[0]} not understood")
    end = skip_group(values, position + 1, path, line)
    if end != len(values) - 1:
        raise Fault(f"{path}:{line}: text after the connections of {values[position]}")
    return values[0], values[position]


def skip_group(values, position, path, line):
    if values[position] != "(":
        raise Fault(f"{path}:{line}: '(' expected")
    depth = 0
    for index in range(position, len(values)):
        depth += {"(": 1, ")": -1}.get(values[index], 0)
        if depth == 0:
            return index + 1
    raise Fault(f"{path}:{line}: unbalanced parentheses")


def read_def_components(path):
    path = Path(path)
    if not path.is_file():
        raise Fault(f"DEF {path} is missing")
    counts = Counter()
    declared = None
    inside = False
    for number, line in enumerate(path.open(), 1):
        if not inside:
            found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if found:
                declared = int(found.group(1))
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if line.lstrip().startswith("-"):
            found = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
            if not found:
                raise Fault(f"{path}:{number}: component line not understood")
            counts[found.group(1)] += 1
    if declared is None:
        raise Fault(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise Fault(f"{path}: COMPONENTS declares {declared} but lists {sum(counts.values())}")
    return counts


# -----------------------------------------------------------------------------
# Shares
# -----------------------------------------------------------------------------

def tally(counts, cells, macros):
    rows = {kind: {"cells": 0, "area": 0.0, "SLVT": 0, "LVT": 0, "RVT": 0, "slvt_area": 0.0}
            for kind, _ in CLASSES}
    for master, number in counts.items():
        kind, flavour, area = classify(master, cells, macros)
        row = rows[kind]
        row["cells"] += number
        row["area"] += number * area
        if flavour:
            row[flavour] += number
            if flavour == "SLVT":
                row["slvt_area"] += number * area
    return rows


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def report(label, netlist, rows, physical_source, out):
    logic = rows["logic"]
    everything = {field: sum(row[field] for row in rows.values()) for field in logic}
    out.append(f"{label} netlist {netlist}")
    out.append(f"  {'class':<22} {'source':<8} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>5} {'area_um2':>10} "
               f"{'SLVT_um2':>9}  counted")
    for kind, title in CLASSES:
        row = rows[kind]
        source = physical_source if kind in ("tap", "fill") else "netlist"
        counted = "yes" if kind == "logic" else "no"
        out.append(f"  {title:<22} {source:<8} {row['cells']:>8} {row['SLVT']:>7} {row['LVT']:>7} {row['RVT']:>5} "
                   f"{row['area']:>10.1f} {row['slvt_area']:>9.1f}  {counted}")
    out.append(f"  {'all instances':<22} {'':<8} {everything['cells']:>8} {everything['SLVT']:>7} "
               f"{everything['LVT']:>7} {everything['RVT']:>5} {everything['area']:>10.1f} "
               f"{everything['slvt_area']:>9.1f}")
    shares = {
        "count": share(logic["SLVT"], logic["cells"]),
        "area": share(logic["slvt_area"], logic["area"]),
        "all_count": share(everything["SLVT"], everything["cells"]),
        "all_area": share(everything["slvt_area"], everything["area"]),
    }
    out.append(f"  SLVT share of logic cells          {shares['count']:6.2f} % by count  "
               f"{shares['area']:6.2f} % by area")
    out.append(f"  SLVT share of all instances        {shares['all_count']:6.2f} % by count  "
               f"{shares['all_area']:6.2f} % by area")
    return shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--routed", help="netlist of the routed block")
    parser.add_argument("--routed-def", help="DEF of the routed block, for the taps and fill that its netlist omits")
    parser.add_argument("--synth", help="netlist of synthesis")
    parser.add_argument("--report", help="file for the tables as well as the standard output")
    arguments = parser.parse_args()
    if not arguments.routed and not arguments.synth:
        parser.error("give --routed, --synth or both")
    if arguments.routed_def and not arguments.routed:
        parser.error("--routed-def needs --routed")

    out = []
    figures = []
    missed = []
    try:
        cells, macros, lists = cell_library(arguments.tech)
        out.append(f"Cell areas from the LEF SIZE of {len(cells)} standard cells "
                   f"({', '.join(Path(lef).name for lef in lists['cell_lefs'])}) and {len(macros)} macros.")
        out.append("The share counts logic cells: every standard cell but taps, fill, decap and tie cells. "
                   "Macros have no threshold flavour and are left out; the all-instances line puts them and "
                   "the physical cells in the denominator.")
        out.append("")
        for label, netlist in (("routed", arguments.routed), ("synth", arguments.synth)):
            if not netlist:
                continue
            top, counts = read_netlist(netlist)
            physical = sum(number for master, number in counts.items()
                           if classify(master, cells, macros)[0] in ("tap", "fill"))
            source = "netlist"
            if label == "routed" and arguments.routed_def:
                placed = read_def_components(arguments.routed_def)
                for master in set(placed) | set(counts):
                    extra = placed[master] - counts[master]
                    if extra == 0:
                        continue
                    kind = classify(master, cells, macros)[0]
                    if kind not in ("tap", "fill") or counts[master] != 0:
                        raise Fault(f"{arguments.routed_def} has {placed[master]} {master} and the netlist "
                                    f"{counts[master]}; only taps, fill and decap may be missing from it")
                    counts[master] = placed[master]
                source = "DEF" if physical == 0 else "netlist"
            if physical == 0:
                out.append(f"Note: {netlist} holds no tap, fill or decap cell"
                           + (f"; those of the routed block are counted from {arguments.routed_def}."
                              if label == "routed" and arguments.routed_def else "."))
            rows = tally(counts, cells, macros)
            shares = report(label, f"{netlist} (top {top})", rows, source, out)
            figures += [(f"slvt_share_{label}_pct", shares["count"]),
                        (f"slvt_share_{label}_area_pct", shares["area"]),
                        (f"slvt_share_{label}_all_pct", shares["all_count"]),
                        (f"slvt_share_{label}_all_area_pct", shares["all_area"])]
            verdict = "met" if shares["count"] <= SLVT_LIMIT_PCT else "missed"
            out.append(f"  limit {SLVT_LIMIT_PCT:.0f} % of cells by count: {verdict}")
            out.append("")
            if verdict == "missed":
                missed.append(label)
    except Fault as fault:
        print(f"vt_share: FAIL: {fault}")
        return 1

    for name, value in figures:
        out.append(f"FIGURE {name} {value:.2f}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).write_text(text)
    if missed:
        print(f"vt_share: FAIL: SLVT share over {SLVT_LIMIT_PCT:.0f} % in the {' and '.join(missed)} netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
