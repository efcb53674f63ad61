# ==========================================================================
# top_image.tcl
# Picture of a placed or routed top from its DEF
# ==========================================================================

set design    swc_top
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
source flow/swc_top.cfg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
dict for {master views} $macro_views {
  read_lef [dict get $views lef]
}
read_def $::env(IMAGE_DEF)

set wires [expr {[info exists ::env(IMAGE_WIRES)] ? "true" : "false"}]
save_image -width 2000 \
  -display_option [list Layers/* $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_OUT)
exit
