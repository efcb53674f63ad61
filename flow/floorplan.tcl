# ==========================================================================
# floorplan.tcl
# Outline, rows, macros, pins and taps
# ==========================================================================

source flow/load.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints

# --------------------------------------------------------------------------
# Outline and rows
# --------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

if {[llength [info procs place_level_macros]]} {
  place_level_macros
}

# Halo of every macro as a hard blockage for cells
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

if {[llength [info procs place_level_pins]]} {
  place_level_pins
}

if {[info exists clock_pin]} {
  place_pin -pin_name $clock_pin -layer $pin_layer_vertical \
    -location [list $clock_pin_x $clock_pin_y] -force_to_die_boundary
}

foreach {edge stretches} [list $outer_edge $outer_pins $inner_edge $inner_pins] {
  foreach stretch $stretches {
    lassign $stretch from to patterns
    set ports [get_ports -quiet $patterns]
    if {[llength $ports]} {
      set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
    }
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -corner_avoidance 1.0

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

report_design_area
write_stage 2_1_floorplan
