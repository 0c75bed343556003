# ==============================================================================
# slvt_swap.py : deliberate test bug, routed cells swapped to SLVT
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--share", type=float, required=True, help="SLVT share of logic cells to reach, in %")
arguments = parser.parse_args()

# Masters of the technology set-up
tech = Path(arguments.tech).read_text()
lefs = re.search(r"^set\s+cell_lefs\s+\{([^}]*)\}", tech, re.M).group(1).split()
masters = {name for lef in lefs for name in re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.M)}

# Logic cells of the netlist, and those with an SLVT twin
netlist_path = Path(arguments.netlist)
netlist = netlist_path.read_text()
instance = re.compile(r"^ (\w+?)_ASAP7_75t_(L|SL) (\\\S+ |\S+)", re.M)
logic = slvt = 0
candidates = []
for match in instance.finditer(netlist):
    base, flavour = match.group(1), match.group(2)
    if base.startswith(PHYSICAL):
        continue
    logic += 1
    if flavour == "SL":
        slvt += 1
    elif f"{base}_ASAP7_75t_SL" in masters:
        candidates.append(match)

count = max(0, min(len(candidates), int(arguments.share / 100 * logic) + 1 - slvt))
if count == 0:
    sys.exit(f"slvt_swap: nothing to swap ({slvt} of {logic} logic cells SLVT, {len(candidates)} candidates)")
chosen = candidates[:count]

# Netlist
pieces, position = [], 0
for match in chosen:
    pieces += [netlist[position:match.start(2)], "SL"]
    position = match.end(2)
netlist_path.write_text("".join(pieces) + netlist[position:])

# The same instances in the DEF
names = {match.group(3).strip().lstrip("\\") for match in chosen}
def_path = Path(arguments.def_file)
lines = def_path.read_text().split("\n")
swapped = 0
component = re.compile(r"^(\s*- )(\S+)( \w+?_ASAP7_75t_)L( )")
for index, line in enumerate(lines):
    match = component.match(line)
    if match and match.group(2).replace("\\", "") in names:
        lines[index] = component.sub(r"\1\2\3SL\4", line, count=1)
        swapped += 1
def_path.write_text("\n".join(lines))
if swapped != len(names):
    sys.exit(f"slvt_swap: {len(names)} instances swapped in the netlist, {swapped} in the DEF")
print(f"slvt_swap: {count} logic cells to SLVT, {slvt + count} of {logic} "
      f"({100 * (slvt + count) / logic:.1f} %) in {netlist_path} and {def_path}")
