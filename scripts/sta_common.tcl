# ============================================================================
# sta_common.tcl
# Settings, loading and verdicts for the timing checks
# ============================================================================

# ----------------------------------------------------------------------------
# Settings and verdicts
# ----------------------------------------------------------------------------

# Settings come from CHECK_* variables of the environment, because sta takes
# no script arguments.
proc setting {name {default ""}} {
  set key CHECK_[string toupper $name]
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {$default eq ""} {
    cannot_run "$key is not set"
  }
  return $default
}

proc cannot_run {message} {
  puts "$::check_name: FAIL (cannot run) $message"
  exit 2
}

proc verdict {passed figure} {
  if {$passed} {
    puts "$::check_name: PASS $figure"
    exit 0
  }
  puts "$::check_name: FAIL $figure"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    cannot_run "missing or empty file $path"
  }
  return $path
}

proc ps {value} {
  format %.1f $value
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

proc read_corner_libraries {corner} {
  set lib_dir [setting lib_dir [file join [setting flow_home $::env(FLOW_HOME)] platforms asap7 lib NLDM]]
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} {
        cannot_run "no $group $vt library for corner $corner in $lib_dir"
      }
      read_liberty [lindex $found 0]
    }
  }

  # The register files ship a typical view only, used at every corner
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# CHECK_TOP_DIR is a level's sign-off output folder (layout/final.v and
# parasitics/CORNER.spef). CHECK_BLOCKS lists MODULE=FOLDER for each hardened
# block, whose SPEF is read once per instance of MODULE.
proc block_list {} {
  set blocks {}
  foreach entry [split [setting blocks none] " "] {
    if {$entry eq "" || $entry eq "none"} {
      continue
    }
    set parts [split $entry =]
    if {[llength $parts] != 2} {
      cannot_run "CHECK_BLOCKS entry '$entry' is not MODULE=FOLDER"
    }
    lappend blocks $parts
  }
  return $blocks
}

proc read_spef_file {path args} {
  need_file $path
  set divider /
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set status [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$status} {
    cannot_run "read_spef $path: $message"
  }
}

proc load_levels {corner} {
  set top     [setting top]
  set top_dir [setting top_dir]
  set blocks  [block_list]

  read_corner_libraries $corner

  foreach block $blocks {
    lassign $block module folder
    read_verilog [need_file $folder/layout/final.v]
  }
  read_verilog [need_file $top_dir/layout/final.v]
  if {![link_design $top]} {
    cannot_run "link_design $top failed"
  }

  # A module that no netlist defines links as an empty box, whose paths
  # would silently drop out of every figure.
  set boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
      lappend boxes [get_property $cell ref_name]
    }
  }
  if {[llength $boxes]} {
    cannot_run "[llength $boxes] instances have no netlist or library cell: [lsort -unique $boxes]"
  }

  read_spef_file $top_dir/parasitics/$corner.spef
  set ::block_instances {}
  foreach block $blocks {
    lassign $block module folder
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $module"]
    if {![llength $instances]} {
      cannot_run "no instance of $module in $top"
    }
    foreach instance $instances {
      set name [get_full_name $instance]
      read_spef_file $folder/parasitics/$corner.spef -path $name
      lappend ::block_instances $name
    }
  }
  puts "loaded $top at $corner with [llength $::block_instances] block instances"
}

# Every driver with a load must carry extracted parasitics. A driver with
# no load, such as an unused QN, has no net to extract and is let through.
proc require_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    cannot_run "unparsed annotation report: [string range [string trim $text] 0 200]"
  }
  set missing 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      # A port's net carries the port's name
      set net [get_nets -quiet $name]
    } else {
      cannot_run "unparsed annotation report line: $name"
    }
    # A driver pin on no net reads back as NULL and has no load
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
      if {$missing <= 5} {
        puts "  no parasitics: $name"
      }
    }
  }
  if {$missing > 0} {
    cannot_run "$missing loaded drivers have no parasitics"
  }
}

proc read_mode_sdc {path} {
  need_file $path
  set ::clock_tree_built 1
  if {[catch {read_sdc $path} message]} {
    cannot_run "read_sdc $path: $message"
  }
  set_propagated_clock [all_clocks]
}

# Latest rising arrival of a clock at a pin, in ps
proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    cannot_run "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return [lsort -unique $names]
}
