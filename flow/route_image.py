# Picture of a routed GDS in the kit's colours, without cell frames or labels

import os

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.set_config("inst-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
# The picture keeps the layout's aspect, IMAGE_SIZE pixels along its longer side
size = int(os.environ.get("IMAGE_SIZE", "2400"))
box = view.active_cellview().cell.dbbox()
scale = size / max(box.width(), box.height())
view.save_image(os.environ["IMAGE"], round(box.width() * scale), round(box.height() * scale))
