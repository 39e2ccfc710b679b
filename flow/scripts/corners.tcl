# ============================================================================
# corners.tcl : back-end stage start, slow and fast corners
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(LAYOUT_SETTINGS)

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries at the slow and fast corners
# ----------------------------------------------------------------------------

# SRAM views come from the kit: the flow platform's copy of the tap master's
# Liberty gives its read data a capacitance limit of 6.4e-14 pF, which no
# load meets, so repair gives up on those nets
set corner_libraries {
    slow  slow_1p08V_125C  slow_1p08V_125C
    fast  fast_1p32V_m40C  fast_1p32V_m55C
}
define_corners slow fast
foreach {corner cell_corner macro_corner} $corner_libraries {
    read_liberty -corner $corner [string map [list slow_1p08V_125C $cell_corner] $slow_cell_lib]
    foreach master $macro_masters {
        read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${master}_$macro_corner.lib
    }
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc stop_flow {message} {
    puts "FLOW FAIL: $message"
    exit 1
}
