# ==========================================================================
# pin_registers.tcl
# Find the registers behind the core-side pins
# ==========================================================================

# Flops that meet a port through buffers and inverters. An input may also
# pass one logic gate, because a synchronous reset or a load enable puts an
# AND or a mux in front of the pin register.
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
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list [list [$bterm getNet] 0]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach item $front {
        lassign $item net gates
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {$input == [$iterm isOutputSignal]} {
            continue
          }
          if {[$master isSequential]} {
            lappend pairs [list $bterm $inst]
            continue
          }
          set small [expr {[llength [$master getMTerms]] <= 4}]
          if {$input} {
            set follow [$inst getFirstOutput]
            if {!$small && $gates == 0} {
              lappend next [list [$follow getNet] 1]
              continue
            }
          } else {
            set follow [$inst findITerm A]
          }
          if {$small && $follow ne "NULL" && [$follow getNet] ne "NULL"} {
            lappend next [list [$follow getNet] $gates]
          }
        }
      }
      set front $next
    }
  }
  return $pairs
}
