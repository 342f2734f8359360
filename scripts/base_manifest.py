"""Write or check the manifest of a closed base: tool versions, placed cells and the GDS layers up to M1.

    $PYTHON_EXE scripts/base_manifest.py write MANIFEST LEVEL=DEF,GDS[,all] [LEVEL=DEF,GDS[,all] ...]
    $PYTHON_EXE scripts/base_manifest.py check MANIFEST LEVEL=DEF,GDS[,all] [LEVEL=DEF,GDS[,all] ...]

A level given with ",all" has every GDS layer in its manifest: a level that the change leaves whole. The
others have the layers up to and including M1. check prints every difference and exits 1 on any. The
Python must have the klayout module.
"""

import hashlib
import json
import re
import subprocess
import sys

import klayout.db as kdb

# LAYERS
# Every GDS layer stays in the base except the routing layers from V1 and M2 upwards.
UPPER_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
TOOLS = {"openroad": ["openroad", "-version"], "yosys": ["yosys", "-V"], "klayout": ["klayout", "-v"]}


def tool_versions():
    versions = {}
    for name, command in TOOLS.items():
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
        text = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode != 0 or not text:
            sys.exit(f"base_manifest: {name} gave no version")
        versions[name] = text[0].strip()
    return versions


def placed_cells(def_path):
    """Digest and count of the COMPONENTS section: name, master, status, location and orientation."""
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"base_manifest: no COMPONENTS in {def_path}")
    rows = []
    for entry in section.group(2).split(";"):
        fields = entry.split()
        if not fields:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if fields[0] != "-" or placed is None:
            sys.exit(f"base_manifest: unplaced or unread component in {def_path}: {' '.join(fields[:3])}")
        rows.append(" ".join([fields[1], fields[2], *placed.groups()]))
    if len(rows) != int(section.group(1)):
        sys.exit(f"base_manifest: {def_path} declares {section.group(1)} components and lists {len(rows)}")
    rows.sort()
    return {"count": len(rows), "sha256": hashlib.sha256("\n".join(rows).encode()).hexdigest()}


def layer_digests(gds_path, every_layer):
    """A digest for each base layer, over every cell that holds it: its own shapes and its placements."""
    layout = kdb.Layout()
    layout.read(gds_path)
    digests = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in UPPER_LAYERS and not every_layer:
            continue
        digest = hashlib.sha256()
        shapes = 0
        for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
            if cell.bbox_per_layer(index).empty():
                continue
            own = sorted(str(shape.polygon) if not shape.is_text() else "text " + str(shape.text)
                         for shape in cell.shapes(index).each())
            placements = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb}"
                                for inst in cell.each_inst()
                                if not layout.cell(inst.cell_index).bbox_per_layer(index).empty())
            digest.update(f"cell {cell.name}\n".encode())
            digest.update("\n".join(own + placements).encode())
            shapes += len(own)
        digests[f"{info.layer}/{info.datatype}"] = {"shapes": shapes, "sha256": digest.hexdigest()}
    if not digests:
        sys.exit(f"base_manifest: no base layers in {gds_path}")
    return digests


def manifest(levels):
    result = {"generated_by": "scripts/base_manifest.py from the closed base", "tools": tool_versions(), "levels": {}}
    for level, (def_path, gds_path, every_layer) in levels.items():
        result["levels"][level] = {"cells": placed_cells(def_path), "layers": layer_digests(gds_path, every_layer),
                                   "kept": "every layer" if every_layer else "up to and including M1"}
    return result


def differences(expected, found, path=""):
    if isinstance(expected, dict) and isinstance(found, dict):
        lines = []
        for key in sorted(set(expected) | set(found)):
            where = f"{path}/{key}" if path else key
            if key not in found:
                lines.append(f"{where}: missing in the rebuilt base")
            elif key not in expected:
                lines.append(f"{where}: not in the manifest")
            else:
                lines += differences(expected[key], found[key], where)
        return lines
    return [] if expected == found else [f"{path}: manifest {expected}, rebuilt {found}"]


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("write", "check"):
        sys.exit(__doc__)
    action, manifest_path = sys.argv[1:3]
    levels = {}
    for argument in sys.argv[3:]:
        level, _, files = argument.partition("=")
        def_path, _, rest = files.partition(",")
        gds_path, _, scope = rest.partition(",")
        if not level or not def_path or not gds_path or scope not in ("", "all"):
            sys.exit(f"base_manifest: cannot read {argument}")
        levels[level] = (def_path, gds_path, scope == "all")
    found = manifest(levels)
    if action == "write":
        with open(manifest_path, "w") as handle:
            json.dump(found, handle, indent=1, sort_keys=True)
            handle.write("\n")
        print(f"base_manifest: wrote {manifest_path}")
        return
    with open(manifest_path) as handle:
        expected = json.load(handle)
    lines = differences(expected, found)
    for line in lines:
        print(f"FAIL {line}")
    print(f"base_manifest: {'FAIL' if lines else 'PASS'} ({len(lines)} differences)")
    sys.exit(1 if lines else 0)


main()
