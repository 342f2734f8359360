import argparse
import fnmatch
import math
import os
import re
import sys

import odb

TILE_MASTER = "iso_tile"
TILE_NAME = re.compile(r"u_tile_(\d+)$")
TILES = 12
PHI_BLOCKS = 4                 # physical rows, north to south
ETA_BANDS = 3                  # physical columns, west to east

CHANNEL = 8.0                  # between tiles, wires and their repeaters
EDGE = CHANNEL                 # outer tiles keep a channel's width from the die edge
SPINE_WIRES = 20.0             # height that the spine's long buses need
STRIP_ROWS = 15.0              # rows along the north edge for the tower port registers
UTILIZATION = 0.60
OVERLAP = 1.0
REPEATER_BAND = 2.16           # rows at the spine's centre line for the load buses' repeaters

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# Ports are matched by the first group whose pattern fits, in this order along each edge
# (west and east from north to south, north from west to east).
EDGES = {
    # The lanes' readys stand beside rst_n, which closes them in the same cycle (port_close.tcl).
    "west": ["cand0_data*", "cand0_valid", "cand0_ready", "rst_n", "cand1_ready", "clk_core", "scan_en", "cand1_*",
             "scan_in*"],
    "north": ["tower_valid", "tower_ready", "tower_data*"],
    "east": ["res0_*", "res1_*", "scan_out*"],
}
PIN_LAYER = {"west": "M4", "east": "M4", "north": "M5"}
PIN_DEPTH = 0.4


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="synthesized database with the tile's LEF")
    parser.add_argument("--out", required=True, help="folder for the generated Tcl and make files")
    parser.add_argument("--halo", type=float, default=2.0, help="row keep-out around the tiles (um)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # TILES
    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != TILE_MASTER:
            continue
        match = TILE_NAME.search(inst.getName())
        if not match:
            sys.exit(f"tile instance {inst.getName()} has no index in its name")
        tiles[int(match.group(1))] = inst.getName()
    if sorted(tiles) != list(range(TILES)):
        sys.exit(f"expected tiles 0 to {TILES - 1}, found {sorted(tiles)}")
    master = db.findMaster(TILE_MASTER)
    tile_w = master.getWidth() / dbu
    tile_h = master.getHeight() / dbu

    # TOP CELL AREA
    cell_area = 0.0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            cell_area += inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu

    # COLUMNS
    die_w = snap_up(2 * EDGE + ETA_BANDS * tile_w + (ETA_BANDS - 1) * CHANNEL, SITE_WIDTH)
    column_x = [snap_up(EDGE + k * (tile_w + CHANNEL), SITE_WIDTH) for k in range(ETA_BANDS)]

    # ROWS, SOUTH TO NORTH
    spine_cells = cell_area / UTILIZATION / die_w + 2 * args.halo
    spine_h = snap_up(max(SPINE_WIRES, spine_cells), ROW_HEIGHT)
    strip_h = snap_up(STRIP_ROWS + args.halo, ROW_HEIGHT)
    tile_pitch_y = snap_up(tile_h + CHANNEL, ROW_HEIGHT)
    row_y = {}
    row_y[3] = snap_up(EDGE, ROW_HEIGHT)
    row_y[2] = row_y[3] + tile_pitch_y
    spine_lo = snap_up(row_y[2] + tile_h, ROW_HEIGHT)
    spine_hi = spine_lo + spine_h
    row_y[1] = spine_hi
    row_y[0] = row_y[1] + tile_pitch_y
    strip_lo = snap_up(row_y[0] + tile_h, ROW_HEIGHT)
    # The strip's top rail is centred on the core edge, so the die ends one row above the core.
    core_h = round(strip_lo + strip_h, 4)
    die_h = round(core_h + ROW_HEIGHT, 4)

    # KEEP-OUTS
    # Each keep-out reaches OVERLAP into the tiles beside it, because place_macro moves a tile by up to a track
    # to put its pins on the grid.
    keepouts = []
    for group, lo, hi in (("north", spine_hi, strip_lo), ("south", 0.0, spine_lo)):
        keepouts.append((f"{group} west edge", 0.0, lo, column_x[0] + OVERLAP, hi))
        keepouts.append((f"{group} east edge", column_x[-1] + tile_w - OVERLAP, lo, die_w, hi))
        for k in range(ETA_BANDS - 1):
            keepouts.append((f"{group} channel {k}-{k + 1}", column_x[k] + tile_w - OVERLAP, lo,
                             column_x[k + 1] + OVERLAP, hi))
    keepouts.append(("north row channel", 0.0, row_y[1] + tile_h - OVERLAP, die_w, row_y[0] + OVERLAP))
    keepouts.append(("south row channel", 0.0, row_y[3] + tile_h - OVERLAP, die_w, row_y[2] + OVERLAP))
    keepouts.append(("south edge", 0.0, 0.0, die_w, row_y[3] + OVERLAP))
    cell_bands = [(spine_lo + args.halo, spine_hi - args.halo), (strip_lo + args.halo, core_h)]
    row_area = sum(hi - lo for lo, hi in cell_bands) * die_w

    # REPEATER SITES
    # The row channels get rows for repeaters. Their blockages hold logic out during global placement and
    # are lifted before the first repair, so only the planned repeaters and the repair's buffers land there.
    north_channel = (snap_up(row_y[1] + tile_h + args.halo, ROW_HEIGHT), row_y[0] - args.halo)
    south_channel = (snap_up(row_y[3] + tile_h + args.halo, ROW_HEIGHT), row_y[2] - args.halo)
    spine_mid = snap_up((spine_lo + spine_hi) / 2 - REPEATER_BAND / 2, ROW_HEIGHT)
    repeater_sites = {
        "north": north_channel,
        "spine": (spine_mid, spine_mid + REPEATER_BAND),
        "south": south_channel,
    }
    row_bands = cell_bands + [north_channel, south_channel]
    # Channel rows stop short of the edge margins and of the channels between columns, which stay blocked,
    # so that no end cap lands under a blockage.
    channel_spans = [(snap_up(column_x[k] + OVERLAP, SITE_WIDTH),
                      snap_up(column_x[k] + tile_w - OVERLAP - SITE_WIDTH, SITE_WIDTH)) for k in range(ETA_BANDS)]
    lifted = [box for box in keepouts if box[0] in ("north row channel", "south row channel")]

    # PORTS
    sides = {side: [] for side in EDGES}
    for bterm in block.getBTerms():
        name = bterm.getName()
        matches = [(side, order) for side, patterns in EDGES.items()
                   for order, pattern in enumerate(patterns) if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            sys.exit(f"port {name} matches no edge")
        side, order = matches[0]
        sides[side].append((order, bit_key(name), name))
    pins = []
    for side, ports in sides.items():
        ports.sort()
        if side == "north":
            span = (EDGE, die_w - EDGE)
        else:
            span = (spine_lo + 1.0, spine_hi - 1.0)
        step = (span[1] - span[0]) / max(1, len(ports))
        for i, (_, _, name) in enumerate(ports):
            along = span[0] + (i + 0.5) * step
            if side == "west":
                pins.append((name, PIN_LAYER[side], 0.0, span[1] - (along - span[0])))
            elif side == "east":
                pins.append((name, PIN_LAYER[side], die_w, span[1] - (along - span[0])))
            else:
                pins.append((name, PIN_LAYER[side], along, die_h))

    # OUTPUT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_w:.3f} {die_h:.3f}\n")
        out.write(f"export CORE_AREA = 0 0 {die_w:.3f} {core_h:.3f}\n")

    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        out.write(f"set spine_band {{{spine_lo:.3f} {spine_hi:.3f}}}\n")
        out.write(f"set strip_band {{{strip_lo:.3f} {core_h:.3f}}}\n")
        out.write("set cell_bands {" + " ".join(f"{{{lo:.3f} {hi:.3f}}}" for lo, hi in row_bands) + "}\n")
        out.write("set keepouts {\n")
        for name, x1, y1, x2, y2 in keepouts:
            out.write(f"  {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}\n")
        out.write("}\n")
        out.write("set strap_keepouts {\n")
        for name, x1, y1, x2, y2 in keepouts:
            if (name, x1, y1, x2, y2) not in lifted:
                out.write(f"  {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}\n")
        out.write("}\n")
        out.write("set lifted_blockages {\n")
        for name, x1, y1, x2, y2 in lifted:
            out.write(f"  {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}\n")
        out.write("}\n")
        out.write("set channel_spans {" + " ".join(f"{{{lo:.3f} {hi:.3f}}}" for lo, hi in channel_spans) + "}\n")
        out.write("set channel_bands {" + " ".join(f"{{{lo:.3f} {hi:.3f}}}" for lo, hi in (north_channel, south_channel)) + "}\n")
        out.write("set repeater_sites {\n")
        for name, (lo, hi) in repeater_sites.items():
            out.write(f"  {name} {{{lo:.3f} {hi:.3f}}}\n")
        out.write("}\n")

    with open(os.path.join(args.out, "tiles.tcl"), "w") as out:
        for t in range(TILES):
            column, row = divmod(t, PHI_BLOCKS)
            orient = "R0" if row < PHI_BLOCKS // 2 else "MX"
            out.write(f"place_macro -macro_name {tiles[t]} -location {{{column_x[column]:.3f} {row_y[row]:.3f}}}"
                      f" -orientation {orient}\n")

    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        for name, layer, x, y in pins:
            size = f"{PIN_DEPTH} 0.024" if layer == "M4" else f"0.024 {PIN_DEPTH}"
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}}"
                      f" -pin_size {{{size}}} -force_to_die_boundary\n")

    with open(os.path.join(args.out, "floorplan.txt"), "w") as out:
        out.write(f"tile {tile_w:.3f} x {tile_h:.3f} um, pitch {column_x[1] - column_x[0]:.3f} x {tile_pitch_y:.3f}\n")
        out.write(f"die {die_w:.3f} x {die_h:.3f} um\n")
        out.write(f"spine {spine_lo:.3f} to {spine_hi:.3f} ({spine_h:.2f} um, cells need {spine_cells:.2f})\n")
        out.write(f"north strip {strip_lo:.3f} to {core_h:.3f} ({strip_h:.2f} um)\n")
        out.write(f"top cells {cell_area:.1f} um2 in {row_area:.1f} um2 of rows ({100 * cell_area / row_area:.1f}%)\n")
        for name, x1, y1, x2, y2 in keepouts:
            out.write(f"keep-out {name}: {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}\n")
        for name, (lo, hi) in repeater_sites.items():
            out.write(f"repeater rows {name}: {lo:.3f} to {hi:.3f}\n")
        for side, ports in sides.items():
            out.write(f"{side} edge: {len(ports)} pins\n")


main()
