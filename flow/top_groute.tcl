# ==========================================================================
# top_groute.tcl
# Trial global route of a placed top
# ==========================================================================

source flow/load.tcl

set stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "3_1_gpl"}]
read_stage $stage
read_constraints
if {[info exists ::env(PROBE_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/${stage}_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
write_def $build_dir/${stage}_probe.def
