# ============================================================================
# check_gray.tcl
# Gray pointer bit delay and bus spread
# ============================================================================

set check_name check_gray
source [file join [file dirname [info script]] sta_common.tcl]

if {[catch {

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

set corner     [setting corner SS]
set max_delay  [setting max_delay_ps 1000]
set max_spread [setting max_spread_ps 250]
set expected   [setting buses 0]

load_levels $corner
require_annotation
read_mode_sdc [setting sdc]

# ----------------------------------------------------------------------------
# Synchronizer first stages, grouped by bus
# ----------------------------------------------------------------------------

# The pointer synchronizers of the elastic buffers and the transmit FIFOs.
# Their first stage is the register named stage1 inside swc_sync2.
set sync_names [setting sync_names "u_wr_gray_sync u_rd_gray_sync u_sync_write_pointer u_sync_read_pointer"]
set pattern    "^(.*(?:[join $sync_names |]))\[./\]stage1(\\\[\\d+\\\])?"

set buses [dict create]
foreach cell [get_cells -hierarchical *stage1*] {
  set name [get_full_name $cell]
  if {[regexp $pattern $name -> bus]} {
    dict lappend buses $bus $cell
  }
}
if {![dict size $buses]} {
  cannot_run "no Gray pointer synchronizer found ([join $sync_names {, }])"
}
if {$expected > 0 && [dict size $buses] != $expected} {
  cannot_run "found [dict size $buses] Gray buses, expected $expected"
}

# ----------------------------------------------------------------------------
# Bit delays
# ----------------------------------------------------------------------------

# A bit's delay runs from the launching flop's clock pin to the D pin of the
# first stage. Its skew counts the launch clock arrival, the data and the
# capture clock arrival, because that is what the capturing flop sees.
proc bit_timing {cell} {
  set name    [get_full_name $cell]
  set data    [get_pins -quiet $name/D]
  set capture [get_pins -quiet $name/CLK]
  if {![llength $data] || ![llength $capture]} {
    cannot_run "$name has no D or CLK pin"
  }
  set capture_clocks [clock_names $capture]
  if {![llength $capture_clocks]} {
    cannot_run "$name has no clock"
  }

  set worst_delay  ""
  set worst_offset ""
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    # Ports among the start points (resets, lane data) launch no pointer bit
    if {[catch {get_property $start is_register_clock} is_clock] || !$is_clock} {
      continue
    }
    set launch_clocks [clock_names $start]
    if {![llength $launch_clocks] || [llength [lsearch -all -inline -exact $capture_clocks [lindex $launch_clocks 0]]]} {
      continue
    }
    set ends [find_timing_paths -from $start -to $data -path_delay max -unconstrained]
    if {![llength $ends]} {
      cannot_run "no path from [get_full_name $start] to [get_full_name $data]"
    }
    set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    set delay   [expr {$arrival - [clock_arrival $start]}]
    set offset  [expr {$arrival - [clock_arrival $capture]}]
    if {$worst_delay eq "" || $delay > $worst_delay} {
      set worst_delay  $delay
      set worst_offset $offset
      set launch       [get_full_name $start]
    }
  }
  if {$worst_delay eq ""} {
    cannot_run "no launching flop in another clock domain reaches $name"
  }
  return [list $worst_delay $worst_offset $launch]
}

set failures   0
set worst_bit  0.0
set worst_skew 0.0
puts [format "%-70s %5s %10s %10s" bus bits max_ps spread_ps]

dict for {bus cells} $buses {
  set delays  {}
  set offsets {}
  foreach cell $cells {
    lassign [bit_timing $cell] delay offset launch
    lappend delays $delay
    lappend offsets $offset
    if {$delay > $max_delay} {
      puts "  bit [get_full_name $cell] from $launch: [ps $delay] ps"
    }
  }
  set longest [tcl::mathfunc::max {*}$delays]
  set spread  [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
  set flag ""
  if {$longest > $max_delay || $spread > $max_spread} {
    set flag "  <-- over"
    incr failures
  }
  puts [format "%-70s %5d %10s %10s%s" $bus [llength $cells] [ps $longest] [ps $spread] $flag]
  set worst_bit  [expr {max($worst_bit, $longest)}]
  set worst_skew [expr {max($worst_skew, $spread)}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict [expr {$failures == 0}] \
  "[dict size $buses] buses at $corner, worst bit [ps $worst_bit] ps (limit $max_delay), worst spread [ps $worst_skew] ps (limit $max_spread), $failures over"

} message]} {
  cannot_run "script error: $message"
}
