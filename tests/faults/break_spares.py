"""Deliberate test fault: copy a database with its spare cells broken in one way.

    openroad -python -exit tests/faults/break_spares.py MODE IN.odb OUT.odb

MODE drop removes the cells of the first spine or grid cluster, untie takes the first spare NAND2's
input A off its tie, and drive connects that gate's output to the first spare register's D.
"""

import sys

import odb

mode, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
spares = sorted((inst for inst in block.getInsts() if inst.getName().startswith("spare_")), key=lambda inst: inst.getName())
gate = next(inst for inst in spares if inst.getMaster().getName().startswith("NAND2"))

if mode == "drop":
    cluster = next(inst.getName() for inst in spares if inst.getName().startswith(("spare_spine_", "spare_grid_")))
    prefix = "_".join(cluster.split("_")[:3]) + "_"
    removed = [inst for inst in spares if inst.getName().startswith(prefix)]
    for inst in removed:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    print(f"removed {len(removed)} cells of {prefix[:-1]}")
elif mode == "untie":
    gate.setDoNotTouch(False)
    gate.findITerm("A").disconnect()
    print(f"untied {gate.getName()}/A")
elif mode == "drive":
    register = next(inst for inst in spares if inst.getMaster().getName().startswith("SDF"))
    net = odb.dbNet_create(block, "planted_spare_output")
    register.findITerm("D").disconnect()
    register.findITerm("D").connect(net)
    gate.setDoNotTouch(False)
    gate.findITerm("Y").connect(net)
    print(f"connected {gate.getName()}/Y to {register.getName()}/D")
else:
    print(f"unknown mode {mode}")
    sys.exit(2)
odb.write_db(db, target)
