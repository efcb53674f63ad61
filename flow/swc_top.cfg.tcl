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

# The partition's views are named by absolute path, because the GDS merge
# looks for a relative LEF path from the DEF's folder. Without its LEF the
# merge put the mirrored row of partitions over the center strip.
set port_dir [file normalize $build_dir/../swc_port]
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

# Partitions are placed on multiples of 0.432 um, the common step of the
# site (0.054) and the M5 track (0.048), so their pins stay on the top's
# tracks. A 4.32 um corridor, four partitions of 168.480 um and three
# channels of 8.208 um give 702.9 um, and 4.32 um closes the right edge.
# The core is the whole die. A band of 4.32 um lies between each long die
# edge and its row of partitions, for the buffers of the SerDes ports that
# face the partitions' pins.
#
# The center strip is 95.04 um high, so the die is 3.0 to 1. The first
# global route at a strip of 77.76 um overflowed by 25,000 horizontal
# tracks (M2, M4 and M6) over the middle of the bank row, where every
# port's write data and every bank's read data pass. The 17 um added there
# give about 470 horizontal tracks on M4 and M6 after derating.
set serdes_band    4.320
set die_width      707.184
set die_height     244.080
set core_margin    0.000
set target_util    0.45
set util_tolerance 0.25
set tap_distance   20
set macro_halo     2.0

set partition_width  168.480
set partition_height 70.200
set clock_corridor   4.320
set partition_gap    8.208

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
  {76.0 159.0 {apb_*}}
}
set inner_edge right
set inner_pins {
  {76.0 159.0 {core_rst_n scan_* test_mode}}
}
set clock_pin   core_clk
set clock_pin_x 2.0
set clock_pin_y 0.0

# Partition pins are met head on, one top pin under each partition pin.
# The M4 tracks end 0.036 um below the top die edge and 0.012 um above the
# bottom one, so a pin of the default 0.084 um held one whole track at the
# top edge, and neighbouring pins there could not all be reached cleanly.
# Pins of 0.132 um hold two at either edge.
set serdes_pin_size {0.024 0.132}

proc place_level_pins {} {
  global port_pattern pin_layer_vertical serdes_pin_size
  set block [ord::get_db_block]
  set die_top [microns [[$block getDieArea] yMax]]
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
      set y [expr {[microns [$box yMin]] < $die_top / 2 ? 0.0 : $die_top}]
      place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical \
        -location [list $x $y] -pin_size $serdes_pin_size -force_to_die_boundary
    }
  }
}

# --------------------------------------------------------------------------
# Macro placement
# --------------------------------------------------------------------------

# Macros stand on the 0.048 um grid of the M4 and M5 tracks, so that
# their M4 pins lie on tracks in either orientation
proc on_grid {value {step 0.048}} {
  return [expr {round($value / $step) * $step}]
}

proc place_level_macros {} {
  global die_width die_height partition_width partition_height clock_corridor partition_gap
  global serdes_band bank_pattern slot_pattern port_pattern bank_channel bank_pair_gap slot_gap

  # Ports 0 to 3 along the bottom edge, 4 to 7 mirrored along the top
  foreach inst [instances_matching swc_port $port_pattern] {
    regexp $port_pattern [$inst getName] -> number
    set column [expr {$number % 4}]
    set x [expr {$clock_corridor + $column * ($partition_width + $partition_gap)}]
    if {$number < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $serdes_band] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] \
        -location [list $x [expr {$die_height - $serdes_band - $partition_height}]] -orientation MX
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
  set row_x [on_grid [expr {($die_width - $row_width) / 2.0}] 0.432]
  set row_y [on_grid [expr {($die_height - $ram_height) / 2.0}]]
  foreach bank [lsort -integer [dict keys $banks]] {
    set x [on_grid [expr {$row_x + $bank * ($pair_width + $bank_pair_gap)}]]
    place_macro -macro_name [[dict get $banks $bank lo] getName] \
      -location [list $x $row_y] -orientation MY
    place_macro -macro_name [[dict get $banks $bank hi] getName] \
      -location [list [on_grid [expr {$x + $ram_width + $bank_channel}]] $row_y] -orientation R0
  }

  # Descriptor and link RAMs right of the row, beside the queue manager,
  # pins toward the row. With the link RAM at the left end its wrapper
  # was placed beside the queue manager all the same, and its 200 wires
  # ran the length of the row under the banks.
  set slot [[ord::get_db] findMaster fakeregfile_64x64]
  set slot_width [microns [$slot getWidth]]
  set slot_y [on_grid [expr {($die_height - [microns [$slot getHeight]]) / 2.0}]]
  foreach inst [instances_matching fakeregfile_64x64 $slot_pattern] {
    regexp $slot_pattern [$inst getName] -> kind
    set rank [expr {$kind eq "desc" ? 0 : 1}]
    set x [expr {$row_x + $row_width + $slot_gap + $rank * ($slot_width + $slot_gap)}]
    place_macro -macro_name [$inst getName] -location [list [on_grid $x] $slot_y] -orientation R0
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
# Straps of 1.6 um on M8 and M9 run over the whole die, so the kit's
# width table asks 1.0 um between each pair. At a pitch of 25 um the top
# dropped 3.5% in the middle of the center strip (run T10), against 2.0%,
# so each rail has a strap every 12.5 um, and a bump's pad covers two.
set pdn_m8_width      1.6
set pdn_m8_spacing    1.0
set pdn_m8_pitch      12.5
set pdn_m8_offset     5.0
set pdn_m9_width      1.6
set pdn_m9_spacing    1.0
set pdn_m9_pitch      12.5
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

# Utilization counts the partitions and macros, 71% of the core before
# repair, so the limit for repair leaves about 23,000 um2 for buffers. The
# strip's own cells fill about 30% of it. A density of 0.45 spreads the
# crossbar logic along the strip, which at 0.55 crowded the middle of the
# bank row.
set place_density  0.45
set max_fanout     24
set max_util_place 0.85

# The placer stopped swelling cells with its routing estimate at 1.03 of
# capacity in the top 1% of the strip, and global routing then overflowed
# over the free map and the read crossbar. It aims at 0.85 instead.
set place_routability_target 0.85

# The top has no pin registers of its own. Its boundary registers face the
# partition pins instead, in a band of rows beside each inner edge.
set pin_register_ports     {}
set pin_register_band      0.0
set pin_register_reach     10.0
set boundary_register_pins {ing_* adm_* egr_* ret_* cfg_*}
set boundary_register_band 4.32
source flow/top_boundary.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Times are in ps, the unit of the kit's Liberty. The first tree in LVT
# reached the top's flops 900 ps after the corner pin at the slow corner,
# over 16 levels, so the leaf trees are built in SLVT as at the partition.
set cts_buffers      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts_root_buffer  BUFx12_ASAP7_75t_SL
set cts_clock_layer  M5
set cts_max_skew     25

# Clock gates with this many registers or fewer drive them without a tree.
# Registers of one gate spread over more than gate_split_span um (half
# perimeter) are split into groups behind buffers, and the gates hang on
# taps of their own, one for the split gates of a tap if it has at least
# gate_tap_least of them.
set gate_direct_fanout 24
set gate_direct_cell   ICGx3_ASAP7_75t_SL
set gate_split_span    50.0
set gate_split_cell    BUFx6f_ASAP7_75t_SL
set gate_tap_least     8
set ram_clock_cell     BUFx8_ASAP7_75t_SL
set hold_margin      6
set setup_margin     0

# Hold after global routing read 7.3 ps with a margin of 6, and sign-off
# found three misses of up to 2.2 ps at the fast corner (run T10), so the
# repair on the global-route estimate keeps 12 ps in hand.
set route_hold_margin 12

# Core clock trunk. Buffers stand at most trunk_step apart. Each partition
# pin's buffer sits just beyond the boundary register band, and the tap of
# the top's own registers in that half column trunk_tap_depth from the
# edge, with tap_delay_buffers of about 17 ps before its tree. After the
# trees, each tap and gate tap gets further delay buffers until it meets
# the latest tap (balance_trunk_taps).
set trunk_buffer_cell BUFx16f_ASAP7_75t_SL
set trunk_step        120.0
set trunk_corner_y    1.0
set trunk_pin_offset  6.0
set trunk_tap_depth   16.0
set tap_delay_buffers {1 0 0 1 1 0 1 1}
set tap_delay_step    17.0

# The boundary registers opposite each partition hang on a tap of their
# own beside the partition's pin buffer, with a chain of buffers of the
# partition tree's kind. After the trees the chain is set so that their
# mean arrival meets the partition's pin registers, whose latency behind
# the clock pin the partition's slow view records.
set boundary_tap_cell    BUFx8_ASAP7_75t_SL
set boundary_tap_buffers 6
set boundary_tap_sizes   {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
set latency_file [open $port_dir/swc_port.slow.latency]
set port_register_latency [lindex [read $latency_file] 0]
close $latency_file

# The width table of M6 and M7 allows 0.032 um and then 0.16 um, so the
# router narrowed a trunk of twice the width to the least one. The trunk
# takes the next legal width at twice the spacing.
set trunk_layers      M6:M7
set trunk_width       0.16
set trunk_spacing     *2
set trunk_rule        clock_trunk
source flow/top_clock.tcl

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set min_layer        M2
set max_layer        M7
set min_clock_layer  M4
set layer_adjustment {M2 0.50 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set antenna_margin   10
set slew_margin      0

# Vias stay inside standard cell pins only. A via inside a register file
# pin on M4 reached the supply rail behind it, so those pins are left
# sideways on M4.
set via_in_pin_layers {M1 M3}
set ram_edge_depth    0.2
set ram_edge_layers   {V4 M5}
source flow/top_route.tcl

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
