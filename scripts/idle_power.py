#!/usr/bin/env python3
# ==============================================================================
# idle_power.py : idle power of the routed block from its own simulation
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import textwrap
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (PHYSICAL_CELL, TOLERANCE_MW, InputError, breakdown_rows,  # noqa: E402
                             clock_summary, load_design, read_macro_power, rst_table, sum_by_group)

BENCH_TOP     = "idle_tb"
MIN_COVERAGE  = 95.0
STA_GROUPS    = {"clock": "Clock", "register": "Sequential", "combinational": "Combinational",
                 "macro": "Macro"}

WINDOW_LINE  = re.compile(r"^IDLE WINDOW release_cycle=(\d+) ready_cycle=(\d+) start_ns=([\d.]+) "
                          r"end_ns=([\d.]+) cycles=(\d+) period_ns=([\d.]+)$")
OUTPUTS_LINE = re.compile(r"^IDLE OUTPUTS ready_low=(\d+) tlm_words=(\d+) irq_cycles=(\d+) "
                          r"axi_busy=(\d+) unknown=(\d+)$")


def run(command, log_path, cwd, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                       env=env, start_new_session=True)
        except OSError as error:
            raise InputError(f"{command[0]} did not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise InputError(f"{command[0]} timed out after {timeout} s, log {log_path}")
    if status != 0:
        raise InputError(f"{command[0]} exited with {status}, log {log_path}")
    return log_path.read_text()


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(args, out):
    sources = [args.netlist, args.cell_models, *args.models, args.bench]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        raise InputError(f"missing input {' '.join(missing)}")
    (out / "sources.f").write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    vcd = out / "idle.vcd"
    vcd.unlink(missing_ok=True)
    command = shlex.split(args.simulate.replace("{sources}", str(out / "sources.f"))
                          .replace("{top}", BENCH_TOP).replace("{seed}", str(args.seed)))
    command += [f"+window_cycles={args.window_cycles}", f"+period_ns={args.period_ns}",
                f"+vcd={vcd}"]
    (out / "simulation.cmd").write_text(shlex.join(command) + "\n")
    log = run(command, out / "simulation.log", out, args.timeout)

    windows = [WINDOW_LINE.match(line) for line in log.splitlines() if line.startswith("IDLE WINDOW")]
    outputs = [OUTPUTS_LINE.match(line) for line in log.splitlines() if line.startswith("IDLE OUTPUTS")]
    if len(windows) != 1 or not windows[0] or len(outputs) != 1 or not outputs[0]:
        raise InputError(f"the bench's window and output lines are missing or unparsed, "
                         f"log {out / 'simulation.log'}")
    release, ready, start, end, cycles, period = windows[0].groups()
    if int(cycles) != args.window_cycles or abs(float(period) - args.period_ns) > 1e-4:
        raise InputError(f"the bench ran {cycles} cycles of {period} ns, not {args.window_cycles} "
                         f"of {args.period_ns}")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise InputError(f"the bench wrote no activity to {vcd}")
    window = {"release": int(release), "ready": int(ready), "start_ns": float(start),
              "end_ns": float(end), "cycles": int(cycles), "period_ns": float(period)}
    idle = dict(zip(("ready_low", "tlm_words", "irq_cycles", "axi_busy", "unknown"),
                    map(int, outputs[0].groups())))
    return vcd, window, idle, command


# ------------------------------------------------------------------------------
# Power analysis
# ------------------------------------------------------------------------------

# The timer's VCD reader takes a '#' after a space for a time step, so a
# vector or real value whose identifier begins with '#' stops it with a
# number conversion error. Such identifiers get free ones of their own, in the
# declarations and in every value line, in a copy that the analysis reads.
VCD_CHARACTERS = [chr(code) for code in range(33, 127) if chr(code) != "#"]


def renamed_identifiers(vcd, copy):
    declared, renamed = set(), {}
    with open(vcd) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["$var"] and len(words) >= 5:
                declared.add(words[3])
            elif words[:1] == ["$enddefinitions"]:
                break
    # Longer than every declared identifier, so none is taken
    prefix = "~" * max((len(name) for name in declared), default=0)
    for index, name in enumerate(sorted(name for name in declared if name.startswith("#"))):
        digits = ""
        while True:
            index, digit = divmod(index, len(VCD_CHARACTERS))
            digits = VCD_CHARACTERS[digit] + digits
            if index == 0:
                break
        renamed[name] = prefix + digits
    if not renamed:
        return vcd, 0

    header = True
    with open(vcd) as source, open(copy, "w") as target:
        for line in source:
            words = line.split()
            if header:
                if words[:1] == ["$var"] and len(words) >= 5 and words[3] in renamed:
                    line = line.replace(f" {words[3]} ", f" {renamed[words[3]]} ", 1)
                header = words[:1] != ["$enddefinitions"]
            elif len(words) == 2 and words[0][:1] in "bBrR" and words[1] in renamed:
                line = f"{words[0]} {renamed[words[1]]}\n"
            elif len(words) == 1 and words[0][:1] in "01xXzZ" and words[0][1:] in renamed:
                line = f"{words[0][0]}{renamed[words[0][1:]]}\n"
            target.write(line)
    return copy, len(renamed)


def analyse(args, out, vcd):
    for path in (args.spef, args.sdc, args.tech_tcl, args.tcl):
        if not Path(path).is_file():
            raise InputError(f"missing input {path}")
    env = dict(os.environ, TECH_TCL=str(Path(args.tech_tcl).resolve()),
               NETLIST=str(Path(args.netlist).resolve()), SPEF=str(Path(args.spef).resolve()),
               SDC=str(Path(args.sdc).resolve()), VCD=str(vcd), VCD_SCOPE=args.vcd_scope, OUT_DIR=str(out),
               DESIGN_NAME=args.top)
    for name in ("annotation.rpt", "unannotated.rpt", "power.rpt", "power.json", "instances.json"):
        (out / name).unlink(missing_ok=True)
    command = [*shlex.split(args.sta), str(Path(args.tcl).resolve())]
    (out / "analysis.cmd").write_text(shlex.join(command) + "\n")
    log = run(command, out / "analysis.log", out, args.timeout, env)
    if "IDLE POWER DONE" not in log:
        raise InputError(f"the analysis did not finish, log {out / 'analysis.log'}")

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
    coverage = 100.0 * annotated / pins if pins else 0.0

    # Power
    try:
        design = json.loads((out / "power.json").read_text())
        sta_groups = {group: float(design[key]["total"]) * 1e3 for group, key in STA_GROUPS.items()}
        sta_groups["total"] = float(design["Total"]["total"]) * 1e3
        # OpenSTA escapes brackets in instance names, which JSON does not allow.
        entries = json.loads(re.sub(r'\\(?=[^"\\/bfnrtu])', "",
                                    (out / "instances.json").read_text()))
        instances = {entry["name"].replace("\\", ""): tuple(float(entry[key]) for key in
                     ("internal", "switching", "leakage", "total")) for entry in entries}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"unparsed power report in {out}: {error!r}")
    return counts, annotated, pins, coverage, sta_groups, instances


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="idle power of the routed block")
    parser.add_argument("--netlist",       required=True)
    parser.add_argument("--top",           default="qot", help="the netlist's top module")
    parser.add_argument("--def",           required=True, dest="def_path")
    parser.add_argument("--spef",          required=True)
    parser.add_argument("--sdc",           required=True)
    parser.add_argument("--tech-tcl",      required=True, help="technology settings with libs_typical")
    parser.add_argument("--liberty",       required=True, nargs="+", help="typical Liberty files")
    parser.add_argument("--config",        required=True, help="sign-off configuration, for the fixed macro power")
    parser.add_argument("--cell-models",   required=True)
    parser.add_argument("--models",        required=True, nargs="+")
    parser.add_argument("--bench",         required=True)
    parser.add_argument("--simulate",      required=True, help="simulator command with {sources}, {top} and {seed}")
    parser.add_argument("--seed",          type=int, default=1)
    parser.add_argument("--sta",           required=True, help="timing analyser command")
    parser.add_argument("--tcl",           required=True)
    parser.add_argument("--vcd-scope",     default=f"{BENCH_TOP}/dut", help="scope of the design in the dump")
    parser.add_argument("--window-cycles", type=int, default=2000)
    parser.add_argument("--period-ns",     type=float, default=1.1765)
    parser.add_argument("--timeout",       type=int, default=3600, help="seconds a step")
    parser.add_argument("--out",           required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "idle_power.rst"
    report.unlink(missing_ok=True)

    try:
        start = time.time()
        macro_mw = read_macro_power(args.config)
        _, netlist_instances, components, _, network, groups = load_design(
            args.netlist, args.def_path, args.liberty)
        vcd, window, idle, command = simulate(args, out)
        simulated = time.time()
        readable, renamed = renamed_identifiers(vcd, out / "idle_readable.vcd")
        counts, annotated, pins, coverage, sta_groups, power = analyse(args, out, readable)
        analysed = time.time()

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
        totals, group_counts = sum_by_group(rows, groups, macro_mw)
    except InputError as error:
        print(f"idle-power: FAIL: {error}")
        sys.exit(1)

    for line in clock_summary(netlist_instances, network, groups):
        print(line)
    failures = []
    liberty_total = sum(values[3] for group, values in totals.items() if group != "macro_fixed")
    difference = liberty_total - sta_groups["total"]
    if abs(difference) > TOLERANCE_MW:
        failures.append(f"instance sum {liberty_total:.4f} mW against the analysis total "
                        f"{sta_groups['total']:.4f} mW")
    if coverage < MIN_COVERAGE:
        failures.append(f"activity annotation {coverage:.2f} % of pins, below {MIN_COVERAGE} %")
    if any(idle.values()):
        failures.append(f"the window was not idle: {idle}")

    # Report
    reference = dict(sta_groups)
    reference["macro"] = sta_groups["macro"] + totals["macro_fixed"][3]
    reference["total"] = sta_groups["total"] + totals["macro_fixed"][3]
    columns = ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
               "Share (%)", "Analysis (mW)"]
    table = rst_table("Idle power by group, typical corner.", columns,
                      breakdown_rows(totals, group_counts, reference))
    window_ns = window["end_ns"] - window["start_ns"]
    fixed = ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(macro_mw.items())) or "none"
    libraries = "\n".join(f"- {path}" for path in args.liberty)
    settings = rst_table("The run is set up as below.", ["Item", "Setting"], [
        ["Activity source", f"VCD {vcd.name} of an own simulation of the routed netlist"],
        ["Netlist", args.netlist],
        ["Bench", f"{args.bench}, top {BENCH_TOP}, two-state random start, seed {args.seed}"],
        ["Reset", f"both pins low from time zero for {window['release']} core cycles"],
        ["Window", f"{window['start_ns']:.3f} to {window['end_ns']:.3f} ns, {window['cycles']} core "
                   f"cycles of {window['period_ns']} ns ({window_ns:.1f} ns), from cycle {window['ready']}"],
        ["Corner", f"typical, the {len(args.liberty)} Liberty files listed below"],
        ["Parasitics", args.spef],
        ["Constraints", f"{args.sdc}, propagated clocks"],
        ["Annotation", f"{annotated} of {pins} pins ({coverage:.2f} %, limit {MIN_COVERAGE} %)"],
        ["Fixed macro power", fixed],
    ], text_columns=2)
    text = "\n".join([
        ".. Generated by scripts/idle_power.py; do not edit",
        "",
        "Idle power",
        "==========",
        "",
        textwrap.fill(
            "The routed netlist is simulated with the project's cell models. Both reset pins are "
            "asserted from time zero and released together. The window opens in operational "
            "cycle 0, the first cycle with enq_ready high after the table clearing. In the window "
            "no event is presented, the AXI slave sees no request, tlm_ready is high and CTRL keeps "
            "its reset value, so the table refresh runs. Every net and cell pin of the window is "
            "dumped, and OpenSTA reads the dump at the typical corner.", 88),
        "",
        settings,
        "The typical corner takes these Liberty files:",
        "",
        libraries,
        "",
        textwrap.fill(
            "The fixed macro power is the sign-off configuration's figure for each macro instance, "
            "which the analysis leaves out. The analysis column gives OpenSTA's own groups, and its "
            "macro figure, on the second macro row, holds both macro rows.", 88),
        "",
        table,
        textwrap.fill(
            f"The sum of the instances is {liberty_total:.4f} mW against the analysis total of "
            f"{sta_groups['total']:.4f} mW (difference {difference:+.4f} mW, limit {TOLERANCE_MW} mW).", 88),
        "",
    ])
    print(table)
    print(f"window {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, {window['cycles']} cycles, "
          f"annotation {annotated} of {pins} pins ({coverage:.2f} %), simulation "
          f"{simulated - start:.0f} s, analysis {analysed - simulated:.0f} s")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("idle-power: FAIL")
        sys.exit(1)
    report.write_text(text)
    print(f"idle-power: PASS: {sum(v[3] for v in totals.values()):.3f} mW, written {report}")


if __name__ == "__main__":
    main()
