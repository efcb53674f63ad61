# ============================================================================
# synth.tcl
# gatesyn script for one level of the switch core
# ============================================================================

lassign $argv level out units
if {$level ni {swc_port swc_top}} {
  error "level must be swc_port or swc_top, not '$level'"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C) in all three thresholds. The macros' view
# comes last because it is in ns and the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
if {$level eq "swc_top"} {
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
}

# Cells the layout flow bars, flops without a scan twin, asynchronous flops
# and the scan flops, which are swapped in after the floorplan.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFASRHQNx1_ASAP7*
  SDF*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The macros' behavioural models stay out, since their Liberty cells stand
# in for them. The partition is a hardened block at the top.
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] "\n"] {
  regsub {(//|#).*$} $line {} line
  foreach word $line {
    if {![string match rtl/macros/* $word]} {
      lappend sources $word
    }
  }
}
close $list

if {$level eq "swc_top"} {
  read_rtl -top swc_top -blackbox swc_port $sources
} else {
  read_rtl -top swc_port $sources
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Registers keep their names, values and polarity, so that sign-off's RTL
# comparison and the equivalence checker pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$units eq "units"} {
  set_keep_hierarchy -all -across
}

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Clock gates stand in the RTL behind swc_clock_gate and must all stay.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results > $out/results.txt
if {$units eq "units"} {
  report_cell_usage > $out/units.txt
  exit 0
}

write_netlist $out/synth.v
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt

# Threshold mix and flop count
set counts [dict create R 0 L 0 SL 0 other 0]
set flops 0
set total 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    set vt other
  }
  dict incr counts $vt
  incr total
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    incr flops
  }
}
set mix [open $out/mix.txt w]
puts $mix [format "%-8s %8d" cells $total]
puts $mix [format "%-8s %8d" flops $flops]
dict for {vt count} $counts {
  puts $mix [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $mix
