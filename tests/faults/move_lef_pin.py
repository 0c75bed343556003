# ==============================================================================
# move_lef_pin.py : deliberate test bug, a pin one track off in the LEF
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--step", type=float, default=0.144, help="shift along the edge, um")
arguments = parser.parse_args()

path = Path(arguments.lef)
text = path.read_text()
block = re.compile(rf"(^\s*PIN {re.escape(arguments.pin)}\n)(.*?)(^\s*END {re.escape(arguments.pin)}\n)",
                   re.M | re.S)
match = block.search(text)
if not match:
    sys.exit(f"move_lef_pin: no pin {arguments.pin} in {path}")


# Each port rectangle moves along y, the pins' edge direction on east and west
def shifted(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.group(2).split())
    return f"{rect.group(1)}{x0:g} {y0 + arguments.step:g} {x1:g} {y1 + arguments.step:g}{rect.group(3)}"


body, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)(\s*;)", shifted, match.group(2))
if count == 0:
    sys.exit(f"move_lef_pin: pin {arguments.pin} has no RECT in {path}")
path.write_text(text[:match.start(2)] + body + text[match.end(2):])
print(f"move_lef_pin: {count} rectangles of {arguments.pin} moved by {arguments.step} um in {path}")
