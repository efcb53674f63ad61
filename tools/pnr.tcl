# ============================================================================
# pnr.tcl
# Commands of laypnr that the flow's stage scripts share
# ============================================================================

# laypnr's extract_parasitics hands its result to timing only with
# -for_timing (LPN-0014). Without it, timing saw pin loads alone.
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
