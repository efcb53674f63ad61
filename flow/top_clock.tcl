# ==========================================================================
# top_clock.tcl
# Core clock trunk, taps and register file clock pins
# ==========================================================================

# --------------------------------------------------------------------------
# Register file clock pins
# --------------------------------------------------------------------------

# The tree builder would put the register files on the partitions' macro
# tree and clock them far ahead of their own read registers. Their clock
# pins are taken off before the tree is built and hung on the nearest leaf
# of the same clock afterwards.
proc prepare_clock_trees {} {
  global ram_clock_pins
  set ram_clock_pins {}
  foreach inst [instances_matching fakeregfile* {.}] {
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend ram_clock_pins [list $inst $pin [$net getName]]
      $iterm disconnect
    }
  }
  puts "register file clocks: [llength $ram_clock_pins] pins taken off"
}

# Leaf nets below a clock net, each with its driver's place
proc clock_leaves {root} {
  set leaves {}
  set front [list $root]
  set visited [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          incr registers
        } elseif {[string match BUF* [$master getName]] || [string match CLKBUF* [$master getName]]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$registers > 0 && $net ne $root} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$iterm getInst]]
          }
        }
      }
    }
    set front $next
  }
  return $leaves
}

# Each register file clock pin gets a buffer of its own beside the
# nearest leaf buffer, on the same parent net. A pin loads 25 fF, twice a
# leaf's registers, so hung on a leaf it came 60 ps late and asked hold
# buffers on every input of the macro. A copy of a small leaf buffer gave
# up to 69 ps of slew at SS over the wire to the pin, so the buffer is
# ram_clock_cell. Placed at the pin, in the channel between two macros,
# it had 2.16% of VSS drop (run T26).
proc finish_clock_trees {} {
  global ram_clock_pins ram_clock_cell
  set block [ord::get_db_block]
  set cache [dict create]
  set count 0
  foreach item $ram_clock_pins {
    lassign $item inst pin root_name
    if {![dict exists $cache $root_name]} {
      set leaves {}
      foreach tap [core_clock_taps $root_name] {
        lappend leaves {*}[clock_leaves $tap]
      }
      dict set cache $root_name $leaves
    }
    set leaves [dict get $cache $root_name]
    set iterm [$inst findITerm $pin]
    if {![llength $leaves]} {
      $iterm connect [$block findNet $root_name]
      puts "register file clocks: [$inst getName]/$pin back on $root_name, no leaf found"
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net x y driver
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $driver]
      }
    }
    set driver [lindex $best 1]
    # Buffer and net take different names, because a netlist reader refuses
    # a cell named like a net
    set name ram_clock_[incr count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_cell] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set location [$driver getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "register file clocks: $count pins on buffers of their own"
}

# Nets that the leaf trees of a clock hang from: the trunk's taps where
# the trunk was built, else the clock's own net
proc core_clock_taps {root_name} {
  global trunk_taps
  set block [ord::get_db_block]
  if {$root_name eq [[[$block findBTerm core_clk] getNet] getName]
      && [info exists trunk_taps] && [llength $trunk_taps]} {
    return [lmap tap $trunk_taps {lindex $tap 0}]
  }
  return [list [$block findNet $root_name]]
}

# --------------------------------------------------------------------------
# Core clock trunk
# --------------------------------------------------------------------------

# One trunk buffer at a point, driving a new net
proc trunk_buffer {name x y input {cell ""}} {
  global trunk_buffer_cell trunk_insts trunk_nets
  if {$cell eq ""} {
    set cell $trunk_buffer_cell
  }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend trunk_insts $inst
  lappend trunk_nets $output
  return $output
}

# Buffers along a path of points, evenly spaced at most trunk_step apart,
# the last one at its end. The driver of the input sits at the first point.
proc trunk_path {name input points} {
  global trunk_step
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set left [expr {$length * $k / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set span [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$left <= $span + 1e-6} {
        set t [expr {$span > 0 ? $left / $span : 0}]
        set net [trunk_buffer ${name}_$k [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}] $net]
        break
      }
      set left [expr {$left - $span}]
    }
  }
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The trunk climbs the left corridor to a spine just below the bank row and
# runs along it to the middle of the partition columns. From there an
# H-tree of equal branches reaches each column, and each column node feeds
# one buffer beside each of its two partition clock pins. That buffer also
# drives a short chain to a tap, whose leaf tree clocks the top's own
# registers in that half of the column. Every branch to a partition pin is
# equally long except the last step, which is longer toward the top row.
proc build_core_trunk {} {
  global clock_pin port_pattern macro_halo trunk_insts trunk_nets trunk_taps
  global trunk_corner_y trunk_pin_offset trunk_tap_depth tap_delay_buffers
  global boundary_taps boundary_tap_buffers boundary_tap_cell split_gates gate_tap_least
  set block [ord::get_db_block]
  set trunk_insts {}
  set trunk_nets {}
  set trunk_taps {}
  set boundary_taps {}
  set boundary_tap_of [dict create]

  # Spine height, below the lowest macro of the center strip
  set spine_y 1e9
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match swc_port [$master getName]]} {
      set spine_y [expr {min($spine_y, [microns [[$inst getBBox] yMin]])}]
    }
  }
  set spine_y [expr {$spine_y - $macro_halo - 1.0}]

  # Partition clock pins by column
  set columns [dict create]
  foreach partition [instances_matching swc_port $port_pattern] {
    set iterm [$partition findITerm $clock_pin]
    lassign [pin_center $iterm] x y
    dict lappend columns [format %.3f $x] [list $partition $iterm $x $y]
  }
  set column_x [lsort -real [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "clock trunk: expected four partition columns, found [llength $column_x]"
  }
  set center_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2.0}]

  # Root at the corner pin, corridor and spine
  set root_net [[$block findBTerm $clock_pin] getNet]
  lassign [pin_center [lindex [[$block findBTerm $clock_pin] getBPins] 0]] pin_x pin_y
  set pin_x [expr {max($pin_x, 1.0)}]
  set net [trunk_buffer trunk_root $pin_x $trunk_corner_y $root_net]
  set net [trunk_path trunk_spine $net [list \
    [list $pin_x $trunk_corner_y] [list $pin_x $spine_y] [list $center_x $spine_y]]]

  # Two halves, then one column each
  foreach side {left right} pair [list [lrange $column_x 0 1] [lrange $column_x 2 3]] {
    set half_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    set half_net [trunk_path trunk_$side $net [list [list $center_x $spine_y] [list $half_x $spine_y]]]
    foreach x $pair {
      set column [lsearch $column_x $x]
      set column_net [trunk_path trunk_column$column $half_net \
        [list [list $half_x $spine_y] [list $x $spine_y]]]
      foreach item [dict get $columns $x] {
        lassign $item partition iterm pin_x pin_y
        regexp $port_pattern [$partition getName] -> number
        set toward [expr {$pin_y > $spine_y ? -1 : 1}]
        set driver_y [expr {$pin_y + $toward * $trunk_pin_offset}]
        set port_net [trunk_path trunk_port$number $column_net \
          [list [list $x $spine_y] [list $x $driver_y]]]
        $iterm connect $port_net

        # Tap for the top's registers in this half column
        set tap_y [expr {$pin_y + $toward * $trunk_tap_depth}]
        set tap_net [trunk_buffer trunk_tap${number}_0 $x $tap_y $port_net]
        for {set k 1} {$k <= [lindex $tap_delay_buffers $number]} {incr k} {
          set tap_net [trunk_buffer trunk_tap${number}_$k $x $tap_y $tap_net]
        }
        lappend trunk_taps [list $tap_net $x $tap_y $port_net $number]

        # Tap of this partition's boundary registers, beside its pin buffer
        set chain {}
        set bnd_net $port_net
        for {set k 0} {$k < $boundary_tap_buffers} {incr k} {
          set bnd_net [trunk_buffer trunk_bnd${number}_$k $x $driver_y $bnd_net $boundary_tap_cell]
          lappend chain [lindex $trunk_insts end]
        }
        set registers {}
        foreach pair [boundary_register_pairs $partition] {
          set inst [lindex $pair 1]
          dict set boundary_tap_of [$inst getName] $bnd_net
          lappend registers [$inst getName]
        }
        lappend boundary_taps [list $bnd_net $partition $port_net $chain [lsort -unique $registers]]
      }
    }
  }

  # Boundary registers to their partition's tap, the others to the nearest
  set moved 0
  set moved_boundary 0
  set gate_sinks [dict create]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_insts $inst] >= 0 || [$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $boundary_tap_of [$inst getName]]} {
      $iterm disconnect
      $iterm connect [dict get $boundary_tap_of [$inst getName]]
      incr moved_boundary
      continue
    }
    lassign [pin_center $iterm] x y
    set best ""
    foreach tap $trunk_taps {
      lassign $tap tap_net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tap_net $tap]
      }
    }
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set group [list [lindex $best 2] [dict exists $split_gates [$inst getName]]]
      dict lappend gate_sinks $group [list $x $y $iterm]
    } else {
      $iterm connect [lindex $best 1]
    }
    incr moved
  }

  # The tree builder delays a tap's registers to meet the time behind its
  # clock gates, so the gates near each tap hang on taps of their own at
  # their median, fed from that tap's partition pin buffer, those with
  # split loads apart from the rest. A handful of split gates joins the
  # other gates of its tap.
  dict for {group sinks} $gate_sinks {
    lassign $group tap split
    set other [list $tap [expr {!$split}]]
    if {[llength $sinks] < $gate_tap_least && [dict exists $gate_sinks $other]} {
      dict set gate_sinks $other [concat [dict get $gate_sinks $other] $sinks]
      dict unset gate_sinks $group
    }
  }
  set count 0
  set register_taps $trunk_taps
  dict for {group sinks} $gate_sinks {
    lassign [median_point $sinks] x y
    set best ""
    foreach tap $register_taps {
      lassign $tap tap_net tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $tap]
      }
    }
    lassign [lindex $best 1] tap_net tap_x tap_y port_net number
    set gate_net [trunk_buffer trunk_tap${number}g[incr count]_0 $x $y $port_net]
    foreach sink $sinks {
      [lindex $sink 2] connect $gate_net
    }
    lappend trunk_taps [list $gate_net $x $y $port_net $number]
    puts [format "clock trunk: %d clock gates on tap %s at %.1f %.1f" [llength $sinks] [$gate_net getName] $x $y]
  }

  # Tap nets belong to the tree builder, which must stay free to buffer them
  set tap_nets [concat [lmap tap $trunk_taps {lindex $tap 0}] [lmap tap $boundary_taps {lindex $tap 0}]]
  set held {}
  foreach net $trunk_nets {
    if {[lsearch -exact $tap_nets $net] < 0} {
      lappend held $net
    }
  }
  set trunk_nets $held

  global_connect
  detailed_placement
  foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [lmap inst $trunk_insts {$inst getName}]
  set_dont_touch [lmap net $trunk_nets {$net getName}]
  route_core_trunk
  puts "clock trunk: [llength $trunk_insts] buffers, [llength $trunk_taps] taps, $moved sinks moved to taps"
  puts "clock trunk: $moved_boundary boundary registers on [llength $boundary_taps] taps of their own"
}

# The rule stays in the database, the layer range is given again in every
# session that routes.
proc route_core_trunk {} {
  global trunk_layers trunk_rule trunk_width trunk_spacing
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $trunk_rule] eq "NULL"} {
    create_ndr -name $trunk_rule -width "$trunk_layers $trunk_width" -spacing "$trunk_layers $trunk_spacing"
  }
  set names {}
  foreach net [$block getNets] {
    if {[string match trunk_* [$net getName]] && ![string match trunk_tap* [$net getName]]} {
      assign_ndr -ndr $trunk_rule -net [$net getName]
      lappend names [$net getName]
    }
  }
  set_net_routing -layers [string map {: -} $trunk_layers] [get_nets $names]
  puts "clock trunk: [llength $names] nets on $trunk_layers"
}

# A gate that drives its registers directly stands at their median. The
# placer spreads some slices of a skid row along the strip (writer 7's
# slice 0 over 170 um), which gave their clock pins up to 440 ps of slew,
# so a slice whose registers span more than gate_split_span (half
# perimeter) is halved along its longer side until each part fits, and
# each part gets a buffer at its own median.
proc place_direct_gate {inst net} {
  global gate_split_cell
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [pin_center $iterm] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [split_sinks $sinks]
  set points {}
  if {[llength $groups] > 1} {
    foreach group $groups {
      set point [median_point $group]
      set pins [lmap sink $group {
        set iterm [lindex $sink 2]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      insert_buffer -buffer_cell $gate_split_cell -load_pins $pins -location $point \
        -buffer_name [$inst getName]_split -net_name [$net getName]_split
      lappend points $point
    }
  } else {
    set points $sinks
  }
  lassign [median_point $points] x y
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return [expr {[llength $groups] > 1}]
}

proc split_sinks {sinks} {
  global gate_split_span
  set xs [lsort -real [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $gate_split_span || [llength $sinks] < 4} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc median_point {points} {
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set middle [expr {[llength $points] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Leaf trees grow from the taps only, so the trunk stays as placed. The
# APB clock gets an ordinary tree.
proc build_clock_trees {} {
  global trunk_taps boundary_taps cts_buffers cts_root_buffer cts_max_skew
  global gate_direct_fanout gate_direct_cell split_gates
  # A net behind a clock gate gets a tree only if it is listed. Each skid
  # row had one gate for its 74 registers, which needed a tree of its own
  # and came 100 to 150 ps late even when built first (runs T20 and T21).
  # The rows now have a gate per slice of about 19 registers. A gate that
  # drives so few gets a strong cell and no tree, and is placed before the
  # trunk so that the gate taps can stand at the gates. Larger gated nets
  # get trees, built before the taps' trees.
  set gated {}
  set direct 0
  set split_gates [dict create]
  foreach inst [instances_matching ICG* {.}] {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] - 1 <= $gate_direct_fanout} {
      $inst swapMaster [[ord::get_db] findMaster $gate_direct_cell]
      if {[place_direct_gate $inst $net]} {
        dict set split_gates [$inst getName] 1
      }
      incr direct
    } else {
      lappend gated [$net getName]
    }
  }
  puts "clock trees: $direct clock gates drive their registers directly, [dict size $split_gates] of them through buffers, [llength $gated] nets behind clock gates get trees"

  build_core_trunk
  set leaves {}
  foreach tap [concat $trunk_taps $boundary_taps] {
    lappend leaves [[lindex $tap 0] getName]
  }
  lappend leaves [[[[ord::get_db_block] findBTerm apb_pclk] getNet] getName]

  if {[llength $gated]} {
    clock_tree_synthesis -clk_nets $gated -buf_list $cts_buffers -root_buf $cts_root_buffer \
      -max_skew $cts_max_skew
  }
  clock_tree_synthesis -clk_nets $leaves -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew
}

# --------------------------------------------------------------------------
# Repair after the trees
# --------------------------------------------------------------------------

# The kit's hold cells give a hold repair's delay in one cell where
# buffers took two. With partition views that lacked wires, the paths from
# the partitions into the boundary band took 4,306 hold cells (run T11);
# with the views corrected and the boundary taps balanced, none (run T14).
# The boundary registers' taps are balanced here, before any repair.
proc prepare_level_repair {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  estimate_parasitics -placement
  balance_trunk_taps
  balance_boundary_taps
}

# --------------------------------------------------------------------------
# Trunk taps
# --------------------------------------------------------------------------

# Mean clock arrival of the registers behind a tap, through its tree, its
# clock gates and their split buffers
proc tap_arrival {net} {
  set sum 0.0
  set count 0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$iterm isClocked]} {
          set sum [expr {$sum + [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]]}]
          incr count
        }
      }
    }
    set front $next
  }
  if {$count == 0} {
    error "trunk taps: no register behind [$net getName]"
  }
  return [expr {$sum / $count}]
}

# The taps' trees differ in depth, and the gate taps carry the gates' own
# delay, so their registers came 433 to 522 ps after the corner pin at SS
# in the routed layout. Each tap but the latest gets whole delay buffers
# at its root until its mean arrival lies within half a buffer of the
# latest tap's, judged at the slow corner on the placement estimate.
proc balance_trunk_taps {} {
  global trunk_taps trunk_buffer_cell trunk_insts tap_delay_step
  set block [ord::get_db_block]
  set means {}
  foreach tap $trunk_taps {
    lappend means [tap_arrival [lindex $tap 0]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  foreach tap $trunk_taps mean $means {
    lassign $tap tap_net tap_x tap_y port_net number
    set count [expr {round(($latest - $mean) / $tap_delay_step)}]
    if {$count == 0} {
      puts [format "trunk taps: %s %.1f ps, latest" [$tap_net getName] $mean]
      continue
    }

    # The chain's first buffer is fed through the new ones
    set first [$tap_net getFirstDriverInst]
    while {[[$first findITerm A] getNet] ne $port_net} {
      set first [[[$first findITerm A] getNet] getFirstDriverInst]
    }
    set input $port_net
    set location [$first getLocation]
    set added {}
    $port_net setDoNotTouch 0
    $first setDoNotTouch 0
    for {set k 0} {$k < $count} {incr k} {
      set name [$tap_net getName]_delay$k
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer_cell] ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $net
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend trunk_insts $inst
      lappend added $inst
      set input $net
    }
    [$first findITerm A] disconnect
    [$first findITerm A] connect $input
    set_chain_touch [concat $added [list $first]] 1
    $port_net setDoNotTouch 1
    estimate_parasitics -placement
    puts [format "trunk taps: %s %.1f ps, %d delay buffers, now %.1f ps" \
      [$tap_net getName] $mean $count [tap_arrival $tap_net]]
  }
}

# --------------------------------------------------------------------------
# Boundary taps
# --------------------------------------------------------------------------

proc pin_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "boundary taps: no clock arrival at $name"
  }
  return $value
}

# Mean arrival of a boundary tap's registers behind the partition's clock
# pin, less the partition's own latency to its pin registers
proc boundary_offset {tap} {
  global clock_pin port_register_latency
  lassign $tap tap_net partition port_net chain registers
  set sum 0.0
  set count 0
  foreach name $registers {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set sum [expr {$sum + [pin_arrival $name/[[$iterm getMTerm] getName]]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "boundary taps: no register on [$tap_net getName]"
  }
  set pin [pin_arrival [$partition getName]/$clock_pin]
  return [expr {$sum / $count - $pin - $port_register_latency}]
}

proc set_chain_touch {chain value} {
  foreach inst $chain {
    $inst setDoNotTouch $value
    [[$inst findITerm Y] getNet] setDoNotTouch $value
  }
}

# Each tap's buffer chain is shortened or lengthened by whole buffers
# until its registers arrive with the partition's pin registers, judged at
# the slow corner on the placement estimate. One buffer is worth about
# 15 ps, so the mean lands within half of that.
proc balance_boundary_taps {} {
  global boundary_taps trunk_buffer_cell
  set block [ord::get_db_block]
  set balanced {}
  foreach tap $boundary_taps {
    lassign $tap tap_net partition port_net chain registers
    set offset [boundary_offset $tap]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set span [expr {[pin_arrival [$last getName]/Y] - [pin_arrival [$first getName]/A]}]
    set step [expr {$span / [llength $chain]}]
    set change [expr {round($offset / $step)}]
    set_chain_touch $chain 0
    $port_net setDoNotTouch 0
    if {$change > 0} {
      # Late: the first buffers go, and the next one takes the pin's net
      set change [expr {min($change, [llength $chain] - 1)}]
      set keep [lindex $chain $change]
      foreach inst [lrange $chain 0 [expr {$change - 1}]] {
        set net [[$inst findITerm Y] getNet]
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      [$keep findITerm A] disconnect
      [$keep findITerm A] connect $port_net
      set chain [lrange $chain $change end]
    } elseif {$change < 0} {
      # Early: new buffers between the pin's net and the chain
      set location [$first getLocation]
      set input $port_net
      set added {}
      for {set k 0} {$k < -$change} {incr k} {
        set name [$tap_net getName]_early$k
        set inst [odb::dbInst_create $block [$first getMaster] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $net
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend added $inst
        set input $net
      }
      [$first findITerm A] disconnect
      [$first findITerm A] connect $input
      set chain [concat $added $chain]
    }
    set_chain_touch $chain 1
    $port_net setDoNotTouch 1
    lappend balanced [list $tap_net $partition $port_net $chain $registers]
    puts [format "boundary taps: %s %+.1f ps with %d buffers of %.1f ps, %+d" \
      [$partition getName] $offset [llength $chain] $step $change]
  }
  set boundary_taps $balanced
  global_connect
  estimate_parasitics -placement
  foreach tap $boundary_taps {
    puts [format "boundary taps: %s now %+.1f ps" [[lindex $tap 1] getName] [boundary_offset $tap]]
  }
  trim_boundary_taps
}

# Whole buffers leave each tap's mean up to half a buffer off. The first
# two buffers of each chain then take, one after the other, the size among
# the tap cell's family that brings the mean nearest the partition's.
# Each is left movable, so that detailed placement makes room for a wider
# one beside the fixed trunk buffers.
proc trim_boundary_taps {} {
  global boundary_taps boundary_tap_sizes
  set db [ord::get_db]
  foreach tap $boundary_taps {
    lassign $tap tap_net partition port_net chain registers
    set sizes {}
    foreach inst [lrange $chain 0 1] {
      set best [[$inst getMaster] getName]
      set best_offset [boundary_offset $tap]
      $inst setDoNotTouch 0
      foreach name $boundary_tap_sizes {
        $inst swapMaster [$db findMaster $name]
        set offset [boundary_offset $tap]
        if {abs($offset) < abs($best_offset)} {
          set best $name
          set best_offset $offset
        }
      }
      $inst swapMaster [$db findMaster $best]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend sizes $best
    }
    puts [format "boundary taps: %s trimmed with %s, now %+.1f ps" [$partition getName] $sizes $best_offset]
  }
}
