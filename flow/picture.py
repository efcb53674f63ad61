# ==========================================================================
# picture.py
# Small PNG of a layout
# ==========================================================================

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, 1200, 420)
