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
# Repair at global route
# --------------------------------------------------------------------------

# Setup is repaired on global route wires, and the touched nets are routed
# again before the detailed route.
proc repair_global_route {} {
  global setup_margin route_hold_margin max_util_place build_dir
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {$max_util_place * 100}]

  # Hold on the routed wires' estimate: the register-file data pins and
  # the reader's word pipeline missed by up to 25 ps here after a tree
  # that met hold on placement wires
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $setup_margin \
    -max_utilization [expr {$max_util_place * 100}]
  restore_port_buffers
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  write_stage 5_1_grt
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$::design eq "swc_top"} {
  route_core_trunk
  block_ram_pin_edges
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

repair_global_route

# --------------------------------------------------------------------------
# Antennas and detailed route
# --------------------------------------------------------------------------

repair_antennas -ratio_margin $antenna_margin -iterations 3
if {$::design eq "swc_top"} {
  set pin_vias [list -via_in_pin_bottom_layer [lindex $via_in_pin_layers 0] \
                     -via_in_pin_top_layer    [lindex $via_in_pin_layers 1]]
  detailed_route -output_drc $build_dir/5_route_drc.rpt {*}$pin_vias
  if {[finish_route {*}$pin_vias] > 0} {
    detailed_route -output_drc $build_dir/5_route_drc.rpt {*}$pin_vias
    finish_route {*}$pin_vias
  }
  clear_route_markers $pin_vias
  detailed_route -check_only -output_drc $build_dir/5_route_drc.rpt
} else {
  detailed_route -output_drc $build_dir/5_route_drc.rpt
}

write_stage 5_route
