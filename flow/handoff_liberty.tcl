# ==========================================================================
# handoff_liberty.tcl
# Timing view of one level, mode and corner
# ==========================================================================

source flow/handoff_session.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNERS)
if {[llength $corner] != 1} {
  error "handoff liberty: one corner a session, not '$corner'"
}

read_db $::env(HANDOFF_DB)
read_corner_libraries
read_corner_parasitics $::env(HANDOFF_SPEF)

# A driving cell on the clock ports would be counted into every arc
set ::sdc_no_drivers 1
source $::env(HANDOFF_SDC)
signoff_analysis
report_parasitic_annotation

write_timing_model -library_name ${level}_${mode}_$corner $::env(HANDOFF_OUT)
report_worst_slack -max
report_worst_slack -min
