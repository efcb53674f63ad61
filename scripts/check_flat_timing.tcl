# ============================================================================
# check_flat_timing.tcl
# Setup and hold across the hierarchy, one mode and corner
# ============================================================================

set check_name check_flat_timing
source [file join [file dirname [info script]] sta_common.tcl]

if {[catch {

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

set corner [setting corner SS]
set mode   [setting mode func]
set role   [setting role [expr {$corner eq "FF" ? "fast" : "slow"}]]

load_levels $corner
require_annotation
read_mode_sdc [setting sdc]

# The partitions' own exceptions, on the top's names
set extra [need_file [setting extra_sdc]]
if {[catch {read_sdc $extra} message]} {
  cannot_run "read_sdc $extra: $message"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup is judged at the slow corner only, hold at every corner.
set checks {min}
if {$role eq "slow"} {
  set checks {max min}
}

set figures  {}
set failures 0
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  set slack [worst_slack -$check]
  set total [total_negative_slack -$check]
  if {![string is double -strict $slack] || ![string is double -strict $total]} {
    cannot_run "no $name slack: '$slack' '$total'"
  }
  if {$slack > 1e20} {
    cannot_run "no constrained $name path"
  }
  if {$slack < 0} {
    incr failures
    puts "worst $name path, $mode $corner:"
    report_checks -path_delay $check -group_path_count 1 -sort_by_slack -fields {slew cap} -digits 1
  }
  lappend figures "$name WNS [ps $slack] ps TNS [ps $total] ps"
}

# Unclocked registers would leave paths out of the figures above
set unclocked [llength [lsearch -all -inline [lmap pin [all_registers -edge_triggered -clock_pins] {llength [get_property $pin clocks]}] 0]]
if {$unclocked > 0} {
  incr failures
  lappend figures "$unclocked unclocked registers"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict [expr {$failures == 0}] "$mode $corner [join $figures {, }]"

} message]} {
  cannot_run "script error: $message"
}
