# ============================================================================
# congestion_picture.tcl : routing congestion map of a placed DEF
# ============================================================================

source [file join [file dirname [info script]] .. settings hawkmoth_ec.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The map needs a global route in this session, with the layers and
# adjustments that the route stage wrote beside its DEF
source $::env(ROUTE_SETTINGS)
global_route -allow_congestion

# IMAGE_WIDTH pixels across the die, 1,400 unless given
set width 1400
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
set die [[ord::get_db_block] getDieArea]
set resolution [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / $width}]
gui::set_heatmap Routing rebuild
save_image -resolution $resolution \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list {Heat Maps/Routing Congestion} true] \
    $::env(IMAGE_FILE)
