# ============================================================================
# hawkmoth_ec_narrow_lp.tcl : layout settings, low-power netlist, second outline
# ============================================================================

source [file join [file dirname [info script]] hawkmoth_ec_narrow.tcl]

set design_level hawkmoth_ec_narrow_lp

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A repair buffer of this level stood in the 20 um gap between two
# north-row macros, above their bodies, 366 um from any spare group
set close_gap_ends 1

# The first global route left edges one track over at the symbol delay
# line's north-west corner, with the cells packed up to its halo. With a
# band of 30 um the mended netlist left one Metal3 edge over at the band's
# east end, 26 to 33 um east of the macro's west edge
set delay_line_north_corner 40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# At 0.55 the lane taps at the tap master's pins left three edges of the
# first global route one track over, with each of five layer adjustments
# tried; at 0.50 the cells spread and the route has no overflow
set place_density 0.50

