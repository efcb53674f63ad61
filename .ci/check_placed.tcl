# ============================================================================
# check_placed.tcl
# Placed partition: constraints, macros and supplies
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set report   $::env(CHECK_REPORT)
set failures {}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*] {
    read_liberty $file
  }
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Asynchronous inputs carry no input delay and are timed by set_max_delay
# alone, which check_setup does not count. Its report is accepted only where
# every port and endpoint that it names has a path under such a bound.
proc timed {args} {
  set scratch $::report.path
  report_checks {*}$args -format end > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  return [regexp {slack|MET|VIOLATED} $text]
}

check_setup -verbose > $report
set channel [open $report]
set section ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  switch -glob -- $section {
    "input port* missing set_input_delay" {
      if {![timed -from [get_ports $name]]} {
        lappend failures "constraints: input $name has no input delay and no bound"
      }
    }
    "unconstrained endpoint*" {
      if {![timed -to [get_pins $name]]} {
        lappend failures "constraints: endpoint $name is unconstrained"
      }
    }
    default {
      lappend failures "constraints: $section: $name"
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Standard cells are not yet legal after global placement, so only macros
# are held to their places here: placed, inside the core and apart.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macros: [$inst getName] is unplaced or outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "supplies: $open_pins supply pins on no supply net"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PLACED CHECKS PASS"
