# ==========================================================================
# handoff.tcl
# Netlist, parasitics and abstract for hand-off
# ==========================================================================

source flow/load.tcl

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_libraries
read_db $build_dir/6_final.odb
read_constraints

# Netlists
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

# Parasitics. The kit has one set of extraction rules, so one file serves
# every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef

# Abstract of the level
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
