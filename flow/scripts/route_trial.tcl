# ============================================================================
# route_trial.tcl : global route of the placed design, for congestion
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACED_DB)
read_constraints $::env(SDC_FILE) func
source $layer_rc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Legal rows first, as the router will see them
detailed_placement
file delete -force $build_dir/congestion.rpt
global_route -verbose -congestion_report_file $build_dir/congestion.rpt -allow_congestion

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/setup_paths.rpt
set summary [format "route: worst slack %.3f ns, total %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary
write_def $build_dir/$design_name.def

# The router writes the report only where edges stay over capacity
if {[file exists $build_dir/congestion.rpt]} {
    stop_flow "global route overflows, see $build_dir/congestion.rpt"
}
set report [open $build_dir/route.rpt w]
puts $report "$summary, no overflow"
close $report
