# ==============================================================================
# scan_bypass.py : deliberate test bug, one scan flop bypassed
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True, help="flop whose scan input is moved, at least 1")
arguments = parser.parse_args()

# Registers of the chain in shift order
order = {}
for line in Path(arguments.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0].isdigit() and int(fields[0]) == arguments.chain:
        order[int(fields[1])] = fields[2].replace("\\", "")
if arguments.position < 1 or arguments.position not in order:
    sys.exit(f"scan_bypass: chain {arguments.chain} has no position {arguments.position} after its first")
previous, flop = order[arguments.position - 1], order[arguments.position]


def instance_of(text, name):
    token = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
    match = re.search(rf"^ \w+ {re.escape(token)}\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"scan_bypass: no instance {name} in {arguments.netlist}")
    return match


def scan_input(text, match):
    found = re.search(r"\.SI\((\\\S+ |[^()\s]*)\)", text[match.start():match.end()])
    if not found:
        sys.exit(f"scan_bypass: no SI connection on {text[match.start():match.end()].split()[1]}")
    return match.start() + found.start(1), match.start() + found.end(1), found.group(1)


# The flop takes the scan input of the one before it, which drops that one
# from the shift path.
path = Path(arguments.netlist)
text = path.read_text()
_, _, net = scan_input(text, instance_of(text, previous))
start, end, old = scan_input(text, instance_of(text, flop))
path.write_text(text[:start] + net + text[end:])
print(f"scan_bypass: {flop}.SI moved from {old.strip()} to {net.strip()}, the scan input of {previous}, "
      f"so chain {arguments.chain} skips position {arguments.position - 1}")
