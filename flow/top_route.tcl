# ==========================================================================
# top_route.tcl
# Register file pin edges and repair at global route
# ==========================================================================

# --------------------------------------------------------------------------
# Register file pin edges
# --------------------------------------------------------------------------

# Edge of a register file that carries its signal pins, left or right
proc ram_pin_edge {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      return [list left [$box xMin]]
    }
    return [list right [$box xMax]]
  }
  error "register file [$inst getName] has no signal pin"
}

# The kit's register files leave M4 open for 0.1 um inside the pin edge,
# and their M4 supply rails start 0.024 um behind the pins. A via dropped
# on a pin there, or its patch, reaches those rails. V4 and M5 are closed
# over that strip so that every pin is left on M4 and climbs outside.
proc block_ram_pin_edges {} {
  global ram_edge_depth ram_edge_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set depth [dbu $ram_edge_depth]
  set count 0
  foreach inst [instances_matching fakeregfile* {.}] {
    lassign [ram_pin_edge $inst] side edge
    set box [$inst getBBox]
    if {$side eq "left"} {
      set x0 $edge
      set x1 [expr {$edge + $depth}]
    } else {
      set x0 [expr {$edge - $depth}]
      set x1 $edge
    }
    foreach layer $ram_edge_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
    }
    incr count
  }
  puts "register file pin edges: $count closed on $ram_edge_layers"
}

# --------------------------------------------------------------------------
# Markers left by the detailed route
# --------------------------------------------------------------------------

# A marker that the router leaves sits where more nets than tracks meet, so
# every net with wire within 2 um of it loses that wire and is routed again
# from its guides, with the rest of the layout held.
proc clear_route_markers {pin_vias} {
  global build_dir
  set report $build_dir/5_route_markers.rpt
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text]
  if {![llength $boxes]} {
    puts "route markers: none"
    return
  }
  set margin 2.0
  set block [ord::get_db_block]
  set nets {}
  foreach {all x1 y1 x2 y2} $boxes {
    set xl [dbu [expr {$x1 - $margin}]]
    set yl [dbu [expr {$y1 - $margin}]]
    set xh [dbu [expr {$x2 + $margin}]]
    set yh [dbu [expr {$y2 + $margin}]]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $nets} {
        continue
      }
      set box [[$net getWire] getBBox]
      if {[$box xMax] >= $xl && [$box xMin] <= $xh && [$box yMax] >= $yl && [$box yMin] <= $yh} {
        lappend nets $net
      }
    }
  }
  puts "route markers: [expr {[llength $boxes] / 5}], nets routed again: [llength $nets]"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $report {*}$pin_vias
}

