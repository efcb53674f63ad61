# ==========================================================================
# merge_gds.py
# Stream a DEF to GDS with the cell layouts
# ==========================================================================

import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.read_lef_with_def = False

# Cells stay empty references here and take their layout from the GDS files
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

for path in [name for name in gds.split(",") if name]:
    layout.read(path)

layout.write(out)
