# ============================================================================
# hawkmoth_ec_narrow_lp.tcl : layout settings, low-power netlist, second outline
# ============================================================================

source [file join [file dirname [info script]] hawkmoth_ec_narrow.tcl]

set design_level hawkmoth_ec_narrow_lp

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.55 the lane taps at the tap master's pins left three edges of the
# first global route one track over, with each of five layer adjustments
# tried; at 0.50 the cells spread and the route has no overflow
set place_density 0.50

