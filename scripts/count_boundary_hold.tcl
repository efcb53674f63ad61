# ============================================================================
# count_boundary_hold.tcl
# Hold cells on the paths between partition pins and the top's registers
# ============================================================================

# Walks from each core-side pin of each partition to the top's registers,
# forward from an output and backward from an input, and counts the cells
# that the hold repair inserted (named hold*) on the way, by direction and
# by cell, each cell once. The routed top is read from BUILD_DIR.

source flow/load.tcl
read_libraries {slow}
read_db $build_dir/6_final.odb

proc is_hold_cell {inst} {
  string match hold* [$inst getName]
}

set partitions [instances_matching swc_port $port_pattern]
if {![llength $partitions]} {
  error "count_boundary_hold: no partition in $build_dir/6_final.odb"
}

set counts [dict create toward_top 0 toward_partition 0]
set by_cell [dict create]
set pins_with_cells 0
set pins 0
set max_depth 24
set counted [dict create]
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $boundary_register_pins {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    set net [$iterm getNet]
    if {!$wanted || $net eq "NULL"} {
      continue
    }
    incr pins
    set found 0
    # The paths are short: a register sits within a few cells of the pin,
    # so the walk stops at a register, a block or after max_depth cells.
    set direction [expr {[$iterm isOutputSignal] ? "toward_top" : "toward_partition"}]
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < $max_depth && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} {
            continue
          }
          if {$direction eq "toward_top" ? [$other isOutputSignal] : ![$other isOutputSignal]} {
            continue
          }
          dict set seen [$inst getName] 1
          if {[is_hold_cell $inst]} {
            incr found
            if {![dict exists $counted [$inst getName]]} {
              dict set counted [$inst getName] 1
              dict incr by_cell [$master getName]
              dict incr counts $direction
            }
          }
          foreach pin [$inst getITerms] {
            set onward [$pin getNet]
            if {$onward eq "NULL" || [$onward getSigType] in {POWER GROUND}} {
              continue
            }
            if {$direction eq "toward_top" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
              lappend next $onward
            }
          }
        }
      }
      set front $next
    }
    if {[llength $front]} {
      error "count_boundary_hold: no register within $max_depth cells of [$partition getName]/$name"
    }
    if {$found} {
      incr pins_with_cells
    }
  }
}

puts "boundary hold cells: $pins partition pins, $pins_with_cells with hold cells"
puts "boundary hold cells: [dict get $counts toward_top] from partition to top, [dict get $counts toward_partition] from top to partition"
dict for {cell count} $by_cell {
  puts [format "  %-24s %6d" $cell $count]
}
