#!/usr/bin/env python3
# ============================================================================
# partition_gds.py : partitions in the chip GDS as signed off
# ============================================================================
"""Holds each partition in the chip's GDS to the GDS of its own sign-off.

For every LEVEL=GDS=REPORT given, the partition's signoff report must show
a passed drc check on exactly that GDS file (by its sha256), and the cell
LEVEL in the chip's GDS, and every cell below it, must hold exactly the
shapes and child instances that the same cells hold in that GDS.
"""
import argparse
import hashlib
import json
import pathlib
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL partition_gds: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


# ============================================================================
# Sign-off of a partition
# ============================================================================


def signed_off(level, gds, report):
    if not report.is_file():
        fail(f"{level}: no signoff report {report}")
    data = json.loads(report.read_text())
    drc = data.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or drc.get("status") != "pass":
        fail(f"{level}: drc did not pass in {report}")
    recorded = {pathlib.Path(name).resolve(): value for name, value in data.get("inputs", {}).items()}
    if recorded.get(gds.resolve()) != sha256(gds):
        fail(f"{level}: {gds} is not the GDS that {report} signed off")


# ============================================================================
# Partition cell in the chip
# ============================================================================


# A shape or an instance repeated on itself changes no geometry. The chip's
# GDS holds one copy of each, and a partition's own GDS can hold two where
# two SRAM views share a cell, so both are compared as sets.
def content(layout, cell):
    """Shapes by layer and child instances by cell name, as sorted text."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        listed = sorted({str(shape) for shape in cell.shapes(index).each()})
        if listed:
            shapes[(info.layer, info.datatype)] = listed
    children = sorted({f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                       f"{instance.na} {instance.a} {instance.nb} {instance.b}" for instance in cell.each_inst()})
    return shapes, children


def differences(chip, level, own):
    cell = chip.cell(level)
    if cell is None:
        fail(f"{level}: no cell {level} in the chip GDS")
    if not any(True for _ in cell.each_parent_inst()):
        fail(f"{level}: the chip GDS holds cell {level} but places it nowhere")
    if chip.dbu != own.dbu:
        fail(f"{level}: database units {chip.dbu} and {own.dbu} differ")
    tops = own.top_cells()
    if len(tops) != 1 or tops[0].name != level:
        fail(f"{level}: its own GDS has top cells {[top.name for top in tops]}")

    # Every cell below the partition, by name, in both layouts
    found = []
    names = [own.cell(index).name for index in tops[0].called_cells()] + [level]
    for name in names:
        ours = chip.cell(name)
        if ours is None:
            found.append(f"cell {name} is missing")
            continue
        chip_shapes, chip_children = content(chip, ours)
        own_shapes, own_children = content(own, own.cell(name))
        if chip_children != own_children:
            found.append(f"cell {name}: {len(chip_children)} child instances against {len(own_children)}")
        for layer in sorted(set(chip_shapes) | set(own_shapes)):
            if chip_shapes.get(layer, []) != own_shapes.get(layer, []):
                found.append(f"cell {name} layer {layer[0]}/{layer[1]}: {len(chip_shapes.get(layer, []))} "
                             f"shapes against {len(own_shapes.get(layer, []))}")
    return found, len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chip_gds", type=pathlib.Path)
    parser.add_argument("partitions", nargs="+", help="LEVEL=GDS=REPORT")
    arguments = parser.parse_args()

    if not arguments.chip_gds.is_file():
        fail(f"no chip GDS {arguments.chip_gds}")
    chip = read(arguments.chip_gds)
    summary = []
    for entry in arguments.partitions:
        parts = entry.split("=")
        if len(parts) != 3:
            fail(f"{entry} is not LEVEL=GDS=REPORT")
        level, gds, report = parts[0], pathlib.Path(parts[1]), pathlib.Path(parts[2])
        if not gds.is_file():
            fail(f"{level}: no GDS {gds}")
        signed_off(level, gds, report)
        found, cells = differences(chip, level, read(gds))
        if found:
            fail(f"{level}: the chip's cell differs from {gds}: " + "; ".join(found[:6]))
        placed = sum(1 for _ in chip.cell(level).each_parent_inst())
        summary.append(f"{level} ({cells} cells, placed {placed} times, its drc passed)")
    print(f"PASS partition_gds: {', '.join(summary)}: each is its own signed-off GDS in {arguments.chip_gds.name}")


if __name__ == "__main__":
    main()
