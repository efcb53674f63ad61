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

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -repair_clock_nets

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
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_stage 4_cts
