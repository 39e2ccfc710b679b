# ============================================================================
# gate_slack.tcl : worst enable slack of the clock gates, one corner
# ============================================================================

# Reads what sign-off left for one level and corner: the final database,
# the corner's extracted parasitics and the functional constraints
set run    $::env(SIGNOFF_DIR)
set corner $::env(GATE_CORNER)
set check  [dict get {slow max fast min} [lindex [split $corner _] 0]]

foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/$corner.spef] 1]
read_spef $run/parasitics/$corner.spef
sta::set_path_divider /

set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every gate's enable pin
set enables {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
        lappend enables [get_pins -of_objects $inst -filter "name == GATE"]
    }
}
if {![llength $enables]} {
    puts "gate_slack: FAIL no clock gate in $run"
    exit 1
}

set worst ""
set worst_pin ""
foreach pin $enables {
    set slack [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
}
if {$worst eq ""} {
    puts "gate_slack: FAIL no timed enable at $corner"
    exit 1
}
puts [format "gate_slack: %s %s, %d gates, worst %s slack %.4f ns at %s" \
    $corner [expr {$check eq "max" ? "setup" : "hold"}] [llength $enables] $check $worst $worst_pin]
report_checks -path_delay $check -through [get_pins $worst_pin] -format full_clock_expanded
