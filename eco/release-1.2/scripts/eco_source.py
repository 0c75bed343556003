#!/usr/bin/env python3
# =============================================================================
# eco_source.py : patched copy of the sources for the ECO
# =============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "sim", "tests/cases", "design.json"]


def prefixed(value, source, root):
    # Paths that exist in the copy are named from the project's root
    if (root / source / value).exists():
        return str(source / value)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--design", required=True, help="design description written for the copy")
    args = parser.parse_args()

    root = Path.cwd()
    source = Path(args.out)
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)

    # Copy and patch
    for name in COPIED:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (root / name).is_dir():
            shutil.copytree(root / name, target)
        else:
            shutil.copy2(root / name, target)
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(source), "-i",
                                 str(root / patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            sys.exit(f"eco_source: {patch} does not apply")
        if list(source.rglob("*.rej")) or list(source.rglob("*.orig")):
            sys.exit(f"eco_source: {patch} applied with fuzz or rejects")

    # Case index and bench file list, named from the root
    index = source / "tests/cases/index.txt"
    if index.exists():
        lines = [prefixed(line.strip(), source, root) if line.strip() else line.strip()
                 for line in index.read_text().splitlines()]
        index.write_text("\n".join(lines) + "\n")
    bench_list = source / "tb/bench.f"
    if bench_list.exists():
        lines = [prefixed(line.strip(), source, root) if line.strip() else ""
                 for line in bench_list.read_text().splitlines()]
        bench_list.write_text("\n".join(lines) + "\n")

    # Design description of the copy
    design = json.loads((source / "design.json").read_text())
    design["files"] = [prefixed(name, source, root) for name in design["files"]]
    design["inc"] = [prefixed(name, source, root) for name in design.get("inc") or []]
    design["model"] = prefixed(design["model"], source, root)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(name, source, root) for name in bench.get(key) or []]
    plusargs = []
    for entry in bench["plusargs"]:
        words = []
        for word in entry.split():
            name, equals, value = word.partition("=")
            words.append(name + equals + prefixed(value, source, root) if equals else word)
        plusargs.append(" ".join(words))
    bench["plusargs"] = plusargs
    Path(args.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {source}, design {args.design}")


if __name__ == "__main__":
    main()
