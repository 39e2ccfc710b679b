# ============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(LAYOUT_SETTINGS)

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# ----------------------------------------------------------------------------
# One corner per session
# ----------------------------------------------------------------------------

# With several corners loaded, a model takes the slow corner's clock-to-output
# and hides hold at the top, so each corner's view is written in a session of
# its own
set corner $::env(VIEW_CORNER)
set corner_names {
    slow  {slow_1p08V_125C  slow_1p08V_125C}
    typ   {typ_1p20V_25C    typ_1p20V_25C}
    fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_corner macro_corner

# SRAM views from the kit, as in the layout stages
read_liberty [string map [list slow_1p08V_125C $cell_corner] $slow_cell_lib]
foreach master $macro_masters {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$macro_corner.lib
}

read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------

# A driving cell would be counted into every arc of the model, so those lines
# are left out of a run-time copy
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
foreach line [split $text \n] {
    if {![string match {set_driving_cell *} [string trim $line]]} {
        lappend kept $line
    }
}
set view_sdc $build_dir/view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy

set MODE func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $layer_rc_file
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner $build_dir/${design_name}_$corner.lib

# The router's abstract obstructs the whole box; make shapes it to the L
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/${design_name}_box.lef
}
