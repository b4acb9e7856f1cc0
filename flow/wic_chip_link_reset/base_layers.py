# Base layers of two chip GDS files, for a metal-only ECO
#
# Run in KLayout with -rd start, final and report. The DEF comparison of the
# sign-off holds the cells and their places. This holds the rest of the GDS:
# every instance in the top cell of a cell that draws on a base layer (the
# front-end fill, the seal ring, pads and cells) and every base-layer shape
# drawn in the top cell itself. Metal, via and pin layers from Metal1 up may
# differ.

import collections
import sys

import klayout.db as db

# Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1,
# TopMetal1, TopVia2, TopMetal2, at any datatype
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def base_view(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    base_layers = [index for index in layout.layer_indexes()
                   if layout.get_info(index).layer not in METAL_LAYERS]

    # A cell draws on a base layer if it or any cell below it has a shape there
    draws_base = {}

    def draws(cell_index):
        if cell_index not in draws_base:
            cell = layout.cell(cell_index)
            found = any(not cell.shapes(index).is_empty() for index in base_layers)
            if not found:
                found = any(draws(child) for child in cell.each_child_cell())
            draws_base[cell_index] = found
        return draws_base[cell_index]

    instances = collections.Counter()
    for instance in top.each_inst():
        if draws(instance.cell_index):
            array = instance.cell_inst
            place = (str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb)
            instances[(layout.cell(instance.cell_index).name,) + place] += 1
    shapes = collections.Counter()
    for index in base_layers:
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return instances, shapes


start_instances, start_shapes = base_view(start)
final_instances, final_shapes = base_view(final)

lines = [f"base layers: {sum(start_instances.values())} instances and {sum(start_shapes.values())} shapes "
         f"in the start's top cell, {sum(final_instances.values())} and {sum(final_shapes.values())} in the final's"]
differences = 0
for label, before, after in (("instance", start_instances, final_instances), ("shape", start_shapes, final_shapes)):
    for key in sorted((before - after).keys() | (after - before).keys(), key=str):
        differences += 1
        if differences <= 20:
            lines.append(f"base layers: {label} {key} {before[key]} in the start, {after[key]} in the final")
if not start_instances or not final_instances:
    lines.append("base layers: FAIL, a top cell without instances")
    differences += 1
lines.append(f"base layers: {'PASS' if differences == 0 else 'FAIL'}, {differences} differences")
with open(report, "w") as output:
    output.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if differences == 0 else 1)
