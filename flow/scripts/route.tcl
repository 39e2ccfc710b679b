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
