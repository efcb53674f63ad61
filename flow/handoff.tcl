# ==========================================================================
# handoff.tcl
# Netlists, abstract and block placement for hand-off
# ==========================================================================

set level   $::env(HANDOFF_LEVEL)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "handoff: $::env(HANDOFF_DB) holds [$block getName], not $level"
}

# Netlists
write_verilog $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_pg.v

# Abstract of the level
write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef

# --------------------------------------------------------------------------
# Placement of hardened blocks and macros
# --------------------------------------------------------------------------

# Origin is the lower-left corner of the placed outline, as in DEF
set units [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  lappend rows [format "%-28s %-20s %10.3f %10.3f  %-4s %10.3f %10.3f" \
    [$inst getName] [$master getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] \
    [expr {double([$box getDX]) / $units}] [expr {double([$box getDY]) / $units}]]
}

if {[llength $rows]} {
  set channel [open $out_dir/$level.placement.txt w]
  puts $channel "# Hardened blocks and macros of $level, in um"
  puts $channel [format "# %-26s %-20s %10s %10s  %-4s %10s %10s" instance master x y orient width height]
  foreach row [lsort $rows] {
    puts $channel $row
  }
  close $channel
}
puts "handoff: [llength $rows] blocks and macros placed in $level"
