"""Spare cells of a level by cluster and kind, as an RST list-table: those placed, less those in use.

    python3 scripts/spare_inventory.py DEF [--used LIST] [--title TITLE]

DEF is a level's final DEF; LIST names the spare cells that a metal-only change connected, one a line
(eco/metal_eco.tcl writes it). A spare named in LIST but not placed in DEF stops the script. Ties and
spare registers are counted as kinds of their own.
"""

import argparse
import re
import sys

SPARE = re.compile(r"^\s*- (spare_([a-z]+)_(\d+)_(register|[a-z0-9]+)(?:_\d+)?) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser(description="spare inventory of a level")
    parser.add_argument("def_path")
    parser.add_argument("--used")
    parser.add_argument("--title", default="Spare cells left, by cluster and kind")
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if units is None or section is None:
        sys.exit(f"spare_inventory: no UNITS or COMPONENTS in {arguments.def_path}")
    dbu = int(units.group(1))

    clusters = {}
    placed = {}
    for line in section.group(1).splitlines():
        found = SPARE.match(line)
        if not found:
            continue
        name, group, index, kind, _, x, y = found.groups()
        cluster = f"{group}_{index}"
        entry = clusters.setdefault(cluster, {"kinds": {}, "x": [], "y": []})
        entry["kinds"][kind] = entry["kinds"].get(kind, 0) + 1
        entry["x"].append(int(x) / dbu)
        entry["y"].append(int(y) / dbu)
        placed[name] = (cluster, kind)
    if not clusters:
        sys.exit(f"spare_inventory: no spare cells in {arguments.def_path}")

    used = []
    if arguments.used:
        with open(arguments.used) as handle:
            used = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    for name in used:
        if name not in placed:
            sys.exit(f"spare_inventory: {name} is in use but not a placed spare")
        cluster, kind = placed[name]
        clusters[cluster]["kinds"][kind] -= 1

    kinds = sorted({kind for entry in clusters.values() for kind in entry["kinds"]})
    print(f".. list-table:: {arguments.title}")
    print("   :header-rows: 1")
    print()
    print("   * - cluster")
    print("     - centre (um)")
    for kind in kinds:
        print(f"     - {kind}")
    totals = dict.fromkeys(kinds, 0)
    for cluster in sorted(clusters):
        entry = clusters[cluster]
        x = sum(entry["x"]) / len(entry["x"])
        y = sum(entry["y"]) / len(entry["y"])
        print(f"   * - ``{cluster}``")
        print(f"     - {x:.1f}, {y:.1f}")
        for kind in kinds:
            count = entry["kinds"].get(kind, 0)
            totals[kind] += count
            print(f"     - {count}")
    print("   * - all")
    print("     -")
    for kind in kinds:
        print(f"     - {totals[kind]}")
    print()
    ties = totals.get("tie", 0)
    print(f"{len(clusters)} clusters, {sum(totals.values()) - ties} spare cells left and {ties} ties, {len(used)} in use")


main()
