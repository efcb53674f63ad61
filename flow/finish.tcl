# ==========================================================================
# finish.tcl
# Fill, final views and the merged GDS
# ==========================================================================

source flow/load.tcl

read_stage 5_route
set block [ord::get_db_block]

# Every Vt flavor needs its own fillers, because wells differ
set fill_masters {}
foreach vt $vt_tags {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement

write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_masters $build_dir/6_final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $build_dir/6_final_pg.v

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

set cell_gds [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set lefs $cell_lefs
dict for {master views} $macro_views {
  lappend lefs [dict get $views lef]
  if {[dict exists $views gds]} {
    lappend cell_gds [dict get $views gds]
  }
}
exec klayout -zz -r flow/merge_gds.py \
  -rd def_file=$build_dir/6_final.def -rd out=$build_dir/6_final.gds \
  -rd layer_map=$platform/KLayout/asap7.lyt \
  -rd lefs=[join $lefs ,] -rd gds=[join $cell_gds ,] \
  >& $build_dir/6_final_gds.log

write_stage 6_final
