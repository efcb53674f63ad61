# ============================================================================
# swc_top.sdc
# Top level constraints for the layout flow
# ============================================================================

# Functional constraints with scan_en and test_mode left free
set ::sdc_flow 1
source [file join [file dirname [info script]] swc_top.func.sdc]
unset ::sdc_flow
