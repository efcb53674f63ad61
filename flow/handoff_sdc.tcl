# ==========================================================================
# handoff_sdc.tcl
# Mode constraints with resolved clock arrivals
# ==========================================================================

source flow/handoff_session.tcl

set mode    $::env(HANDOFF_MODE)
set source  $::env(HANDOFF_SDC)
set output  $::env(HANDOFF_OUT)
set def     $::env(HANDOFF_DEF)

read_routed_layout $def
read_corner_libraries
read_corner_parasitics $::env(HANDOFF_SPEF)

# --------------------------------------------------------------------------
# Committed constraints, with each helper answer kept
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SIGNOFF_HELPER)

set ::resolved [dict create]
rename at_mean_arrival helper_at_mean_arrival
# Each clock is measured once. Its arrivals do not depend on port delays,
# and every measurement retimes the whole design.
set ::answers [dict create]
set ::arrivals [dict create]
proc at_mean_arrival {clock} {
  set name [get_full_name [get_clocks $clock]]
  if {![dict exists $::answers $name]} {
    set started [clock seconds]
    set words [helper_at_mean_arrival $clock]
    set pin ""
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      set pin [get_full_name [lindex $words $at+1]]
    }
    dict set ::answers $name $words
    dict set ::resolved $name $pin
    dict set ::arrivals $name {}
    if {$pin ne ""} {
      set vertex [lindex [[lindex $words $at+1] vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $found $name]} {
        dict set ::arrivals $name [dict get $found $name]
      }
    }
    puts "mean arrival of $name: [expr {$pin eq "" ? "no register" : $pin}], [expr {[clock seconds] - $started}] s"
  }
  return [dict get $::answers $name]
}

# The committed file sources the helper itself, which would put back the
# helper's own at_mean_arrival in place of the one above, so that source
# is skipped.
set helper_source $::env(SIGNOFF_HELPER)
rename source tcl_source
proc source {args} {
  if {[file normalize [lindex $args end]] eq [file normalize $::helper_source]} {
    return
  }
  uplevel 1 [list tcl_source {*}$args]
}
source $source
rename source {}
rename tcl_source source

signoff_analysis
write_slacks $::env(HANDOFF_SLACK)

# --------------------------------------------------------------------------
# Clock arrival at each reference pin, for the header
# --------------------------------------------------------------------------

# The helper gives each corner's arrival midway between early and late
set arrival_lines {}
foreach clock [dict keys $::resolved] {
  set times {}
  foreach corner $corners {
    set time "-"
    if {[dict exists $::arrivals $clock $corner]} {
      set time [format %.1f [sta::time_sta_ui [dict get $::arrivals $clock $corner]]]
    }
    lappend times [format %7s $time]
  }
  set pin [dict get $::resolved $clock]
  lappend arrival_lines [format "#   %-14s %s   %s" $clock [join $times " "] [expr {$pin eq "" ? "(no register)" : $pin}]]
}

# --------------------------------------------------------------------------
# Stand-alone constraints
# --------------------------------------------------------------------------

set channel [open $source]
set text [read $channel]
close $channel

# Clocks are propagated in every hand-off mode
set propagated {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*set_propagated_clock \[all_clocks\]\n\}}
if {[regsub -all $propagated $text {set_propagated_clock [all_clocks]} text] != 1} {
  error "$source: expected one propagated clock switch"
}

set table {}
dict for {clock pin} $::resolved {
  append table [format "  %-14s %s\n" $clock [list $pin]]
}
set resolved_block "# Register clock pins nearest each clock's mean arrival, resolved on the
# routed layout. A clock without one is timed from its port.
set mean_arrival_pins {
$table}

proc at_mean_arrival {clock} {
  set pin \[dict get \$::mean_arrival_pins \$clock\]
  if {\$pin eq {}} {
    return \[list -clock \$clock\]
  }
  return \[list -clock \$clock -reference_pin \[get_pins \$pin\]\]
}"

set helper_line "(?n)^source [string map {. \\.} $helper_source]\\s*$"
set helper_count [regexp -all $helper_line $text]
if {$helper_count < 1} {
  error "$source: the helper is not sourced"
}
regsub $helper_line $text $resolved_block text
regsub -all "$helper_line\n?" $text {} text
if {[string first /opt/signoff $text] >= 0 || [regexp {(?n)^\s*source } $text]} {
  error "$source: a file is still sourced"
}

set banner [string repeat = 76]
set header "# $banner
# [file tail $output]
# Stand-alone $mode constraints of $level for hand-off
# $banner

# Written by flow/handoff_sdc.tcl
#   from     $source
#   layout   $def
#   corner   $corners
#
# The committed file takes the register nearest each clock's mean arrival
# from the sign-off helper (at_mean_arrival), which is not part of the
# hand-off. The helper's answers on this layout at that corner stand in
# the table mean_arrival_pins below. Clocks are propagated. The layout
# flow's switches ::sdc_flow and ::sdc_no_drivers stay unset for timing.
#
# Clock arrival at each reference pin at $corners (ps), and the pin:
[join $arrival_lines \n]
"

# The committed banner gives way to the header
regsub {^# =+\n# [^\n]*\n# [^\n]*\n# =+\n} $text {} text

set channel [open $output w]
puts -nonewline $channel "$header\n[string trimleft $text \n]"
close $channel
puts "handoff sdc: $output, [dict size $::resolved] clocks resolved"
