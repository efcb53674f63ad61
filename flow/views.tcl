# ==========================================================================
# views.tcl
# Partition abstract and timing view of one corner
# ==========================================================================

source flow/load.tcl

set corner $::env(VIEW_CORNER)
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# The view is written without the driving cells of the ports, because the
# timing model would count the clock port's driver into every arc.
set ::sdc_no_drivers 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# Extracted wires must reach timing. Views written with pin loads alone put
# the pin registers 40 ps early at the slow corner.
source tools/pnr.tcl
extract_for_timing $platform/rcx_patterns.rules

write_timing_model -library_name ${design}_$corner $build_dir/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# Clock latency from the clock pin to the registers behind the core-side
# pins, for the top, which clocks its boundary registers as late
source flow/pin_registers.tcl
set clock_port [get_ports $clock_pin]
set origin [get_property $clock_port arrival_max_rise]
if {![string is double -strict $origin]} {
  set origin 0.0
}
set latencies {}
set seen [dict create]
foreach pair [pin_register_pairs] {
  set inst [lindex $pair 1]
  if {[dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "views: no clock arrival at [$inst getName]"
      }
      lappend latencies [expr {$arrival - $origin}]
    }
  }
}
if {![llength $latencies]} {
  error "views: no pin register found"
}
set sorted [lsort -real $latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set channel [open $build_dir/$design.$corner.latency w]
puts $channel [format "%.2f %.2f %.2f %d" $mean [lindex $sorted 0] [lindex $sorted end] [llength $latencies]]
close $channel
puts [format "pin register latency at %s: mean %.1f, %.1f to %.1f over %d registers" \
  $corner $mean [lindex $sorted 0] [lindex $sorted end] [llength $latencies]]
