# ==========================================================================
# place.tcl
# Global placement, scan stitching and detailed placement
# ==========================================================================

source flow/load.tcl

set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

# --------------------------------------------------------------------------
# Pin registers
# --------------------------------------------------------------------------

source flow/pin_registers.tcl

# Pin registers go into the band of rows under their pins, left to right
# in pin order, each as near its pin as the row allows.
proc place_pin_registers {} {
  global pin_register_band inner_edge
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [dbu $pin_register_band]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$inner_edge eq "top" ? [$box yMax] >= [$core yMax] - $band : [$box yMin] <= [$core yMin] + $band} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
    }
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [$inst isFixed]} {
      set box [$inst getBBox]
      lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }

  set placed {}
  set order {}
  foreach pair [pin_register_pairs] {
    lassign $pair bterm inst
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    dict set placed [$inst getName] 1
    set box [$bterm getBBox]
    lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
  }

  array set cursor {}
  foreach row $rows {
    set cursor([lindex $row 0]) [lindex $row 1]
  }
  set edge_y [expr {$inner_edge eq "top" ? [$core yMax] : [$core yMin]}]
  foreach item [lsort -integer -index 0 $order] {
    lassign $item target inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign $row y row_min row_max site orient
      set x [expr {max($target - $width / 2, $cursor($y))}]
      set x [expr {$row_min + (($x - $row_min + $site - 1) / $site) * $site}]
      foreach tap $taps {
        lassign $tap tap_min tap_y tap_max
        if {$tap_y == $y && $x < $tap_max && $x + $width > $tap_min} {
          set x [expr {$row_min + (($tap_max - $row_min + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $width > $row_max} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target) + abs($edge_y - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
    if {$best eq ""} {
      error "pin registers: no room for [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor($y) [expr {$x + $width}]
  }
  puts "pin registers: [llength $order] placed under their pins"
}

# --------------------------------------------------------------------------
# Global placement and scan
# --------------------------------------------------------------------------

if {$step eq "global"} {
  read_stage 2_3_pdn
  read_constraints

  set block [ord::get_db_block]
  place_pin_registers
  if {[llength [info procs place_level_registers]]} {
    place_level_registers
  }

  set utilization [cell_utilization]
  set density [expr {max($place_density, $utilization + 0.05)}]
  set routability {}
  if {$::design eq "swc_top"} {
    # The top's utilization counts the partitions, which leave the strip free
    set density $place_density
    set routability [list -routability_target_rc_metric $place_routability_target]
  }
  global_placement -timing_driven -routability_driven -density $density \
    -pad_left 1 -pad_right 1 {*}$routability

  source flow/scan_stitch.tcl

  # Every switching port gets a buffer of its own, clock ports aside
  buffer_ports
  if {[llength [info procs hold_level_ports]]} {
    hold_level_ports
  }

  # The enable of every scan flop gets its buffer tree here
  set_max_fanout $max_fanout [current_design]
  estimate_parasitics -placement
  repair_design -max_utilization [expr {$max_util_place * 100}] -slew_margin $slew_margin

  # Gates for continuous integration
  check_setup -verbose > $build_dir/3_1_gpl.setup.rpt
  set report [open $build_dir/3_1_gpl.setup.rpt]
  set setup_text [string trim [read $report]]
  close $report
  set unsupplied {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unsupplied [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }

  report_design_area
  report_worst_slack -max
  report_tns

  # A failed gate leaves no checkpoint behind, so make cannot take it as done
  if {$setup_text ne "" || [llength $unsupplied]} {
    puts $setup_text
    write_db $build_dir/3_1_gpl.failed.odb
    if {[llength $unsupplied]} {
      error "[llength $unsupplied] supply pins unconnected, first [lindex $unsupplied 0]"
    }
    error "constraints leave endpoints, clocks or ports open"
  }

  write_verilog $build_dir/3_1_gpl.v
  write_def $build_dir/3_1_gpl.def
  write_stage 3_1_gpl
  exit
}

# --------------------------------------------------------------------------
# Repair and detailed placement
# --------------------------------------------------------------------------

read_stage 3_1_gpl
read_constraints
set_max_fanout $max_fanout [current_design]

estimate_parasitics -placement
repair_design -max_utilization [expr {$max_util_place * 100}] -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {$max_util_place * 100}]
restore_port_buffers

foreach pair [pin_register_pairs] {
  [lindex $pair 1] setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_stage 3_place
write_def $build_dir/3_place.def
