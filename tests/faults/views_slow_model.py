# ==============================================================================
# views_slow_model.py : deliberate test bug, slow figures in the fast model
# ==============================================================================

# The fast timing model of one speed grade is replaced by the slow one under
# the fast library's name, as a model written with both corners loaded would
# read.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--grade", default="1000", help="speed grade of the models, MHz")
parser.add_argument("--top", default="qot", help="the block's top, which names its views")
arguments = parser.parse_args()

views = Path(arguments.views)
slow_name = f"{arguments.top}_{arguments.grade}_slow"
fast_name = f"{arguments.top}_{arguments.grade}_fast"
slow = (views / f"{slow_name}.lib").read_text()
fast, count = re.subn(rf"^library \({slow_name}\)", f"library ({fast_name})", slow, count=1, flags=re.M)
if count != 1:
    sys.exit(f"views_slow_model: {slow_name}.lib has no library group {slow_name}")

# A link is replaced, never written through.
target = views / f"{fast_name}.lib"
target.unlink(missing_ok=True)
target.write_text(fast)
print(f"views_slow_model: {fast_name}.lib holds the slow corner's figures")
