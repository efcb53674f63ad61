# ==========================================================================
# pdn.tcl
# Power grid of the partition and the top
# ==========================================================================

source flow/load.tcl

read_stage 2_2_scan
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Cell grid
# --------------------------------------------------------------------------

# Rails on M1 are doubled on M2, which the kit's cells need for vias up to M5.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {[info exists pdn_m7_width]} {
  add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
    -pitch $pdn_m7_pitch -offset $pdn_m7_offset
  add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
    -pitch $pdn_m8_pitch -offset $pdn_m8_offset
  add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
    -pitch $pdn_m9_pitch -offset $pdn_m9_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m9_cut_pitch
}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# Register files carry M4 supply pins, crossed here by M5 straps.
set ram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeregfile* [$master getName]]} {
    lappend ram_masters [$master getName]
  }
}
if {[llength $ram_masters]} {
  define_pdn_grid -name ram -macro -cells [lsort -unique $ram_masters] \
    -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid ram -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_ram_m5_pitch -offset $pdn_ram_m5_offset
  add_pdn_connect -grid ram -layers {M4 M5}
  add_pdn_connect -grid ram -layers {M5 M6}
}

# Hardened partitions bring M6 pins, joined from the M7 straps above.
set partition_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeregfile* [$master getName]]} {
    lappend partition_masters [$master getName]
  }
}
if {[llength $partition_masters]} {
  define_pdn_grid -name partition -macro -cells [lsort -unique $partition_masters] \
    -voltage_domains CORE -halo [lrepeat 4 0]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $pdn_m7_cut_pitch
}

pdngen
write_stage 2_3_pdn
