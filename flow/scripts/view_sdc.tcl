# ============================================================================
# view_sdc.tcl : constraints of one mode, as read, for the hand-off
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(LAYOUT_SETTINGS)

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# One mode
# ----------------------------------------------------------------------------

set MODE $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/${design_name}_$MODE.sdc
