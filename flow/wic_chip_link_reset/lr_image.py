# Picture of release 1.2's chip with the cells that its ECO rewired marked
#
# The routed GDS is drawn as make eco-route-image draws it. Every cell with a
# reconnected pin in the ECO's record gets a square of MARK_UM on a layer of
# its own, since the cells are a pixel or less at this scale.

import os
import re

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Rewired cells from the ECO's record, placed by the final DEF
rewired = set()
for line in open(os.environ["RECORD"]):
    found = re.match(r"reconnected: (\S+)/\S+ from", line)
    if found:
        rewired.add(found.group(1).replace("\\", ""))
if not rewired:
    raise SystemExit("lr_image: no reconnected pin in the record")
text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
mark = float(os.environ.get("MARK_UM", "6"))
layer = layout.layer(db.LayerInfo(255, 0, "eco"))
marked = set()
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", components):
    name = match.group(1).replace("\\", "")
    if name not in rewired:
        continue
    x = int(match.group(3)) / units
    y = int(match.group(4)) / units
    top.shapes(layer).insert(db.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2))
    marked.add(name)
if marked != rewired:
    raise SystemExit(f"lr_image: not in the DEF: {sorted(rewired - marked)}")
print(f"lr_image: {len(marked)} cells marked")

node = lay.LayerPropertiesNode()
node.source = "255/0@1"
node.fill_color = 0xffffff
node.frame_color = 0xffffff
node.dither_pattern = 0
node.name = "Rewired cells"
view.insert_layer(view.end_layers(), node)

view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("IMAGE_SIZE", "2400"))
box = top.dbbox()
scale = size / max(box.width(), box.height())
view.save_image(os.environ["IMAGE"], round(box.width() * scale), round(box.height() * scale))
