# ==========================================================================
# scan_trace.tcl
# Trace clocks, enables and chains through the netlist
# ==========================================================================

# Walk back from the clock pin through buffers, inverters and clock gates
# to the clock port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} {
        set iterm $found
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Walk back from the enable pin through the buffers that repair adds
proc scan_enable_port_of {inst} {
  set iterm [$inst findITerm SE]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq "" || $iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# The next shift stage seen from a net: a scan input, the chain's scan
# output port, or either of them behind buffers and inverters that repair
# has put on the shift path.
proc next_stage {net number depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$number\]"} {
      return [list port $bterm]
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] > 1} {
    return [list fork [llength $inputs]]
  }
  if {[llength $inputs] == 1} {
    return [list flop [[lindex $inputs 0] getInst]]
  }
  if {$depth >= 4} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isSequential] || [llength [$master getMTerms]] > 4} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set found [next_stage [$output getNet] $number [expr {$depth + 1}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

# Follow one chain from its scan input port to its scan output port
proc trace_chain {number} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$number\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "scan_in\[$number\] is not connected"]
  }
  set chain {}
  set seen {}
  set net [$bterm getNet]
  while {1} {
    set found [next_stage $net $number 0]
    lassign $found kind object
    if {$kind eq "port"} {
      return $chain
    }
    if {$kind eq "fork"} {
      return [list error "forks to $object scan inputs after [llength $chain] flops"]
    }
    if {$kind ne "flop"} {
      return [list error "ends after [llength $chain] flops without reaching scan_out\[$number\]"]
    }
    if {[dict exists $seen [$object getName]]} {
      return [list error "loops at [$object getName]"]
    }
    dict set seen [$object getName] 1
    lappend chain $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list error "[$object getName] drives nothing"]
    }
  }
}
