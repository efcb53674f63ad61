# ==========================================================================
# handoff_check.tcl
# Slacks of a stand-alone hand-off SDC
# ==========================================================================

source flow/handoff_session.tcl

set constraints $::env(HANDOFF_SDC)

read_routed_layout $::env(HANDOFF_DEF)
read_corner_libraries
read_corner_parasitics $::env(HANDOFF_SPEF)

# No helper is loaded here, so a call left to it fails the read
if {[llength [info commands at_mean_arrival]]} {
  error "at_mean_arrival is defined before the hand-off SDC"
}
source $constraints

signoff_analysis
write_slacks $::env(HANDOFF_SLACK)
