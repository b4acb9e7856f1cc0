# Metal fill squares of the chip's GDS as a list for extraction
#
# Run in KLayout (klayout -zz -r) with -rd input (the GDS with its fill) and
# -rd output. The first line names the top cell, the units per micron and the
# margin around the die that the squares may reach (none here); each other
# line holds a routing layer and a box in those units.

import os
import sys

import klayout.db as db

# Filler datatype of the routing layers, by their GDS layer numbers
FILLER_DATATYPE = 22
ROUTING_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
                  126: "TopMetal1", 134: "TopMetal2"}


def fail(message):
    print(f"fill_list: {message}", file=sys.stderr)
    sys.exit(1)


for name in ("input", "output"):
    if name not in globals():
        fail(f"no -rd {name} given")
if not os.path.isfile(input):
    fail(f"no GDS {input}")
layout = db.Layout()
layout.read(input)
top = layout.top_cell()
if top is None:
    fail(f"{input} has no single top cell")

units = 1 / layout.dbu
if abs(units - round(units)) > 1e-6:
    fail(f"{input} has {layout.dbu} um units, not a whole fraction of a micron")

counts = {}
partial = output + ".part"
with open(partial, "w") as handle:
    handle.write(f"design {top.name} units {round(units)} margin 0\n")
    for number, name in ROUTING_LAYERS.items():
        index = layout.find_layer(number, FILLER_DATATYPE)
        counts[name] = 0
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_box():
                fail(f"fill shape {shape} on {name} in {shapes.cell().name} is not a box")
            box = shape.box.transformed(shapes.trans())
            handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            counts[name] += 1
            shapes.next()

if sum(counts.values()) == 0:
    os.remove(partial)
    fail(f"{input} has no fill on the routing layers")
os.replace(partial, output)
for name, count in counts.items():
    print(f"fill_list: {name} {count} squares")
