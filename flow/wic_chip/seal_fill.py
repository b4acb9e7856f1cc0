# Seal ring and density fill of the chip's GDS, in its top cell
#
# Run in KLayout with the kit's technology (klayout -n sg13g2, KLAYOUT_PATH at
# the kit's klayout folder), with -rd input, output, def_file (for the die and
# the macros' places), lefs (for the macros' sizes), report and, for a
# metal-only ECO, outline_input.

import re
import time

import klayout.db as db
import pya

start = time.time()
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Die and macro footprints from the DEF and the LEFs
def_text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die_points = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text).groups()
die = db.Box(*[um(int(value) / scale) for value in die_points])

sizes = {}
for lef in lefs.split():
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
        sizes[name] = (float(width), float(height))

srams = db.Region()
lanes = db.Region()
components = def_text[def_text.index("COMPONENTS"):def_text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
    if master.startswith("RM_IHPSG13_") or master == "wic_lane":
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        box = db.Box(um(x0), um(y0), um(x0 + width), um(y0 + height))
        (lanes if master == "wic_lane" else srams).insert(box)
if lanes.is_empty() or srams.is_empty():
    raise SystemExit("seal_fill: no lanes or SRAMs found in the DEF")

# Seal ring
# The kit's seal ring cell, with its outer boundary on the die's edge
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    raise SystemExit("seal_fill: the kit's device library is not loaded (klayout -n sg13g2)")
declaration = library.layout().pcell_declaration("sealring")
edge_box = float(re.sub("[a-zA-Z]+", "", declaration.params_as_hash(declaration.get_parameters())["edgeBox"].default))
seal = layout.add_pcell_variant(library, declaration.id(), {
    "w": f"{die.height() * dbu - 2 * edge_box}u",
    "l": f"{die.width() * dbu - 2 * edge_box}u"})
top.insert(db.CellInstArray(seal, db.Trans(die.left, die.bottom)))

# Fill area
# Fill stays inside the pad ring, clear of the pads, the bond pads and the
# seal ring.
ring_depth = 0
for instance in top.each_inst():
    if re.match(r"sg13g2_(IOPad|Filler\d|Corner)", instance.cell.name):
        box = instance.bbox()
        ring_depth = max(ring_depth, min(box.top - die.bottom, die.top - box.bottom, box.right - die.left, die.right - box.left))
if ring_depth == 0:
    raise SystemExit("seal_fill: no pad ring found")
inside = db.Region(die.enlarged(-ring_depth - um(2), -ring_depth - um(2)))
sram_cells = set()
lane_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_"):
        sram_cells.add(instance.cell_index)
    elif name == "wic_lane":
        lane_cells.add(instance.cell_index)
lane_drawn = any(not layout.cell(index).is_empty() for index in lane_cells)


def drawn(layer, datatype, skipped=()):
    """Shapes of a layer across the chip, but for those inside the skipped cells."""
    region = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return region
    shapes = top.begin_shapes_rec(index)
    if skipped:
        shapes.unselect_cells(list(skipped))
    region.insert(shapes)
    return region


def fill(name, shapes, area, pitch, origin=(0.0, 0.0), bounds=inside):
    """A cell of shapes (layer, x0, y0, x1, y1) on a pitch (x, y), wherever all
    of it lies in the area."""
    cell = layout.create_cell(f"wic_chip_fill_{name}")
    extent = db.Box()
    for layer, x0, y0, x1, y1 in shapes:
        box = db.Box(um(x0), um(y0), um(x1), um(y1))
        cell.shapes(layout.layer(layer, 22)).insert(box)
        extent += box
    top.fill_region(area & bounds, cell.cell_index(), extent, db.Vector(um(pitch[0]), 0), db.Vector(0, um(pitch[1])),
                    db.Point(um(origin[0]), um(origin[1])), None, db.Vector(0, 0), None, db.Box())
    return cell.cell_index()


report_lines = []

# Cell outlines keep the front-end fill off every cell; the empty cells of a
# macro without a layout have no extent, so the macros count by their places.
# Vias are cells of the merged GDS too, so a metal-only ECO names the start's
# merged GDS as outline_input, which keeps its front-end fill as it was.
outline_layout = layout
outline_top = top
if "outline_input" in globals() and outline_input:
    outline_layout = db.Layout()
    outline_layout.read(outline_input)
    outline_top = outline_layout.top_cell()
    if outline_layout.dbu != dbu:
        raise SystemExit("seal_fill: outline_input has another database unit")
outlines = db.Region()
for instance in outline_top.each_inst():
    if outline_layout is not layout or instance.cell_index != seal:
        outlines.insert(instance.bbox())
outlines = (outlines + srams + lanes).merged()

# Activ and poly fill
front = inside - outlines.sized(um(1.5))
for layer, datatype in ((31, 0), (32, 0), (46, 21), (26, 0)):
    front -= drawn(layer, datatype, sram_cells | lane_cells).sized(um(1.5))
# The die must hold 35% Activ and 15% poly, and the pad ring, with no poly,
# is 38% of it: each 5 um tile holds 3.8 x 4.2 um of Activ and two poly bars
# across it, which end 0.2 um beyond it and lie 0.8 um apart.
fill_cells = {}
front_tile = ((1, 0.0, 0.0, 3.8, 4.2), (5, -0.2, 0.25, 4.0, 1.75), (5, -0.2, 2.55, 4.0, 4.05))
fill_cells[fill("front", front_tile, front, (5.0, 5.0))] = "Activ 3.8 x 4.2 um with two poly bars 4.2 x 1.5 um"

# Rows of the core, for Metal1 fill between the rails
row_ys = sorted({int(y) for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", def_text, re.M)})
if len(row_ys) < 2:
    raise SystemExit("seal_fill: no rows in the DEF")
row_y0 = row_ys[0] / scale
row_height = (row_ys[1] - row_ys[0]) / scale

# Metal fill
# Metal1 to Metal4 keep off the SRAMs, which are dense there and whose LEF
# blocks them. The lanes' own layouts hold about 10% of each metal, so fill
# goes over them too, clear of their shapes; without their layout every metal
# up to TopMetal1 keeps off them. Metal1
# fill lies between the rails, one bar a row. The pad cells are dense on
# every metal but Metal2, which alone is filled in the pad ring too, inside
# the seal ring, where the kit marks no part of a pad against fill.
sealed = db.Region(die.enlarged(-um(60), -um(60)))
no_fill = db.Region()
for layer in (8, 10, 30, 50, 67, 126, 134):
    no_fill += drawn(layer, 23)
no_fill += drawn(160, 0) + drawn(26, 0).sized(um(1.0))
metals = (
    ("metal1", 8, (3.6, 2.2), (4.2, row_height), 0.5, True, (0.0, row_y0 + 0.72), inside),
    ("metal2", 10, (4.0, 4.0), (5.0, 5.0), 0.8, True, (0.0, 0.0), sealed),
    ("metal3", 30, (4.0, 4.0), (5.0, 5.0), 0.8, True, (0.0, 0.0), inside),
    ("metal4", 50, (4.0, 4.0), (5.0, 5.0), 0.8, True, (0.0, 0.0), inside),
    ("metal5", 67, (4.0, 4.0), (5.0, 5.0), 0.8, False, (0.0, 0.0), inside),
    ("topmetal1", 126, (8.0, 8.0), (12.0, 12.0), 3.5, False, (0.0, 0.0), inside),
    ("topmetal2", 134, (8.0, 8.0), (12.0, 12.0), 3.5, False, (0.0, 0.0), inside),
)
# Metal2 to Metal5 take smaller squares too, 0.5 um apart (the filler
# space rule asks 0.42), down to the smallest filler width of 1 um.
small_fill_layers = (10, 30, 50, 67)
small_fill_sides = (2.0, 1.0)
small_fill_space = 0.5
for name, layer, size, pitch, clearance, off_srams, origin, bounds in metals:
    skipped = sram_cells if off_srams else set()
    existing = drawn(layer, 0, skipped) + drawn(layer, 2, skipped)
    blocked = existing.sized(um(clearance)) + no_fill
    if off_srams:
        blocked += srams.sized(um(clearance))
    if name != "topmetal2" and not lane_drawn:
        blocked += lanes.sized(um(clearance))
    shapes = ((layer, 0.0, 0.0, size[0], size[1]),)
    area = (db.Region(die) - blocked) & bounds
    fill_cells[fill(name, shapes, area, pitch, origin, bounds)] = f"{name} {size[0]} x {size[1]} um"
    if layer not in small_fill_layers:
        continue

    # Smaller squares where the large ones found no room, as over the lanes,
    # whose own wires leave few gaps of 5.6 um. They keep small_fill_space
    # from the drawn metal and from every fill square already placed. Each
    # size stands on one grid across the die: aligned part by part, squares
    # of two neighbouring parts came as close as 0.24 um.
    near = existing.sized(um(small_fill_space)) + no_fill
    if off_srams:
        near += srams.sized(um(small_fill_space))
    if not lane_drawn:
        near += lanes.sized(um(small_fill_space))
    free = (db.Region(die) - near) & bounds
    for side in small_fill_sides:
        area = free - drawn(layer, 22).sized(um(small_fill_space))
        shapes = ((layer, 0.0, 0.0, side, side),)
        step = side + small_fill_space
        fill_cells[fill(f"{name}_{side:g}", shapes, area, (step, step), (0.0, 0.0), bounds)] = f"{name} {side} x {side} um"

counts = dict.fromkeys(fill_cells, 0)
for instance in top.each_inst():
    if instance.cell_index in counts:
        counts[instance.cell_index] += instance.cell_inst.size()
for index, text in fill_cells.items():
    report_lines.append(f"fill {text}: {counts[index]}")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)

report_lines.append(f"seal ring: {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um die")
report_lines.append(f"seal and fill: {time.time() - start:.0f} s")
with open(report, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
