#!/usr/bin/env python3
# ==============================================================================
# reset_x.py : four-state reset simulation of the RTL
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "reset_x_tb"

# Reset sequences: name, cycles with both pins high before they fall, cycles
# held low. Power-up asserts both resets from time zero; pulse gives the
# synchronizers a released state first, so that the divider sees the start of
# the register reset.
SEQUENCES = [
    ("power-up", 0, 4),
    ("pulse",    3, 4),
]
RUN_CYCLES = 300

CONTROL_LINE = re.compile(r"^RESET CONTROL name=(\w+) unknown_after_release=(\d+) "
                          r"last_unknown_cycle=(-?\d+)$", re.M)
DATA_LINE    = re.compile(r"^RESET DATA name=(\w+) unknown_after_release=(\d+) "
                          r"last_unknown_cycle=(-?\d+)$", re.M)
SUMMARY_LINE = re.compile(r"^RESET SUMMARY lead=(\d+) hold=(\d+) release_cycle=(\d+) cycles=(\d+) "
                          r"controls=(\d+) unknown_controls=(\d+)$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design",   nargs="+", required=True)
    parser.add_argument("--models",   nargs="+", required=True)
    parser.add_argument("--bench",    required=True)
    parser.add_argument("--out",      required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {sources} and {top}")
    args = parser.parse_args()
    start = time.time()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    sources = [*args.design, *args.models, args.bench]
    missing = [path for path in sources if not Path(path).is_file()]
    if missing:
        print(f"reset-x: FAIL: missing input {' '.join(missing)}")
        sys.exit(1)
    (out / "sources.f").write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    command = shlex.split(args.simulate.format(sources=out / "sources.f", top=BENCH_TOP))

    # One simulation a sequence
    failures = []
    for name, lead, hold in SEQUENCES:
        log_path = out / f"{name}.log"
        run_start = time.time()
        plusargs = [f"+reset_lead={lead}", f"+reset_hold={hold}", f"+run_cycles={RUN_CYCLES}"]
        try:
            with open(log_path, "w") as log:
                status = subprocess.run(command + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                        cwd=out).returncode
        except OSError as error:
            print(f"reset-x: FAIL: the simulator did not start: {error}")
            sys.exit(1)
        seconds = time.time() - run_start
        text = log_path.read_text()
        summary = SUMMARY_LINE.findall(text)
        controls = CONTROL_LINE.findall(text)
        data = DATA_LINE.findall(text)

        print(f"sequence {name}: pins high {lead} cycles, low {hold} cycles, then {RUN_CYCLES} cycles "
              f"released ({seconds:.1f} s)")
        if len(summary) != 1 or not controls or len(controls) != int(summary[0][4]):
            failures.append(f"{name}: the simulation printed no complete report (exit {status}), "
                            f"log {log_path}")
            continue
        release_cycle = int(summary[0][2])
        print(f"  {'output':<14} {'kind':<8} {'unknown after release':>22} {'last unknown cycle':>19}")
        for kind, rows in (("control", controls), ("data", data)):
            for output, count, last in rows:
                last_text = "never" if int(last) < 0 else last
                print(f"  {output:<14} {kind:<8} {count:>22} {last_text:>19}")
        unknown = [output for output, count, _ in controls if int(count) > 0]
        if unknown or status != 0:
            failures.append(f"{name}: {len(unknown)} of {len(controls)} control outputs unknown after "
                            f"release in cycle {release_cycle} ({', '.join(unknown) or 'none'}), "
                            f"exit {status}, log {log_path}")

    figures = (f"{len(SEQUENCES)} reset sequences, {len(controls)} control outputs, "
               f"{RUN_CYCLES} cycles after release, {time.time() - start:.1f} s")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"reset-x: FAIL: {figures}")
        sys.exit(1)
    print(f"reset-x: PASS: {figures}, no control output unknown after release")


if __name__ == "__main__":
    main()
