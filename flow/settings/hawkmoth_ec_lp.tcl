# ============================================================================
# hawkmoth_ec_lp.tcl : layout settings, low-power netlist in the base outline
# ============================================================================

source [file join [file dirname [info script]] hawkmoth_ec.tcl]

set design_level hawkmoth_ec_lp

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The gap ends between macros take no cell, as in the second outline of
# this netlist, where a repair buffer stood there out of every spare
# group's reach
set close_gap_ends 1
