# ==========================================================================
# cts.tcl
# Clock trees, then timing and hold repair
# ==========================================================================

source flow/load.tcl

read_stage 3_place
read_constraints
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# The platform takes clock wires at 51 ohm/um. Trees are routed on M5 and
# up, so their estimate follows M5.
set_wire_rc -clock -layer $cts_clock_layer

if {[llength [info procs prepare_clock_trees]]} {
  prepare_clock_trees
}

if {$::design eq "swc_top"} {
  # The core clock runs on its own trunk, and trees grow from its taps
  build_clock_trees
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -repair_clock_nets
}

if {[llength [info procs finish_clock_trees]]} {
  finish_clock_trees
}

# --------------------------------------------------------------------------
# Constraints with built trees
# --------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the constraints
# read only once the trees exist.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$::design eq "swc_top"} {
  prepare_level_repair
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin

# Setup repair can leave a weak driver on a long net (an INVx1 on 13 clock
# gate enables of the partition's lane buffers read 332 ps at SS against
# 320 ps), so slew and capacitance are repaired again before hold.
repair_design -max_utilization [expr {$max_util_place * 100}] -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
restore_port_buffers
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# Latency and skew one corner at a time. Over both corners at once the
# latency report sets the fast corner's earliest arrival against the slow
# corner's latest, which reads as skew that no corner has.
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_stage 4_cts
