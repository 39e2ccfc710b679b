# ============================================================================
# checks.tcl : macro geometry, macro legality and supply checks
# ============================================================================

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------

proc macro_size {inst} {
    set master [$inst getMaster]
    list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

# Lower-left corner on the site and row grid of the core
proc place_on_grid {inst x y orient} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [to_um [$core xMin]]
    set y0 [to_um [$core yMin]]
    set x [expr {$x0 + [snap [expr {$x - $x0}] $::site_width]}]
    set y [expr {$y0 + [snap [expr {$y - $y0}] $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

proc plan_instance {group bank} {
    set members [macro_group $group]
    if {![dict exists $members $bank]} {
        stop_flow "no macro for $group bank $bank"
    }
    dict get $members $bank
}

# ----------------------------------------------------------------------------
# Geometry of placed macros
# ----------------------------------------------------------------------------

proc placed_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_masters} {
            lappend found $inst
        }
    }
    return $found
}

proc macro_box {inst} {
    set box [$inst getBBox]
    list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]
}

# Side on which the signal pins lie: south in R0, north when mirrored
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0      { return south }
        MX      { return north }
        default { return other }
    }
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Inside the L: within the box and clear of the notch
proc inside_outline {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $::box_width || $y1 > $::box_height} {
        return 0
    }
    expr {![boxes_overlap $box [list $::notch_x $::notch_y $::box_width $::box_height]]}
}

# The strip in front of the pin edge that must stay free of macros and die edge
proc pin_channel {inst} {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {[pin_side $inst] eq "north"} {
        return [list $x0 $y1 $x1 [expr {$y1 + $::macro_pin_channel}]]
    }
    list $x0 [expr {$y0 - $::macro_pin_channel}] $x1 $y0
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------

proc check_macros {} {
    set faults {}
    set macros [placed_macros]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set counts {}
    foreach {group master pattern} $::macro_groups {
        dict set counts $group [dict size [macro_group $group]]
    }
    set planned {}
    foreach {group bank} [concat $::south_row $::east_column $::north_row $::corner_macro $::north_macro] {
        if {$group ne "zone"} { dict incr planned $group }
    }
    dict for {group count} $counts {
        if {![dict exists $planned $group] || [dict get $planned $group] != $count} {
            lappend faults "macro group $group has $count instances against a plan of $planned"
        }
    }
    if {[llength $macros] != [tcl::mathop::+ {*}[dict values $planned]]} {
        lappend faults "[llength $macros] macros, planned [tcl::mathop::+ {*}[dict values $planned]]"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [macro_box $inst]
        lassign $box x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[pin_side $inst] eq "other"} {
            lappend faults "$name is [$inst getOrient]: only R0 and MX keep its supply stripes upright"
        }
        if {![inside_outline $box]} {
            lappend faults "$name lies outside the L outline"
        }
        # The narrow outline has given the strip up
        if {$::west_cut == 0.0 && $x0 < $::west_strip_width} {
            lappend faults [format "%s enters the west strip (x %.1f < %.1f)" $name $x0 $::west_strip_width]
        }
        set location [$inst getLocation]
        if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {![inside_outline [pin_channel $inst]]} {
            lappend faults "$name has less than $::macro_pin_channel um before its pins to the die edge"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [macro_box $other]
            if {[boxes_overlap $box $other_box]} {
                lappend faults "$name overlaps [$other getName]"
            }
            lassign $box x0 y0 x1 y1
            set near [list [expr {$x0 - $::macro_row_gap + 0.5}] [expr {$y0 - $::macro_row_gap + 0.5}] \
                           [expr {$x1 + $::macro_row_gap - 0.5}] [expr {$y1 + $::macro_row_gap - 0.5}]]
            if {[boxes_overlap $near $other_box] && ![boxes_overlap $box $other_box]} {
                lappend faults "$name stands closer than $::macro_row_gap um to [$other getName]"
            }
            if {[boxes_overlap [pin_channel $inst] $other_box]} {
                lappend faults "$name has less than $::macro_pin_channel um before its pins to [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lsort -unique $faults] {
            puts "macro fault: $fault"
        }
        stop_flow "[llength [lsort -unique $faults]] macro faults"
    }
    puts "macros: [llength $macros] placed legally"
    foreach inst $macros {
        lassign [macro_box $inst] x0 y0 x1 y1
        puts [format "  %-55s %-3s pins %-5s x %7.1f to %7.1f  y %7.1f to %7.1f" \
            [$inst getName] [$inst getOrient] [pin_side $inst] $x0 $x1 $y0 $y1]
    }
}

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

# Every supply pin is on its net, both nets are whole, and each of the three
# supply pins of every macro is met by a via from Metal5
proc check_supplies {args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            lappend faults "grid check of $net: $message"
        }
    }
    foreach inst [placed_macros] {
        set transform [$inst getTransform]
        foreach pin {VDD! VDDARRAY! VSS!} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            set pin_boxes {}
            foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
                foreach box [$mpin getGeometry] {
                    set rect [$box getBox]
                    $transform apply $rect
                    lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
            set reached 0
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} continue
                    set cut [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    foreach pin_box $pin_boxes {
                        if {[boxes_overlap $cut $pin_box]} { set reached 1; break }
                    }
                    if {$reached} break
                }
                if {$reached} break
            }
            if {!$reached} {
                lappend faults "[$inst getName]/$pin is not reached by the grid"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 40] {
            puts "supply fault: $fault"
        }
        stop_flow "[llength $faults] supply faults"
    }
    puts "supplies: every supply pin on its net, both nets whole, every macro pin reached"
}

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------

# Every member of a guide lies inside its region, and no two regions
# overlap: the sign-off's placement check gives the overlap to one region
# and faults the other's members there, which the router's legalizer allows
proc check_regions {} {
    set block [ord::get_db_block]
    set faults {}
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    foreach a $boxes {
        foreach b $boxes {
            if {[lindex $a 0] >= [lindex $b 0]} continue
            if {[boxes_overlap [lindex $a 1] [lindex $b 1]]} {
                lappend faults "regions [lindex $a 0] and [lindex $b 0] overlap"
            }
        }
    }
    set members 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            set inside 0
            foreach box [$region getBoundaries] {
                if {[$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin] &&
                    [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend faults "[$inst getName] lies outside region [$region getName]"
            }
        }
    }
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 40] {
            puts "region fault: $fault"
        }
        stop_flow "[llength $faults] region faults"
    }
    puts "regions: [llength [$block getRegions]] regions apart, $members members inside them"
}
