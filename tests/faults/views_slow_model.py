# ==============================================================================
# views_slow_model.py : deliberate test bug, slow figures in the fast model
# ==============================================================================

# The fast timing model is replaced by the slow one under the fast library's
# name, as a model written with both corners loaded would read.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the hand-off views")
arguments = parser.parse_args()

views = Path(arguments.views)
slow = (views / "qot_slow.lib").read_text()
fast, count = re.subn(r"^library \(qot_slow\)", "library (qot_fast)", slow, count=1, flags=re.M)
if count != 1:
    sys.exit("views_slow_model: qot_slow.lib has no library group qot_slow")

# A link is replaced, never written through.
target = views / "qot_fast.lib"
target.unlink(missing_ok=True)
target.write_text(fast)
print("views_slow_model: qot_fast.lib holds the slow corner's figures")
