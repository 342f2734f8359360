"""Compare the M1 mask of a changed top with its base's.

Usage: $PYTHON_EXE scripts/m1_mask.py BASE_GDS CHANGED_GDS

A metal-only change keeps M1 as the base has it and changes wires and vias from V1 and M2 upwards. The
sign-off's [frozen] table counts each V1 via, whose lower enclosure is drawn on M1, as an M1 change, so it
fails any change that connects a pin anew. This check reads what the mask shop receives instead: the M1
shapes of the whole die, every cell and the tiles included, merged into one region for each GDS, and
compared by their exclusive-or. It exits 0 if the two regions are the same, and 1 with the differing
areas otherwise, or if a file or the layer is missing.
"""

import sys

import klayout.db as kdb

M1 = (19, 0)
SHOWN = 20


def m1_region(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # klayout raises its own RuntimeError subclasses
        sys.exit(f"m1_mask: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"m1_mask: {path} has {len(tops)} top cells, not one")
    index = layout.find_layer(*M1)
    if index is None:
        sys.exit(f"m1_mask: {path} has no layer {M1[0]}/{M1[1]} (M1)")
    region = kdb.Region(tops[0].begin_shapes_rec(index))
    if region.is_empty():
        sys.exit(f"m1_mask: {path} holds no M1 shape")
    region.merge()
    return region, layout.dbu


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.split("\n\n")[1])
    base, base_dbu = m1_region(sys.argv[1])
    changed, changed_dbu = m1_region(sys.argv[2])
    if base_dbu != changed_dbu:
        sys.exit(f"m1_mask: database units differ ({base_dbu} and {changed_dbu})")
    removed = base - changed
    added = changed - base
    print(f"M1 polygons: base {base.count()}, changed {changed.count()}")
    if removed.is_empty() and added.is_empty():
        print("PASS M1 mask unchanged")
        return
    scale = base_dbu * base_dbu
    for name, region in (("removed", removed), ("added", added)):
        print(f"{name}: {region.count()} areas, {region.area() * scale:.6f} um2")
        for polygon in list(region.each())[:SHOWN]:
            box = polygon.bbox().to_dtype(base_dbu)
            print(f"  {name} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    print("FAIL M1 mask changed")
    sys.exit(1)


if __name__ == "__main__":
    main()
