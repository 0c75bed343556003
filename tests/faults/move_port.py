# ==============================================================================
# move_port.py : deliberate test bug, a port on the wrong edge
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--port", required=True)
parser.add_argument("--edge", required=True, choices=["west", "east", "south", "north"])
arguments = parser.parse_args()

path = Path(arguments.def_file)
text = path.read_text()
x_low, y_low, x_high, y_high = map(int, re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

# Pin statement up to its placement
pin = re.compile(rf"(^\s*- {re.escape(arguments.port)} \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                 re.M)
match = pin.search(text)
if not match:
    sys.exit(f"move_port: no placed pin {arguments.port} in {path}")
x, y = int(match.group(2)), int(match.group(3))

# Same offset from the new edge as from the nearest old one
inset = min(x - x_low, x_high - x, y - y_low, y_high - y)
if arguments.edge == "west":
    x = x_low + inset
elif arguments.edge == "east":
    x = x_high - inset
elif arguments.edge == "south":
    y = y_low + inset
else:
    y = y_high - inset

path.write_text(text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])
print(f"move_port: {arguments.port} moved to ({x}, {y}) on the {arguments.edge} edge of {path}")
