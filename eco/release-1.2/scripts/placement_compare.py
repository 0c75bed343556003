#!/usr/bin/env python3
# ==============================================================================
# placement_compare.py : placement of two DEFs compared cell by cell
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

LIST_LIMIT = 5
PLACEMENT  = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

def statements(text, section, path):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path} has no {section} section")
    found = [" ".join(part.split()) for part in match.group(2).split(";")]
    found = [statement for statement in found if statement]
    if len(found) != int(match.group(1)):
        raise CheckError(f"{path}: {section} holds {len(found)} statements, the header gives {match.group(1)}")
    return found


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    rows = re.findall(r"^ROW .*? ;", text, re.M)
    if not units or not die or not rows:
        raise CheckError(f"{path} lacks its UNITS, DIEAREA or ROW lines")

    components = {}
    for statement in statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        place = PLACEMENT.search(statement)
        components[words[1]] = (words[2], place.groups() if place else ("UNPLACED", None, None, None))

    pins = {statement.split()[1]: statement for statement in statements(text, "PINS", path)}
    return {"units": units.group(1), "die": " ".join(die.group(1).split()), "rows": sorted(rows),
            "components": components, "pins": pins}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def listed(names):
    names = sorted(names)
    return f": {', '.join(names[:LIST_LIMIT])}" + (" ..." if len(names) > LIST_LIMIT else "") if names else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose placement is kept")
    parser.add_argument("--eco", required=True, help="DEF that must keep it")
    arguments = parser.parse_args()

    try:
        base = read_def(arguments.base)
        eco = read_def(arguments.eco)
    except CheckError as error:
        print(f"placement_compare: FAIL: {error}")
        return 1

    failures = 0

    def check(condition, message):
        nonlocal failures
        print(("PASS  " if condition else "FAIL  ") + message)
        failures += not condition

    check(base["units"] == eco["units"] and base["die"] == eco["die"],
          f"units {eco['units']} and die area ( {eco['die']} ) as in the base")
    check(base["rows"] == eco["rows"], f"{len(eco['rows'])} rows as in the base")

    # Cells
    before, after = base["components"], eco["components"]
    added = set(after) - set(before)
    removed = set(before) - set(after)
    kept = set(before) & set(after)
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1] != after[name][1]}
    check(not added, f"no cell added ({len(added)}){listed(added)}")
    check(not removed, f"no cell removed ({len(removed)}){listed(removed)}")
    check(not resized, f"no cell resized ({len(resized)}){listed(resized)}")
    check(not moved, f"no cell moved, flipped or unfixed ({len(moved)} of {len(kept)}){listed(moved)}")

    # Ports
    changed = {name for name in set(base["pins"]) | set(eco["pins"])
               if base["pins"].get(name) != eco["pins"].get(name)}
    check(not changed, f"{len(eco['pins'])} ports with their nets, layers and places as in the base"
          f" ({len(changed)} differ){listed(changed)}")

    if failures:
        print(f"placement_compare: FAIL: {failures} checks failed, {arguments.eco} against {arguments.base}")
        return 1
    print(f"placement_compare: {len(after)} cells of {arguments.eco} placed as in {arguments.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
