"""Deliberate test fault: copy a Liberty view with every setup and hold constraint lowered, so that the view
reads more slack than the block that it models.

    python3 tests/faults/lower_checks.py IN.lib OUT.lib [PS]
"""

import re
import sys

PICOSECONDS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}

source, target = sys.argv[1], sys.argv[2]
lowered = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
text = open(source).read()
unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
if not unit or unit.group(1) not in PICOSECONDS:
    sys.exit(f"{source}: no time_unit that this script knows")
step = lowered / PICOSECONDS[unit.group(1)]


def lower_values(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) - step:.5f}", match.group(1))
    return f"values({numbers})"


# Each timing group is cut out by its braces, and only setup and hold groups are changed.
parts = []
changed = 0
position = 0
for start in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
    if start.start() < position:
        continue
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start.start():end + 1]
    if re.search(r"timing_type\s*:\s*(setup|hold)_", group):
        group, count = re.subn(r"values\s*\(([^)]*)\)", lower_values, group)
        changed += count
    parts.append(text[position:start.start()])
    parts.append(group)
    position = end + 1
parts.append(text[position:])
if not changed:
    sys.exit(f"{source}: no setup or hold constraint found")
open(target, "w").write("".join(parts))
print(f"lowered {changed} setup and hold tables by {lowered:g} ps")
