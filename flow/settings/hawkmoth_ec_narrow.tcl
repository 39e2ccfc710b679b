# ============================================================================
# hawkmoth_ec_narrow.tcl : second outline, the base less its west strip
# ============================================================================

source [file join [file dirname [info script]] hawkmoth_ec.tcl]

set design_level hawkmoth_ec_narrow

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The base's scan netlist, read as stitched: neither swapped nor restitched
set netlist_has_chains 1

# Repair may size, buffer and swap like pins, but must not rebuild cones of
# logic, so that the netlist stays the base's
lappend repair_timing_options -skip_pin_swap

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The strip is cut on the site grid, so that rows, tracks, macros and pins
# east of it keep their chip positions exactly. Every x below is in the
# block's own frame, whose origin lies the cut east of the base's.
set west_cut          [expr {round($west_strip_width / $site_width) * $site_width}]
set box_width         [expr {$box_width - $west_cut}]
set notch_x           [expr {$notch_x - $west_cut}]
set macro_west_start  [expr {$macro_west_start - $west_cut}]

set utilization_target 55.5

# Wires between the tap master and the logic south of the north row turn
# round the symbol delay line's north-west corner. With cells packed up to
# its halo, the first global route of the capture mend's netlist left one
# edge one track over there
set delay_line_north_corner 40.0

# Repair placed a buffer in the 20 um gap between two north-row macros,
# above their bodies and 366 um from any spare group, so the ends of each
# narrow gap are closed out to the halos
set close_gap_ends 1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# TopMetal1 straps and tracks stay where the base has them in the chip
proc chip_offset {offset pitch} {
    set moved [expr {fmod($offset - $::west_cut, $pitch)}]
    if {$moved < 0} { set moved [expr {$moved + $pitch}] }
    expr {round($moved * 1000) / 1000.0}
}
set top_strap_offset  [chip_offset $top_strap_offset $top_strap_pitch]
set chip_tracks {}
foreach {layer x_offset y_offset pitch} $top_tracks {
    lappend chip_tracks $layer [chip_offset $x_offset $pitch] $y_offset $pitch
}
set top_tracks $chip_tracks

# ----------------------------------------------------------------------------
# Decoupling
# ----------------------------------------------------------------------------

# Every free row is filled and still holds less than the decap target, so
# gaps between cells are closed to whole decap widths after repair
set decap_gap_align 1
