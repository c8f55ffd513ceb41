# ============================================================================
# seal_fill.py : seal ring and density fill of a chip top
# ============================================================================
import fnmatch
import json
import os
import pathlib
import time
import xml.etree.ElementTree as ElementTree

import pya

# ============================================================================
# Arguments
# ============================================================================
# klayout hands each -rd NAME=VALUE to the script as a global string. Every
# failure raises, because klayout exits with 0 after sys.exit().


def argument(name):
    if name not in globals():
        raise RuntimeError(f"seal_fill: -rd {name}=VALUE is missing")
    return globals()[name]


input_gds = argument("input_gds")
seal_gds = argument("seal_gds")
output_gds = argument("output_gds")
top_name = argument("top")
keepout_masters = argument("keepout").split()
threads = int(argument("threads"))

start = time.time()


def log(message):
    print(f"seal_fill: {time.time() - start:6.1f} s  {message}", flush=True)


# ============================================================================
# Kit layers and rules
# ============================================================================
# Layers are found by name in the kit's layer properties. Rule values come
# from the rule decks' JSON files, the process file overriding the defaults
# as in the decks themselves.
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"

layer_numbers = {}
for entry in ElementTree.parse(kit / "tech" / "sg13g2.lyp").iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        number, datatype = source.split("@")[0].split("/")
        layer_numbers[name] = (int(number), int(datatype))

rules = json.loads((kit / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json").read_text())["drc_rules"]
rules.update(json.loads((kit / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json").read_text())["drc_rules"])

layout = pya.Layout()
layout.read(input_gds)
dbu = layout.dbu

# ============================================================================
# Repeated cells
# ============================================================================
# The flow's stream merge reads each partition's GDS into the top's layout,
# and KLayout adds a cell whose name is already there to the cell. The via
# cells, standard cells and SRAMs that a partition shares with the top thus
# hold each shape and each child instance once for every GDS that brought
# them (three times over two partitions). The copies lie on each other, so
# the geometry is right, but every reader of the chip pays for them (top-21:
# 28,592 shapes and 4 instances in 316 cells). Each cell is cut back to one
# copy, as its own GDS has it.


def shape_key(shape):
    return (shape.type(), shape.prop_id, str(shape))


def instance_key(instance):
    return (instance.cell_index, instance.prop_id, str(instance.cell_inst))


def drop_repeats(cell):
    shapes_dropped = 0
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() < 2:
            continue
        seen = set()
        kept = pya.Shapes()
        for shape in shapes.each():
            key = shape_key(shape)
            if key not in seen:
                seen.add(key)
                kept.insert(shape)
        if kept.size() < shapes.size():
            shapes_dropped += shapes.size() - kept.size()
            shapes.clear()
            shapes.insert(kept)
    seen = set()
    repeated = []
    for instance in cell.each_inst():
        key = instance_key(instance)
        if key in seen:
            repeated.append(instance)
        else:
            seen.add(key)
    for instance in repeated:
        instance.delete()
    return shapes_dropped, len(repeated)


repeat_tops = layout.top_cells()
if len(repeat_tops) != 1:
    raise RuntimeError(f"seal_fill: expected one top cell, found {[cell.name for cell in repeat_tops]}")
repeated_cells = 0
repeated_shapes = 0
repeated_instances = 0
for cell in layout.each_cell():
    if cell.cell_index() == repeat_tops[0].cell_index():
        continue
    shapes_dropped, instances_dropped = drop_repeats(cell)
    if shapes_dropped or instances_dropped:
        repeated_cells += 1
        repeated_shapes += shapes_dropped
        repeated_instances += instances_dropped
log(f"repeated cell content dropped: {repeated_shapes} shapes and {repeated_instances} instances in {repeated_cells} cells")
for cell in layout.each_cell():
    if cell.cell_index() != repeat_tops[0].cell_index() and drop_repeats(cell) != (0, 0):
        raise RuntimeError(f"seal_fill: cell {cell.name} still repeats a shape or an instance")


def layer(name):
    if name not in layer_numbers:
        raise RuntimeError(f"seal_fill: layer {name} is not in the kit's layer properties")
    return layout.layer(*layer_numbers[name])


def rule(name):
    if name not in rules:
        raise RuntimeError(f"seal_fill: rule {name} is not in the kit's rule values")
    return round(float(rules[name]) / dbu)


def um(value):
    return round(value / dbu)


# ============================================================================
# Top cell and die
# ============================================================================
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top_name:
    raise RuntimeError(f"seal_fill: expected the one top cell {top_name}, found {[cell.name for cell in tops]}")
top = tops[0]

die = pya.Region(top.shapes(layer("prBoundary.boundary"))).bbox()
if die.empty():
    raise RuntimeError("seal_fill: the top cell has no die outline on prBoundary.boundary")
log(f"die {die.to_dtype(dbu)} um")

cells_before = {cell.name: cell.child_instances() for cell in layout.each_cell()}
top_shapes_before = {index: top.shapes(index).size() for index in layout.layer_indexes()}

# ============================================================================
# Seal ring
# ============================================================================
# The kit's seal ring script writes its PCell as a cell of its own. Its
# shapes are copied flat into the top cell, so the layout keeps exactly the
# database's cells.
seal_layout = pya.Layout()
seal_layout.read(seal_gds)
seal_top = seal_layout.top_cell()

seal_outline = pya.Region(seal_top.begin_shapes_rec(seal_layout.layer(*layer_numbers["EdgeSeal.boundary"])))
if seal_outline.bbox() != die:
    raise RuntimeError(f"seal_fill: seal ring outline {seal_outline.bbox().to_dtype(dbu)} is not the die")

for seal_index in seal_layout.layer_indexes():
    info = seal_layout.get_info(seal_index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(pya.Region(seal_top.begin_shapes_rec(seal_index)))
log(f"seal ring from {seal_gds}")

# Fill stays inside the ring, as far from it as Activ must keep from the
# ring's metal.
inside_ring = pya.Region(top.shapes(layer("EdgeSeal.drawing"))).holes().sized(-rule("Seal_b"))
if inside_ring.is_empty():
    raise RuntimeError("seal_fill: the seal ring has no inner opening")

# ============================================================================
# Keep-outs
# ============================================================================
# A kept-out master closes its own top fill layer and every one below it,
# wherever it is placed in the hierarchy. Above its top layer fill only
# keeps its distance from the shapes drawn over it, as Metal5 and up over
# the SRAMs. Every instance of the top keeps out the device layers, so no
# Activ or GatPoly fill lies over a cell.
stack = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

closed = set()
for pattern in keepout_masters:
    found = {cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, pattern)}
    if not found:
        raise RuntimeError(f"seal_fill: no cell matches {pattern}")
    closed |= found

top_levels = {}
for index in closed:
    master = layout.cell(index)
    top_levels[index] = max((level for level, name in enumerate(stack) for purpose in ("drawing", "pin")
                             if not master.begin_shapes_rec(layer(f"{name}.{purpose}")).at_end()), default=-1)

placements = []
iterator = pya.RecursiveInstanceIterator(layout, top)
iterator.targets = list(closed)
while not iterator.at_end():
    master = iterator.inst_cell()
    placements.append((master.cell_index(), master.bbox().transformed(iterator.trans() * iterator.inst_trans())))
    iterator.next()


def blocked(name):
    region = pya.Region()
    for index, box in placements:
        if stack.index(name) <= top_levels[index]:
            region.insert(box)
    return region.merged()


outlines = pya.Region()
for instance in top.each_inst():
    outlines.insert(instance.bbox())
outlines.merge()
log(f"{top.child_instances()} instances in the top, {len(placements)} kept out")


def drawn(names):
    """Shapes of the named layers, except those inside the kept-out masters."""
    region = pya.Region()
    for name in names:
        shapes = top.begin_shapes_rec(layer(name))
        shapes.unselect_cells(list(closed))
        region.insert(shapes)
    return region.merged()


def everywhere(name):
    return pya.Region(top.begin_shapes_rec(layer(name))).merged()


# ============================================================================
# Fill placement
# ============================================================================
# Each pattern is laid on one lattice from the die origin, so fill in
# neighbouring openings keeps the pattern's spacing. A pattern is placed
# only where it lies wholly inside the area.


class Fill:
    def __init__(self, area, pattern, pitch):
        self.pattern = pattern
        self.footprint = pya.Box()
        pattern_cell = layout.create_cell("fill_pattern")
        for index, box in pattern:
            pattern_cell.shapes(index).insert(box)
            self.footprint += box

        scratch = layout.create_cell("fill_area")
        scratch.fill_region(area, pattern_cell.cell_index(), self.footprint, pya.Vector(pitch[0], 0),
                            pya.Vector(0, pitch[1]), die.p1, None, pya.Vector(), None, pya.Box())
        self.places = [trans for instance in scratch.each_inst() for trans in instance.cell_inst.each_trans()]
        layout.delete_cell(scratch.cell_index())
        layout.delete_cell(pattern_cell.cell_index())

    def footprints(self):
        region = pya.Region()
        for trans in self.places:
            region.insert(self.footprint.transformed(trans))
        return region

    def area(self, index):
        return len(self.places) * sum(box.area() for shape_index, box in self.pattern if shape_index == index)

    def commit(self):
        for trans in self.places:
            for index, box in self.pattern:
                top.shapes(index).insert(box.transformed(trans))


# ============================================================================
# Density
# ============================================================================
# Global density over the die, read hierarchically as the density deck
# does, with the deck's minimum and maximum for each layer.
density_store = pya.DeepShapeStore()
density_store.threads = threads


def density(name):
    drawing, filler = (pya.Region(top.begin_shapes_rec(layer(f"{name}.{purpose}")), density_store)
                       for purpose in ("drawing", "filler"))
    return (drawing + filler).area() / die.area()


density_limits = {
    "Activ":     ("AFil_g", "AFil_g1"),
    "GatPoly":   ("GFil_g", None),
    "Metal1":    ("M1_j", "M1_k"),
    "Metal2":    ("Mn_j", "Mn_k"),
    "Metal3":    ("Mn_j", "Mn_k"),
    "Metal4":    ("Mn_j", "Mn_k"),
    "Metal5":    ("Mn_j", "Mn_k"),
    "TopMetal1": ("TM1_c", "TM1_d"),
    "TopMetal2": ("TM2_c", "TM2_d"),
}


def limit(name):
    return float(rules[name]) if name else None


def report(name, before, added):
    minimum, maximum = (limit(rule_name) for rule_name in density_limits[name])
    after = before + added
    verdict = "inside"
    if after < minimum:
        verdict = "below the minimum"
    elif maximum and after > maximum:
        verdict = "above the maximum"
    log(f"{name:10s} {100 * before:5.1f} % drawn  {100 * added:5.1f} % fill  {100 * after:5.1f} % in all, {verdict}")


# ============================================================================
# Activ and GatPoly
# ============================================================================
# The pattern follows the kit's own: a GatPoly bar across an Activ square,
# overhanging it on both sides by more than the 0.18 um end cap. Where the
# large pattern no longer fits, a smaller one of the same shape follows.
# GatPoly squares then take what Activ may not use, mostly the ring kept
# clear of Activ around the bond pads.
device_keepout = max(rule(name) for name in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i",
                                             "GFil_d", "GFil_e", "GFil_f"))
device_space = max(rule("AFil_b"), rule("GFil_c"))
poly_keepout = max(rule(name) for name in ("GFil_d", "GFil_e", "GFil_f"))

existing_fill = everywhere("Activ.filler") + everywhere("GatPoly.filler")
device_area = (inside_ring
               - outlines.sized(device_keepout)
               - blocked("Activ").sized(device_keepout)
               - everywhere("dfpad.drawing").sized(rule("Pad_d1R"))
               - everywhere("TRANS.drawing").sized(device_keepout)
               - everywhere("Activ.nofill")
               - everywhere("GatPoly.nofill")
               - existing_fill.sized(device_space))
poly_area = (inside_ring
             - outlines.sized(poly_keepout)
             - blocked("GatPoly").sized(poly_keepout)
             - everywhere("TRANS.drawing").sized(poly_keepout)
             - everywhere("GatPoly.nofill")
             - existing_fill.sized(poly_keepout))

activ = layer("Activ.filler")
poly = layer("GatPoly.filler")
activ_before = density("Activ")
poly_before = density("GatPoly")

#                    Activ                                               GatPoly
large = Fill(device_area,
             [(activ, pya.Box(um(0.2), 0, um(4.8), um(5.0))),      (poly, pya.Box(0, um(0.5), um(5.0), um(4.5)))],
             (um(5.0) + device_space, um(5.0) + device_space))
small = Fill(device_area - large.footprints().sized(device_space),
             [(activ, pya.Box(um(0.2), 0, um(2.2), um(2.4))),      (poly, pya.Box(0, um(0.5), um(2.4), um(1.9)))],
             (um(2.4) + device_space, um(2.4) + device_space))
poly_only = Fill(poly_area - (large.footprints() + small.footprints()).sized(poly_keepout),
                 [(poly, pya.Box(0, 0, rule("GFil_a"), rule("GFil_a")))],
                 (rule("GFil_a") + rule("GFil_c"), rule("GFil_a") + rule("GFil_c")))
for placed in (large, small, poly_only):
    placed.commit()
report("Activ", activ_before, (large.area(activ) + small.area(activ)) / die.area())
report("GatPoly", poly_before, (large.area(poly) + small.area(poly) + poly_only.area(poly)) / die.area())

# ============================================================================
# Metal1 to Metal5
# ============================================================================
# The kit's bars first, then the same bars turned, which fit between wires
# of the other direction, then squares in what the bars leave. The squares
# are the kit's filler macro's 1 um ones, the minimum filler width of its
# extra rules. A layer that would stay within one point of its minimum
# density is filled again at the kit's minimum filler space.
transistors = everywhere("TRANS.drawing")
no_metal_fill = everywhere("NoMetFiller.drawing")
bar = (rule("MFil_size_x"), rule("MFil_size_y"))
square = (um(1.0), um(1.0))
if max(bar) > rule("MFil_a2"):
    raise RuntimeError("seal_fill: the metal fill bar is wider than the kit's maximum filler width")

for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    keepout = rule("MFil_c")
    area = (inside_ring
            - blocked(metal).sized(keepout)
            - drawn([f"{metal}.drawing", f"{metal}.pin"]).sized(keepout)
            - everywhere(f"{metal}.filler").sized(rule("MFil_b"))
            - everywhere(f"{metal}.nofill")
            - everywhere(f"{metal}.slit")
            - transistors.sized(rule("MFil_d"))
            - no_metal_fill)
    filler = layer(f"{metal}.filler")
    before = density(metal)
    minimum = limit(density_limits[metal][0])

    for space in (rule("MFil_space"), rule("MFil_b")):
        passes = []
        left = area
        for width, height in (bar, bar[::-1], square):
            passes.append(Fill(left, [(filler, pya.Box(0, 0, width, height))], (width + space, height + space)))
            left = left - passes[-1].footprints().sized(space)
        added = sum(placed.area(filler) for placed in passes) / die.area()
        if before + added >= minimum + 0.01:
            break
    for placed in passes:
        placed.commit()
    log(f"{metal:10s} bars and squares {space * dbu:.2f} um apart")
    report(metal, before, added)

# ============================================================================
# TopMetal1 and TopMetal2
# ============================================================================
for metal, prefix in (("TopMetal1", "TM1Fil"), ("TopMetal2", "TM2Fil")):
    keepout = rule(f"{prefix}_c")
    space = rule(f"{prefix}_b")
    size = (rule(f"{prefix}_size_x"), rule(f"{prefix}_size_y"))
    if max(size) > rule(f"{prefix}_a1") or min(size) < rule(f"{prefix}_a"):
        raise RuntimeError(f"seal_fill: the {metal} fill plate breaks the kit's filler width rules")
    area = (inside_ring
            - blocked(metal).sized(keepout)
            - drawn([f"{metal}.drawing", f"{metal}.pin"]).sized(keepout)
            - everywhere(f"{metal}.filler").sized(space)
            - everywhere(f"{metal}.nofill")
            - everywhere(f"{metal}.slit")
            - transistors.sized(rule(f"{prefix}_d"))
            - no_metal_fill)
    filler = layer(f"{metal}.filler")
    before = density(metal)
    plates = Fill(area, [(filler, pya.Box(0, 0, *size))], (size[0] + space, size[1] + space))
    plates.commit()
    report(metal, before, plates.area(filler) / die.area())

# ============================================================================
# Result
# ============================================================================
# The database's cells and their instances come out unchanged, and the top
# cell's own shapes are only added to.
if {cell.name: cell.child_instances() for cell in layout.each_cell()} != cells_before:
    raise RuntimeError("seal_fill: the cells or their instances changed")
for index, count in top_shapes_before.items():
    if top.shapes(index).size() < count:
        raise RuntimeError(f"seal_fill: shapes of {layout.get_info(index)} were lost in the top cell")
for name in ("Activ.filler", "GatPoly.filler"):
    if not (pya.Region(top.shapes(layer(name))) & outlines).is_empty():
        raise RuntimeError(f"seal_fill: {name} lies over a cell")

layout.write(output_gds)
log(f"wrote {output_gds}")
