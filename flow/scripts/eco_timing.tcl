# ============================================================================
# eco_timing.tcl : slack through the gates that a fix rewires
# ============================================================================

# Setup at the slow corner and hold at the fast one, through each gate's
# output, on the parasitics read
proc report_gate_timing {pins path} {
    set report [open $path w]
    puts $report [format "%-14s %-46s %10s %10s" gate endpoint setup_slow hold_fast]
    foreach name $pins {
        set pin   [get_pins $name]
        set late  [lindex [find_timing_paths -path_delay max -scenes slow -through $pin] 0]
        set early [lindex [find_timing_paths -path_delay min -scenes fast -through $pin] 0]
        if {$late eq "" || $early eq ""} {
            stop_flow "eco: no timed path through $name"
        }
        puts $report [format "%-14s %-46s %10.3f %10.3f" $name [get_full_name [[$late endpoint] pin]] \
            [sta::time_sta_ui [$late slack]] [sta::time_sta_ui [$early slack]]]
    }
    close $report
}
