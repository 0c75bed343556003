#!/usr/bin/env python3
# ==============================================================================
# reset_x.py : four-state reset simulation of the RTL or a netlist
# ==============================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP  = "reset_x_tb"
RUN_CYCLES = 300
HOLD       = 4

# The first judged sample is the fourth falling edge after the last pin rises:
# up to three core edges until the synchronized reset falls, and one more for
# the divider load that fixes axi_phase.
SETTLE = 4

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

CORE_OUTPUTS     = ("enq_ready", "deq_ready", "tlm_valid", "tlm_last", "irq")
REGISTER_OUTPUTS = ("s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                    "s_axi_rvalid")
CONTROL_OUTPUTS  = (*CORE_OUTPUTS, "axi_phase", *REGISTER_OUTPUTS)
SCAN_OUTPUTS     = ("scan_out",)
DATA_OUTPUTS     = ("tlm_data", "s_axi_rdata", "s_axi_bresp", "s_axi_rresp")
ALL_OUTPUTS      = (*CONTROL_OUTPUTS, *SCAN_OUTPUTS, *DATA_OUTPUTS)

# Reasons for an output that a sequence does not judge
NOT_RESET = {
    "rst_n":         "core domain never reset, rst_n stays high from power-up",
    "s_axi_aresetn": "register domain never reset, s_axi_aresetn stays high from power-up",
}
OTHER_REASONS = {
    **{name: "data output" for name in DATA_OUTPUTS},
    "scan_out": "defined only in shift mode",
}

# ------------------------------------------------------------------------------
# Sequences
# ------------------------------------------------------------------------------

# Each pin is (fall, hold): low from the end of cycle fall, or from time zero
# for 0, over hold cycles. None keeps the pin high throughout. 'known' lists
# the control outputs that must be known in every judged sample; the others
# are reported but not judged.
SEQUENCES = {
    "power-up": {
        "rst_n":         (0, HOLD),
        "s_axi_aresetn": (0, HOLD),
        "known":         CONTROL_OUTPUTS,
    },
    "core-alone": {
        "rst_n":         (0, HOLD),
        "s_axi_aresetn": None,
        "known":         (*CORE_OUTPUTS, "axi_phase"),
    },
    "register-alone": {
        "rst_n":         None,
        "s_axi_aresetn": (0, HOLD),
        "known":         ("axi_phase", *REGISTER_OUTPUTS),
    },
    "pulse": {
        "rst_n":         (3, HOLD),
        "s_axi_aresetn": (3, HOLD),
        "known":         CONTROL_OUTPUTS,
    },
}

OUTPUT_LINE  = re.compile(r"^RESET OUTPUT name=(\w+) unknown_judged=(\d+) unknown_total=(\d+) "
                          r"last_unknown_cycle=(-?\d+) trace=([0-9a-f]{8})$")
SUMMARY_LINE = re.compile(r"^RESET SUMMARY rst_n_fall=(-?\d+) rst_n_hold=(\d+) "
                          r"aresetn_fall=(-?\d+) aresetn_hold=(\d+) release_cycle=(\d+) "
                          r"judged_from=(\d+) cycles=(\d+) outputs=(\d+)$")
MODULE       = re.compile(r"^\s*module\s+(\w+)", re.M)


def reasons_for(sequence):
    reasons = dict(OTHER_REASONS)
    for output in CONTROL_OUTPUTS:
        if output in sequence["known"]:
            continue
        if output in CORE_OUTPUTS and sequence["rst_n"] is None:
            reasons[output] = NOT_RESET["rst_n"]
        elif output in REGISTER_OUTPUTS and sequence["s_axi_aresetn"] is None:
            reasons[output] = NOT_RESET["s_axi_aresetn"]
        else:
            reasons[output] = None
    return reasons


def pin_text(pin, setting):
    if setting is None:
        return f"{pin} high"
    fall, hold = setting
    start = "time zero" if fall == 0 else f"cycle {fall}"
    return f"{pin} low from {start} for {hold} cycles"


def settings_of(sequence):
    return (*(sequence["rst_n"] or (0, 0)), *(sequence["s_axi_aresetn"] or (0, 0)))


# ------------------------------------------------------------------------------
# One simulation
# ------------------------------------------------------------------------------

def simulate(command, log_path, cwd, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return process.returncode, True


# Runs the bench once and returns its rows by output, its release and judged
# window, and the failures found in the run and its report.
def run_bench(label, sequence, command, log_path, cwd, timeout):
    fall_core, hold_core, fall_register, hold_register = settings_of(sequence)
    plusargs = [f"+settle={SETTLE}", f"+run_cycles={RUN_CYCLES}",
                f"+rst_n_fall={fall_core}", f"+rst_n_hold={hold_core}",
                f"+aresetn_fall={fall_register}", f"+aresetn_hold={hold_register}"]
    try:
        status, timed_out = simulate(command + plusargs, log_path, cwd, timeout)
    except OSError as error:
        return None, None, [f"{label}: the simulator did not start: {error}"]
    if timed_out:
        return None, None, [f"{label}: the simulation timed out after {timeout} s, log {log_path}"]

    failures = []
    if status != 0:
        failures.append(f"{label}: the simulator exited with {status}, log {log_path}")
    rows, summaries = {}, []
    for line in log_path.read_text().splitlines():
        if not line.startswith("RESET "):
            continue
        if match := OUTPUT_LINE.match(line):
            count, total, last = map(int, match.group(2, 3, 4))
            rows[match.group(1)] = (count, total, last, match.group(5))
        elif match := SUMMARY_LINE.match(line):
            summaries.append(tuple(map(int, match.groups())))
        else:
            failures.append(f"{label}: unparsed report line: {line}")
    if len(summaries) != 1:
        failures.append(f"{label}: {len(summaries)} summary lines, expected 1, log {log_path}")
        return None, None, failures
    summary = summaries[0]
    release, judged_from, cycles, outputs = summary[4:]
    if set(rows) != set(ALL_OUTPUTS) or outputs != len(rows):
        missing = sorted(set(ALL_OUTPUTS) - set(rows))
        extra = sorted(set(rows) - set(ALL_OUTPUTS))
        failures.append(f"{label}: report lines for {len(rows)} of {outputs} outputs, "
                        f"missing {missing or 'none'}, unexpected {extra or 'none'}, log {log_path}")
        return None, None, failures
    if summary[:4] != settings_of(sequence) or judged_from != release + SETTLE \
            or cycles != release + RUN_CYCLES:
        failures.append(f"{label}: the bench ran {summary}, not the sequence "
                        f"{settings_of(sequence)}, log {log_path}")
        return None, None, failures
    return rows, (release, judged_from, cycles), failures


# ------------------------------------------------------------------------------
# One sequence
# ------------------------------------------------------------------------------

# A four-state run from unknown flops, then runs from random two-state start
# states. A four-state RTL run can take an unknown condition as false and so
# hide a register that reset does not set; the random starts show it as a
# trace that differs from seed to seed.
def run_sequence(name, sequence, command, random_command, seeds, out, timeout):
    start = time.time()
    rows, window, failures = run_bench(name, sequence, command, out / f"{name}.log", out, timeout)
    print(f"sequence {name}: {pin_text('rst_n', sequence['rst_n'])}, "
          f"{pin_text('s_axi_aresetn', sequence['s_axi_aresetn'])} ({time.time() - start:.1f} s)")
    if rows is None:
        return failures

    # Table
    release, judged_from, cycles = window
    reasons = reasons_for(sequence)
    print(f"  released in cycle {release}, judged from cycle {judged_from} to {cycles}")
    print(f"  {'output':<14} {'judged':<7} {'unknown judged':>15} {'unknown total':>14} "
          f"{'last unknown':>13}")
    for output in ALL_OUTPUTS:
        count, total, last, _ = rows[output]
        judged = output in sequence["known"]
        last_text = "never" if last < 0 else str(last)
        print(f"  {output:<14} {'yes' if judged else 'no':<7} {count:>15} {total:>14} "
              f"{last_text:>13}")

    # Exclusions by reason
    excluded = {}
    for output in (*CONTROL_OUTPUTS, *SCAN_OUTPUTS):
        if output not in sequence["known"]:
            excluded.setdefault(reasons[output], []).append(output)
    for reason, names in excluded.items():
        if reason is None:
            failures.append(f"{name}: no reason for leaving out {', '.join(names)}")
        else:
            print(f"  not judged ({reason}): {', '.join(names)}")

    unknown = [output for output in sequence["known"] if rows[output][0] > 0]
    if unknown:
        details = ", ".join(f"{output} (last cycle {rows[output][2]})" for output in unknown)
        failures.append(f"{name}: {len(unknown)} of {len(sequence['known'])} judged outputs "
                        f"unknown from cycle {judged_from}: {details}, log {out / f'{name}.log'}")

    # Random start states, each judged output traced as in the four-state run,
    # or as in the first seed where the four-state run has it unknown
    start = time.time()
    reference = {output: None if output in unknown else rows[output][3]
                 for output in sequence["known"]}
    differing = {}
    for seed in range(1, seeds + 1):
        label = f"{name} seed {seed}"
        command_seed = [word.replace("{seed}", str(seed)) for word in random_command]
        log_path = out / f"{name}.seed{seed}.log"
        seed_rows, _, seed_failures = run_bench(label, sequence, command_seed, log_path, out, timeout)
        failures += seed_failures
        if seed_rows is None:
            continue
        for output in sequence["known"]:
            if reference[output] is None:
                reference[output] = seed_rows[output][3]
            elif seed_rows[output][3] != reference[output]:
                differing.setdefault(output, []).append(seed)
    details = [f"{output} differs in seeds {' '.join(map(str, found))} from "
               + ("the first seed" if output in unknown else "the four-state run")
               for output, found in differing.items()]
    print(f"  random start states, seeds 1 to {seeds} ({time.time() - start:.1f} s): "
          + (", ".join(details) or "every judged output as in the four-state run"))
    if differing:
        failures.append(f"{name}: judged outputs depend on the start state: {', '.join(differing)}, "
                        f"logs {out / f'{name}.seed*.log'}")
    return failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design",          nargs="+", required=True)
    parser.add_argument("--models",          nargs="+", required=True)
    parser.add_argument("--physical",        nargs="*", default=[])
    parser.add_argument("--bench",           required=True)
    parser.add_argument("--out",             required=True)
    parser.add_argument("--timeout",         type=int, default=1800, help="seconds a simulation")
    parser.add_argument("--seeds",           type=int, default=8)
    parser.add_argument("--simulate",        required=True,
                        help="simulator command with {sources} and {top}")
    parser.add_argument("--simulate-random", required=True,
                        help="the same from a random two-state start, with {seed}")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    for name, sequence in SEQUENCES.items():
        if "axi_phase" not in sequence["known"]:
            print(f"reset-x: FAIL: sequence {name} does not judge axi_phase")
            sys.exit(1)
    if args.seeds < 1 or "{seed}" not in args.simulate_random:
        print("reset-x: FAIL: the random start runs need at least one seed and {seed}")
        sys.exit(1)

    sources = [*args.design, *args.models, args.bench]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        print(f"reset-x: FAIL: missing input {' '.join(missing)}")
        sys.exit(1)

    # Physical cells have no function and no ports.
    sources = [Path(path).resolve() for path in sources]
    if args.physical:
        defined = {name for path in sources for name in MODULE.findall(path.read_text())}
        stubs = out / "physical_cells.v"
        stubs.write_text("// Generated by scripts/reset_x.py: empty physical cells; do not edit\n"
                         + "".join(f"module {cell};\nendmodule\n"
                                   for cell in args.physical if cell not in defined))
        sources.append(stubs)
    (out / "sources.f").write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(args.simulate.format(sources=out / "sources.f", top=BENCH_TOP))
    random_command = shlex.split(args.simulate_random.replace("{sources}", str(out / "sources.f"))
                                 .replace("{top}", BENCH_TOP))

    failures = []
    for name, sequence in SEQUENCES.items():
        failures += run_sequence(name, sequence, command, random_command, args.seeds, out,
                                 args.timeout)

    figures = (f"{len(SEQUENCES)} reset sequences, {len(CONTROL_OUTPUTS)} control outputs, "
               f"judged from {SETTLE} cycles after release for {RUN_CYCLES - SETTLE + 1} cycles, "
               f"{args.seeds} random start states a sequence, {time.time() - start:.1f} s")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"reset-x: FAIL: {figures}")
        sys.exit(1)
    print(f"reset-x: PASS: {figures}, no judged output unknown or dependent on the start state")


if __name__ == "__main__":
    main()
