# ==========================================================================
# swc_port.cfg.tcl
# Layout settings of the port partition
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set netlist        $build_dir/synth.v
set sdc_file       constraints/swc_port.sdc
set macro_views    {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The outline holds 6,514 um2 of cells after the scan swap, and taps, at 58%
# utilization of the core, with W = 2.4 x D. Both sides are whole sites and
# rows (0.054 and 0.270 um), so the eight copies sit on the top's grid.
set die_width      168.480
set die_height     70.200
set core_margin    1.080
set target_util    0.58
set util_tolerance 0.05
set tap_distance   20
set macro_halo     2.0

set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_min_distance     0.096

# Pin stretches are given as fractions of the width
proc along {from to patterns} {
  global die_width
  return [list [expr {$from * $die_width}] [expr {$to * $die_width}] $patterns]
}

# Outer edge faces the SerDes quad, one stretch a lane, tx clock between
set outer_edge bottom
set outer_pins [list \
  [along 0.012 0.243 {rx_clk0 rx_rst_n0 rx_data0[*] tx_data0[*]}] \
  [along 0.250 0.478 {rx_clk1 rx_rst_n1 rx_data1[*] tx_data1[*]}] \
  [along 0.478 0.522 {tx_clk tx_rst_n}] \
  [along 0.522 0.750 {rx_clk2 rx_rst_n2 rx_data2[*] tx_data2[*]}] \
  [along 0.757 0.988 {rx_clk3 rx_rst_n3 rx_data3[*] tx_data3[*]}] \
]

# Inner edge faces the top, core clock at its middle
set inner_edge top
set inner_pins [list \
  [along 0.012 0.319 {ing_* adm_*}] \
  [along 0.319 0.485 {cfg_*}] \
  [along 0.515 0.594 {core_rst_n scan_* test_mode}] \
  [along 0.594 0.988 {egr_* ret_*}] \
]
set clock_pin       core_clk
set clock_pin_x     [expr {$die_width / 2.0}]
set clock_pin_y     $die_height

# Pin registers sit in a band under the inner edge, within this distance
set pin_register_ports    {ing_* adm_* egr_* ret_* cfg_*}
set pin_register_reach    10.0
set pin_register_band     6.0

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_pin_layer   M6
set pdn_rail_width  0.018
set pdn_rail_pitch  0.54
set pdn_m5_width    0.12
set pdn_m5_spacing  0.072
set pdn_m5_pitch    5.4
set pdn_m5_offset   0.300
set pdn_m6_width    0.288
set pdn_m6_spacing  0.096
set pdn_m6_pitch    5.4
set pdn_m6_offset   0.513

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Flop masters and their scan twins; a twin marked invert gives QN only
set scan_map {
  DFFHQNx1 SDFHx1 {}
  DFFHQNx2 SDFHx2 {}
  DFFHQNx3 SDFHx3 {}
  DFFHQx4  SDFHx4 invert
  DFFLQNx1 SDFLx1 {}
  DFFLQNx2 SDFLx2 {}
  DFFLQNx3 SDFLx3 {}
  DFFLQx4  SDFLx4 invert
}
set scan_enable_port scan_en

# Chains by clock port; a domain with several chains is cut into columns
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7}
  rx_clk0  {8}
  rx_clk1  {9}
  rx_clk2  {10}
  rx_clk3  {11}
  tx_clk   {12}
}

# First stages of synchronizers, which must never end a chain
set sync_first_stage {stage1}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density  0.66
set max_fanout     24
set max_util_place 0.72

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Times are in ps, the unit of the kit's Liberty. The skew aim leaves 10 ps
# of the partition's 40 ps share to routing. The hold margin covers the few
# ps by which hold inside a partition reads worse in flat timing.
# SLVT buffers take 22 ps off the core clock's insertion against LVT, for
# about 540 cells.
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer  BUFx12_ASAP7_75t_SL
set cts_clock_layer  M5
set cts_max_skew     30
# The scan inputs are timed for hold from 0. With a margin of 6 ps,
# sign-off found one scan_in path 0.9 ps short at FF (run P15), so the
# repair after the tree keeps 10 ps in hand.
set hold_margin      10
set setup_margin     0

# Hold is repaired again on the global route's wires. Repaired only after
# the tree, with the scan inputs timed from 0, a scan_in path came 1.8 ps
# short at FF after routing (runs P15 and P16).
set route_hold_margin 10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set min_layer        M2
set max_layer        M6
set min_clock_layer  M4
set layer_adjustment {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.15}
set antenna_margin   10

# Routed wires load the scan enable and test mode trees more than the
# placement estimate does: the rx buffers' clock gate enables read 341 ps
# at SS against the 320 ps limit with no margin. Repair to 20% below it.
set slew_margin      20

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
