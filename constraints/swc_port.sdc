# ============================================================================
# swc_port.sdc
# Port partition constraints for the layout flow
# ============================================================================

# Functional constraints with scan_en and test_mode left free
set ::sdc_flow 1
source [file join [file dirname [info script]] swc_port.func.sdc]
unset ::sdc_flow
