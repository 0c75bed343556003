#!/usr/bin/env python3
# ==============================================================================
# placement_loss.py : placement slack loss by endpoint class and cause
# ==============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

STAGE_COLUMN = "place_fitted_slack_ps"
CLASSES = ("clock gate enable", "macro input", "output port", "register")
CAUSES = ("hold repair cells", "port reference", "early gate clock", "other")
PATH_COLUMNS = ("endpoint", "endpoint_cell", "startpoint", "startpoint_cell", "slack", "hold_cells",
                "hold_delay", "other_hb_delay", "launch_arrival", "capture_arrival", "crpr",
                "clock_part", "data_delay")
SECTION = re.compile(r"^3\. Placement loss above ")
WORST_COUNT = 5

# Routed slack in the loss paths is timed again on the same database and
# SPEF, so it must equal the correlation's to the last printed digit.
SLACK_TOLERANCE = 0.01


class InputError(Exception):
    pass


def number(text, source, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{source}, line {line}: cannot parse {text!r} as a number") from None
    if not math.isfinite(value):
        raise InputError(f"{source}, line {line}: {text!r} is not a finite number")
    return value


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Routed slack and placement loss of every endpoint; an endpoint without a
# placement slack was not timed at the stage and is counted apart.
def read_endpoints(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        for column in ("endpoint", "routed_slack_ps", STAGE_COLUMN):
            if column not in header:
                raise InputError(f"{path}: no column {column}")
        endpoint_index = header.index("endpoint")
        routed_index = header.index("routed_slack_ps")
        stage_index = header.index(STAGE_COLUMN)
        endpoints = {}
        untimed = []
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header) or not row[endpoint_index]:
                raise InputError(f"{path}, line {line}: cannot parse {','.join(row)!r}")
            name = row[endpoint_index]
            if name in endpoints or name in untimed:
                raise InputError(f"{path}, line {line}: {name} listed twice")
            routed = number(row[routed_index], path, line)
            if row[stage_index] == "":
                untimed.append(name)
                continue
            endpoints[name] = {"routed": routed, "loss": number(row[stage_index], path, line) - routed}
    if not endpoints:
        raise InputError(f"{path} holds no endpoint timed at placement")
    return endpoints, untimed


def select(endpoints, threshold):
    chosen = [name for name, figures in endpoints.items() if figures["loss"] > threshold]
    return sorted(chosen, key=lambda name: (-endpoints[name]["loss"], name))


def read_paths(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != PATH_COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(PATH_COLUMNS)}")
    paths = {}
    for line, text in enumerate(lines[1:], start=2):
        fields = text.split("\t")
        if len(fields) != len(PATH_COLUMNS) or any(not field or " " in field for field in fields):
            raise InputError(f"{path}, line {line}: cannot parse {text!r}")
        row = dict(zip(PATH_COLUMNS, fields))
        if row["endpoint"] in paths:
            raise InputError(f"{path}, line {line}: {row['endpoint']} listed twice")
        if not row["hold_cells"].isdigit():
            raise InputError(f"{path}, line {line}: hold cell count {row['hold_cells']!r}")
        for column in PATH_COLUMNS[4:]:
            row[column] = number(row[column], path, line)
        paths[row["endpoint"]] = row
    return paths


# ------------------------------------------------------------------------------
# Classes and causes
# ------------------------------------------------------------------------------

def endpoint_class(endpoint, cell):
    instance, _, pin = endpoint.rpartition("/")
    if cell == "port":
        return "output port"
    if pin == "ENA" and cell.startswith("ICG"):
        return "clock gate enable"
    if instance.endswith(".sram"):
        return "macro input"
    return "register"


def cause(loss, hold_delay, start_cell, kind):
    if hold_delay >= 0.5 * loss:
        return "hold repair cells"
    if start_cell == "port":
        return "port reference"
    if kind == "clock gate enable":
        return "early gate clock"
    return "other"


def classify(endpoints, paths, chosen, window):
    worst = min(figures["routed"] for figures in endpoints.values())
    rows = []
    for name in chosen:
        path = paths[name]
        figures = endpoints[name]
        if abs(path["slack"] - figures["routed"]) > SLACK_TOLERANCE:
            raise InputError(f"{name}: routed slack {path['slack']:.3f} ps in the loss paths, "
                             f"{figures['routed']:.3f} ps in the correlation")
        kind = endpoint_class(name, path["endpoint_cell"])
        rows.append({
            "endpoint": name, "startpoint": path["startpoint"], "class": kind,
            "routed": figures["routed"], "loss": figures["loss"],
            "near": figures["routed"] < worst + window,
            "hold": path["hold_delay"], "clock": path["clock_part"],
            "cause": cause(figures["loss"], path["hold_delay"], path["startpoint_cell"], kind),
            "cause_with_hb": cause(figures["loss"], path["hold_delay"] + path["other_hb_delay"],
                                   path["startpoint_cell"], kind),
        })
    return rows


# ------------------------------------------------------------------------------
# Report section
# ------------------------------------------------------------------------------

def section(rows, untimed, threshold, window):
    near = sum(row["near"] for row in rows)
    lines = [f"3. Placement loss above {threshold:.0f} ps with the fitted values, {len(rows)} endpoints, "
             f"{near} within the window of {window:.0f} ps (not judged)", ""]
    lines += ["   The hold-cell delay sums the cells that the hold repair names hold<N> on the worst "
              "routed path.",
              "   The clock part is launch less capture clock arrival less CRPR on the routed block, "
              "where placement",
              "   had its clock model or ideal clocks. The cause is hold repair cells where they take "
              "half the loss or more, else the",
              "   port reference for an input port startpoint, else an early gate clock for a clock "
              "gate enable.", ""]
    lines.append("   class              cause              endpoints  in window  largest loss  "
                 "mean hold delay  mean clock part")
    for kind in CLASSES:
        for reason in CAUSES:
            group = [row for row in rows if row["class"] == kind and row["cause"] == reason]
            if not group:
                continue
            lines.append(f"   {kind:<18s} {reason:<18s} {len(group):9d}  {sum(r['near'] for r in group):9d}  "
                         f"{max(r['loss'] for r in group):9.1f} ps  "
                         f"{sum(r['hold'] for r in group) / len(group):12.1f} ps  "
                         f"{sum(r['clock'] for r in group) / len(group):12.1f} ps")
    changed = sum(row["cause"] != row["cause_with_hb"] for row in rows)
    lines += ["", f"   With every HB cell on the path counted as a hold cell, {changed} endpoints take "
                  f"another cause.",
              f"   {len(untimed)} routed endpoints have no slack at placement and are not classed.", ""]

    lines.append(f"   Worst {WORST_COUNT} endpoints of each class (loss, routed slack, hold-cell delay "
                 f"and clock part in ps):")
    lines.append("")
    lines.append("   class                loss    slack     hold    clock  cause              "
                 "endpoint <- startpoint")
    for kind in CLASSES:
        group = sorted((row for row in rows if row["class"] == kind), key=lambda row: -row["loss"])
        for row in group[:WORST_COUNT]:
            lines.append(f"   {kind:<18s} {row['loss']:6.1f}  {row['routed']:7.1f}  {row['hold']:7.1f}  "
                         f"{row['clock']:7.1f}  {row['cause']:<18s} {row['endpoint']} <- {row['startpoint']}")
    return lines


# The section follows the verdicts; an earlier one is replaced, so that the
# step can run again on the same report.
def append_section(report, lines):
    if not report.is_file():
        raise InputError(f"missing {report}")
    text = report.read_text().splitlines()
    if not any(line.startswith("RESULT 2 ") for line in text):
        raise InputError(f"{report} has no RESULT 2 line")
    for index, line in enumerate(text):
        if SECTION.match(line):
            text = text[:index]
            break
    while text and text[-1] == "":
        text.pop()
    report.write_text("\n".join(text + [""] + lines) + "\n")


# Every classed endpoint, worst loss first, for the records
LIST_COLUMNS = ("endpoint", "startpoint", "class", "cause", "loss_ps", "routed_slack_ps", "in_window",
                "hold_delay_ps", "clock_part_ps")


def write_list(rows, output, run, source, threshold, window):
    if not re.fullmatch(r"[\w.+-]+", run or ""):
        raise InputError(f"--run is {run!r}, not a run name")
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(output, "w", newline="") as table:
        table.write(f"# Generated by scripts/placement_loss.py from {source} of run {run}; do not edit. "
                    f"Every endpoint that loses more than {threshold:.0f} ps of setup slack from placement "
                    f"to the routed block; in_window: within {window:.0f} ps of the worst routed slack.\n")
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(LIST_COLUMNS)
        for row in sorted(rows, key=lambda row: (-row["loss"], row["endpoint"])):
            writer.writerow([row["endpoint"], row["startpoint"], row["class"], row["cause"],
                             f"{row['loss']:.1f}", f"{row['routed']:.1f}", "yes" if row["near"] else "no",
                             f"{row['hold']:.1f}", f"{row['clock']:.1f}"])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("endpoints", "report", "list"))
    parser.add_argument("--dir", required=True, type=Path, help="correlation folder")
    parser.add_argument("--threshold", required=True, type=float, help="placement loss in ps")
    parser.add_argument("--window", type=float, help="reach in ps above the worst routed slack")
    parser.add_argument("--paths", type=Path, help="loss paths of the routed block (report)")
    parser.add_argument("--output", type=Path, help="endpoint list (endpoints, list)")
    parser.add_argument("--run", help="run name that the list is made from (list)")
    arguments = parser.parse_args()

    try:
        endpoints, untimed = read_endpoints(arguments.dir / "correlation_endpoints.csv")
        chosen = select(endpoints, arguments.threshold)

        if arguments.step == "endpoints":
            if arguments.output is None:
                raise InputError("the endpoints step needs --output")
            arguments.output.write_text("".join(f"{name}\n" for name in chosen))
            print(f"placement_loss: {len(chosen)} endpoints lose more than {arguments.threshold:.0f} ps, "
                  f"{arguments.output}")
            return

        if arguments.paths is None or arguments.window is None:
            raise InputError(f"the {arguments.step} step needs --paths and --window")
        paths = read_paths(arguments.paths)
        missing = [name for name in chosen if name not in paths]
        extra = sorted(set(paths) - set(chosen))
        if missing or extra:
            raise InputError(f"{arguments.paths}: {len(missing)} selected endpoints missing "
                             f"{missing[:3]}, {len(extra)} others {extra[:3]}")
        rows = classify(endpoints, paths, chosen, arguments.window)
        if arguments.step == "list":
            if arguments.output is None:
                raise InputError("the list step needs --output")
            write_list(rows, arguments.output, arguments.run, arguments.dir, arguments.threshold,
                       arguments.window)
            print(f"placement_loss: {len(rows)} endpoints listed in {arguments.output}")
            return
        lines = section(rows, untimed, arguments.threshold, arguments.window)
        append_section(arguments.dir / "correlation.rpt", lines)
    except InputError as error:
        print(f"placement_loss: {error}", file=sys.stderr)
        sys.exit(1)

    print("\n".join(lines))
    print(f"placement_loss: section 3 of {arguments.dir / 'correlation.rpt'}")


if __name__ == "__main__":
    main()
