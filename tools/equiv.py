#!/usr/bin/env python3
# =============================================================================
# equiv.py : eqcheck proof of a qot netlist against the RTL
# =============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", re.M)
FINDINGS_NEEDING_DONT_CARE = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equiv: error: {message}", file=sys.stderr)
    sys.exit(5)


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode


# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------

# Physical cells have no function and no Liberty view.
def drop_physical_cells(text, patterns):
    if not patterns:
        return text, 0
    masters = "|".join(re.escape(pattern).replace(r"\*", r"\w*") for pattern in patterns)
    instance = re.compile(rf"^\s*(?:{masters})\s+\S+\s*\((?:[^;]*?)\);\s*\n", re.M | re.S)
    return instance.subn("", text)


# The scan outputs carry the chains, which the RTL lacks, so they become
# inner wires of the copy.
def drop_output_port(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        fail("no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                          r"\1wire\2", text, flags=re.M)
    if count != 1:
        fail(f"no single output declaration of {port}")
    return text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="qot")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--physical", nargs="*", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", default="build/equiv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    arguments = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder, so it
    # runs in the real folder with its inputs one level below.
    run_dir = Path(arguments.out).resolve()
    inputs = run_dir / "in"
    shutil.rmtree(run_dir, ignore_errors=True)
    inputs.mkdir(parents=True)
    netlist = Path(arguments.netlist).resolve()
    libs = [str(Path(lib).resolve()) for lib in arguments.libs]
    if not netlist.is_file():
        fail(f"missing netlist {arguments.netlist}")

    # Candidate
    text = netlist.read_text()
    text, physical = drop_physical_cells(text, arguments.physical)
    scan = SCAN_FLOP.search(text) is not None
    if scan:
        text = drop_output_port(text, arguments.scan_out)
    (inputs / "net.v").write_text(text)

    # Reference
    reference = ["gatesyn", "ref", "--top", arguments.top]
    for lib in libs:
        reference += ["--lib", lib]
    if scan:
        reference += ["--remove-port", arguments.scan_out]
    reference += ["--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")]
    reference += [str(Path(source).resolve()) for source in arguments.rtl]
    if run(reference, run_dir / "ref.log") != 0:
        fail(f"gatesyn ref failed, see {run_dir / 'ref.log'}")
    findings = {line.split()[0] for line in (inputs / "ref.findings").read_text().splitlines()
                if line.strip()}
    dont_care = sorted(findings & FINDINGS_NEEDING_DONT_CARE)

    # Hints from the synthesis stages
    shutil.copytree(Path(arguments.hints).resolve(), inputs / "stages")

    # Job
    quoted = lambda value: "'" + value + "'"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        "liberty_files: [" + ", ".join(quoted(lib) for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        f"clock: [{quoted(arguments.clock)}]",
        "hints: ['in/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if scan:
        job.append(f"constants: {{{arguments.scan_enable}: 0}}")
    (run_dir / "job.yaml").write_text("\n".join(job) + "\n")

    # Proof
    print(f"equiv: {netlist} against the RTL, scan {'held off' if scan else 'absent'}, "
          f"{physical} physical cells dropped"
          + (f", golden x as don't care ({', '.join(dont_care)})" if dont_care else ""))
    start = time.monotonic()
    result = run(["eqcheck", "--config", "job.yaml"], run_dir / "run.log", cwd=run_dir)
    seconds = time.monotonic() - start
    verdict = [line for line in (run_dir / "run.log").read_text().splitlines() if "Verdict" in line]
    print(f"equiv: exit {result} after {seconds:.0f} s: {verdict[-1] if verdict else 'no verdict'}")
    sys.exit(result)


if __name__ == "__main__":
    main()
