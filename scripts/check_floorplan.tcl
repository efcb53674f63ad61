# ==========================================================================
# check_floorplan.tcl
# Floorplan and scan rules on a placed design
# ==========================================================================

source flow/load.tcl

read_libraries
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} else {
  read_db $build_dir/[expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_1_gpl"}].odb
}

set block    [ord::get_db_block]
set failures {}
set checked  {}

proc fail {rule message} {
  global failures
  lappend failures "$rule: $message"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set top_layer_rule [dict get {swc_port M6 swc_top M7} $design]
if {$max_layer ne $top_layer_rule} {
  fail layers "max_layer is $max_layer, the level routes to $top_layer_rule"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer_rule] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        fail layers "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set routed_top [$block getMaxRoutingLayer]
if {$routed_top > $top_level} {
  fail layers "the router may use [[$tech findRoutingLayer $routed_top] getName]"
}
lappend checked layers

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

set utilization [cell_utilization]
if {$utilization > $max_util_place} {
  fail utilization [format "%.1f%% over the limit of %.1f%%" [expr {$utilization * 100}] [expr {$max_util_place * 100}]]
}
if {$utilization < $target_util - $util_tolerance} {
  fail utilization [format "%.1f%% under the start of %.1f%% less %.1f" \
    [expr {$utilization * 100}] [expr {$target_util * 100}] [expr {$util_tolerance * 100}]]
}
lappend checked utilization

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------

set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

foreach {edge stretches} [list $outer_edge $outer_pins $inner_edge $inner_pins] {
  foreach stretch $stretches {
    lassign $stretch from to patterns
    foreach bterm [$block getBTerms] {
      set name [string map {\\ {}} [$bterm getName]]
      if {![matches_any $name $patterns]} {
        continue
      }
      set box [$bterm getBBox]
      set center [microns [expr {($edge eq "left" || $edge eq "right") ?
        ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
      if {[pin_edge $bterm] ne $edge || $center < $from || $center > $to} {
        fail pins [format "%s at %.2f on the %s edge, wanted %s %.1f to %.1f" \
          $name $center [pin_edge $bterm] $edge $from $to]
      }
    }
  }
}
if {[info exists clock_pin]} {
  set bterm [$block findBTerm $clock_pin]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {abs($x - $clock_pin_x) > 1.0 || abs($y - $clock_pin_y) > 1.0} {
    fail pins [format "%s at (%.2f %.2f), wanted (%.2f %.2f)" $clock_pin $x $y $clock_pin_x $clock_pin_y]
  }
}
lappend checked pins

# --------------------------------------------------------------------------
# Macros and keep-outs
# --------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set allowed [expr {[string match fakeregfile* $master] ? {R0 MY} : {R0 MX}}]
  if {[$inst getOrient] ni $allowed} {
    fail macros "[$inst getName] is [$inst getOrient], allowed $allowed"
  }
  if {![$inst isFixed]} {
    fail macros "[$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= [$box xMin] - $halo && [$keep yMin] <= [$box yMin] - $halo
        && [$keep xMax] >= [$box xMax] + $halo && [$keep yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keepouts "[$inst getName] has no blockage over its halo"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [dbu $macro_halo]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      fail keepouts "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}
lappend checked macros keepouts

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source flow/scan_trace.tcl

# A first synchronizer stage is a flop whose data comes, through buffers and
# inverters only, from a flop of another clock or from a reset pin.
set async_inputs {*rst_n*}
proc crossing_source {inst port} {
  global async_inputs
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [matches_any [$bterm getName] $async_inputs]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isSequential]} {
          set clock [clock_port [$driver findITerm CLK]]
          if {$clock ne "" && $clock ne $port} {
            return "[$driver getName] on $clock"
          }
        } elseif {[llength [$master getMTerms]] <= 4 && [$driver findITerm A] ne "NULL"} {
          lappend next [[$driver findITerm A] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

set in_chain {}
dict for {port numbers} $scan_chains {
  foreach number $numbers {
    set chain [trace_chain $number]
    if {[lindex $chain 0] eq "error"} {
      fail chains "chain $number: [lindex $chain 1]"
      continue
    }
    if {[llength $chain] == 0} {
      fail chains "chain $number is empty"
      continue
    }
    foreach inst $chain {
      set clock [clock_port [$inst findITerm CLK]]
      if {$clock ne $port} {
        fail chains "chain $number on $port holds [$inst getName] on $clock"
      }
      if {[scan_enable_port_of $inst] ne $scan_enable_port} {
        fail chains "[$inst getName] has its enable off $scan_enable_port"
      }
      dict set in_chain [$inst getName] $number
    }
    set last [lindex $chain end]
    if {[regexp $sync_first_stage [$last getName]] || [crossing_source $last $port] ne ""} {
      fail chains "chain $number ends on the synchronizer stage [$last getName] ([crossing_source $last $port])"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]
      && ![dict exists $in_chain [$inst getName]]} {
    fail chains "[$inst getName] ([$master getName]) is on no chain"
  }
}
lappend checked chains

# --------------------------------------------------------------------------
# Pin registers
# --------------------------------------------------------------------------

if {[info exists pin_register_ports]} {
  source flow/pin_registers.tcl
  set reach [dbu $pin_register_reach]
  set pairs [pin_register_pairs]
  set registered [lsort -unique [lmap pair $pairs {[lindex $pair 0] getName}]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[matches_any [string map {\\ {}} $name] $pin_register_ports] && $net ne "NULL"
        && [llength [$net getITerms]] && $name ni $registered} {
      fail registers "$name meets no register"
    }
  }
  foreach pair $pairs {
    lassign $pair bterm inst
    set pin [$bterm getBBox]
    set cell [$inst getBBox]
    set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$cell xMin] + [$cell xMax]) / 2)
                      + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$cell yMin] + [$cell yMax]) / 2)}]
    if {$distance > $reach} {
      fail registers [format "%s is %.1f um from %s" [$inst getName] [microns $distance] [$bterm getName]]
    }
  }
  lappend checked registers
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts [format "floorplan check of %s: utilization %.1f%%, %s checked" $design \
  [expr {$utilization * 100}] [join $checked ", "]]
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
exit 0
