# ============================================================================
# swc_port.func.sdc
# Port partition constraints, functional mode
# ============================================================================

# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# Each clock's mean arrival is measured once, because a measurement after
# a new port delay retimes the whole design.
set ::clock_sides [dict create]
proc clock_side {clock} {
  if {![dict exists $::clock_sides $clock]} {
    dict set ::clock_sides $clock [at_mean_arrival $clock]
  }
  return [dict get $::clock_sides $clock]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk0  -period 6497 [get_ports rx_clk0]
create_clock -name rx_clk1  -period 6497 [get_ports rx_clk1]
create_clock -name rx_clk2  -period 6497 [get_ports rx_clk2]
create_clock -name rx_clk3  -period 6497 [get_ports rx_clk3]
create_clock -name tx_clk   -period 6497 [get_ports tx_clk]

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The layout flow sets ::sdc_flow to leave both test pins free, so that
# placement and the clock tree repair shift paths for hold as well.
if {[info exists ::sdc_flow] && $::sdc_flow} {
  set_input_delay -clock core_clk 250 [get_ports {scan_en test_mode}]
} else {
  # Functional mode holds scan shift off and lets every clock gate follow its enable
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode holds the test enable of the clock gates low
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with ::sdc_no_drivers set, because a driving cell
# on the clock ports would be counted into every arc of the view.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 3 [all_outputs]

# Every clock is measured here, ahead of the port budgets
foreach clock [all_clocks] {
  clock_side [get_property $clock name]
}

# ----------------------------------------------------------------------------
# Lanes (rx_clk0 to rx_clk3, tx_clk), timed against the clock pins
# ----------------------------------------------------------------------------

set_input_delay -clock rx_clk0 -max 2900 [get_ports rx_data0*]
set_input_delay -clock rx_clk0 -min 300  [get_ports rx_data0*]
set_input_delay -clock rx_clk1 -max 2900 [get_ports rx_data1*]
set_input_delay -clock rx_clk1 -min 300  [get_ports rx_data1*]
set_input_delay -clock rx_clk2 -max 2900 [get_ports rx_data2*]
set_input_delay -clock rx_clk2 -min 300  [get_ports rx_data2*]
set_input_delay -clock rx_clk3 -max 2900 [get_ports rx_data3*]
set_input_delay -clock rx_clk3 -min 300  [get_ports rx_data3*]

set_output_delay -clock tx_clk -max 2600 [get_ports tx_data*]
set_output_delay -clock tx_clk -min -200 [get_ports tx_data*]

# Scan mode times transmit hold from the mean clock arrival, which comes
# later than the pin, so the flow repairs hold against that arrival.
if {[info exists ::sdc_flow] && $::sdc_flow} {
  set_output_delay {*}[clock_side tx_clk] -min -200 [get_ports tx_data*]
}

# ----------------------------------------------------------------------------
# Core side (core_clk), 70% of the period outside the partition
# ----------------------------------------------------------------------------

set core_side [clock_side core_clk]

set core_inputs [get_ports {
  ing_credit
  adm_valid adm_code*
  egr_valid egr_data* egr_sop egr_eop egr_cell* egr_prio* egr_replay egr_len* egr_bad
  cfg_valid cfg_write cfg_addr* cfg_wdata*
}]
set core_outputs [get_ports {
  ing_valid ing_data* ing_sop ing_eop ing_dest* ing_prio* ing_restart ing_len* ing_bad
  egr_credit egr_pause* egr_rpl_valid egr_rpl_cell* egr_rpl_len*
  ret_valid ret_cell*
  cfg_ack cfg_rdata*
}]

set_input_delay  {*}$core_side -max 875 $core_inputs
set_input_delay  {*}$core_side -min 0   $core_inputs
set_output_delay {*}$core_side -max 875 $core_outputs
set_output_delay {*}$core_side -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Scan ports (chains 0 to 7 core_clk, 8 to 11 rx_clk0 to rx_clk3, 12 tx_clk)
# ----------------------------------------------------------------------------

# A chain's ports take 20% of its clock, and hold is checked from 0,
# as at the top's scan pins.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[clock_side core_clk] -max 250 $chain_inputs
set_input_delay {*}[clock_side core_clk] -min 0 $chain_inputs
set_input_delay {*}[clock_side rx_clk0] -max 1299.4 [get_ports {scan_in[8]}]
set_input_delay {*}[clock_side rx_clk0] -min 0 [get_ports {scan_in[8]}]
set_input_delay {*}[clock_side rx_clk1] -max 1299.4 [get_ports {scan_in[9]}]
set_input_delay {*}[clock_side rx_clk1] -min 0 [get_ports {scan_in[9]}]
set_input_delay {*}[clock_side rx_clk2] -max 1299.4 [get_ports {scan_in[10]}]
set_input_delay {*}[clock_side rx_clk2] -min 0 [get_ports {scan_in[10]}]
set_input_delay {*}[clock_side rx_clk3] -max 1299.4 [get_ports {scan_in[11]}]
set_input_delay {*}[clock_side rx_clk3] -min 0 [get_ports {scan_in[11]}]
set_input_delay {*}[clock_side tx_clk] -max 1299.4 [get_ports {scan_in[12]}]
set_input_delay {*}[clock_side tx_clk] -min 0 [get_ports {scan_in[12]}]

set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}[clock_side core_clk] -max 250 $chain_outputs
set_output_delay {*}[clock_side core_clk] -min 0 $chain_outputs
set_output_delay {*}[clock_side rx_clk0] -max 1299.4 [get_ports {scan_out[8]}]
set_output_delay {*}[clock_side rx_clk0] -min 0 [get_ports {scan_out[8]}]
set_output_delay {*}[clock_side rx_clk1] -max 1299.4 [get_ports {scan_out[9]}]
set_output_delay {*}[clock_side rx_clk1] -min 0 [get_ports {scan_out[9]}]
set_output_delay {*}[clock_side rx_clk2] -max 1299.4 [get_ports {scan_out[10]}]
set_output_delay {*}[clock_side rx_clk2] -min 0 [get_ports {scan_out[10]}]
set_output_delay {*}[clock_side rx_clk3] -max 1299.4 [get_ports {scan_out[11]}]
set_output_delay {*}[clock_side rx_clk3] -min 0 [get_ports {scan_out[11]}]
set_output_delay {*}[clock_side tx_clk] -max 1299.4 [get_ports {scan_out[12]}]
set_output_delay {*}[clock_side tx_clk] -min 0 [get_ports {scan_out[12]}]

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

set reset_pins [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 tx_rst_n}]

# The layout flow's check_setup counts only clocked inputs, so there each
# reset pin also gets a zero delay on its own clock. The bound below still
# replaces its setup check and the false path its hold check.
if {[info exists ::sdc_flow] && $::sdc_flow} {
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock rx_clk0  0 [get_ports rx_rst_n0]
  set_input_delay -clock rx_clk1  0 [get_ports rx_rst_n1]
  set_input_delay -clock rx_clk2  0 [get_ports rx_rst_n2]
  set_input_delay -clock rx_clk3  0 [get_ports rx_rst_n3]
  set_input_delay -clock tx_clk   0 [get_ports tx_rst_n]
}

# Reset pins are asynchronous and enter two-stage synchronizers, so only the wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Reset pins have no clock, so a hold check on them means nothing
set_false_path -hold -from $reset_pins

set lane_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk}]

# Gray pointers, resets and held FIFO words into the core are bounded by the Gray pointer budget
set_max_delay 1000 -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
# Gray pointers, resets and held FIFO words out of the core are bounded by the Gray pointer budget
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
# The lane clocks are asynchronous to the core, so hold across the crossing means nothing
set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
# The lane clocks are asynchronous to the core, so hold across the crossing means nothing
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks
