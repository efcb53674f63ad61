# ==========================================================================
# scan_stitch.tcl
# Stitch scan chains by location within each domain
# ==========================================================================

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------------

source flow/scan_trace.tcl

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set domain_flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq "" || ![dict exists $scan_chains $port]} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domain_flops $port $inst
}
if {[llength $unclocked]} {
  error "scan stitch: [llength $unclocked] flops on no chained clock, first [lindex $unclocked 0]"
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of flops are walked in bands, alternating direction, so each link
# stays short.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend keyed [list [expr {$y / $band}] $x $inst]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set forward 1
  foreach row $bands {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend ordered [lindex $item 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# A chain may not end on the first stage of a synchronizer, because the
# scan output would then be timed from an unsynchronized capture.
proc move_sync_from_end {chain} {
  global sync_first_stage
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set keeper [lindex $chain $index]
  set chain [lreplace $chain $index $index]
  lappend chain $keeper
  return $chain
}

set band [dbu 2.16]
set chains [dict create]
dict for {port numbers} $scan_chains {
  if {![dict exists $domain_flops $port]} {
    error "scan stitch: no flops on $port"
  }
  set flops [dict get $domain_flops $port]
  set flops [lsort -integer -command {apply {{a b} {
    expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
  }}} $flops]
  set count [llength $numbers]
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set column [lrange $flops $first $last]
    set chain [serpentine $column $band]
    dict set chains [lindex $numbers $index] [move_sync_from_end $chain]
  }
}

# --------------------------------------------------------------------------
# Connect
# --------------------------------------------------------------------------

set enable_net [port_net $scan_enable_port]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock length last]

dict for {number chain} $chains {
  set input_net [port_net "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $input_net
    set input_net [output_net $inst QN]
  }

  # The scan output is tied low in the netlist. Its port buffer, if any, is
  # kept and fed from the chain instead of the tie.
  set out_bterm [$block findBTerm "scan_out\[$number\]"]
  set out_net [$out_bterm getNet]
  set rewired 0
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_input [$driver findITerm A]
      if {[llength [[$driver getMaster] getMTerms]] <= 5 && $driver_input ne "NULL"} {
        set tie_net [$driver_input getNet]
        $driver_input disconnect
        $driver_input connect $input_net
        set rewired 1
      } else {
        $iterm disconnect
      }
    }
  }
  if {!$rewired} {
    $out_bterm disconnect
    $out_bterm connect $input_net
  }

  set clock [lindex [dict keys [dict filter $scan_chains script {port numbers} {
    expr {$number in $numbers}
  }]] 0]
  puts $report [format "%-6s %-10s %7d  %s" $number $clock [llength $chain] [[lindex $chain end] getName]]
}
close $report

# Ties left with no load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] == 1
      && [llength [[$out getNet] getBTerms]] == 0} {
    odb::dbInst_destroy $inst
  }
}
puts "scan stitch: [dict size $chains] chains"
