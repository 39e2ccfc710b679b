# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(CTS_DB)
set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $layer_rc_file
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc timing_summary {stage} {
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s: %-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# The x spans of the boxes {x0 x1 y0 y1} that overlap the row at y
proc spans_in_row {boxes y height} {
    set spans {}
    foreach box $boxes {
        lassign $box x0 x1 y0 y1
        if {$y1 > $y && $y0 < $y + $height} {
            lappend spans [list $x0 $x1]
        }
    }
    return $spans
}

# The ten worst setup paths of clk at the slow corner: endpoint, slack, the
# path's box widened by 20 um, and the boxes of its cells, in database units
proc critical_windows {} {
    set margin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set windows {}
    foreach path [find_timing_paths -path_delay max -scenes slow -path_group clk -group_path_count 10 -endpoint_path_count 1] {
        lassign {1e12 1e12 -1e12 -1e12} x0 y0 x1 y1
        set cells {}
        foreach point [$path points] {
            set iterm [sta::sta_to_db_pin [$point pin]]
            if {$iterm eq "NULL"} continue
            set box [[$iterm getInst] getBBox]
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        lappend windows [list [get_full_name [[$path endpoint] pin]] [format %.3f [sta::time_sta_ui [$path slack]]] \
            [expr {int($x0 - $margin)}] [expr {int($y0 - $margin)}] [expr {int($x1 + $margin)}] [expr {int($y1 + $margin)}] \
            $cells]
    }
    return $windows
}

# Logic, spare and decap area in each window, as a share of the window
proc critical_density {label windows} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set areas {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set kind [expr {[string match spare_* [$inst getName]] ? "spare" : \
            ([string match *decap* [$master getName]] ? "decap" : "logic")}]
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window name slack x0 y0 x1 y1 cells
            set width  [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$width > 0 && $height > 0} {
                dict incr areas "$name $kind" [expr {$width * $height}]
            }
        }
    }
    set report [open $::build_dir/critical_density.rpt a]
    puts $report "$label: share of each window's area"
    puts $report [format "  %-56s %7s %10s %6s %6s %6s" endpoint slack window logic spare decap]
    foreach window $windows {
        lassign $window name slack x0 y0 x1 y1 cells
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set shares {}
        foreach kind {logic spare decap} {
            set used [expr {[dict exists $areas "$name $kind"] ? [dict get $areas "$name $kind"] : 0}]
            lappend shares [format %5.1f%% [expr {100.0 * $used / $area}]]
        }
        puts $report [format "  %-56s %7s %7.0fum2 %6s %6s %6s" $name $slack [expr {$area / $dbu / $dbu}] {*}$shares]
    }
    close $report
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5; TopMetal1 carries the grid and TopMetal2
# belongs to the chip
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The same settings for the congestion picture, which routes again
set settings [open $build_dir/route_settings.tcl w]
puts $settings "set_routing_layers -signal $signal_layers -clock $clock_layers"
foreach {layer adjustment} $route_adjustments {
    puts $settings "set_global_routing_layer_adjustment $layer $adjustment"
}
close $settings

file delete -force $build_dir/congestion.rpt $build_dir/congestion_repair.rpt $build_dir/congestion_incremental.rpt
global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
write_guides $build_dir/first.guide
write_def $build_dir/global_route.def

# The router writes the report only where edges stay over capacity
if {[file exists $build_dir/congestion.rpt]} {
    stop_flow "the first global route overflows, see $build_dir/congestion.rpt"
}
puts "route: first global route has no overflow"

estimate_parasitics -global_routing
set summary [timing_summary global_route]

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing {*}$repair_timing_options
detailed_placement

# The kit's decap cells are four and seven sites wide, so a gap between
# two cells of 1 to 3, 5, 6, 9, 10, 13 or 17 sites keeps some sites free,
# and in the second outline such remainders held more free area than the
# decap lacked. Where the outline is short of decap, each movable cell is
# moved west by its gap's remainder, at most three sites, so that every gap
# between cells of a row can be filled. A cell stays where the move would
# take it into a blockage, out of its row or across the edge of a region.
proc decap_fill_sites {sites} {
    set best 0
    for {set wide 0} {7 * $wide <= $sites} {incr wide} {
        set fill [expr {7 * $wide + 4 * (($sites - 7 * $wide) / 4)}]
        set best [expr {max($best, $fill)}]
    }
    return $best
}

if {[info exists decap_gap_align] && $decap_gap_align} {
    set row_cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set row_spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
        set site_width [[$row getSite] getWidth]
    }
    set blockage_boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blockage_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set region_boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend region_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }

    set moved 0
    set sites_closed 0
    dict for {y cells} $row_cells {
        set row_height [[[lindex [lindex $cells 0] 2] getMaster] getHeight]
        set blocks [spans_in_row $blockage_boxes $y $row_height]
        set regions [spans_in_row $region_boxes $y $row_height]
        set spans [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}]

        set previous_x1 {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            set shift 0
            if {$previous_x1 ne "" && $x0 > $previous_x1 && [$inst getPlacementStatus] eq "PLACED"} {
                set gap_sites [expr {($x0 - $previous_x1) / $site_width}]
                set shift [expr {($gap_sites - [decap_fill_sites $gap_sites]) * $site_width}]
            }
            if {$shift > 0} {
                set new_x0 [expr {$x0 - $shift}]
                set new_x1 [expr {$x1 - $shift}]
                foreach span $blocks {
                    lassign $span bx0 bx1
                    if {$bx0 < $new_x1 && $bx1 > $new_x0} {
                        set shift 0
                    }
                }
                foreach span $regions {
                    lassign $span bx0 bx1
                    set was_inside [expr {$bx0 <= $x0 && $x1 <= $bx1}]
                    set was_outside [expr {$x1 <= $bx0 || $x0 >= $bx1}]
                    set is_inside [expr {$bx0 <= $new_x0 && $new_x1 <= $bx1}]
                    set is_outside [expr {$new_x1 <= $bx0 || $new_x0 >= $bx1}]
                    if {$was_inside != $is_inside || $was_outside != $is_outside} {
                        set shift 0
                    }
                }
                set in_row 0
                foreach span $spans {
                    lassign $span sx0 sx1
                    if {$sx0 <= $new_x0 && $new_x1 <= $sx1} {
                        set in_row 1
                    }
                }
                if {!$in_row} {
                    set shift 0
                }
            }
            if {$shift > 0} {
                lassign [$inst getLocation] location_x location_y
                $inst setLocation [expr {$location_x - $shift}] $location_y
                incr moved
                incr sites_closed [expr {$shift / $site_width}]
            }
            set previous_x1 [expr {$x1 - $shift}]
        }
    }
    check_placement -verbose -report_file_name $build_dir/gap_check.rpt
    puts "route: $moved cells moved west to close $sites_closed sites of gaps too narrow for decap"
}

global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt

# The incremental route can leave an edge over capacity beside the repaired
# cells, which a whole route with congestion iterations spreads again
if {[file exists $build_dir/congestion_repair.rpt]} {
    file rename -force $build_dir/congestion_repair.rpt $build_dir/congestion_incremental.rpt
    puts "route: the incremental route overflows, see $build_dir/congestion_incremental.rpt; routing again"

    # The router keeps its markers in the database and writes them again
    # into a new report, so the old ones go first
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -congestion_report_file $build_dir/congestion_repair.rpt -congestion_iterations 100 -allow_congestion -verbose
}
if {[file exists $build_dir/congestion_repair.rpt]} {
    stop_flow "global route overflows after repair, see $build_dir/congestion_repair.rpt"
}

estimate_parasitics -global_routing
lappend summary {*}[timing_summary repaired]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 20
check_placement

# ----------------------------------------------------------------------------
# Decoupling
# ----------------------------------------------------------------------------

# Decap cells go in before detailed routing, so that the router sees them:
# added after routing, they break the kit's rule M1.b. The drop map of the
# placed block sends them first to where the supply sags most.
# The cells of the worst paths keep the free sites round them for a later
# fix, which sizes or buffers them: those boxes are blocked while decap
# goes in
file delete -force $build_dir/critical_density.rpt
set windows [critical_windows]
critical_density "before decap" $windows
set halo [expr {round($decap_path_halo * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach window $windows {
    foreach box [lindex $window 6] {
        lassign $box x0 y0 x1 y1
        lappend keepouts [odb::dbBlockage_create $block [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
            [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
}
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $decap_target_pf -cells $decap_cells

# The inserted cells do not fill each gap as tightly as its width allows.
# Where the gaps were closed above, the decap of each gap between two other
# cells is placed again, as many seven-site cells as leave the most
# capacitance with four-site cells in the rest, up to the target. Gaps
# that touch a blockage, a keep-out or a region keep the inserted cells.
if {[info exists decap_gap_align] && $decap_gap_align} {
    set decap_pf 0.0
    set row_cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $decap_cells $master]} {
            set decap_pf [expr {$decap_pf + [dict get $decap_cells $master]}]
        }
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set obstruction_boxes $region_boxes
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstruction_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set row_orients [dict create]
    foreach row [$block getRows] {
        dict set row_orients [[$row getBBox] yMin] [$row getOrient]
    }
    set decap_wide   [[ord::get_db] findMaster sg13g2_decap_8]
    set decap_narrow [[ord::get_db] findMaster sg13g2_decap_4]
    set wide_pf      [dict get $decap_cells sg13g2_decap_8]
    set narrow_pf    [dict get $decap_cells sg13g2_decap_4]
    set wide_sites   [expr {[$decap_wide getWidth] / $site_width}]
    set narrow_sites [expr {[$decap_narrow getWidth] / $site_width}]
    set start_pf $decap_pf
    set placed 0

    dict for {y cells} $row_cells {
        set row_height [[[lindex [lindex $cells 0] 2] getMaster] getHeight]
        set obstructions [spans_in_row $obstruction_boxes $y $row_height]
        set gap_decaps {}
        set gap_x0 {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst
            set master [[$inst getMaster] getName]
            if {[dict exists $decap_cells $master]} {
                lappend gap_decaps $inst
                continue
            }
            set clear [expr {$gap_x0 ne "" && $x0 > $gap_x0}]
            foreach span $obstructions {
                lassign $span ox0 ox1
                if {$clear && $ox0 < $x0 && $ox1 > $gap_x0} {
                    set clear 0
                }
            }
            if {$clear} {
                set gap_pf 0.0
                foreach decap $gap_decaps {
                    set gap_pf [expr {$gap_pf + [dict get $decap_cells [[$decap getMaster] getName]]}]
                    odb::dbInst_destroy $decap
                }
                set decap_pf [expr {$decap_pf - $gap_pf}]
                set sites [expr {($x0 - $gap_x0) / $site_width}]
                set best_pf 0.0
                set best_wide 0
                for {set wide 0} {$wide * $wide_sites <= $sites} {incr wide} {
                    set fill_pf [expr {$wide * $wide_pf + (($sites - $wide * $wide_sites) / $narrow_sites) * $narrow_pf}]
                    if {$fill_pf > $best_pf} {
                        set best_pf $fill_pf
                        set best_wide $wide
                    }
                }
                set counts [list $decap_wide $best_wide $decap_narrow \
                    [expr {($sites - $best_wide * $wide_sites) / $narrow_sites}]]
                set x $gap_x0
                foreach {master count} $counts {
                    set pf [dict get $decap_cells [$master getName]]
                    for {set k 0} {$k < $count && $decap_pf + $pf <= $decap_target_pf} {incr k} {
                        set decap [odb::dbInst_create $block $master DECAP_GAP_$placed]
                        $decap setOrient [dict get $row_orients $y]
                        $decap setLocation $x $y
                        $decap setPlacementStatus PLACED
                        set x [expr {$x + [$master getWidth]}]
                        set decap_pf [expr {$decap_pf + $pf}]
                        incr placed
                    }
                }
            }
            set gap_decaps {}
            set gap_x0 $x1
        }
    }
    puts [format "route: decap placed again in the closed gaps, %.0f pF before and %.0f pF after" $start_pf $decap_pf]
}

foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
}
global_connect
check_placement
critical_density "after decap" $windows

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc          $build_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    $top_signal_layer \
    -verbose              1

set violations [detailed_route_num_drvs]
set antennas   [check_antennas]
lappend summary "route: $violations router violations, $antennas antenna violations"
puts [lindex $summary end]

# ----------------------------------------------------------------------------
# Reports and write
# ----------------------------------------------------------------------------

write_db  $build_dir/$design_name.odb
write_def $build_dir/$design_name.def

# Parasitics from the routed metal, for the stage figures only; the final
# stage extracts again after fill
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
lappend summary {*}[timing_summary route]
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build_dir/hold_end.rpt
report_clock_skew -setup > $build_dir/clock_skew.rpt
report_clock_skew -hold >> $build_dir/clock_skew.rpt

set report [open $build_dir/summary.rpt w]
puts $report [join $summary \n]
close $report
