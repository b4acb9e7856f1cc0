# Picture of release 1.1's chip with the ECO's cells marked
#
# The routed GDS is drawn as make chip-route-image draws it, and every cell
# that the ECO added (new logic, flops, buffers, spares) gets a square of
# MARK_UM on a layer of its own, since the cells themselves are a pixel or
# less at this scale. Fillers are left out.

import os
import re

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# ECO cells from the final DEF
text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
mark = float(os.environ.get("MARK_UM", "6"))
layer = layout.layer(db.LayerInfo(255, 0, "eco"))
count = 0
for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", components):
    name = match.group(1)
    if name.startswith("eco_fill") or not (name.startswith(("eco_", "spare_")) or re.match(
            r"u_core\.(u_lnk_tx\.(crc|trailer|read_check)|u_packer\.slot_check|u_strip_rd\.(strip|grant)_check|"
            r"u_strip_wr\.open_check|u_cfg\.tile_check)", name)):
        continue
    x = int(match.group(3)) / units
    y = int(match.group(4)) / units
    top.shapes(layer).insert(db.DBox(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2))
    count += 1
print(f"eco_image: {count} cells marked")

node = lay.LayerPropertiesNode()
node.source = "255/0@1"
node.fill_color = 0xffffff
node.frame_color = 0xffffff
node.dither_pattern = 0
node.name = "ECO cells"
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
