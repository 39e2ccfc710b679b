# ============================================================================
# hawkmoth_ec_eco1.tcl : layout settings, metal-only fix 1 on the base outline
# ============================================================================

# The fix changes no cell, so every setting of the outline stands
source [file join [file dirname [info script]] hawkmoth_ec.tcl]

set design_level hawkmoth_ec_eco1
