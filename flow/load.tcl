# ==========================================================================
# load.tcl
# Platform, libraries and stage checkpoints
# ==========================================================================

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7

source flow/$design.cfg.tcl

if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set lib_dir $platform/lib/NLDM
set vt_tags {R L SL}

set cell_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner} {
  global lib_dir vt_tags macro_views
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $vt_tags {
    set flavor [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner_tag}_nldm_2\[12\]*.lib*]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner_tag}_nldm_2\[12\]*.lib]
  }
  dict for {master views} $macro_views {
    lappend files [dict get $views $corner]
  }
  return $files
}

proc read_libraries {{corners {slow fast}}} {
  global cell_lefs macro_views
  foreach lef $cell_lefs {
    read_lef $lef
  }
  dict for {master views} $macro_views {
    read_lef [dict get $views lef]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc read_constraints {} {
  global platform sdc_file dont_use_cells
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# --------------------------------------------------------------------------
# Queries shared by the stages
# --------------------------------------------------------------------------

proc instances_matching {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# A signal port meets one buffer of its own. Repair removes buffers that it
# finds of no use, and once left an APB address input driving logic, so a
# buffer is put back wherever a port has lost its own.
proc restore_port_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set restored {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] == 1 && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net
    lappend restored [$bterm getName]
  }
  puts "port buffers restored: [llength $restored] $restored"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Standard cells and macros over the core
proc cell_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}
