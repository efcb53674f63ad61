# ==========================================================================
# eco_names.tcl
# Rename clock buffers named like nets on a routed top
# ==========================================================================

# Databases built before the clock script named its trunk and
# register-file buffers apart from their nets are renamed here, since a
# netlist reader refuses a cell that carries a net's name. Only names
# change: no cell, wire or pin moves.

source flow/load.tcl

read_libraries
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "renamed $renamed cells named like nets"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
