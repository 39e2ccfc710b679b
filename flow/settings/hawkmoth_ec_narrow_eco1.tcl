# ============================================================================
# hawkmoth_ec_narrow_eco1.tcl : layout settings, metal-only fix 1 on the narrow outline
# ============================================================================

# The fix changes no cell, so every setting of the outline stands
source [file join [file dirname [info script]] hawkmoth_ec_narrow.tcl]

set design_level hawkmoth_ec_narrow_eco1
