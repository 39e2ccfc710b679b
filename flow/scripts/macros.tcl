# ============================================================================
# macros.tcl : SRAM placement by data flow, and keep-outs
# ============================================================================

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# East column of the south-east leg: pins north, each into an equal channel
set stack {}
set column_height 0.0
foreach {group bank} $east_column {
    set inst [plan_instance $group $bank]
    lappend stack $inst
    set column_height [expr {$column_height + [lindex [macro_size $inst] 1]}]
}
set column_channel [expr {($notch_y - $macro_edge_margin - $column_height) / [llength $stack]}]
set y $macro_edge_margin
foreach inst $stack {
    lassign [macro_size $inst] width height
    set column_x [expr {$box_width - 2 * $macro_edge_margin - $width}]
    place_on_grid $inst $column_x $y MX
    set y [expr {$y + $height + $column_channel}]
}
puts [format "macros: east column channels %.1f um" $column_channel]

# South row: pins north; lag profile banks from the west, the capture bank
# against the east column so that all capture banks stand by the correlator
set x $macro_west_start
foreach {group bank} $south_row {
    set inst [plan_instance $group $bank]
    lassign [macro_size $inst] width height
    if {$group eq "capture"} {
        set x [expr {$column_x - $macro_row_gap - $width}]
    }
    place_on_grid $inst $x $macro_edge_margin MX
    set x [expr {$x + $width + $macro_row_gap}]
}

# North row of the west leg: pins south, with the north pin zone in it
set x $macro_west_start
set north_row_y {}
foreach {group bank} $north_row {
    if {$group eq "zone"} {
        set x [expr {$x - $macro_row_gap + $north_pin_zone}]
        continue
    }
    set inst [plan_instance $group $bank]
    lassign [macro_size $inst] width height
    set y [expr {$box_height - $macro_edge_margin - $height}]
    place_on_grid $inst $x $y R0
    lappend north_row_y $y
    set x [expr {$x + $width + $macro_row_gap}]
}

# Symbol delay line beside the notch's inner corner: pins south
lassign $corner_macro group bank
set inst [plan_instance $group $bank]
lassign [macro_size $inst] width height
place_on_grid $inst [expr {$notch_x - $delay_line_notch_gap - $width}] [expr {$notch_y + $delay_line_rise}] R0

# Tap master under the north row's west end: pins south
lassign $north_macro group bank
set inst [plan_instance $group $bank]
lassign [macro_size $inst] width height
set y [expr {[tcl::mathfunc::min {*}$north_row_y] - $tap_master_channel - $height}]
place_on_grid $inst $macro_west_start $y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A halo round each macro, thinner on the pin side; gaps narrower than half a
# pin channel, to a neighbour or to the die edge, are closed so that no cell
# is left in a sliver with no way out
proc add_blockage {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [um $x0] [um $y0] [um $x1] [um $y1]
}

set sliver [expr {$macro_pin_channel / 2}]
foreach inst [placed_macros] {
    lassign [macro_box $inst] x0 y0 x1 y1
    set south $macro_halo
    set north $macro_halo
    if {[pin_side $inst] eq "north"} { set north $macro_pin_halo } else { set south $macro_pin_halo }
    set west_edge  0.0
    set east_edge  [expr {$y0 < $notch_y ? $box_width : $notch_x}]
    set north_edge [expr {$x1 <= $notch_x ? $box_height : $notch_y}]
    set hx0 [expr {$x0 - $west_edge < $sliver ? $west_edge : $x0 - $macro_halo}]
    set hx1 [expr {$east_edge - $x1 < $sliver ? $east_edge : $x1 + $macro_halo}]
    set hy0 [expr {$y0 < $sliver && [pin_side $inst] ne "south" ? 0.0 : $y0 - $south}]
    set hy1 [expr {$north_edge - $y1 < $sliver && [pin_side $inst] ne "north" ? $north_edge : $y1 + $north}]
    add_blockage $hx0 $hy0 $hx1 $hy1
}

# A soft keep-out in front of each pin edge leaves the pins' wires room to
# fan out: global placement keeps cells out of it, legalization may not
foreach inst [placed_macros] {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {[pin_side $inst] eq "north"} {
        set soft [list $x0 [expr {$y1 + $macro_pin_halo}] $x1 [expr {$y1 + $macro_pin_halo + $macro_pin_soft}]]
    } else {
        set soft [list $x0 [expr {$y0 - $macro_pin_halo - $macro_pin_soft}] $x1 [expr {$y0 - $macro_pin_halo}]]
    }
    [add_blockage {*}$soft] setSoft
}

# A level may also close the ends of each narrow gap out to the halos,
# where two rows of it could take a repair buffer but never a spare group
set gap_reach [expr {[info exists close_gap_ends] && $close_gap_ends ? $macro_halo : 0.0}]

set macros [placed_macros]
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        lassign [macro_box $a] ax0 ay0 ax1 ay1
        lassign [macro_box $b] bx0 by0 bx1 by1
        set y_low  [expr {max($ay0, $by0)}]
        set y_high [expr {min($ay1, $by1)}]
        set x_low  [expr {max($ax0, $bx0)}]
        set x_high [expr {min($ax1, $bx1)}]
        if {$y_high > $y_low} {
            set gap_west [expr {min($ax1, $bx1)}]
            set gap_east [expr {max($ax0, $bx0)}]
            if {$gap_east > $gap_west && $gap_east - $gap_west < $sliver} {
                add_blockage $gap_west [expr {max($y_low - $gap_reach, 0.0)}] \
                    $gap_east [expr {min($y_high + $gap_reach, $box_height)}]
            }
        }
        if {$x_high > $x_low} {
            set gap_south [expr {min($ay1, $by1)}]
            set gap_north [expr {max($ay0, $by0)}]
            if {$gap_north > $gap_south && $gap_north - $gap_south < $sliver} {
                add_blockage [expr {max($x_low - $gap_reach, 0.0)}] $gap_south \
                    [expr {min($x_high + $gap_reach, $box_width)}] $gap_north
            }
        }
    }
}

# Wires between the area above the symbol delay line and the south leg all
# pass its south-west corner, since the notch closes the way east of it.
# Cells are kept off that corner, where Metal2 overflowed at global route.
lassign [macro_box [plan_instance {*}$corner_macro]] x0 y0
add_blockage [expr {$x0 - $macro_halo - $delay_line_corner}] [expr {$y0 - $macro_pin_halo - $macro_pin_soft}] \
             [expr {$x0 - $macro_halo}] [expr {$y0 + $delay_line_corner}]

# A level may also keep cells off the north-west corner, where the wires
# between the tap master and the logic south of the north row turn round
# the macro
if {[info exists delay_line_north_corner] && $delay_line_north_corner > 0} {
    lassign [macro_box [plan_instance {*}$corner_macro]] x0 y0 x1 y1
    add_blockage [expr {$x0 - $macro_halo - $delay_line_north_corner}] [expr {$y1 - $delay_line_north_corner}] \
                 [expr {$x0 + $delay_line_north_corner}] [expr {$y1 + $macro_halo + $delay_line_north_corner}]
}

# The channel from the symbol delay line to the notch wall carries the wires
# between the west leg's north part and the south leg past the macro's east
# side, so no cells stand in it
lassign [macro_box [plan_instance {*}$corner_macro]] x0 y0 x1 y1
add_blockage $x1 [expr {$y0 - $macro_pin_halo}] $notch_x [expr {$y1 + $macro_halo}]

# No rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
