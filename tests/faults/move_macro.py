# ==============================================================================
# move_macro.py : deliberate test bug, a macro moved off its slot
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--master", required=True, help="master of the one macro to move")
parser.add_argument("--dx", type=float, default=0.0, help="shift to the east, um")
parser.add_argument("--dy", type=float, default=0.0, help="shift to the north, um")
arguments = parser.parse_args()

path = Path(arguments.def_file)
text = path.read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Component statement up to its placement
component = re.compile(rf"(^\s*- (\S+) {re.escape(arguments.master)} [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                       re.M)
matches = list(component.finditer(text))
if len(matches) != 1:
    sys.exit(f"move_macro: {len(matches)} placed instances of {arguments.master} in {path}")
match = matches[0]
x = int(match.group(3)) + round(arguments.dx * units)
y = int(match.group(4)) + round(arguments.dy * units)

path.write_text(text[:match.start(3)] + f"{x} {y}" + text[match.end(4):])
print(f"move_macro: {match.group(2)} ({arguments.master}) moved to ({x}, {y}) in {path}")
