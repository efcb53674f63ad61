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

# DEF units of 1000 per micron are read onto the kit's grid of 0.25 nm.
# KLayout warns of the mismatch, but every coordinate converts exactly.
layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell().cell_index()

for path in [name for name in gds.split(",") if name]:
    layout.read(path)

# Library cells that the design does not use
for index in [cell for cell in layout.each_top_cell() if cell != design]:
    layout.prune_cell(index, -1)

# No time stamps in the stream, so that the same layout always gives the
# same GDS file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
