# ============================================================================
# check_modes.tcl : constraints of the test modes on the placed design
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACED_DB)
read_constraints $::env(SDC_FILE) $::env(CHECK_MODE)
check_endpoints $::env(CHECK_MODE)
