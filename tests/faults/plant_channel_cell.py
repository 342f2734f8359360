"""Deliberate test fault: copy a placed top with one cell planted in the row channel under u_tile_0.

    openroad -python -exit tests/faults/plant_channel_cell.py IN.odb OUT.odb [MASTER NAME]

The cell is a NAND2 named planted_channel_nand unless MASTER and NAME are given.
"""

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tile = block.findInst("u_tile_0")
below = min((inst for inst in block.getInsts() if inst.getMaster().isBlock() and
             inst.getBBox().yMax() <= tile.getBBox().yMin() and
             inst.getBBox().xMin() == tile.getBBox().xMin()), key=lambda inst: tile.getBBox().yMin() - inst.getBBox().yMax())
y = (below.getBBox().yMax() + tile.getBBox().yMin()) // 2
x = (tile.getBBox().xMin() + tile.getBBox().xMax()) // 2
master, name = sys.argv[3:5] if len(sys.argv) > 4 else ("NAND2xp5_ASAP7_75t_R", "planted_channel_nand")
cell = odb.dbInst_create(block, db.findMaster(master), name)
cell.setLocation(x, y)
cell.setPlacementStatus("PLACED")
odb.write_db(db, sys.argv[2])
print(f"planted {cell.getName()} at {x / block.getDbUnitsPerMicron():.2f} {y / block.getDbUnitsPerMicron():.2f} um")
