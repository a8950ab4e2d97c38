import os

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["LDC_GDS"], 0)
view.load_layer_props(os.environ["LDC_LAYER_PROPS"])

# Routing layers M2 to M7 only: the wells, the cells' own layers and the M8 and M9 supply mesh would
# cover the wiring.
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    properties.visible = len(words) >= 5 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LDC_IMAGE"], 900, 600)
