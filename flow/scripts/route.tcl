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

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on Metal2 to Metal5; TopMetal1 carries the grid and TopMetal2
# belongs to the chip
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity kept back on each layer. Metal2 is cut hardest because crowding it
# slows the detailed router most. Metal2 at 0.65 and Metal4 at 0.15 left
# single edges one track over at the corners of the symbol delay line and the
# tap master
set route_adjustments {
    Metal2  0.60
    Metal3  0.50
    Metal4  0.10
    Metal5  0.15
}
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

file delete -force $build_dir/congestion.rpt $build_dir/congestion_repair.rpt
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
