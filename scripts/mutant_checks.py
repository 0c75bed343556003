#!/usr/bin/env python3
# ==============================================================================
# mutant_checks.py : directed tests and proofs of surviving mutants
# ==============================================================================

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

# Gates that sit on a gated clock, as the register file's do on axi_clk,
# become enables only in a second declockgate pass.
PROOF_SCRIPT = """\
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth {depth}
cover: mode cover
cover: depth {cover_depth}

[engines]
smtbmc yices

[script]
read_slang --top {top} {parameters}--ignore-timing {files}
hierarchy -top {top}
proc
flatten
setundef -undriven -anyseq
opt_clean -purge
opt_expr
opt_clean -purge
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch
prep -top {top}
"""

# Last line of a proof run
PROOF_END = re.compile(r"DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)\b")


class Miss(Exception):
    pass


# Exit status of the command, or None after a time-out. The command runs in
# a session of its own, so that a time-out also ends the solvers it started.
def run(command, log, timeout, folder=None):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                       cwd=folder, start_new_session=True)
        except OSError as error:
            stream.write(f"{error}\n")
            return -1, time.monotonic() - start
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.monotonic() - start


# Fills a command template; a placeholder that stands alone as a word may
# expand to several words.
def command_line(template, **values):
    words = []
    for word in shlex.split(template):
        value = values.get(word[1:-1]) if word.startswith("{") and word.endswith("}") else None
        if isinstance(value, list):
            words += value
        else:
            words.append(word.format(**{key: " ".join(item) if isinstance(item, list) else item
                                        for key, item in values.items()}))
    return words


def last_line(path):
    lines = [line.strip() for line in Path(path).read_text(errors="replace").splitlines()
             if line.strip()]
    return lines[-1] if lines else ""


# ------------------------------------------------------------------------------
# Mutant copy
# ------------------------------------------------------------------------------

def build_copy(survivor, design, out):
    copy = out / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    for source in design:
        target = copy / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)

    # Include files beside the sources, which the tops read by a relative name
    for folder in sorted({Path(source).parent for source in design}):
        for header in sorted(folder.glob("*.svh")):
            shutil.copyfile(header, copy / header)

    patch = Path(survivor.get("patch", ""))
    if not patch.is_file():
        raise Miss(f"no patch {patch}")
    status, _ = run(["patch", "-p1", "--fuzz=0", "--batch", "--forward", "--no-backup-if-mismatch",
                     "-d", str(copy), "-i", str(patch.resolve())], out / "patch.log", 60)
    if status != 0:
        raise Miss(f"{patch} does not apply to the design, log {out / 'patch.log'}")
    changed = [source for source in design
               if Path(source).read_bytes() != (copy / source).read_bytes()]
    if not changed:
        raise Miss(f"{patch} leaves the design as it is")
    return [str(copy / source) for source in design], changed


# ------------------------------------------------------------------------------
# Directed test: passes on the design, fails on the mutant with its own message
# ------------------------------------------------------------------------------

def check_test(survivor, design, mutant, models, out, arguments):
    for key in ("bench", "top", "passes", "fails"):
        if key not in survivor:
            raise Miss(f"no {key} for the test")
    results = {}
    for side, rtl in (("design", design), ("mutant", mutant)):
        sources = out / f"{side}.f"
        sources.write_text("\n".join(rtl + models + [survivor["bench"]]) + "\n")
        log = out / f"{side}.log"
        status, seconds = run(command_line(arguments.simulate, sources=str(sources),
                                           top=survivor["top"]), log, arguments.timeout)
        results[side] = (status, log, seconds)

    status, log, _ = results["design"]
    if status is None:
        raise Miss(f"test timed out on the design, log {log}")
    if status != 0 or last_line(log) != survivor["passes"]:
        raise Miss(f"test fails on the design (exit {status}), log {log}")

    status, log, _ = results["mutant"]
    text = log.read_text(errors="replace")
    if status is None:
        raise Miss(f"test timed out on the mutant, log {log}")
    if status == 0 and last_line(log) == survivor["passes"]:
        raise Miss(f"test passes on the mutant, mutant not caught, log {log}")
    message = next((line.strip() for line in text.splitlines() if survivor["fails"] in line), None)
    if message is None:
        raise Miss(f"mutant run ends without a message of the test (exit {status}), log {log}")
    seconds = sum(result[2] for result in results.values())
    return f"test CAUGHT, passes on the design and fails on the mutant: {message}", seconds


# ------------------------------------------------------------------------------
# Proof: the mutant's unit against the design's, side by side in one harness
# ------------------------------------------------------------------------------

# The rest of the block is taken from the design, so the patch may change
# the unit's own file alone. A set-up names the harness, the unit and the
# harness parameters that the survivor fills in (BANK from its bank).
def check_proof(survivor, design, mutant, changed, models, out, settings, arguments):
    for key in ("top", "files", "module", "depth", "cover_depth", "changes", "keeps"):
        if key not in settings:
            raise Miss(f"no {key} in the proof set-up")
    parameters = ""
    for parameter, key in settings.get("parameters", {}).items():
        if key not in survivor:
            raise Miss(f"no {key} for the proof")
        parameters += f"-G {parameter}={survivor[key]} "
    module = settings["module"]
    source = next((path for path in mutant if Path(path).name == f"{module}.sv"), None)
    if source is None:
        raise Miss(f"no {module}.sv in the design")
    if [Path(path).name for path in changed] != [f"{module}.sv"]:
        raise Miss(f"the patch changes {' '.join(changed)}, the proof takes {module}.sv alone")
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant",
                          Path(source).read_text(), flags=re.M)
    if count != 1:
        raise Miss(f"{count} declarations of module {module} in {source}")
    proof = out / "proof"
    shutil.rmtree(proof, ignore_errors=True)
    proof.mkdir(parents=True)
    renamed = proof / f"{module}_mutant.sv"
    renamed.write_text(text)

    kept = [path for path in design if path != settings.get("replaces")]
    if "replaces" in settings and len(kept) == len(design):
        raise Miss(f"{settings['replaces']} is not in the design")
    files = [str(Path(path).resolve()) for path in kept + models]
    files += [str(renamed.resolve())] + [str(Path(path).resolve()) for path in settings["files"]]
    config = proof / "proof.sby"
    config.write_text(PROOF_SCRIPT.format(top=settings["top"], parameters=parameters,
                                          depth=settings["depth"],
                                          cover_depth=settings["cover_depth"],
                                          files=" ".join(files)))

    verdicts = {}
    seconds = 0.0
    for task in ("prove", "cover"):
        log = proof / f"{task}.log"
        status, elapsed = run(command_line(arguments.prove, config=config.name, task=task),
                              log.resolve(), arguments.timeout, folder=proof)
        seconds += elapsed
        ends = PROOF_END.findall(log.read_text(errors="replace"))
        verdicts[task] = "TIMEOUT" if status is None else (ends[-1] if ends else "ERROR")

    prove, cover = verdicts["prove"], verdicts["cover"]
    if prove == "FAIL":
        raise Miss(f"proof COUNTEREXAMPLE, the mutant differs, log {proof / 'prove.log'}")
    if prove in ("UNKNOWN", "TIMEOUT"):
        raise Miss(f"proof UNDECIDED ({prove.lower()}), log {proof / 'prove.log'}")
    if prove != "PASS":
        raise Miss(f"proof did not run ({prove.lower()}), log {proof / 'prove.log'}")
    if cover != "PASS":
        raise Miss(f"proof holds, but the mutant is not seen to change {settings['changes']} "
                   f"({cover.lower()}), log {proof / 'cover.log'}")
    return f"proof PROVED, the mutant changes {settings['changes']} but {settings['keeps']}", seconds


# ------------------------------------------------------------------------------
# Equivalence checker on a proof mutant, against the design's netlist
# ------------------------------------------------------------------------------

EQUIVALENCE_EXIT = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "UNDECIDED"}


def check_equivalence(rtl, out, arguments):
    log = out / "equivalence.log"
    status, seconds = run(command_line(arguments.equivalence, netlist=arguments.netlist,
                                       rtl=rtl, out=str(out / "equivalence")),
                          log, arguments.timeout)
    if status is None:
        raise Miss(f"equivalence checker UNDECIDED (time-out), log {log}")
    verdict = EQUIVALENCE_EXIT.get(status, f"refused or failed (exit {status})")
    if status != 0:
        raise Miss(f"equivalence checker {verdict}, log {log}")
    return f"equivalence checker {verdict}", seconds


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survivors", required=True)
    parser.add_argument("--design", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate")
    parser.add_argument("--prove")
    parser.add_argument("--equivalence")
    parser.add_argument("--netlist")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    with open(arguments.survivors, "rb") as stream:
        table = tomllib.load(stream)
    survivors = table.get("survivor", [])
    if arguments.only:
        unknown = set(arguments.only) - {survivor.get("name") for survivor in survivors}
        if unknown:
            sys.exit(f"mutant-checks: no survivor named {', '.join(sorted(unknown))}")
        survivors = [survivor for survivor in survivors if survivor["name"] in arguments.only]
    if not survivors:
        sys.exit(f"mutant-checks: no survivor in {arguments.survivors}")
    if arguments.equivalence:
        if not arguments.netlist or not Path(arguments.netlist).is_file():
            sys.exit(f"mutant-checks: missing netlist {arguments.netlist}")
        survivors = [survivor for survivor in survivors if survivor.get("answer") == "proof"]
    elif not arguments.simulate or not arguments.prove:
        sys.exit("mutant-checks: --simulate and --prove are needed")

    missing = [path for path in arguments.design + arguments.models if not Path(path).is_file()]
    if missing:
        sys.exit(f"mutant-checks: missing {', '.join(missing)}")

    out_root = Path(arguments.out)
    misses = []

    # The netlist must first be seen equal to the design itself
    if arguments.equivalence:
        out = out_root / "design"
        out.mkdir(parents=True, exist_ok=True)
        try:
            verdict, seconds = check_equivalence(arguments.design, out, arguments)
        except Miss as miss:
            print(f"mutant-checks: design: {miss}")
            print("mutant-checks: FAIL, the netlist is not seen equal to the design")
            sys.exit(1)
        print(f"mutant-checks: design: {verdict} ({seconds:.0f} s)", flush=True)

    # Survivors of an older draw may have no recorded number
    for survivor in survivors:
        name = survivor.get("name", "?")
        number = f" mutant {survivor['number']}" if "number" in survivor else ""
        label = (f"draw {survivor.get('draw', '?')}{number} "
                 f"{survivor.get('change', '?').split(': ')[0]} ({name})")
        out = out_root / name
        out.mkdir(parents=True, exist_ok=True)
        try:
            mutant, changed = build_copy(survivor, arguments.design, out)
            if arguments.equivalence:
                verdict, seconds = check_equivalence(mutant, out, arguments)
            elif survivor.get("answer") == "test":
                verdict, seconds = check_test(survivor, arguments.design, mutant,
                                              arguments.models, out, arguments)
            elif survivor.get("answer") == "proof":
                setup = survivor.get("setup")
                if setup not in table.get("setup", {}):
                    raise Miss(f"no [setup.{setup}] for the proof")
                verdict, seconds = check_proof(survivor, arguments.design, mutant, changed,
                                               arguments.models, out, table["setup"][setup],
                                               arguments)
            else:
                raise Miss(f"answer {survivor.get('answer')!r} is neither test nor proof")
            print(f"mutant-checks: {label}: {verdict} ({seconds:.0f} s)", flush=True)
        except Miss as miss:
            misses.append(name)
            print(f"mutant-checks: {label}: MISS, {miss}", flush=True)

    answered = len(survivors) - len(misses)
    if misses:
        print(f"mutant-checks: FAIL, {answered} of {len(survivors)} survivors answered, "
              f"misses: {' '.join(misses)}")
        sys.exit(1)
    print(f"mutant-checks: PASS, {answered} of {len(survivors)} survivors answered")


if __name__ == "__main__":
    main()
