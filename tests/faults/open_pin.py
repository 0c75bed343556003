# ==============================================================================
# open_pin.py : deliberate test bug, one cell input left open
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True, help="instance name, a pattern that one instance matches")
parser.add_argument("--pin", required=True)
arguments = parser.parse_args()

path = Path(arguments.netlist)
text = path.read_text()
instances = [match for match in re.finditer(r"^ \w+ (\\\S+ |\w+)\s*\(.*?\);", text, re.M | re.S)
             if fnmatch.fnmatchcase(match.group(1).strip().lstrip("\\"), arguments.instance)]
if len(instances) != 1:
    sys.exit(f"open_pin: {len(instances)} instances match {arguments.instance} in {path}")
instance = instances[0]
name = instance.group(1).strip().lstrip("\\")

# The pin keeps its place in the list with no net on it.
body = text[instance.start():instance.end()]
connection = re.search(rf"\.{re.escape(arguments.pin)}\((\\\S+ |[^()\s]*)\)", body)
if not connection or not connection.group(1).strip():
    sys.exit(f"open_pin: {arguments.pin} of {name} is not connected")
start = instance.start() + connection.start(1)
path.write_text(text[:start] + text[instance.start() + connection.end(1):])
print(f"open_pin: {name}.{arguments.pin} disconnected from {connection.group(1).strip()}")
