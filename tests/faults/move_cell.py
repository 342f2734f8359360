"""Deliberate test fault: copy a DEF with its first placed standard cell moved one site to the east.

    python3 tests/faults/move_cell.py IN.def OUT.def
"""

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
start = text.index("\nCOMPONENTS ")
found = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
if found is None:
    sys.exit("move_cell: no placed component")
moved = f"+ PLACED ( {int(found.group(1)) + 54} {found.group(2)} )"
with open(sys.argv[2], "w") as handle:
    handle.write(text[:found.start()] + moved + text[found.end():])
print(f"moved the component at {found.group(1)} {found.group(2)} by one site")
