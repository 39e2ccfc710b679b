# ============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(LAYOUT_SETTINGS)

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set target_aspect        1.6
set target_notch         {0.30 0.40}
set target_utilization   [dict get {hawkmoth_ec 51.0 hawkmoth_ec_narrow 55.5 hawkmoth_ec_eco1 51.0 hawkmoth_ec_narrow_eco1 55.5
                                    hawkmoth_ec_lp 51.0 hawkmoth_ec_narrow_lp 55.5} $design_level]
# The low-power levels keep release 1.1's outlines for a smaller netlist, so
# their utilization is reported and not held
set utilization_held     [expr {![string match *_lp $design_level]}]
set target_west_strip    0.114
set target_chains        8
set target_core_chains   7
set target_signal_top    Metal5
set target_supply_top    TopMetal1
set target_macro_count   12
set least_pin_channel    110.0
set signal_layers_allowed {Metal1 Metal2 Metal3 Metal4 Metal5}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "floorplan fault: $text"
}
proc passed {text} {
    puts "check: $text"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Spare gates that a metal-only fix has joined to the logic
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set file [open $::env(SPARES_USED)]
    set spares_used [split [string trim [read $file]] \n]
    close $file
}

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    puts "check: applying $::env(DAMAGE)"
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }

# ----------------------------------------------------------------------------
# Settings against the targets
# ----------------------------------------------------------------------------

# The second outline has given its west strip up, so nothing is kept out of it
set strip_width [expr {$west_cut > 0 ? 0.0 : $west_strip_width}]

if {abs($box_aspect - $target_aspect) > 1e-6} { fault "box aspect $box_aspect, not $target_aspect" }
if {[list $notch_width_share $notch_height_share] != $target_notch} {
    fault "notch shares $notch_width_share x $notch_height_share, not [join $target_notch { x }]"
}
if {$utilization_target != $target_utilization} { fault "utilization target $utilization_target, not $target_utilization" }
if {abs($west_strip_share - $target_west_strip) > 1e-6} { fault "west strip share $west_strip_share, not $target_west_strip" }
if {$scan_chain_count != $target_chains || $core_chain_count != $target_core_chains} {
    fault "scan chains $scan_chain_count with $core_chain_count on clk, not $target_chains with $target_core_chains"
}
if {$top_signal_layer ne $target_signal_top || [lindex [split $signal_layers -] end] ne $target_signal_top} {
    fault "signal layers $signal_layers end above or below $target_signal_top"
}
if {[lindex [split $clock_layers -] end] ne $target_signal_top} { fault "clock layers $clock_layers do not end at $target_signal_top" }
if {$top_supply_layer ne $target_supply_top} { fault "supply top layer $top_supply_layer, not $target_supply_top" }
passed "settings: box 1:$box_aspect, notch $notch_width_share x $notch_height_share, strip $west_strip_share, layers $signal_layers, supply $top_supply_layer"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend die_points [list [um [$point getX]] [um [$point getY]]]
}
if {[lindex $die_points 0] eq [lindex $die_points end]} {
    set die_points [lrange $die_points 0 end-1]
}
set expected_points [list [list 0.0 0.0] [list $box_width 0.0] [list $box_width $notch_y] \
    [list $notch_x $notch_y] [list $notch_x $box_height] [list 0.0 $box_height]]
set matched 0
foreach corner $expected_points {
    foreach point $die_points {
        if {abs([lindex $point 0] - [lindex $corner 0]) < 0.01 && abs([lindex $point 1] - [lindex $corner 1]) < 0.01} {
            incr matched
            break
        }
    }
}
if {[llength $die_points] != 6 || $matched != 6} {
    fault "die outline $die_points is not the L of the settings"
} else {
    passed [format "outline: L of %.1f x %.1f um, notch %.1f x %.1f um" $box_width $box_height \
        [expr {$box_width - $notch_x}] [expr {$box_height - $notch_y}]]
}

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

set core_width  [expr {$box_width - 2 * $core_margin_x}]
set core_height [expr {$box_height - 2 * $core_margin_y}]
set core_area   [expr {$core_width * $core_height - ($box_width - $notch_x) * ($box_height - $notch_y)}]
# Logic and spare cells count; fill, decap and antenna cells are physical
# only and do not
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set logic_cells {}
set spares {}
set used_spares {}
set scan_flops {}
set plain_flops {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $macro_masters} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} {
        switch -glob [$master getName] {
            *decap* { dict incr physical "decap cells" }
            *fill*  { dict incr physical "fill cells" }
            default { dict incr physical "[string tolower [$master getType]] cells" }
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$inst getName] in $spares_used} {
        lappend logic_cells $inst
        lappend used_spares $inst
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares $inst
        continue
    }
    lappend logic_cells $inst
    if {[string match sg13g2_sdf* [$master getName]]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* [$master getName]]} {
        lappend plain_flops $inst
    }
}
set left_out {}
dict for {type count} $physical {
    lappend left_out "$count $type"
}
puts [format "check: counted %d logic cells and %d spare cells (%.0f um2); left out %s" \
    [llength $logic_cells] [llength $spares] $spare_area [expr {[llength $left_out] ? [join $left_out {, }] : "nothing"}]]
if {[llength $spares_used]} {
    if {[llength $used_spares] != [llength $spares_used]} {
        fault "[llength $spares_used] spares are listed as used, [llength $used_spares] of them are in the layout"
    }
    foreach inst $used_spares {
        if {![string match spare_* [$inst getName]]} { fault "[$inst getName], listed as a used spare, is no spare" }
    }
    passed "spares: [llength $used_spares] used by a fix, counted as logic: [join [lmap inst $used_spares {$inst getName}] {, }]"
}
# A routed block has all its cells, so nothing is added to it
set window $utilization_window_placed
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"} {
    set growth_after_place 0.0
    set window $utilization_window
}
set placed_pct    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected_pct [expr {100.0 * ($cell_area * (1 + $growth_after_place) + $macro_area) / $core_area}]
set narrow_area   [expr {$core_area - $strip_width * $core_height}]
set narrow_pct    [expr {100.0 * ($cell_area * (1 + $growth_after_place) + $macro_area) / $narrow_area}]
# Box width that brings the projection to the target, at the same shape
set fitted_width  [expr {$box_width * sqrt($projected_pct / $target_utilization)}]
puts [format "check: cells %.0f um2, macros %.0f um2, L core %.0f um2" $cell_area $macro_area $core_area]
puts [format "check: utilization %.2f%% placed, %.2f%% after %.0f%% growth, against %.1f%% +- %.1f" \
    $placed_pct $projected_pct [expr {100 * $growth_after_place}] $target_utilization $window]
if {$strip_width > 0} {
    puts [format "check: second outline %.2f%%; %.0f um wide fits %.1f%%" $narrow_pct $fitted_width $target_utilization]
}
if {!$utilization_held} {
    puts [format "check: utilization %.2f%% reported only, in the outline sized for %.1f%%" $projected_pct $target_utilization]
} elseif {abs($projected_pct - $target_utilization) > $window} {
    fault [format "utilization after growth %.1f%% lies outside %.1f%% +- %.1f" $projected_pct $target_utilization $window]
}

# ----------------------------------------------------------------------------
# Macros: count, orientation, outline, strip, channels, keep-outs
# ----------------------------------------------------------------------------

proc box_of {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc inside_l {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 < -0.001 || $y0 < -0.001 || $x1 > $::box_width + 0.001 || $y1 > $::box_height + 0.001} { return 0 }
    expr {![overlap $box [list $::notch_x $::notch_y $::box_width $::box_height]]}
}

if {[llength $macros] != $target_macro_count} { fault "[llength $macros] macros, not $target_macro_count" }
# Hard keep-outs only: legalization may use the soft ones before macro pins
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lappend blockages [box_of [$blockage getBBox]]
}
set channel_least 1e9
foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        fault "$name is $orient: pins face east or west and its supply stripes lie along Metal5"
        continue
    }
    if {![inside_l $box]} { fault "$name lies outside the L" }
    if {$x0 < $strip_width} { fault [format "%s enters the west strip (%.1f < %.1f um)" $name $x0 $strip_width] }
    if {$orient eq "MX"} {
        set channel [list $x0 $y1 $x1 [expr {$y1 + $least_pin_channel}]]
        set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_pin_halo}]]
    } else {
        set channel [list $x0 [expr {$y0 - $least_pin_channel}] $x1 $y0]
        set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_pin_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    }
    if {![inside_l $channel]} { fault "$name has under $least_pin_channel um before its pins to the die edge" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [box_of [$other getBBox]]
        if {[overlap $box $other_box]} { fault "$name overlaps [$other getName]" }
        if {[overlap $channel $other_box]} { fault "$name has under $least_pin_channel um before its pins to [$other getName]" }
    }
    # The halo, within the die, must be covered by a hard placement blockage
    lassign $halo hx0 hy0 hx1 hy1
    set hx0 [expr {max($hx0, 0.0)}]
    set hy0 [expr {max($hy0, 0.0)}]
    set hx1 [expr {min($hx1, $box_width)}]
    set hy1 [expr {min($hy1, $box_height)}]
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $hx0 + 0.01 && $by0 <= $hy0 + 0.01 && $bx1 >= $hx1 - 0.01 && $by1 >= $hy1 - 0.01} { set covered 1 }
    }
    if {!$covered} { fault "$name has no keep-out of $macro_halo um round it" }
}

# No cell centre inside a macro or its keep-out
set intruders 0
set shrink 0.5
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [box_of [$inst getBBox]] cx0 cy0 cx1 cy1
    set centre [list [expr {($cx0 + $cx1) / 2 - 0.01}] [expr {($cy0 + $cy1) / 2 - 0.01}] [expr {($cx0 + $cx1) / 2 + 0.01}] [expr {($cy0 + $cy1) / 2 + 0.01}]]
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {[overlap $centre [list [expr {$bx0 + $shrink}] [expr {$by0 + $shrink}] [expr {$bx1 - $shrink}] [expr {$by1 - $shrink}]]]} {
            incr intruders
            if {$intruders <= 5} { fault "cell [$inst getName] stands in a macro keep-out" }
            break
        }
    }
}
if {$intruders > 5} { fault "$intruders cells in all stand in macro keep-outs" }
passed "macros: [llength $macros] checked for orientation, outline, strip, channels of $least_pin_channel um and keep-outs"

# ----------------------------------------------------------------------------
# Supply pins of the macros and the grid's layers
# ----------------------------------------------------------------------------

set grid_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fault "no supply net $net_name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            dict set grid_layers [[$sbox getTechLayer] getName] 1
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                dict set pin_layers [[$pin_box getTechLayer] getName] 1
            }
        }
    }
    if {[dict keys $pin_layers] ne [list $target_supply_top]} {
        fault "$net_name pins lie on [dict keys $pin_layers], not on $target_supply_top alone"
    }
}
foreach layer [dict keys $grid_layers] {
    if {$layer ni [list Metal1 Metal4 Metal5 $target_supply_top]} {
        fault "supply wires on $layer"
    }
}

proc via_bottom {sbox} {
    set via [$sbox getBlockVia]
    if {$via ne "NULL"} { return [[$via getBottomLayer] getName] }
    set via [$sbox getTechVia]
    if {$via ne "NULL"} { return [[$via getBottomLayer] getName] }
    return ""
}
set reached_pins 0
foreach inst $macros {
    foreach pin {VDD! VDDARRAY! VSS!} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fault "[$inst getName]/$pin is on no net"
            continue
        }
        set wanted [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
        if {[$net getName] ne $wanted} { fault "[$inst getName]/$pin is on [$net getName], not $wanted" }
        # Master shapes into place: R0 keeps y, MX mirrors it in the box
        lassign [box_of [$inst getBBox]] ix0 iy0 ix1 iy1
        set pin_boxes {}
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach geometry [$mpin getGeometry] {
                lassign [box_of $geometry] gx0 gy0 gx1 gy1
                if {[$inst getOrient] eq "MX"} {
                    lappend pin_boxes [list [expr {$ix0 + $gx0}] [expr {$iy1 - $gy1}] [expr {$ix0 + $gx1}] [expr {$iy1 - $gy0}]]
                } else {
                    lappend pin_boxes [list [expr {$ix0 + $gx0}] [expr {$iy0 + $gy0}] [expr {$ix0 + $gx1}] [expr {$iy0 + $gy1}]]
                }
            }
        }
        set reached 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [via_bottom $sbox] ne "Metal4"} continue
                set cut [box_of $sbox]
                foreach pin_box $pin_boxes {
                    if {[overlap $cut $pin_box]} { set reached 1; break }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {$reached} {
            incr reached_pins
        } else {
            fault "[$inst getName]/$pin is not reached by a Metal5 strap"
        }
    }
}
passed "grid: $reached_pins macro supply pins reached, supply wires on [lsort [dict keys $grid_layers]]"

# ----------------------------------------------------------------------------
# Pins: sides, spans and layers
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set found [list [box_of $pin_box] [[$pin_box getTechLayer] getName]]
        }
    }
    return $found
}

# Pins on the notch floor stand back from it by their layers' spacing
set notch_setback 0.0
foreach layer $vertical_layers {
    set notch_setback [expr {max($notch_setback, [um [[[[ord::get_db] getTech] findLayer $layer] getSpacing]])}]
}

# Edge that a pin box touches
proc pin_edge {box} {
    lassign $box x0 y0 x1 y1
    if {abs($y1 - $::box_height) < 0.01} { return north }
    if {abs($x0) < 0.01} { return west }
    if {abs($y0) < 0.01} { return south }
    if {abs($x1 - $::box_width) < 0.01} { return east }
    if {$y1 < $::notch_y + 0.01 && $::notch_y - $y1 < $::notch_setback + 0.01 && $x0 >= $::notch_x} { return notch_floor }
    if {abs($x1 - $::notch_x) < 0.01 && $y0 >= $::notch_y} { return notch_wall }
    return none
}

set column_top 0.0
set tap_span {}
set north_macros {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 >= $notch_x} { set column_top [expr {max($column_top, $y1)}] }
    if {[string match *tap* [$inst getName]]} { set tap_span [list $y0 $y1] }
    if {$y1 > $box_height - 2 * $macro_edge_margin} { lappend north_macros [list $x0 $x1] }
}
set column_west $box_width
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$x0 >= $notch_x} { set column_west [expr {min($column_west, $x0)}] }
}

set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_place $bterm]
    if {![llength $place]} {
        fault "port $name has no pin"
        continue
    }
    incr pin_count
    lassign $place box layer
    lassign $box x0 y0 x1 y1
    set edge [pin_edge $box]
    if {$layer ni $signal_layers_allowed} { fault "port $name on $layer" }
    set vertical [expr {$layer in {Metal2 Metal4}}]
    if {$edge in {north notch_floor south} && !$vertical} { fault "port $name on the $edge edge on $layer, not a vertical layer" }
    if {$edge in {east west notch_wall} && $vertical} { fault "port $name on the $edge edge on $layer, not a horizontal layer" }
    switch -glob $name {
        rx_* {
            if {$edge ne "notch_floor" || $x1 > $column_west} { fault "port $name is not on the notch floor west of the capture column" }
        }
        tx_* {
            if {$edge ne "east" || $y0 < $column_top || $y1 > $notch_y} { fault "port $name is not on the east edge above the capture column" }
        }
        out_* {
            if {$edge ne "west"} { fault "port $name is not on the west edge" }
            if {[llength $tap_span] && $y1 > [lindex $tap_span 0] && $y0 < [lindex $tap_span 1]} { fault "port $name lies across the tap master" }
            if {abs(($y0 + $y1) / 2 - $box_height / 2) > $box_height / 4} { fault "port $name is far from mid-height" }
        }
        default {
            if {$edge ne "north"} { fault "port $name is not on the north edge" }
            if {$x0 < $strip_width} { fault "port $name lies in the west strip" }
            foreach span $north_macros {
                if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} { fault "port $name lies over a north macro" }
            }
        }
    }
}
passed "pins: $pin_count ports on their edges and layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Loads of a net through buffers and inverters: scan data pins and ports
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Port behind a net, through buffers and pairs of inverters
proc driving_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set next [[[$iterm getInst] findITerm A] getNet]
                incr inversions [string match sg13g2_inv_* $master]
            }
        }
        set net $next
    }
    return none
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} { set next [$input getNet] }
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    return unknown
}

if {[llength $plain_flops]} { fault "[llength $plain_flops] flops have no scan, such as [[lindex $plain_flops 0] getName]" }
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        fault "scan_in\[$chain\] is missing or drives nothing"
        continue
    }
    set net [$in_port getNet]
    set length 0
    set last NULL
    set ended 0
    while {1} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 1 -glob [lsearch -all -inline -index 0 $loads port] "scan_out*"]
        if {[llength $flops] + [llength $ports] != 1} {
            fault "chain $chain forks or breaks after [expr {$last eq "NULL" ? "scan_in\[$chain\]" : [$last getName]}]"
            break
        }
        if {[llength $flops] == 0} {
            set port [lindex $ports 0 1]
            if {$port ne "scan_out\[$chain\]"} { fault "chain $chain ends at $port" }
            set ended 1
            break
        }
        set inst [lindex $flops 0 1]
        if {[dict exists $on_chain $inst]} {
            fault "[$inst getName] is on two chains or a loop"
            break
        }
        dict set on_chain $inst $chain
        set domain [clock_port $inst]
        if {($chain < $target_core_chains && $domain ne "clk") || ($chain == $target_core_chains && $domain ne "reg_clk")} {
            fault "chain $chain holds [$inst getName] of clock $domain"
        }
        if {[driving_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
            fault "[$inst getName] shifts on [driving_port [[$inst findITerm SCE] getNet]], not scan_en"
        }
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {$ended && $last ne "NULL" && [string match $sync_first_stage [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
if {[dict size $on_chain] != [llength $scan_flops]} {
    fault "[expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain"
}
set core_lengths [lrange $lengths 0 [expr {$target_core_chains - 1}]]
if {[llength $core_lengths] == $target_core_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 0.02 * [tcl::mathfunc::max {*}$core_lengths]} { fault "clk chains differ in length by $spread flops" }
}
passed "scan: [llength $lengths] chains of [join $lengths {, }] flops, [dict size $on_chain] of [llength $scan_flops] scan flops"

# Every clock gate opens in shift, or the flops behind it miss edges
set clock_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    incr clock_gates
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        fault "clock gate [$inst getName] has no test enable"
    } elseif {[driving_port $net] ne "scan_en"} {
        fault "clock gate [$inst getName] has its test enable on net [$net getName], not scan_en"
    }
}
passed "clock gates: $clock_gates, each with its test enable on scan_en"

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Each group sits at the middle of its cells. Its inputs hang on its own
# ties, its outputs are open, and only its flop's clock joins the design.
# A spare whose net reaches the logic must be on the list of used spares,
# or a later fix could take it as free.
proc logic_pins {net spare} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $spare} continue
        if {[string match spare_* [$inst getName]] && $inst ni $::used_spares} continue
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set groups {}
foreach inst $spares {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
        fault "[$inst getName] belongs to no spare group"
        continue
    }
    set box [$inst getBBox]
    dict lappend groups $group [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [string match *_flop [$inst getName]]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { fault "spare [$inst getName] is [$inst getPlacementStatus], not fixed" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[string match *_tie_* [$inst getName]]} {
                if {$net eq "NULL" || ![string match ${group}_const_* [$net getName]]} { fault "spare tie [$inst getName] drives no constant of its group" }
            } elseif {$net ne "NULL"} {
                fault "spare output [$inst getName]/$pin drives [$net getName]"
            }
            set reached [logic_pins $net $inst]
            if {[llength $reached] == 1} {
                fault "spare [$inst getName] is listed as free but its net [$net getName] reaches logic pin [lindex $reached 0]"
            } elseif {[llength $reached] > 1} {
                fault "spare [$inst getName] is listed as free but its net [$net getName] reaches logic pins [join $reached {, }]"
            }
        } elseif {$pin eq "CLK"} {
            if {[clock_port $inst] ne "clk"} { fault "spare flop [$inst getName] is clocked from [clock_port $inst], not clk" }
        } elseif {$net eq "NULL" || ![string match ${group}_const_* [$net getName]]} {
            fault "spare input [$inst getName]/$pin is not on a tie of its group"
        }
    }
}
set centres {}
set flop_places {}
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
        if {[lindex $member 2]} { lappend flop_places [lrange $member 0 1] }
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Every logic cell has a group within the reach of a fix, and a flop within
# the reach of a spare flop
set far 0
set far_flop 0
set worst 0.0
set worst_flop 0.0
foreach inst $logic_cells {
    if {$inst in $used_spares} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach places [list $centres $flop_places] limit [list $spare_reach $spare_flop_reach] kind {group flop} {
        set nearest 1e9
        foreach place $places {
            set d [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
            if {$d < $nearest} { set nearest $d }
        }
        if {$kind eq "group"} {
            set worst [expr {max($worst, $nearest)}]
        } else {
            set worst_flop [expr {max($worst_flop, $nearest)}]
        }
        if {$nearest > $limit} {
            if {($kind eq "group" ? [incr far] : [incr far_flop]) <= 3} {
                fault [format "%s at (%.0f, %.0f) has no spare %s within %.0f um" [$inst getName] $x $y $kind $limit]
            }
        }
    }
}
if {$far > 3 || $far_flop > 3} { fault "$far logic cells lie beyond a spare group's reach, $far_flop beyond a spare flop's" }
if {![dict size $groups]} { fault "no spare groups" }
passed [format "spares: %d groups, %d with a flop; every logic cell within %.0f um of a group (worst %.0f) and %.0f um of a flop (worst %.0f)" \
    [dict size $groups] [llength $flop_places] $spare_reach $worst $spare_flop_reach $worst_flop]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "FLOORPLAN CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
