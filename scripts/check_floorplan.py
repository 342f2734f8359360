"""Hold a placed database and the flow settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py [--final] [--used-spares LIST] LEVEL DATABASE CONFIG
LEVEL is iso_tile or hallstatt_iso. Every failed target prints a FAIL line, and the exit code is 1.
"""

import fnmatch
import re
import sys

import odb

# TARGETS
TARGETS = {
    "iso_tile": {
        "aspect": (0.9, 1.1),
        "utilization_pct": (45.0, 65.0),
        "max_routing_layer": "M6",
        "pin_sides": {"*": "south"},
        "chains": 4,
        "spare_clusters": 12,
    },
    "hallstatt_iso": {
        "die_um": ((200.0, 280.0), (300.0, 390.0)),
        "utilization_pct": (0.0, 65.0),
        "max_routing_layer": "M7",
        "pin_sides": {
            "clk_core": "west", "rst_n": "west", "cand*": "west", "scan_en": "west", "scan_in*": "west",
            "tower*": "north",
            "res*": "east", "scan_out*": "east",
        },
        "tiles": 12,
        "channel_um": 12.0,
        "chains": 8,
        "tile_segments": 6,
        "row_strap_layer": "M6",
        "spare_clusters": 14,
        "spare_pairs": "u_config.*",
    },
}

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
# A channel holds repeaters only, besides taps and fill. A hold buffer (HB) is a delay, not a repeater, and a
# spare cell is logic whatever its kind.
REPEATER = re.compile(r"^(BUF|INV)")
SPARE = re.compile(r"^spare_")
SPARE_CLUSTER = re.compile(r"^(spare_[a-z]+_\d+)_")
SPARE_KINDS = {"NAND2x1": 3, "NOR2x1": 3, "INVx1": 2, "AND2x2": 1, "OR2x2": 1, "AOI21x1": 1, "OAI21x1": 1,
               "AO22x1": 1, "XOR2x1": 1, "BUFx2": 1, "SDFHx1": 1}
SPARE_REACH_UM = 25.0

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    print(f"ok   {text}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def setting(config_path, name):
    found = None
    with open(config_path) as stream:
        for line in stream:
            match = re.match(rf"\s*(?:export\s+)?{name}\s*\??=\s*(\S+)", line)
            if match:
                found = match[1]
    return found


def matches(name, pattern):
    return fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)


def side_of(box, die, tolerance):
    sides = []
    if abs(box.yMin() - die.yMin()) <= tolerance:
        sides.append("south")
    if abs(box.yMax() - die.yMax()) <= tolerance:
        sides.append("north")
    if abs(box.xMin() - die.xMin()) <= tolerance:
        sides.append("west")
    if abs(box.xMax() - die.xMax()) <= tolerance:
        sides.append("east")
    return sides


def is_physical(inst):
    master = inst.getMaster()
    return master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or \
        master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# CORE SHAPE AND UTILIZATION
def check_shape(block, targets):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, core.dx())
    height = um(block, core.dy())
    if "aspect" in targets:
        low, high = targets["aspect"]
        aspect = width / height
        if low <= aspect <= high:
            passed(f"core {width:.1f} x {height:.1f} um, aspect {aspect:.3f}")
        else:
            fail(f"core aspect {aspect:.3f} outside {low} to {high}")
    if "die_um" in targets:
        (wlow, whigh), (hlow, hhigh) = targets["die_um"]
        die_width = um(block, die.dx())
        die_height = um(block, die.dy())
        if wlow <= die_width <= whigh and hlow <= die_height <= hhigh:
            passed(f"die {die_width:.1f} x {die_height:.1f} um")
        else:
            fail(f"die {die_width:.1f} x {die_height:.1f} um outside the planned size")

    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not is_physical(inst) or master.getName().startswith("TAPCELL"):
            cell_area += area
    free = core.area() - macro_area
    utilization = 100.0 * cell_area / free if free > 0 else 100.0
    low, high = targets["utilization_pct"]
    if low <= utilization <= high:
        passed(f"utilization {utilization:.1f}% of the free core")
    else:
        fail(f"utilization {utilization:.1f}% outside {low} to {high}%")


# PIN SIDES AND LAYERS
def check_pins(block, targets, top_layer_number):
    die = block.getDieArea()
    tolerance = block.getDbUnitsPerMicron() // 2
    signal_pins = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        wanted = next((side for pattern, side in targets["pin_sides"].items() if matches(name, pattern)), None)
        if wanted is None:
            fail(f"pin {name} has no planned side")
            continue
        pins = list(term.getBPins())
        if not pins:
            fail(f"pin {name} is not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if wanted not in side_of(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), die, tolerance):
                    fail(f"pin {name} is not on the {wanted} edge")
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_layer_number:
                    fail(f"pin {name} is on {layer.getName()}, above the top routing layer")
        signal_pins += 1
    passed(f"{signal_pins} signal pins checked against their sides")


def check_layers(tech, config_path, targets):
    layer_name = setting(config_path, "MAX_ROUTING_LAYER")
    if layer_name != targets["max_routing_layer"]:
        fail(f"MAX_ROUTING_LAYER is {layer_name}, planned {targets['max_routing_layer']}")
    else:
        passed(f"MAX_ROUTING_LAYER {layer_name}")
    layer = tech.findLayer(targets["max_routing_layer"])
    return layer.getRoutingLevel()


# TILES, ORIENTATION AND CHANNELS
def channels(block, tiles, limit):
    """The gaps between neighbouring tiles, as (tile, tile, rectangle)."""
    gaps = []
    for one in tiles:
        for other in tiles:
            a = one.getBBox()
            b = other.getBBox()
            overlap_y = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
            overlap_x = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
            if overlap_y > 0 and b.xMin() >= a.xMax():
                gap = b.xMin() - a.xMax()
                if gap <= 3 * limit and not any(t.xMin() >= a.xMax() and t.xMax() <= b.xMin() and
                                                 min(t.yMax(), a.yMax()) - max(t.yMin(), a.yMin()) > 0
                                                 for t in (x.getBBox() for x in tiles)):
                    gaps.append((one, other, odb.Rect(a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))))
            if overlap_x > 0 and b.yMin() >= a.yMax():
                gap = b.yMin() - a.yMax()
                if gap <= limit:
                    gaps.append((one, other, odb.Rect(max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin())))
    return gaps


def check_tiles(block, targets):
    tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(tiles) != targets["tiles"]:
        fail(f"{len(tiles)} macros placed, planned {targets['tiles']}")
        return
    core = block.getCoreArea()
    spine_y = (max(inst.getBBox().yMin() for inst in tiles if inst.getBBox().yMin() < core.yCenter()) +
               min(inst.getBBox().yMax() for inst in tiles if inst.getBBox().yMax() > core.yCenter())) // 2
    for inst in tiles:
        box = inst.getBBox()
        north = box.yMin() > spine_y
        wanted = "R0" if north else "MX"
        if inst.getOrient() != wanted:
            fail(f"{inst.getName()} is {inst.getOrient()}, planned {wanted}")
        if not inst.isFixed():
            fail(f"{inst.getName()} is not fixed")
    passed(f"{len(tiles)} tiles, north group R0, south group MX")

    limit = targets["channel_um"] * block.getDbUnitsPerMicron()
    gaps = channels(block, tiles, limit)
    cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()]
    for one, other, channel in gaps:
        width = min(channel.dx(), channel.dy())
        if width > limit:
            fail(f"channel between {one.getName()} and {other.getName()} is {um(block, width):.1f} um wide")
        repeaters = 0
        for inst in cells:
            box = inst.getBBox()
            if box.xMax() <= channel.xMin() or box.xMin() >= channel.xMax() or \
                    box.yMax() <= channel.yMin() or box.yMin() >= channel.yMax():
                continue
            if REPEATER.match(inst.getMaster().getName()) and not SPARE.match(inst.getName()):
                repeaters += 1
            elif not is_physical(inst):
                fail(f"logic cell {inst.getName()} ({inst.getMaster().getName()}) lies in the channel between "
                     f"{one.getName()} and {other.getName()}")
        if repeaters:
            passed(f"channel between {one.getName()} and {other.getName()}: {repeaters} buffers and inverters")
    passed(f"{len(gaps)} channels checked")


# ROW SUPPLIES
# A band of rows reaches the grid above only through M6 straps of both supplies inside it. A row channel
# gets a strap pair only where the pair falls into its band, which depends on the tile's height.
def check_row_supplies(block, targets):
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(targets["row_strap_layer"])
    rows = sorted((row.getBBox().yMin(), row.getBBox().yMax()) for row in block.getRows())
    bands = []
    for low, high in rows:
        if bands and low <= bands[-1][1]:
            bands[-1][1] = max(bands[-1][1], high)
        else:
            bands.append([low, high])
    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps[name] = [] if net is None else [
            box for wire in net.getSWires() for box in wire.getWires()
            if not box.isVia() and box.getTechLayer() == layer]
    for low, high in bands:
        for name, boxes in straps.items():
            if not any(box.yMin() >= low and box.yMax() <= high for box in boxes):
                fail(f"rows from {um(block, low):.2f} to {um(block, high):.2f} um hold no {layer.getName()} strap of {name}")
    passed(f"{len(bands)} bands of rows, each with {layer.getName()} straps of VDD and VSS")


# SPARE CELLS
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


def check_spare_wiring(inst, used):
    """A spare gate in the base has its inputs on its cluster's ties and its output open."""
    name = inst.getName()
    register = inst.getMaster().findMTerm("CLK") is not None
    if name in used:
        return
    if not register and not inst.isDoNotTouch():
        fail(f"spare {name} is not dont_touch")
    for iterm in inst.getITerms():
        if iterm.isSpecial() or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if register and pin != "D":
            if net is None:
                fail(f"spare register {name} has {pin} open")
            continue
        if iterm.isOutputSignal():
            if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
                fail(f"spare {name} drives net {net.getName()}")
            continue
        drivers = [] if net is None else [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        if not drivers or not all(is_tie(driver) and SPARE.match(driver.getName()) for driver in drivers):
            fail(f"spare {name} input {pin} is not on a spare tie")


def check_spares(block, targets, used):
    dbu = block.getDbUnitsPerMicron()
    clusters = {}
    for inst in block.getInsts():
        found = SPARE_CLUSTER.match(inst.getName())
        if found and not is_tie(inst):
            clusters.setdefault(found.group(1), []).append(inst)
        elif SPARE.match(inst.getName()) and not is_tie(inst):
            fail(f"spare {inst.getName()} belongs to no cluster")
    if len(clusters) < targets["spare_clusters"]:
        fail(f"{len(clusters)} spare clusters, planned {targets['spare_clusters']}")
    for name, members in sorted(clusters.items()):
        kinds = {}
        for inst in members:
            kind = inst.getMaster().getName().replace("_ASAP7_75t_R", "")
            kinds[kind] = kinds.get(kind, 0) + 1
        if kinds != SPARE_KINDS:
            fail(f"spare cluster {name} holds {kinds}, planned {SPARE_KINDS}")
        for inst in members:
            check_spare_wiring(inst, used)
    if not clusters:
        return
    centres = {name: (sum(centre(inst)[0] for inst in members) / len(members),
                      sum(centre(inst)[1] for inst in members) / len(members))
               for name, members in clusters.items()}

    # REACH
    # Every cell but fill, taps, ties, spares and the channels' repeaters has a cluster within reach.
    tiles = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    gaps = [gap for _, _, gap in channels(block, tiles, targets["channel_um"] * dbu)] if "channel_um" in targets else []
    worst = (0.0, None, None)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(inst) or SPARE.match(inst.getName()) or not inst.isPlaced():
            continue
        x, y = centre(inst)
        if any(gap.xMin() <= x <= gap.xMax() and gap.yMin() <= y <= gap.yMax() for gap in gaps):
            continue
        cells += 1
        distance, nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5, name) for name, (cx, cy) in centres.items())
        if distance > worst[0]:
            worst = (distance, inst.getName(), nearest)
    distance_um = worst[0] / dbu
    text = f"{cells} cells within {distance_um:.1f} um of a spare cluster, worst {worst[1]} ({worst[2]})"
    if distance_um > SPARE_REACH_UM:
        fail(text + f", planned {SPARE_REACH_UM:.0f} um")
    else:
        passed(text)

    # PAIRS
    # Each register that the pattern names has two clusters within reach.
    if "spare_pairs" in targets:
        registers = [inst for inst in block.getInsts() if matches(inst.getName(), targets["spare_pairs"]) and
                     inst.getMaster().findMTerm("CLK") is not None]
        if not registers:
            fail(f"no registers match {targets['spare_pairs']}")
        second = 0.0
        for inst in registers:
            x, y = centre(inst)
            distances = sorted(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values())
            second = max(second, distances[1] / dbu)
        text = f"{len(registers)} registers {targets['spare_pairs']} with two spare clusters within {second:.1f} um"
        if second > SPARE_REACH_UM:
            fail(text + f", planned {SPARE_REACH_UM:.0f} um")
        else:
            passed(text)
    passed(f"{len(clusters)} spare clusters of {sum(SPARE_KINDS.values())} cells")


# SCAN CHAINS
def scan_pin(inst, name):
    return next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == name), None)


def next_stops(net, seen):
    """Scan inputs, tile scan pins and scan_out ports fed by this net, through buffers and inverters."""
    stops = []
    if net is None:
        return stops
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT":
            stops.append(("port", term.getName()))
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.isBlock() and pin.startswith("scan_in"):
            stops.append(("tile", (inst, pin)))
        elif SCAN_FLOP.match(master.getName()) and pin == "SI":
            stops.append(("flop", inst))
        elif PASS_THROUGH.match(master.getName()) and inst.getId() not in seen:
            seen.add(inst.getId())
            output = inst.getFirstOutput()
            stops += next_stops(output.getNet() if output else None, seen)
    return stops


def check_chains(block, targets):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    visited = set()
    lengths = []
    for index in range(targets["chains"]):
        term = block.findBTerm(f"scan_in[{index}]")
        if term is None:
            fail(f"no port scan_in[{index}]")
            continue
        net = term.getNet()
        length = 0
        tiles = 0
        ended = None
        for _ in range(len(flops) + 100):
            stops = [stop for stop in next_stops(net, set()) if not (stop[0] == "port" and stop[1] == term.getName())]
            scan_stops = [stop for stop in stops if stop[0] in ("flop", "tile") or
                          (stop[0] == "port" and stop[1].startswith("scan_out"))]
            if len(scan_stops) != 1:
                fail(f"chain {index} forks or breaks after {length} flops ({len(scan_stops)} scan loads)")
                break
            kind, item = scan_stops[0]
            if kind == "port":
                ended = item
                break
            if kind == "flop":
                if item.getId() in visited:
                    fail(f"flop {item.getName()} is on two chains")
                    break
                visited.add(item.getId())
                length += 1
                net = scan_pin(item, "QN").getNet()
            else:
                inst, pin = item
                tiles += 1
                net = scan_pin(inst, pin.replace("scan_in", "scan_out")).getNet()
        if ended != f"scan_out[{index}]":
            fail(f"chain {index} ends at {ended}, not scan_out[{index}]")
        lengths.append((length, tiles))
    unchained = len(flops) - len(visited)
    if unchained:
        fail(f"{unchained} scan flops are on no chain")
    if lengths:
        counts = [length for length, _ in lengths]
        if max(counts) - min(counts) > max(2, max(counts) // 10):
            fail(f"chains are unbalanced: {counts}")
        segments = [tiles for _, tiles in lengths]
        if "tile_segments" in targets and any(tiles != targets["tile_segments"] for tiles in segments):
            fail(f"chains hold {segments} tile chains, planned {targets['tile_segments']} each")
        passed(f"{len(lengths)} chains, flops {counts}, tile segments {[tiles for _, tiles in lengths]}")


def main():
    final = "--final" in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != "--final"]
    used = set()
    if "--used-spares" in arguments:
        index = arguments.index("--used-spares")
        with open(arguments[index + 1]) as listing:
            used = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
        del arguments[index:index + 2]
    if len(arguments) != 3 or arguments[0] not in TARGETS:
        print("usage: check_floorplan.py [--final] [--used-spares LIST] LEVEL DATABASE CONFIG")
        sys.exit(2)
    level, database, config_path = arguments
    targets = TARGETS[level]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    if block.getName() != level:
        fail(f"database holds {block.getName()}, not {level}")
    top_layer_number = check_layers(db.getTech(), config_path, targets)
    check_shape(block, targets)
    check_pins(block, targets, top_layer_number)
    if "tiles" in targets:
        check_tiles(block, targets)
    if "row_strap_layer" in targets:
        check_row_supplies(block, targets)
    check_spares(block, targets, used)
    if final:
        # The tree stage gates the scan outputs and buffers the ports, which the trace does not follow;
        # the chains are traced on the placed database and flushed through the final netlists.
        print("skip chains: traced on the placed database, shifted by tests/scan/run.sh on the final netlists")
    else:
        check_chains(block, targets)
    print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


main()
