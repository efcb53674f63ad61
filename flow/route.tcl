# ==========================================================================
# route.tcl
# Global route, antennas and detailed route
# ==========================================================================

source flow/load.tcl

read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$::design eq "swc_top"} {
  route_core_trunk
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# --------------------------------------------------------------------------
# Antennas and detailed route
# --------------------------------------------------------------------------

repair_antennas -ratio_margin $antenna_margin -iterations 3
detailed_route -output_drc $build_dir/5_route_drc.rpt

write_stage 5_route
