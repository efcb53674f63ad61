# ============================================================================
# swc_top.func.sdc
# Top level constraints, functional mode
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

create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

foreach port {0 1 2 3 4 5 6 7} {
  foreach lane {0 1 2 3} {
    create_clock -name p${port}_rx_clk$lane -period 6497 [get_ports p${port}_rx_clk$lane]
  }
  create_clock -name p${port}_tx_clk -period 6497 [get_ports p${port}_tx_clk]
}

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks {p*_rx_clk* p*_tx_clk}]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clocks of the top's own registers are measured here, ahead of the
# first port delay. The lane and transmit clocks reach only partition pins
# at this level, where at_mean_arrival finds no register and gives the
# clock alone, so they are entered that way without a walk over every
# register of the top.
foreach clock {core_clk apb_pclk} {
  clock_side $clock
}
foreach clock [get_clocks {p*_rx_clk* p*_tx_clk}] {
  set name [get_property $clock name]
  dict set ::clock_sides $name [list -clock $name]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The layout flow sets ::sdc_flow to leave both test pins free, so that
# placement and the clock tree repair shift paths for hold as well.
if {[info exists ::sdc_flow] && $::sdc_flow} {
  set_input_delay {*}[clock_side core_clk] 0 [get_ports {scan_en test_mode}]
  # Shift runs every domain from its own clock at 100 MHz and both test
  # pins are held by case analysis in every sign-off mode, so the flow
  # leaves their paths into the lane and APB domains untimed.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks {*rx_clk* *tx_clk* apb_pclk}]
  # Sign-off times scan_en only in shift mode, at the shift period of
  # 10 ns (eight core periods), and holds it at 0 in functional mode. At
  # the core period its wire to the partitions missed by 158 ps in the
  # flow and held back the setup repair of every other path, so the flow
  # gives it eight core cycles and keeps hold at the launch edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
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

# The register file macros have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 3 [all_outputs]

# ----------------------------------------------------------------------------
# Lanes (p<n>_rx_clk<l>, p<n>_tx_clk), timed against the clock pins
# ----------------------------------------------------------------------------

foreach port {0 1 2 3 4 5 6 7} {
  foreach lane {0 1 2 3} {
    set_input_delay -clock p${port}_rx_clk$lane -max 2900 [get_ports p${port}_rx_data$lane*]
    set_input_delay -clock p${port}_rx_clk$lane -min 300  [get_ports p${port}_rx_data$lane*]
  }
  set_output_delay -clock p${port}_tx_clk -max 2600 [get_ports p${port}_tx_data*]
  set_output_delay -clock p${port}_tx_clk -min -200 [get_ports p${port}_tx_data*]
}

# ----------------------------------------------------------------------------
# APB (apb_pclk)
# ----------------------------------------------------------------------------

set apb_side [clock_side apb_pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

# The 5.0 ns budget is the maximum. A master on apb_pclk can change its
# outputs at the edge, and the receiving register's hold is taken as 0, so
# hold is checked from 0 both ways.
set_input_delay  {*}$apb_side -max 5000 $apb_inputs
set_input_delay  {*}$apb_side -min 0    $apb_inputs
set_output_delay {*}$apb_side -max 5000 $apb_outputs
set_output_delay {*}$apb_side -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Top chains 0 to 7 run on core_clk and chain 8 on apb_pclk. Chain k of
# port n is top chain 9 + 13 n + k, on core_clk for k up to 7, on the lane
# clocks for 8 to 11 and on the port's tx clock for 12.
proc chain_clock {chain} {
  if {$chain < 8} { return core_clk }
  if {$chain == 8} { return apb_pclk }
  set port  [expr {($chain - 9) / 13}]
  set index [expr {($chain - 9) % 13}]
  if {$index < 8} { return core_clk }
  if {$index < 12} { return p${port}_rx_clk[expr {$index - 8}] }
  return p${port}_tx_clk
}

# A chain's ports take 20% of its clock. A tester may change scan_in at
# the edge and take scan_out right after it, so hold is checked from 0.
for {set chain 0} {$chain < 113} {incr chain} {
  set clock  [chain_clock $chain]
  set period [get_property [get_clocks $clock] period]
  set_input_delay  {*}[clock_side $clock] -max [expr {0.2 * $period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}[clock_side $clock] -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}[clock_side $clock] -max [expr {0.2 * $period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}[clock_side $clock] -min 0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------

set reset_pins [get_ports {core_rst_n apb_presetn}]

# The layout flow's check_setup counts only clocked inputs, so there each
# reset pin also gets a zero delay on its own clock. The bounds below still
# replace its setup check and the false paths its hold check.
if {[info exists ::sdc_flow] && $::sdc_flow} {
  set_input_delay -clock core_clk 0 [get_ports core_rst_n]
  set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
  foreach port {0 1 2 3 4 5 6 7} {
    foreach lane {0 1 2 3} {
      set_input_delay -clock p${port}_rx_clk$lane 0 [get_ports p${port}_rx_rst_n$lane]
    }
    set_input_delay -clock p${port}_tx_clk 0 [get_ports p${port}_tx_rst_n]
  }
}

# Reset pins are asynchronous and enter two-stage synchronizers, so only the wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Reset pins have no clock, so a hold check on them means nothing
set_false_path -hold -from $reset_pins

set port_resets [get_pins {u_port*/core_rst_n u_port*/rx_rst_n* u_port*/tx_rst_n}]

# The partitions synchronize their own resets, so only the wire from the top pin to the partition pin is bounded
set_max_delay 1000 -ignore_clock_latency -to $port_resets
# Partition reset pins have no clock, so a hold check on them means nothing
set_false_path -hold -to $port_resets

# The APB request crosses by a two-stage handshake with held address and data, bounded by the Gray pointer budget
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The core acknowledge and read data cross back the same way, bounded by the same budget
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# APB and core clocks are asynchronous, so hold across the handshake means nothing
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# APB and core clocks are asynchronous, so hold across the handshake means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
