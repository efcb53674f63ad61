# ============================================================================
# check_clock_tree.tcl
# Clock insertion, skew and boundary register skew, flat
# ============================================================================

set check_name check_clock_tree
source [file join [file dirname [info script]] sta_common.tcl]

if {[catch {

# ----------------------------------------------------------------------------
# Flat design at one corner
# ----------------------------------------------------------------------------

set corner [setting corner SS]

load_levels $corner
require_annotation
read_mode_sdc [setting sdc]

# ----------------------------------------------------------------------------
# Limits, in ps
# ----------------------------------------------------------------------------

set limits [dict create \
  core     [list [setting core_insertion_ps 600] [setting core_skew_ps 100]] \
  lane     [list [setting lane_insertion_ps 350] [setting lane_skew_ps 80]]]
set boundary_skew [setting boundary_skew_ps 20]
set core_clock    [setting core_clock core_clk]
set macro_pattern [setting macros fakeregfile_*]
set port_prefixes [setting boundary_prefixes "ing_ adm_ egr_ ret_ cfg_"]

# ----------------------------------------------------------------------------
# Clock sinks: flop and SRAM clock pins
# ----------------------------------------------------------------------------

set sinks [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ $macro_pattern"] {
  foreach pin [get_pins -quiet -of_objects $macro] {
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    }
  }
}
if {![llength $sinks]} {
  cannot_run "no register clock pins"
}

# The arrival is the latest rising one, so skew is taken between late
# arrivals and carries no OCV pessimism of its own.
set arrivals [dict create]
set untimed 0
foreach pin $sinks {
  set clocks [clock_names $pin]
  if {![llength $clocks]} {
    incr untimed
    continue
  }
  set arrival [clock_arrival $pin]
  foreach clock $clocks {
    dict lappend arrivals $clock [list $arrival [get_full_name $pin]]
  }
}
if {![dict exists $arrivals $core_clock]} {
  cannot_run "no sink of $core_clock"
}

# ----------------------------------------------------------------------------
# Insertion and skew per clock
# ----------------------------------------------------------------------------

set failures {}
puts [format "%-20s %8s %12s %12s %10s" clock sinks min_ps insertion_ps skew_ps]

proc extreme {entries order} {
  lindex [lsort -real -index 0 -$order $entries] 0
}

set worst [dict create core {0 0} lane {0 0}]
dict for {clock entries} $arrivals {
  if {$clock eq $core_clock} {
    set class core
  } elseif {[string match *rx_clk* $clock] || [string match *tx_clk* $clock]} {
    set class lane
  } else {
    puts [format "%-20s %8d   (no limit)" $clock [llength $entries]]
    continue
  }
  lassign [dict get $limits $class] max_insertion max_skew
  lassign [extreme $entries increasing] early early_pin
  lassign [extreme $entries decreasing] late late_pin
  set skew [expr {$late - $early}]
  set flag ""
  if {$late > $max_insertion} {
    lappend failures "$clock insertion [ps $late] ps at $late_pin"
    set flag "  <-- over"
  }
  if {$skew > $max_skew} {
    lappend failures "$clock skew [ps $skew] ps ($early_pin to $late_pin)"
    set flag "  <-- over"
  }
  puts [format "%-20s %8d %12s %12s %10s%s" $clock [llength $entries] [ps $early] [ps $late] [ps $skew] $flag]
  lassign [dict get $worst $class] worst_late worst_skew
  dict set worst $class [list [expr {max($worst_late, $late)}] [expr {max($worst_skew, $skew)}]]
}
if {$untimed > 0} {
  lappend failures "$untimed register clock pins reached by no clock"
}

# ----------------------------------------------------------------------------
# Boundary register pairs
# ----------------------------------------------------------------------------

proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
      continue
    }
    if {[get_property $pin is_port]} {
      continue
    }
    foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other is_register_clock]} {
        lappend found $other
      }
    }
  }
  return $found
}

set pairs       0
set unpaired    {}
set pathless    {}
set worst_pair  0.0
set worst_names ""
foreach instance $block_instances {
  foreach prefix $port_prefixes {
    foreach pin [get_pins -quiet $instance/$prefix*] {
      set starts [get_fanin -to $pin -startpoints_only -flat]
      set ends   [get_fanout -from $pin -endpoints_only -flat]
      # A pin that one side leaves unread or undriven carries no path, so
      # no pair of registers meets across it
      if {![llength $starts] || ![llength $ends]} {
        lappend pathless [get_full_name $pin]
        continue
      }
      set upstream   [register_clock_pins $starts]
      set downstream [register_clock_pins $ends]
      if {![llength $upstream] || ![llength $downstream]} {
        lappend unpaired [get_full_name $pin]
        continue
      }
      foreach from $upstream {
        foreach to $downstream {
          set skew [expr {abs([clock_arrival $from] - [clock_arrival $to])}]
          incr pairs
          if {$skew > $worst_pair} {
            set worst_pair  $skew
            set worst_names "[get_full_name $from] to [get_full_name $to]"
          }
        }
      }
    }
  }
}
if {[llength $block_instances]} {
  if {$pairs == 0} {
    cannot_run "no boundary register pair on [join $port_prefixes {, }] pins"
  }
  puts "boundary pairs $pairs, worst [ps $worst_pair] ps: $worst_names"
  if {$worst_pair > $boundary_skew} {
    lappend failures "boundary skew [ps $worst_pair] ps ($worst_names)"
  }
  if {[llength $pathless]} {
    puts "pins that carry no path: [llength $pathless], first [lindex $pathless 0]"
  }
  if {[llength $unpaired]} {
    puts "pins without a register on both sides: [llength $unpaired], first [lindex $unpaired 0]"
    lappend failures "[llength $unpaired] boundary pins without a register pair"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "  $failure"
}
lassign [dict get $worst core] core_late core_skew
lassign [dict get $worst lane] lane_late lane_skew
verdict [expr {![llength $failures]}] [join [list \
  "$corner core insertion [ps $core_late] ps skew [ps $core_skew] ps" \
  "lanes insertion [ps $lane_late] ps skew [ps $lane_skew] ps" \
  "boundary skew [ps $worst_pair] ps over $pairs pairs"] ", "]

} message]} {
  cannot_run "script error: $message"
}
