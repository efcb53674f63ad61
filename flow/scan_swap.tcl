# ==========================================================================
# scan_swap.tcl
# Swap plain flops for their scan twins
# ==========================================================================

source flow/load.tcl

read_stage 2_1_floorplan
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's scan flops give QN only, so a flop with Q gets an inverter
# behind its twin and the chains run inverted from stage to stage.
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

proc twin_master {name} {
  global scan_map db
  foreach {plain scan mode} $scan_map {
    if {[regexp "^${plain}_ASAP7_75t_(.*)\$" $name -> vt]} {
      return [list [$db findMaster ${scan}_ASAP7_75t_$vt] $mode]
    }
  }
  return {}
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set twin [twin_master [$master getName]]
  if {$twin eq ""} {
    if {![string match ICG* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  lassign $twin scan_master mode

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  foreach {pin net} $connections {
    if {$pin eq "Q"} {
      set inner [odb::dbNet_create $block "${name}_qn"]
      set inverter [odb::dbInst_create $block $inverter_master "${name}_qinv"]
      [$scan_inst findITerm QN] connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "scan swap: $swapped flops, $inverted with an inverter for Q"
if {[llength $kept]} {
  puts "scan swap: [llength $kept] flops have no twin, first [lindex $kept 0]"
}
report_design_area
write_stage 2_2_scan
