# ==========================================================================
# handoff_session.tcl
# Routed layout, libraries and parasitics for hand-off timing
# ==========================================================================

set level     $::env(HANDOFF_LEVEL)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set libraries $::env(HANDOFF_LIBRARIES)
set corners   $::env(HANDOFF_CORNERS)

# Partition views that the top was timed with at sign-off
set block_views [expr {[info exists ::env(HANDOFF_BLOCK_VIEWS)] ? $::env(HANDOFF_BLOCK_VIEWS) : ""}]
set block_corner {SS slow TT typical FF fast}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

proc read_routed_layout {def} {
  global platform level block_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "swc_top"} {
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $block_views/swc_port.lef
  }
  read_def $def
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The sequential libraries come from the run-time copies in $libraries,
# whose clock gates pass an edge with ENA or SE held at 1, as at sign-off.
proc corner_files {corner} {
  global lib_dir libraries level block_views block_corner
  set files {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[12\]*.lib*]
    }
    lappend files {*}[glob $libraries/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_2\[12\]*.lib]
  }
  if {$level eq "swc_top"} {
    lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
    lappend files $block_views/swc_port.[dict get $block_corner $corner].lib
  }
  return $files
}

proc read_corner_libraries {} {
  global corners level
  # The register files' one Liberty would be read once for all corners
  if {$level eq "swc_top" && [llength $corners] > 1} {
    error "read_corner_libraries: one corner a session at the top, not '$corners'"
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

proc read_corner_parasitics {folder} {
  global corners
  foreach corner $corners {
    set spef $folder/$corner.spef
    if {[lindex [exec grep -m1 DIVIDER $spef] 1] ne "/"} {
      error "$spef: hierarchy divider is not /"
    }
    read_spef -corner $corner $spef
  }
}

# --------------------------------------------------------------------------
# Analysis
# --------------------------------------------------------------------------

# The settings that sign-off applies after the mode's SDC
proc signoff_analysis {} {
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Worst setup and hold slack of each corner, in ps, one line a corner
proc write_slacks {file} {
  global corners
  set channel [open $file w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    puts $channel [format "%-3s setup %9.3f hold %9.3f" $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  close $channel
}
