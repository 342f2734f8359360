"""Deliberate test fault: copy a GDS with one M1 sliver of 18 by 11 nm, the size of a V1 via's enclosure
beyond a pin, added to its top cell at the die's lower left corner.

    $PYTHON_EXE tests/faults/add_m1_sliver.py IN.gds OUT.gds
"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"add_m1_sliver: {sys.argv[1]} has {len(top)} top cells")
top[0].shapes(layout.layer(19, 0)).insert(kdb.DBox(0.5, 0.5, 0.518, 0.511))
layout.write(sys.argv[2])
print("added an M1 sliver at (0.500, 0.500)")
