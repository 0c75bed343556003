#!/usr/bin/env python3
# =============================================================================
# collect_figures.py : project check figures into runs/figures.csv
# =============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path


# Speed grades: name in the figures, sign-off configuration, paths folder
GRADES = ["1000mhz:qot_1000:paths", "850mhz:qot:paths_850"]


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def match(pattern, text, source):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise Missing(f"{source}: no line matches {pattern!r}")
    return found


# -----------------------------------------------------------------------------
# Figures by report
# -----------------------------------------------------------------------------

def synthesis(build, signoff, grades):
    source = f"{build}/synth/cells_by_unit.rpt"
    total = match(r"^total\s+-\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)", read(source), source)
    return [("synth_cells", int(total.group(1)), source)]


# SLVT share over logic cells, taps, fill and tie cells left out
def flavours(build, signoff, grades):
    source = f"{build}/layout/vt_share.rpt"
    text = read(source)
    return [(name, float(match(rf"^FIGURE {name} ([\d.]+)$", text, source).group(1)), source)
            for name in ("slvt_share_synth_pct", "slvt_share_routed_pct")]


# The workload power, and so the drop, differs between the grades.
def drop(build, signoff, grades):
    figures = []
    for grade, config, _ in grades:
        source = f"{signoff}/{config}_ir_every2/report.json"
        found = json.loads(read(source)).get("figures", {})
        if not isinstance(found.get("ir_drop_pct"), (int, float)):
            raise Missing(f"{source}: no ir_drop_pct")
        figures.append((f"ir_drop_every_second_strap_{grade}_pct", round(found["ir_drop_pct"], 3), source))
    return figures


# Worst setup slack at the slow corner and hold slack at the fast one, by
# clock and grade
def paths(build, signoff, grades):
    figures = []
    for grade, _, folder in grades:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            source = f"{build}/layout/{folder}/paths.{corner}.rpt"
            text = read(source)
            for clock in ("core_clk", "axi_clk"):
                found = match(rf"^WORST clock={clock} check={check} corner={corner} slack_ps=(-?[\d.]+) ",
                              text, source)
                figures.append((f"worst_{check}_slack_{clock}_{grade}_ps", float(found.group(1)), source))
    return figures


def placement(build, signoff, grades):
    source = f"{build}/layout/place.log"
    found = match(r"^\s+utilization\s+([\d.]+) %", read(source), source)
    return [("placed_utilization_pct", float(found.group(1)), source)]


def clocks(build, signoff, grades):
    source = f"{build}/layout/final.slow.clocks.rpt"
    text = read(source)
    figures = []
    for clock in ("core_clk", "axi_clk"):
        row = match(rf"^{clock}\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)"
                    rf"\s+([\d.]+)\s+([\d.]+)\s+(\w+)", text, source)
        figures += [
            (f"insertion_{clock}_ps", float(row.group(2)), source),
            (f"skew_{clock}_ps", float(row.group(4)), source),
            (f"skew_ocv_{clock}_ps", float(row.group(5)), source),
        ]
    return figures


def correlation(build, signoff, grades):
    source = f"{build}/correlate/correlation.rpt"
    text = read(source)
    first = match(r"^RESULT 1 (PASS|FAIL): placement estimate delay ([+-][\d.]+) % .*?C ([+-][\d.]+) %; "
                  r"global-route estimate delay ([+-][\d.]+) % .*?C ([+-][\d.]+) %", text, source)
    second = match(r"^RESULT 2 (PASS|FAIL): margins placement (\d+) ps .*?clock tree (\d+) ps .*?"
                   r"global route (\d+) ps", text, source)
    return [
        ("rc_delay_error_placement_pct", float(first.group(2)), source),
        ("rc_capacitance_error_placement_pct", float(first.group(3)), source),
        ("rc_delay_error_global_route_pct", float(first.group(4)), source),
        ("rc_capacitance_error_global_route_pct", float(first.group(5)), source),
        ("rc_fit_result", first.group(1), source),
        ("margin_placement_ps", int(second.group(2)), source),
        ("margin_clock_tree_ps", int(second.group(3)), source),
        ("margin_global_route_ps", int(second.group(4)), source),
        ("margin_result", second.group(1), source),
    ]


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="folder of the sign-off runs, by default BUILD/signoff")
    parser.add_argument("--grades", nargs="+", default=GRADES,
                        help="speed grades as NAME:CONFIGURATION:PATHS_FOLDER")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", default="runs/figures.csv")
    arguments = parser.parse_args()
    grades = [tuple(grade.split(":")) for grade in arguments.grades]
    if any(len(grade) != 3 or not all(grade) for grade in grades):
        parser.error(f"a grade is NAME:CONFIGURATION:PATHS_FOLDER, not {' '.join(arguments.grades)}")
    signoff = arguments.signoff or f"{arguments.build}/signoff"

    try:
        figures = []
        for collect in (synthesis, flavours, placement, clocks, paths, correlation, drop):
            figures += collect(arguments.build, signoff, grades)
    except Missing as fault:
        print(f"collect_figures: FAIL: {fault}")
        return 1

    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/collect_figures.py from run {arguments.run}; do not edit\n")
        writer = csv.writer(handle)
        writer.writerow(["run", "figure", "value", "report"])
        for name, value, source in figures:
            writer.writerow([arguments.run, name, value, source])
    print(f"collect_figures: {len(figures)} figures of run {arguments.run} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
