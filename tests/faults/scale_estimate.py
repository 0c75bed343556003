# ==============================================================================
# scale_estimate.py : deliberate test bug, wire capacitance estimates scaled
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Capacitance positions in each list of the estimate file
CAPACITANCES = {"rc_layer": [1], "rc_wire_signal": [1, 3], "rc_wire_clock": [1]}

parser = argparse.ArgumentParser()
parser.add_argument("--estimates", required=True)
parser.add_argument("--factor", type=float, required=True)
arguments = parser.parse_args()

path = Path(arguments.estimates)
setting = re.compile(r"^(set\s+(\w+)(?:\(\w+\))?\s+\{)([^}]*)(\}.*)$")
lines, scaled = [], 0
for line in path.read_text().splitlines():
    match = setting.match(line)
    if match and match.group(2) in CAPACITANCES:
        values = match.group(3).split()
        for index in CAPACITANCES[match.group(2)]:
            values[index] = f"{float(values[index]) * arguments.factor:.5e}"
            scaled += 1
        line = match.group(1) + " ".join(values) + match.group(4)
    lines.append(line)
if scaled == 0:
    sys.exit(f"scale_estimate: no capacitance in {path}")
path.write_text("\n".join(lines) + "\n")
print(f"scale_estimate: {scaled} capacitances in {path} scaled by {arguments.factor}")
