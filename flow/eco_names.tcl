# ==========================================================================
# eco_names.tcl
# Rename register-file clock buffers on a routed top
# ==========================================================================

# Databases built before the clock script named these buffers apart from
# their nets are renamed here, since a netlist reader refuses a cell that
# carries a net's name. Only names change: no cell, wire or pin moves.

source flow/load.tcl

read_libraries
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^ram_clock_\d+$} $name] && [$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "renamed $renamed register-file clock buffers"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
