#!/usr/bin/env python3
# ==============================================================================
# correlation_report.py : estimates and stage margins against extraction
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path

from fit_rc import spef_totals

LIMIT_PERCENT = 5.0

# Routed estimates judged against extraction, and the stages whose margins
# are derived: name of the run, title
ESTIMATES = [("routed_placement", "placement estimate"),
             ("routed_global_routing", "global-route estimate")]
STAGES = [("place", "placement"), ("cts", "clock tree"), ("global_route", "global route")]
VALUE_SETS = ("platform", "fitted")


def fail(message):
    print(f"correlation_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.exists():
        fail(f"missing {path}")
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def mean(values):
    return sum(values) / len(values) if values else float("nan")


# ------------------------------------------------------------------------------
# Result 1: paths and total capacitance
# ------------------------------------------------------------------------------

# Paths are matched by startpoint and endpoint. Errors are relative to the
# extracted data path delay and arrival; slack differences are in ps.
def compare_paths(reference, estimate):
    timed = {(row["startpoint"], row["endpoint"]): row for row in estimate}
    matched = []
    for row in reference:
        other = timed.get((row["startpoint"], row["endpoint"]))
        if other is None or other["delay"] == "-":
            continue
        matched.append((row, other))
    if not matched:
        return None, len(reference)
    delay = [(float(b["delay"]) - float(a["delay"])) / float(a["delay"]) for a, b in matched]
    arrival = [(float(b["arrival"]) - float(a["arrival"])) / float(a["arrival"]) for a, b in matched]
    slack = [float(b["slack"]) - float(a["slack"]) for a, b in matched]
    figures = {
        "paths": len(matched),
        "same_pins": sum(int(b["same_pins"]) for _, b in matched),
        "delay_mean": 100 * mean(delay),
        "delay_abs": 100 * mean([abs(x) for x in delay]),
        "delay_worst": 100 * max(delay, key=abs),
        "arrival_mean": 100 * mean(arrival),
        "arrival_abs": 100 * mean([abs(x) for x in arrival]),
        "slack_mean": mean(slack),
        "slack_low": min(slack),
        "slack_high": max(slack),
        "by_path": {(a["startpoint"], a["endpoint"]): (float(b["delay"]), e)
                    for (a, b), e in zip(matched, delay)},
    }
    return figures, len(reference) - len(matched)


# Sum over the nets that both SPEFs hold; nets that the estimate leaves out
# (constant under case analysis) are counted apart.
def compare_capacitance(extracted, estimated):
    common = set(extracted) & set(estimated)
    if not common:
        return None
    extracted_sum = sum(extracted[net] for net in common)
    estimated_sum = sum(estimated[net] for net in common)
    left_out = [net for net in extracted if net not in estimated]
    return {
        "nets": len(common),
        "extracted_pf": extracted_sum,
        "estimated_pf": estimated_sum,
        "error": 100 * (estimated_sum / extracted_sum - 1),
        "left_out": len(left_out),
        "left_out_pf": sum(extracted[net] for net in left_out),
        "all_nets_error": 100 * (estimated_sum / sum(extracted.values()) - 1),
    }


# ------------------------------------------------------------------------------
# Result 2: stage margins
# ------------------------------------------------------------------------------

# The margin m of a stage must keep every endpoint with stage slack >= m at
# routed slack >= 0. On endpoints that fail after routing that is just above
# their highest stage slack. Where none fails, the design is taken as tighter
# by up to the window: an endpoint within the window of the worst routed
# slack would then fail, and its loss (stage slack less routed slack) is the
# margin that would have kept it.
def stage_margin(stage_slacks, routed_slacks, window):
    worst = min(routed_slacks.values())
    matched = [e for e in routed_slacks if e in stage_slacks]
    near = [e for e in routed_slacks if routed_slacks[e] < worst + window]
    failing = [e for e in matched if routed_slacks[e] < 0]
    near_losses = [stage_slacks[e] - routed_slacks[e] for e in near if e in stage_slacks]
    return {
        "endpoints": len(matched),
        "unmatched": len(routed_slacks) - len(matched),
        "failing": len(failing),
        "from_failures": max((stage_slacks[e] for e in failing), default=None),
        "near": len(near_losses),
        "near_unmatched": len(near) - len(near_losses),
        "from_losses": max(near_losses) if near_losses else None,
        "loss_all": max(stage_slacks[e] - routed_slacks[e] for e in matched) if matched else None,
    }


def margin_holds(stage_slacks, routed_slacks, margin):
    return [e for e in routed_slacks
            if e in stage_slacks and stage_slacks[e] >= margin and routed_slacks[e] < 0]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--run", required=True, help="folder of the stage databases, for the report")
    parser.add_argument("--routed", required=True, help="routed stage")
    parser.add_argument("--estimates", required=True, help="estimate file that was judged")
    parser.add_argument("--window", required=True, type=float,
                        help="reach in ps above the worst routed slack of the margin derivation")
    parser.add_argument("--margins", required=True,
                        help="stated setup margins in ps, as STAGE:PS separated by spaces")
    arguments = parser.parse_args()
    folder = arguments.dir

    stated = {}
    for item in arguments.margins.split():
        stage, _, value = item.partition(":")
        stated[stage] = float(value)
    if set(stated) != {stage for stage, _ in STAGES}:
        fail(f"margins name {sorted(stated)}, not {[stage for stage, _ in STAGES]}")

    reference = read_table(folder / "routed_extraction.paths.tsv")
    routed_endpoints = {row["endpoint"]: float(row["slack"])
                        for row in read_table(folder / "routed_extraction.endpoints.tsv")}
    extracted_c, _ = spef_totals(folder / "routed_extraction.spef")
    worst_slack = min(float(row["slack"]) for row in reference)
    last_slack = max(float(row["slack"]) for row in reference)

    lines = [f"Correlation of {arguments.run}, routed stage {arguments.routed}",
             f"Estimates judged: {arguments.estimates}", ""]
    failures = []

    # Result 1
    lines.append(f"1. Estimates against extraction, {len(reference)} worst setup paths "
                 f"(slack {worst_slack:.1f} to {last_slack:.1f} ps)")
    lines.append("")
    lines.append("   estimate               values     delay mean  mean abs  worst    arrival   "
                 "slack diff (ps)          total C (pF)        C error")
    paths_csv = {}
    result_one = {}
    for name, title in ESTIMATES:
        for values in VALUE_SETS:
            run = f"{name}_{values}"
            if not (folder / f"{run}.paths.tsv").exists() and values == "platform":
                continue
            figures, missing = compare_paths(reference, read_table(folder / f"{run}.paths.tsv"))
            capacitance = compare_capacitance(extracted_c, spef_totals(folder / f"{run}.spef")[0])
            if figures is None or missing or capacitance is None:
                fail(f"{run}: {missing} reference paths not timed, or no nets in common")
            paths_csv[run] = figures["by_path"]
            result_one[run] = (figures, capacitance)
            lines.append(
                f"   {title:<22s} {values:<9s} {figures['delay_mean']:+8.2f} %  {figures['delay_abs']:6.2f} %  "
                f"{figures['delay_worst']:+6.2f} %  {figures['arrival_mean']:+6.2f} %  "
                f"{figures['slack_mean']:+6.1f} [{figures['slack_low']:+6.1f}, {figures['slack_high']:+6.1f}]  "
                f"{capacitance['estimated_pf']:8.3f} / {capacitance['extracted_pf']:8.3f}  "
                f"{capacitance['error']:+6.2f} %")
            if values == "fitted":
                if abs(figures["delay_mean"]) > LIMIT_PERCENT:
                    failures.append(f"{title} mean delay error {figures['delay_mean']:+.2f} %")
                if abs(capacitance["error"]) > LIMIT_PERCENT:
                    failures.append(f"{title} total capacitance error {capacitance['error']:+.2f} %")
    lines.append("")
    for name, title in ESTIMATES:
        figures, capacitance = result_one[f"{name}_fitted"]
        lines.append(f"   {title}: {figures['same_pins']} of {figures['paths']} paths through the same pins; "
                     f"{capacitance['nets']} nets compared, {capacitance['left_out']} extracted nets "
                     f"({1000 * capacitance['left_out_pf']:.0f} fF) have no estimate, with them "
                     f"{capacitance['all_nets_error']:+.2f} %")
    lines.append("")

    # The same paths at the stage databases, whose netlists differ from the
    # routed one by the later repairs; not judged
    lines.append("   At the stage databases, with the netlist of each stage (not judged):")
    lines.append("")
    lines.append("   stage          values     paths  same pins  delay mean  mean abs  slack diff (ps)")
    for stage, title in STAGES:
        for values in VALUE_SETS:
            path = folder / f"{stage}_{values}.paths.tsv"
            if not path.exists() and values == "platform":
                continue
            figures, missing = compare_paths(reference, read_table(path))
            if figures is None:
                fail(f"{stage}_{values}: none of the reference paths is timed")
            lines.append(f"   {title:<14s} {values:<9s} {figures['paths']:6d}  {figures['same_pins']:9d}  "
                         f"{figures['delay_mean']:+8.2f} %  {figures['delay_abs']:6.2f} %  "
                         f"{figures['slack_mean']:+6.1f} [{figures['slack_low']:+6.1f}, {figures['slack_high']:+6.1f}]")
    lines.append("")

    # Result 2
    routed_worst = min(routed_endpoints.values())
    near_count = sum(1 for s in routed_endpoints.values() if s < routed_worst + arguments.window)
    lines.append(f"2. Setup margins by stage, against {len(routed_endpoints)} routed endpoints, "
                 f"{sum(1 for s in routed_endpoints.values() if s < 0)} failing; worst routed slack "
                 f"{routed_worst:.1f} ps, {near_count} endpoints within the window of {arguments.window:.0f} ps")
    lines.append("")
    lines.append("   stage          values     matched  failing  from failures  "
                 "loss in window  loss over all  stated  holds")
    endpoint_csv = {}
    derived = {}
    for stage, title in STAGES:
        for values in VALUE_SETS:
            run = f"{stage}_{values}"
            if not (folder / f"{run}.endpoints.tsv").exists() and values == "platform":
                continue
            slacks = {row["endpoint"]: float(row["slack"])
                      for row in read_table(folder / f"{run}.endpoints.tsv")}
            endpoint_csv[run] = slacks
            figures = stage_margin(slacks, routed_endpoints, arguments.window)
            if figures["from_losses"] is None:
                fail(f"{run}: no endpoint within the window is timed at the stage")
            needed = figures["from_losses"]
            if figures["from_failures"] is not None:
                needed = max(needed, figures["from_failures"] + 0.1)
            broken = margin_holds(slacks, routed_endpoints, stated[stage])
            holds = needed <= stated[stage] and not broken and not figures["near_unmatched"]
            if values == "fitted":
                derived[stage] = needed
                if not holds:
                    failures.append(f"{title} margin {stated[stage]:.0f} ps, needs {needed:.1f} ps"
                                    + (f", {len(broken)} endpoints pass there and fail routed" if broken else "")
                                    + (f", {figures['near_unmatched']} endpoints in the window untimed"
                                       if figures["near_unmatched"] else ""))
            from_failures = (f"{figures['from_failures']:10.1f} ps" if figures["from_failures"] is not None
                             else "          none")
            lines.append(
                f"   {title:<14s} {values:<9s} {figures['endpoints']:7d}  {figures['failing']:7d}  "
                f"{from_failures}  {figures['from_losses']:11.1f} ps  {figures['loss_all']:10.1f} ps  "
                f"{stated[stage]:5.0f}  {'yes' if holds else 'NO'}")
            if figures["unmatched"]:
                lines.append(f"   {'':<14s} {'':<9s} {figures['unmatched']} routed endpoints not timed at the "
                             f"stage, {figures['near_unmatched']} of them in the window")
    lines.append("")
    lines.append("   Loss is stage slack less routed slack. Margins needed with the judged values by window:")
    lines.append("")
    windows = sorted({50.0, 100.0, arguments.window, float("inf")})
    lines.append("   stage          " + "".join(f"{'all' if w == float('inf') else f'{w:.0f} ps':>10s}"
                                              for w in windows))
    for stage, title in STAGES:
        cells = [stage_margin(endpoint_csv[f"{stage}_fitted"], routed_endpoints, w)["from_losses"]
                 for w in windows]
        lines.append(f"   {title:<14s} " + "".join(f"{cell:10.1f}" for cell in cells))
    lines.append("")

    # Tables
    with open(folder / "correlation_paths.csv", "w", newline="") as table:
        writer = csv.writer(table)
        runs = [run for run in paths_csv]
        writer.writerow(["rank", "startpoint", "endpoint", "extracted_slack_ps", "extracted_delay_ps"]
                        + [f"{run}_{column}" for run in runs for column in ("delay_ps", "error_pct")])
        for row in reference:
            key = (row["startpoint"], row["endpoint"])
            cells = [row["rank"], row["startpoint"], row["endpoint"], row["slack"], row["delay"]]
            for run in runs:
                delay, error = paths_csv[run][key]
                cells += [f"{delay:.3f}", f"{100 * error:.3f}"]
            writer.writerow(cells)
    with open(folder / "correlation_endpoints.csv", "w", newline="") as table:
        writer = csv.writer(table)
        runs = [run for run in endpoint_csv]
        writer.writerow(["endpoint", "routed_slack_ps"] + [f"{run}_slack_ps" for run in runs])
        for endpoint, slack in sorted(routed_endpoints.items(), key=lambda item: item[1]):
            writer.writerow([endpoint, f"{slack:.3f}"]
                            + [f"{endpoint_csv[run][endpoint]:.3f}" if endpoint in endpoint_csv[run] else ""
                               for run in runs])

    one = [f"{title} delay {result_one[name + '_fitted'][0]['delay_mean']:+.2f} % "
           f"(mean abs {result_one[name + '_fitted'][0]['delay_abs']:.2f} %), "
           f"C {result_one[name + '_fitted'][1]['error']:+.2f} %"
           for name, title in ESTIMATES]
    two = [f"{title} {stated[stage]:.0f} ps (needs {derived[stage]:.1f})" for stage, title in STAGES]
    one_failures = [f for f in failures if "margin" not in f]
    two_failures = [f for f in failures if "margin" in f]
    verdicts = [
        f"RESULT 1 {'FAIL' if one_failures else 'PASS'}: " + "; ".join(one) + f" (limit {LIMIT_PERCENT:.0f} %)",
        f"RESULT 2 {'FAIL' if two_failures else 'PASS'}: margins " + ", ".join(two),
    ]
    lines += verdicts + [f"  {failure}" for failure in failures]
    (folder / "correlation.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"Report: {folder / 'correlation.rpt'}, tables: {folder / 'correlation_paths.csv'}, "
          f"{folder / 'correlation_endpoints.csv'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
