#!/usr/bin/env python3
# ==============================================================================
# views_sta_compare.py : views' slack in OpenSTA against the sign-off
# ==============================================================================
"""Compares the worst setup and hold slack that scripts/views_sta.tcl prints
with the sign-off's figures (report.json), for every mode and corner. A
difference over the tolerance fails unless the known-differences table lists
it with a cause. Missing or unparsed data fails too, and so does a report
whose clock period differs from that of the views' functional constraints."""

import argparse
import csv
import json
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CHECKS = ("setup", "hold")
RESULT = re.compile(r"^views_sta (\S+) (\S+) (setup|hold|error) (.+)$")
CLOCK = re.compile(r"^create_clock -name \S+ -period (\S+) \[get_ports \{(\S+)\}\]", re.M)


def read_views(path):
    slacks, errors, unparsed = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("views_sta "):
                continue
            match = RESULT.match(line)
            if not match:
                unparsed.append(f"{path}:{number}: {line}")
                continue
            mode, corner, check, value = match.groups()
            if check == "error":
                errors.append(f"{mode} {corner}: {value}")
                continue
            try:
                slacks[(mode, corner, check)] = float(value)
            except ValueError:
                unparsed.append(f"{path}:{number}: {line}")
    return slacks, errors, unparsed


def read_known(path):
    known = {}
    if not path:
        return known
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if not rows or [cell.strip() for cell in rows[0]] != ["mode", "corner", "check", "cause"]:
        raise ValueError(f"{path}: the header must be mode,corner,check,cause")
    for row in rows[1:]:
        if len(row) != 4 or not row[3].strip():
            raise ValueError(f"{path}: row {row} needs mode, corner, check and a cause")
        known[tuple(cell.strip() for cell in row[:3])] = row[3].strip()
    return known


# Period of each clock port in the written constraints, in ps
def read_periods(path):
    with open(path) as handle:
        found = CLOCK.findall(handle.read())
    if not found:
        raise ValueError(f"{path}: no create_clock on a port")
    return {port: float(period) for period, port in found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="output of scripts/views_sta.tcl")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--known", help="CSV of known differences: mode,corner,check,cause")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--grade", help="speed grade of the views and the report, MHz")
    parser.add_argument("--sdc", help="the views' functional constraints, whose clock periods the report must share")
    args = parser.parse_args()

    faults = []
    try:
        slacks, errors, unparsed = read_views(args.views)
        known = read_known(args.known)
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        periods = read_periods(args.sdc) if args.sdc else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"views_sta_compare: cannot read the inputs: {error}")
        return 1

    # A report of another speed grade differs in the clock's period.
    for port, period_ps in sorted(periods.items()):
        key = f"period_{port}_ns"
        signoff = figures.get(key)
        if not isinstance(signoff, (int, float)) or isinstance(signoff, bool):
            faults.append(f"report has no figure {key}")
        elif abs(signoff * 1000 - period_ps) > 0.1:
            faults.append(f"{port}: period {signoff * 1000:g} ps in the report, {period_ps:g} ps in {args.sdc}")
    faults += [f"views session failed, {error}" for error in errors]
    faults += [f"unparsed line {line}" for line in unparsed]

    rows = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            if corner not in CORNERS:
                faults.append(f"corner {corner} has no sign-off name")
                continue
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                views = slacks.get((mode, corner, check))
                signoff = figures.get(key)
                if not isinstance(signoff, (int, float)) or isinstance(signoff, bool):
                    faults.append(f"{mode} {corner} {check}: report has no figure {key}")
                    continue
                if views is None:
                    faults.append(f"{mode} {corner} {check}: views gave no slack")
                    continue
                difference = (views - signoff) * 1000
                cause = known.get((mode, corner, check), "")
                if abs(difference) <= args.tolerance_ps:
                    verdict = "ok"
                elif cause:
                    verdict = "known"
                else:
                    verdict = "FAIL"
                    faults.append(f"{mode} {corner} {check}: views {views * 1000:.2f} ps, "
                                  f"sign-off {signoff * 1000:.2f} ps, {difference:+.2f} ps")
                rows.append((mode, corner, check, signoff * 1000, views * 1000, difference, verdict, cause))

    print(f"{'mode':6} {'corner':8} {'check':6} {'sign-off ps':>12} {'views ps':>10} {'diff ps':>8}  verdict")
    for mode, corner, check, signoff, views, difference, verdict, cause in rows:
        note = f"  ({cause})" if verdict == "known" else ""
        print(f"{mode:6} {corner:8} {check:6} {signoff:12.2f} {views:10.2f} {difference:+8.2f}  {verdict}{note}")
    for fault in faults:
        print(f"  fault: {fault}")
    compared = len(rows)
    grade = f"{args.grade} MHz grade, " if args.grade else ""
    print(f"views_sta_compare: {grade}{compared} compared, {len(faults)} faults, tolerance {args.tolerance_ps} ps")
    return 1 if faults or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
