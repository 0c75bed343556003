#!/usr/bin/env python3
# ==============================================================================
# workload_power.py : workload power estimate of a stage database
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import sys
import textwrap
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from idle_power import MIN_COVERAGE, run  # noqa: E402
from power_breakdown import (GROUP_TITLES, PHYSICAL_CELL, SIGNOFF_FIGURES, TOLERANCE_MW,  # noqa: E402
                             InputError, clock_summary, load_design, read_instance_power,
                             read_macro_power, rst_table, sum_by_group)

# Parasitics of each stage database, and whether it holds a clock tree
STAGES = {
    "global_place": ("placement",    False),
    "place":        ("placement",    False),
    "cts_func":     ("placement",    True),
    "cts":          ("placement",    True),
    "global_route": ("global_route", True),
    "route":        ("extraction",   True),
    "filled":       ("extraction",   True),
    "trimmed":      ("extraction",   True),
    "final":        ("extraction",   True),
}
PARASITIC_TITLES = {
    "placement":    "placement estimates (flow/rc_estimate.tcl)",
    "global_route": "global route estimates (flow/rc_estimate.tcl)",
    "extraction":   "extraction by the router with the platform's rules",
}
CELL_GROUPS = ("clock", "register", "combinational")

PERIOD_LINE = re.compile(r"^\S+: test (\S+) seed (\d+) period ([\d.]+) ns$")
CYCLES_LINE = re.compile(r"^FIGURE cycles (\d+)$")


# ------------------------------------------------------------------------------
# Workload run of the sign-off configuration
# ------------------------------------------------------------------------------

def config_files(path):
    files, pending, seen = [], [Path(path)], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        try:
            data = tomllib.loads(current.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f"cannot read sign-off configuration {current}: {error}")
        files.append((current, data))
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(Path(include) if Path(include).is_absolute()
                           else current.parent.parent / include)
    return files


# The sign-off runs the bench's run named *workload*, else its first, with
# the first clock's period added last. A configured run or window is not
# followed here, so it fails.
def workload_run(config):
    files = config_files(config)
    for path, data in files:
        power = data.get("power") or {}
        for key in ("workload", "from_ns", "to_ns"):
            if key in power:
                raise InputError(f"{path}: power.{key} is set, which the estimate does not follow")
    design_path = Path(files[0][1].get("design", "design.json"))
    try:
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        runs = bench["plusargs"] or [""]
        period_ns = float(design["clocks"][0]["period_ns"])
        top, bench_files = bench["top"], bench["files"]
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        raise InputError(f"no bench, run or clock in {design_path}: {error!r}")
    named = [plusargs for plusargs in runs if "workload" in plusargs]
    plusargs = named[0] if named else runs[0]
    return design_path, top, bench_files, plusargs, period_ns


# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

def route_session(args, out, session, extra):
    env = dict(os.environ, SESSION=session, STAGE=args.stage, OUT_DIR=str(out),
               LAYOUT_DIR=str(Path(args.layout).resolve()), TECH_TCL=str(Path(args.tech_tcl).resolve()),
               FUNC_SDC=str(Path(args.sdc).resolve()), THREADS=str(args.threads), **extra)
    command = [*shlex.split(args.route), str(Path(args.tcl).resolve())]
    (out / f"{session}.cmd").write_text(shlex.join(command) + "\n")
    log = run(command, out / f"{session}.log", out, args.timeout, env)
    done = f"WORKLOAD {session.upper()} DONE"
    if done not in log:
        raise InputError(f"the {session} session did not finish, log {out / (session + '.log')}")


def simulate(args, out, netlist, workload):
    _, top, bench_files, plusargs, period_ns = workload
    sources = [*args.packages, *bench_files, netlist, args.cell_models, *args.models]
    missing = [str(path) for path in sources if not Path(path).is_file()]
    if missing:
        raise InputError(f"missing input {' '.join(missing)}")
    (out / "sources.f").write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    saif = out / "workload.saif"
    saif.unlink(missing_ok=True)
    scope = f"{top}.dut"
    command = shlex.split(args.simulate.replace("{sources}", str(out / "sources.f"))
                          .replace("{top}", top).replace("{seed}", str(args.seed))
                          .replace("{activity}", str(saif)).replace("{scope}", scope))
    command += [*shlex.split(plusargs), f"+period_ns={period_ns:g}"]
    (out / "simulation.cmd").write_text(shlex.join(command) + "\n")
    log = run(command, out / "simulation.log", out, args.timeout).splitlines()

    if not log or log[-1].strip() != "BENCH PASS":
        raise InputError(f"the workload run did not pass, log {out / 'simulation.log'}")
    periods = [PERIOD_LINE.match(line) for line in log if PERIOD_LINE.match(line)]
    cycles = [CYCLES_LINE.match(line) for line in log if CYCLES_LINE.match(line)]
    if len(periods) != 1 or len(cycles) != 1:
        raise InputError(f"the bench's period or cycle line is missing, log {out / 'simulation.log'}")
    if abs(float(periods[0].group(3)) - period_ns) > 1e-4:
        raise InputError(f"the bench ran at {periods[0].group(3)} ns, not {period_ns}")
    if not saif.is_file() or saif.stat().st_size == 0:
        raise InputError(f"the simulator wrote no activity to {saif}")
    with open(saif, errors="replace") as handle:
        header = handle.read(4096)
    duration = re.search(r"\(DURATION (\d+)\)", header)
    timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", header)
    if not duration or not timescale:
        raise InputError(f"no duration or timescale in {saif}")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]
    return saif, int(cycles[0].group(1)), int(duration.group(1)) * unit_ns


def read_power(out):
    # Annotation
    counts = {}
    text = (out / "annotation.rpt").read_text() if (out / "annotation.rpt").is_file() else ""
    for line in text.splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip():
            raise InputError(f"unparsed annotation line: {line}")
    if "unannotated" not in counts:
        raise InputError(f"no annotation counts in {out / 'annotation.rpt'}")
    annotated = sum(value for key, value in counts.items() if key != "unannotated")
    pins = annotated + counts["unannotated"]

    # Power; the router escapes brackets as JSON does, the analyser does not.
    def load(path):
        text = path.read_text()
        try:
            return json.loads(text)
        except ValueError:
            return json.loads(re.sub(r'\\(?=[^"\\/bfnrtu])', "", text))
    try:
        design = load(out / "power.json")
        sta_total = float(design["Total"]["total"]) * 1e3
        instances = {entry["name"].replace("\\", ""): tuple(float(entry[key]) for key in
                     ("internal", "switching", "leakage", "total"))
                     for entry in load(out / "instances.json")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"unparsed power report in {out}: {error!r}")
    return annotated, pins, sta_total, instances


# ------------------------------------------------------------------------------
# Comparison with a sign-off run
# ------------------------------------------------------------------------------

def compare(signoff_dir, rows, groups, totals):
    signoff_dir = Path(signoff_dir)
    try:
        figures = json.loads((signoff_dir / "report.json").read_text())["figures"]
        reference = {group: float(figures[key]) for group, key in SIGNOFF_FIGURES.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"no power figures in {signoff_dir / 'report.json'}: {error!r}")
    signoff_rows = read_instance_power(signoff_dir / "power" / "instances.tsv")

    group_rows = []
    for group in CELL_GROUPS:
        estimate = totals[group][3]
        difference = estimate - reference[group]
        group_rows.append([GROUP_TITLES[group], f"{estimate:.3f}", f"{reference[group]:.3f}",
                           f"{difference:+.3f}", f"{100 * difference / reference[group]:+.1f}"])
    estimate = sum(totals[group][3] for group in CELL_GROUPS)
    signed = sum(reference[group] for group in CELL_GROUPS)
    group_rows.append(["Cells", f"{estimate:.3f}", f"{signed:.3f}", f"{estimate - signed:+.3f}",
                       f"{100 * (estimate - signed) / signed:+.1f}"])
    by_group = rst_table("Cell power against the sign-off's groups.",
                         ["Group", "Estimate (mW)", "Sign-off (mW)", "Difference (mW)", "Difference (%)"],
                         group_rows)

    # Instances of both, by component
    matched = {group: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0] for group in (*CELL_GROUPS, "macro")}
    largest = []
    for name, row in rows.items():
        group = groups[name]
        if group not in matched or name not in signoff_rows:
            continue
        theirs = signoff_rows[name]
        sums = matched[group]
        sums[0] += 1
        for index in range(3):
            sums[1 + 2 * index] += row[1 + index] * 1e3
            sums[2 + 2 * index] += theirs[1 + index] * 1e3
        largest.append((abs(row[4] - theirs[4]), name, row[0], theirs[0], row[4], theirs[4]))
    matched_rows = [[GROUP_TITLES[group], sums[0], *(f"{value:.3f}" for value in sums[1:])]
                    for group, sums in matched.items()]
    by_component = rst_table(
        "Instances of both, power by component, estimate against sign-off.",
        ["Group", "Instances", "Internal (mW)", "Sign-off", "Switching (mW)", "Sign-off",
         "Leakage (mW)", "Sign-off"], matched_rows)

    only_here = [name for name, group in groups.items()
                 if group in matched and name not in signoff_rows]
    only_there = [name for name, row in signoff_rows.items()
                  if name not in groups and not PHYSICAL_CELL.match(row[0])]
    unmatched = (f"{len(only_here)} instances of the stage are not in the sign-off's table "
                 f"({sum(rows[name][4] for name in only_here) * 1e3:.3f} mW), and "
                 f"{len(only_there)} of the sign-off's, physical cells aside, are not in the stage "
                 f"({sum(signoff_rows[name][4] for name in only_there) * 1e3:.3f} mW).")
    largest.sort(reverse=True)
    top_rows = [[name, cell if cell == theirs else f"{cell} ({theirs})", f"{mine * 1e6:.2f}",
                 f"{signed * 1e6:.2f}", f"{(mine - signed) * 1e6:+.2f}"]
                for _, name, cell, theirs, mine, signed in largest[:15]]
    top = rst_table("Largest differences of single instances.",
                    ["Instance", "Cell", "Estimate (uW)", "Sign-off (uW)", "Difference (uW)"],
                    top_rows, text_columns=2)
    return "\n".join([by_group, by_component, textwrap.fill(unmatched, 88), "", top])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="workload power estimate of a stage database")
    parser.add_argument("--stage",       required=True, choices=sorted(STAGES))
    parser.add_argument("--layout",      required=True, help="folder of the stage databases")
    parser.add_argument("--config",      required=True, help="sign-off configuration of the grade")
    parser.add_argument("--sdc",         required=True, help="functional constraints of the grade")
    parser.add_argument("--tech-tcl",    required=True)
    parser.add_argument("--liberty",     required=True, nargs="+", help="typical Liberty files")
    parser.add_argument("--packages",    required=True, nargs="+", help="RTL packages the bench imports")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--models",      required=True, nargs="+")
    parser.add_argument("--route",       required=True, help="router command, run on a Tcl script")
    parser.add_argument("--tcl",         required=True)
    parser.add_argument("--simulate",    required=True,
                        help="simulator command with {sources}, {top}, {seed}, {activity} and {scope}")
    parser.add_argument("--seed",        type=int, default=1)
    parser.add_argument("--threads",     type=int, default=4)
    parser.add_argument("--timeout",     type=int, default=600, help="seconds a step")
    parser.add_argument("--signoff",     help="sign-off run of this database to compare with")
    parser.add_argument("--out",         required=True, help="working folder")
    parser.add_argument("--report",      required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = Path(args.report)
    report.unlink(missing_ok=True)
    parasitics, clock_tree = STAGES[args.stage]
    database = Path(args.layout) / f"{args.stage}.odb"
    def_path = Path(args.layout) / f"{args.stage}.def"

    try:
        for path in (database, def_path, args.sdc, args.tech_tcl, args.tcl):
            if not Path(path).is_file():
                raise InputError(f"missing input {path}")
        times = {}
        start = time.time()
        workload = workload_run(args.config)
        macro_mw = read_macro_power(args.config)

        route_session(args, out, "netlist", {})
        netlist = out / "netlist.v"
        times["netlist"] = time.time() - start

        mark = time.time()
        saif, cycles, duration_ns = simulate(args, out, netlist, workload)
        times["simulation"] = time.time() - mark

        mark = time.time()
        for name in ("annotation.rpt", "unannotated.rpt", "power.rpt", "power.json", "instances.json"):
            (out / name).unlink(missing_ok=True)
        route_session(args, out, "power", {"PARASITICS": parasitics, "SAIF": str(saif),
                                           "SAIF_SCOPE": f"{workload[1]}/dut",
                                           "CLOCK_TREE": "1" if clock_tree else "0"})
        annotated, pins, sta_total, power = read_power(out)
        times["power"] = time.time() - mark

        mark = time.time()
        _, netlist_instances, components, _, network, groups = load_design(netlist, def_path, args.liberty)
        rows = {}
        for name, cell in components.items():
            if name in power:
                rows[name] = (cell, *power[name])
            elif PHYSICAL_CELL.match(cell) and name not in netlist_instances:
                rows[name] = (cell, 0.0, 0.0, 0.0, 0.0)
            else:
                raise InputError(f"{name} ({cell}) has no power in the analysis")
        extra = sorted(set(power) - set(components))
        if extra:
            raise InputError(f"{len(extra)} analysed instances are not in the DEF, first {extra[0]}")
        totals, counts = sum_by_group(rows, groups, macro_mw)
        comparison = compare(args.signoff, rows, groups, totals) if args.signoff else ""
        times["grouping"] = time.time() - mark
    except InputError as error:
        print(f"power-estimate: FAIL: {error}")
        sys.exit(1)

    for line in clock_summary(netlist_instances, network, groups):
        print(line)
    failures = []
    coverage = 100.0 * annotated / pins if pins else 0.0
    liberty_total = sum(values[3] for group, values in totals.items() if group != "macro_fixed")
    if abs(liberty_total - sta_total) > TOLERANCE_MW:
        failures.append(f"instance sum {liberty_total:.4f} mW against the analysis total {sta_total:.4f} mW")
    if coverage < MIN_COVERAGE:
        failures.append(f"activity annotation {coverage:.2f} % of pins, below {MIN_COVERAGE} %")

    # Report
    cells_mw = sum(totals[group][3] for group in CELL_GROUPS)
    group_rows = []
    for group in (*CELL_GROUPS, "macro", "macro_fixed"):
        internal, switching, leakage, total = totals[group]
        group_rows.append([GROUP_TITLES[group], counts[group], f"{internal:.3f}", f"{switching:.3f}",
                           f"{leakage:.3f}", f"{total:.3f}"])
    sums = [sum(totals[group][index] for group in CELL_GROUPS) for index in range(4)]
    group_rows.insert(3, ["Cells", sum(counts[group] for group in CELL_GROUPS),
                          *(f"{value:.3f}" for value in sums)])
    workload_mw = sum(values[3] for values in totals.values())
    group_rows.append(["Total", "", "", "", "", f"{workload_mw:.3f}"])
    table = rst_table(f"Workload power of the {args.stage} database by group, typical corner.",
                      ["Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                       "Total (mW)"], group_rows)
    fixed = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(macro_mw.items())) or "none"
    settings = rst_table("The estimate is set up as below.", ["Item", "Setting"], [
        ["Database", str(database)],
        ["Netlist", f"{Path(args.out) / 'netlist.v'}, without fill, decap and tap cells"],
        ["Workload", f"{workload[0]}, run {workload[3]} +period_ns={workload[4]:g}, "
                     f"{cycles} cycles, {duration_ns:.1f} ns"],
        ["Start", f"random two-state start of the design, seed {args.seed}"],
        ["Activity", f"SAIF {saif.name} of the design's nets and cell pins, whole run"],
        ["Parasitics", PARASITIC_TITLES[parasitics]],
        ["Clocks", ("propagated" if clock_tree else "ideal, the stage holds no clock tree")
                   + ", generated clocks deleted so that their trees take the dumped toggles"],
        ["Constraints", args.sdc],
        ["Corner", f"typical, {len(args.liberty)} Liberty files"],
        ["Annotation", f"{annotated} of {pins} pins ({coverage:.2f} %, limit {MIN_COVERAGE} %)"],
        ["Fixed macro power", fixed],
        ["Run time", ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items())],
    ], text_columns=2)
    notes = (f"The cells' groups follow scripts/power_breakdown.py. The sum of the instances is "
             f"{liberty_total:.4f} mW against the analysis total of {sta_total:.4f} mW "
             f"(limit {TOLERANCE_MW} mW). Glitches are not counted, since the simulation has no delays.")
    text = "\n".join([
        ".. Generated by scripts/workload_power.py; do not edit",
        "",
        "Workload power estimate",
        "=======================",
        "",
        settings,
        table,
        textwrap.fill(notes, 88),
        "",
        *([f"Comparison with the sign-off run {args.signoff}", "", comparison] if comparison else []),
    ])
    print(table)
    if comparison:
        print(comparison)
    print("run time: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in times.items())
          + f", annotation {annotated} of {pins} pins ({coverage:.2f} %)")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("power-estimate: FAIL")
        sys.exit(1)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    for group in (*CELL_GROUPS, "macro"):
        print(f"FIGURE estimate_{group}_power_mw {totals[group][3]:.3f}")
    print(f"FIGURE estimate_cell_power_mw {cells_mw:.3f}")
    print(f"power-estimate: PASS: cells {cells_mw:.3f} mW at {args.stage}, written {report}")


if __name__ == "__main__":
    main()
