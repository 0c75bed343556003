# ==============================================================================
# spares_cluster.py : planted fault, spares moved into one tile or deleted
# ==============================================================================

# On the DEF of a spares run, cluster put all 490 spares into the south-west
# tile, and check_spares.py failed on its spread: 11 tiles empty, and one tile
# holding more than 20 % of the spares. Delete with --count 60 failed on the
# placement list (60 missing); the share of 0.90 % stayed within its bounds.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", help="faulted copy; the DEF itself when left out")
parser.add_argument("--fault", choices=["cluster", "delete"], required=True)
parser.add_argument("--count", type=int, default=60, help="spares to delete")
parser.add_argument("--prefix", default="spare_")
arguments = parser.parse_args()

path = Path(arguments.def_path)
text = path.read_text()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"spares_cluster: no COMPONENTS section in {path}")
spare_line = re.compile(rf"^( +- ({re.escape(arguments.prefix)}\S+) (?!TIE)\S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
spares = list(spare_line.finditer(section.group(2)))
if not spares:
    sys.exit(f"spares_cluster: no placed {arguments.prefix}* cell in {path}")

body = section.group(2)
if arguments.fault == "cluster":
    # Every spare to the lower left of the core, on the lowest spare row
    x = min(int(match.group(3)) for match in spares)
    y = min(int(match.group(4)) for match in spares)
    body = spare_line.sub(lambda match: f"{match.group(1)}{x} {y}{match.group(5)}", body)
    count = int(section.group(1))
    detail = f"{len(spares)} spares moved to ({x}, {y})"
else:
    doomed = {match.group(2) for match in spares[:arguments.count]}
    body = "".join(line for line in body.splitlines(keepends=True)
                   if not (line.split()[1:2] and line.split()[1] in doomed))
    count = int(section.group(1)) - len(doomed)
    detail = f"{len(doomed)} spares deleted"

text = (text[:section.start()] + f"COMPONENTS {count} ;\n" + body + text[section.end(2):])
if arguments.fault == "delete":
    text = re.sub(r" \( (\S+) \S+ \)", lambda match: "" if match.group(1) in doomed else match.group(0), text)
Path(arguments.out or path).write_text(text)
print(f"spares_cluster: {detail} in {arguments.out or path}")
