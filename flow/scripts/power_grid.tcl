# ============================================================================
# power_grid.tcl : rails, straps, macro grids and supply checks
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails under TopMetal1 straps, which are the block's supply pins.
# Metal5 straps stand only over the macros: over the rows they would sit
# in the rails' via stacks to TopMetal1 and leave rails unconnected
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $top_supply_layer \
    -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $top_supply_layer]

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Distance range from the pin edge in which every stripe of a supply pin runs
proc supply_band {master pin} {
    set low  -1e9
    set high 1e9
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            set low  [expr {max($low,  [to_um [$box yMin]])}]
            set high [expr {min($high, [to_um [$box yMax]])}]
        }
    }
    if {$high <= $low} {
        stop_flow "[$master getName] $pin has no band common to all its stripes"
    }
    list $low $high
}

# Strap centres, as distances from the pin edge, with their nets
proc macro_strap_plan {master} {
    lassign [supply_band $master VDD!]      vdd_low   vdd_high
    lassign [supply_band $master VDDARRAY!] array_low array_high
    lassign [supply_band $master VSS!]      vss_low   vss_high
    set supplies [list [list [expr {($vdd_low + $vdd_high) / 2}] VDD]]
    set count [expr {int(ceil(($array_high - $array_low) / $::macro_array_span))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend supplies [list [expr {$array_low + ($array_high - $array_low) * ($index + 0.5) / $count}] VDD]
    }
    set plan $supplies
    foreach lower [lrange $supplies 0 end-1] upper [lrange $supplies 1 end] {
        set centre [expr {([lindex $lower 0] + [lindex $upper 0]) / 2}]
        if {$centre < $vss_low || $centre > $vss_high} {
            stop_flow "[$master getName] VSS! strap at $centre lies outside its pin"
        }
        lappend plan [list $centre VSS]
    }
    lsort -real -index 0 $plan
}

set macro_index 0
foreach inst [placed_macros] {
    set grid macro_grid_$macro_index
    incr macro_index
    set master [$inst getMaster]
    lassign [macro_box $inst] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    # The option takes a list of regular expressions on the stored name
    set pattern "^[string map {\\ \\\\ . \\. \[ \\\[ \] \\\] \$ \\\$} [$inst getName]]\$"
    define_pdn_grid -macro -name $grid -instances [list $pattern] -grid_over_boundary -halo {0 0 0 0}
    foreach strap [macro_strap_plan $master] {
        lassign $strap distance net
        if {[pin_side $inst] eq "north"} {
            set centre [expr {$height - $distance}]
        } else {
            set centre $distance
        }
        add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -nets $net \
            -pitch $height -offset [snap [expr {$centre - $macro_strap_width / 2}] 0.01] -number_of_straps 1
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers [list Metal5 $top_supply_layer]
}

# The notch is the chip's, so TopMetal1 keeps its spacing from the notch's
# floor and wall: straps that the grid builder ran up to the floor left 1.3 um
# where the layer needs 1.64. Guards there are taken out once the grid stands.
set top_layer [[ord::get_db_tech] findLayer $top_supply_layer]
set guard [to_um [$top_layer getSpacing]]
set notch_guards [list \
    [odb::dbObstruction_create [ord::get_db_block] $top_layer \
        [um $notch_x] [um [expr {$notch_y - $guard}]] [um $box_width] [um $notch_y]] \
    [odb::dbObstruction_create [ord::get_db_block] $top_layer \
        [um [expr {$notch_x - $guard}]] [um $notch_y] [um $notch_x] [um $box_height]]]

pdngen

foreach notch_guard $notch_guards {
    odb::dbObstruction_destroy $notch_guard
}

