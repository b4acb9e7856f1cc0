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
view.save_image(os.environ["IMAGE"], 2400, 2400)
