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

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The gated netlist left one vertical edge one track over near (1325, 1188) um
# with Metal2 at 0.60; at 0.55 its first global route has no overflow
set route_adjustments {
    Metal2  0.55
    Metal3  0.50
    Metal4  0.10
    Metal5  0.15
}
