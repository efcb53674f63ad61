# ==========================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ==========================================================================

source flow/load.tcl

set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# The view is written without the driving cells of the ports, because the
# timing model would count the clock port's driver into every arc.
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $build_dir/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
