# ==============================================================================
# def_comment.py : deliberate test bug, one more line in a routed DEF
# ==============================================================================

# A comment after END DESIGN changes no shape or connection, so any tool reads
# the same layout, but the file is no longer the released one.

import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, changed in place")
arguments = parser.parse_args()

path = Path(arguments.def_file)
text = path.read_text()
if "END DESIGN" not in text:
    raise SystemExit(f"def_comment: {path} has no END DESIGN")
path.write_text(text.rstrip("\n") + "\n# changed after release\n")
print(f"def_comment: {path} has one more line")
