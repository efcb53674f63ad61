# ==========================================================================
# swc_top.cfg.tcl
# Layout settings of the switch core top
# ==========================================================================

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set netlist        $build_dir/synth.v
set sdc_file       constraints/swc_top.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

set port_dir $build_dir/../swc_port
set macro_views [dict create \
  fakeregfile_128x64 [dict create \
    lef  $platform/lef/fakeregfile_128x64.lef \
    slow $platform/lib/NLDM/fakeregfile_128x64.lib \
    fast $platform/lib/NLDM/fakeregfile_128x64.lib] \
  fakeregfile_64x64 [dict create \
    lef  $platform/lef/fakeregfile_64x64.lef \
    slow $platform/lib/NLDM/fakeregfile_64x64.lib \
    fast $platform/lib/NLDM/fakeregfile_64x64.lib] \
  swc_port [dict create \
    lef  $port_dir/swc_port.lef \
    slow $port_dir/swc_port.slow.lib \
    fast $port_dir/swc_port.fast.lib \
    gds  $port_dir/6_final.gds]]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Four partitions of 138.024 um and three channels of 8 um after a 4 um
# clock corridor give 580.1 um. The center strip of 77.76 um carries the
# cut through the bank row at 65% track use.
set die_width      584.010
set die_height     194.400
set core_margin    1.080
set target_util    0.45
set util_tolerance 0.25
set tap_distance   20
set macro_halo     2.0

set partition_width  138.024
set partition_height 58.320
set clock_corridor   4.000
set partition_gap    8.000

set bank_pattern    {u_core[./]u_bank([0-9]+)[./]u_(lo|hi)$}
set slot_pattern    {u_core[./]u_(link|desc)_ram[./]u_ram$}
set port_pattern    {^u_port([0-7])$}
set bank_channel    10.0
set bank_pair_gap   6.0
set slot_gap        6.0

set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_min_distance     0.096

# APB on the left short edge, test ports on the right one
set outer_edge left
set outer_pins {
  {60.0 134.0 {apb_*}}
}
set inner_edge right
set inner_pins {
  {60.0 134.0 {core_rst_n scan_* test_mode}}
}
set clock_pin   core_clk
set clock_pin_x 2.0
set clock_pin_y 0.0

# Partition pins are met head on, one top pin over each partition pin
proc place_level_pins {} {
  global port_pattern pin_layer_vertical
  set block [ord::get_db_block]
  foreach inst [instances_matching swc_port $port_pattern] {
    regexp $port_pattern [$inst getName] -> number
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(rx_|tx_)} $pin]} {
        continue
      }
      set bterm [$block findBTerm "p${number}_$pin"]
      if {$bterm eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {[$box yMin] <= 0 ? 0.0 : [microns [[$block getDieArea] yMax]]}]
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
        -location [list $x $y] -force_to_die_boundary
    }
  }
}

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------

proc place_level_macros {} {
  global die_width die_height partition_width partition_height clock_corridor partition_gap
  global bank_pattern slot_pattern port_pattern bank_channel bank_pair_gap slot_gap

  # Ports 0 to 3 along the bottom edge, 4 to 7 mirrored along the top
  foreach inst [instances_matching swc_port $port_pattern] {
    regexp $port_pattern [$inst getName] -> number
    set column [expr {$number % 4}]
    set x [expr {$clock_corridor + $column * ($partition_width + $partition_gap)}]
    if {$number < 4} {
      place_macro -macro_name [$inst getName] -location [list $x 0] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] \
        -location [list $x [expr {$die_height - $partition_height}]] -orientation MX
    }
  }

  # Bank pairs, MY on the left and R0 on the right, pins facing the channel
  set banks {}
  foreach inst [instances_matching fakeregfile_128x64 $bank_pattern] {
    regexp $bank_pattern [$inst getName] -> bank half
    dict set banks $bank $half $inst
  }
  set ram [[ord::get_db] findMaster fakeregfile_128x64]
  set ram_width  [microns [$ram getWidth]]
  set ram_height [microns [$ram getHeight]]
  set pair_width [expr {2 * $ram_width + $bank_channel}]
  set pairs [dict size $banks]
  set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $bank_pair_gap}]
  set row_x [expr {($die_width - $row_width) / 2.0}]
  set row_y [expr {($die_height - $ram_height) / 2.0}]
  foreach bank [lsort -integer [dict keys $banks]] {
    set x [expr {$row_x + $bank * ($pair_width + $bank_pair_gap)}]
    place_macro -macro_name [[dict get $banks $bank lo] getName] \
      -location [list $x $row_y] -orientation MY
    place_macro -macro_name [[dict get $banks $bank hi] getName] \
      -location [list [expr {$x + $ram_width + $bank_channel}] $row_y] -orientation R0
  }

  # Link RAM left of the row, descriptor RAM right of it, pins toward the row
  foreach inst [instances_matching fakeregfile_64x64 $slot_pattern] {
    regexp $slot_pattern [$inst getName] -> kind
    set slot [[ord::get_db] findMaster fakeregfile_64x64]
    set slot_width  [microns [$slot getWidth]]
    set slot_y [expr {($die_height - [microns [$slot getHeight]]) / 2.0}]
    if {$kind eq "link"} {
      place_macro -macro_name [$inst getName] \
        -location [list [expr {$row_x - $slot_gap - $slot_width}] $slot_y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] \
        -location [list [expr {$row_x + $row_width + $slot_gap}] $slot_y] -orientation R0
    }
  }

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

set pdn_pin_layer     M9
set pdn_rail_width    0.018
set pdn_rail_pitch    0.54
set pdn_m5_width      0.12
set pdn_m5_spacing    0.072
set pdn_m5_pitch      5.4
set pdn_m5_offset     0.300
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_pitch      5.4
set pdn_m6_offset     0.513
set pdn_m7_width      0.544
set pdn_m7_spacing    0.096
set pdn_m7_pitch      10.8
set pdn_m7_offset     2.0
set pdn_m8_width      1.6
set pdn_m8_spacing    0.4
set pdn_m8_pitch      25.0
set pdn_m8_offset     5.0
set pdn_m9_width      1.6
set pdn_m9_spacing    0.4
set pdn_m9_pitch      25.0
set pdn_m9_offset     5.0
set pdn_m7_cut_pitch  {0.34 0.08}
set pdn_m9_cut_pitch  0.114
set pdn_ram_m5_pitch  2.16
set pdn_ram_m5_offset 1.0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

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
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7}
  apb_pclk {8}
}
set sync_first_stage {stage1}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density  0.55
set max_fanout     24
set max_util_place 0.70

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer  BUFx12_ASAP7_75t_L
set cts_clock_layer  M5
set cts_max_skew     0.030
set hold_margin      0.010
set setup_margin     0.000

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set min_layer        M2
set max_layer        M7
set min_clock_layer  M4
set layer_adjustment {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set antenna_margin   10

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
