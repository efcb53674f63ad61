# ==========================================================================
# picture.py
# Small PNG of a layout's routing
# ==========================================================================

import pya

# Routing layers M2 to M6 only, since cells and fill hide the wiring
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0)}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    index = node.layer_index()
    info = layout.get_info(index) if index >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
    layers.next()

view.zoom_fit()
view.save_image(out, 1200, 520)
