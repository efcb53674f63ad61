# ==========================================================================
# pin_registers.tcl
# Find the registers behind the core-side pins
# ==========================================================================

# Flops that meet a port through at most a few buffers or inverters
proc pin_register_pairs {} {
  global pin_register_ports
  set block [ord::get_db_block]
  set pairs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $pin_register_ports {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set input [expr {[$bterm getIoType] eq "INPUT"}]
          if {$input == [$iterm isOutputSignal]} {
            continue
          }
          if {[$master isSequential]} {
            lappend pairs [list $bterm $inst]
          } elseif {[llength [$master getMTerms]] <= 4} {
            if {$input} {
              set follow [$inst getFirstOutput]
            } else {
              set follow [$inst findITerm A]
            }
            if {$follow ne "NULL" && [$follow getNet] ne "NULL"} {
              lappend next [$follow getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $pairs
}
