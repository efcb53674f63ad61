# ==========================================================================
# top_boundary.tcl
# Top boundary registers opposite the partition pins
# ==========================================================================

# Flops of the top that meet a partition's core-side pin through buffers
# and inverters. As at the partition, one logic gate may stand between, for
# a synchronous reset or a load enable.
proc boundary_register_pairs {partition} {
  global boundary_register_pins
  set pairs {}
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $boundary_register_pins {
      if {[string match $pattern $pin]} {
        set wanted 1
      }
    }
    if {!$wanted || [$iterm getNet] eq "NULL"} {
      continue
    }
    set toward_top [$iterm isOutputSignal]
    set front [list [list [$iterm getNet] 0]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach item $front {
        lassign $item net gates
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || $toward_top == [$other isOutputSignal]} {
            continue
          }
          if {[$master isSequential]} {
            lappend pairs [list $iterm $inst]
            continue
          }
          set small [expr {[llength [$master getMTerms]] <= 4}]
          if {$toward_top} {
            set follow [$inst getFirstOutput]
            if {!$small && $gates == 0} {
              lappend next [list [$follow getNet] 1]
              continue
            }
          } else {
            set follow [$inst findITerm A]
          }
          if {$small && $follow ne "NULL" && [$follow getNet] ne "NULL"} {
            lappend next [list [$follow getNet] $gates]
          }
        }
      }
      set front $next
    }
  }
  return $pairs
}

# Each partition's boundary registers fill the rows of a band just outside
# its inner edge, in the order of their pins, each as near its pin as the
# rows allow. They stay FIRM through global placement.
proc place_level_registers {} {
  global port_pattern boundary_register_band macro_halo
  set block [ord::get_db_block]
  set band [dbu $boundary_register_band]
  set halo [dbu $macro_halo]

  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
    }
  }
  set all_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend all_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
  }

  set total 0
  set seen [dict create]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  foreach partition [instances_matching swc_port $port_pattern] {
    set box [$partition getBBox]
    set bottom [expr {[$box yMin] < $middle}]
    set edge_y [expr {$bottom ? [$box yMax] + $halo : [$box yMin] - $halo}]

    # Rows of the band over the partition's span
    set rows {}
    foreach row $all_rows {
      lassign $row y row_min row_max site orient y_max
      if {$row_max <= [$box xMin] || $row_min >= [$box xMax]} {
        continue
      }
      if {$bottom ? ($y >= $edge_y && $y_max <= $edge_y + $band)
                  : ($y_max <= $edge_y && $y >= $edge_y - $band)} {
        lappend rows $row
      }
    }

    set order {}
    foreach pair [boundary_register_pairs $partition] {
      lassign $pair iterm inst
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set pin_box [$iterm getBBox]
      lappend order [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
    }

    array unset cursor
    foreach row $rows {
      set key [lindex $row 0],[lindex $row 1]
      set cursor($key) [lindex $row 1]
    }
    foreach item [lsort -integer -index 0 $order] {
      lassign $item target inst
      set width [[$inst getMaster] getWidth]
      set best ""
      foreach row $rows {
        lassign $row y row_min row_max site orient
        set key $y,$row_min
        set x [expr {max($target - $width / 2, $cursor($key))}]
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
          set best [list $cost $x $y $orient $key]
        }
      }
      if {$best eq ""} {
        error "boundary registers: no room for [$inst getName]"
      }
      lassign $best cost x y orient key
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set cursor($key) [expr {$x + $width}]
    }
    puts "boundary registers: [llength $order] opposite [$partition getName]"
    incr total [llength $order]
  }
  puts "boundary registers: $total placed"
}

# Each SerDes port's buffer stands in the band between the die edge and
# its partition. The buffer and both its nets are then held as they are,
# because hold repair at the clock tree stage otherwise put 2,144 buffers
# on the transmit lanes in the center strip, and a setup repair that is
# kept removes the buffer, which can't be put back on a held net.
proc hold_level_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^p[0-7]_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    $net setDoNotTouch 1
    incr count
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      $inst setDoNotTouch 1
      foreach other [$inst getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          [$other getNet] setDoNotTouch 1
        }
      }
    }
  }
  puts "port buffers: nets of $count SerDes ports held"
}
