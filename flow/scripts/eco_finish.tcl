# ============================================================================
# eco_finish.tcl : final database, netlist and parasitics of an ECO level
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(ECO_DEF)

set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $layer_rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_list {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

set spares_used  [read_list $::env(ECO_SPARES)]
set changed_nets [read_list $::env(ECO_NETS)]

# ----------------------------------------------------------------------------
# Spare cells and decap
# ----------------------------------------------------------------------------

# Pins of the logic and of used gates on the net of a tie
proc tie_loads {tie} {
    set loads {}
    foreach output [$tie getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set name [[$load getInst] getName]
            if {$name eq [$tie getName]} continue
            if {![string match spare_* $name] || $name in $::spares_used} {
                lappend loads $name/[[$load getMTerm] getName]
            }
        }
    }
    return [lsort $loads]
}

# Every spare with its use, and the free gates by region for the next fix
set core [$block getCoreArea]
set region_width  [expr {([$core xMax] - [$core xMin]) / 3.0}]
set region_height [expr {([$core yMax] - [$core yMin]) / 3.0}]
set region_names  {{south-west south south-east} {west centre east} {north-west north north-east}}
set free_by_region [dict create]
set report [open $build_dir/spares.rpt w]
puts $report [format "%-24s %-18s %10s %10s %6s %s" instance master x_um y_um orient use]
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
}
set spare_count 0
foreach entry [lsort -index 0 $spares] {
    lassign $entry name inst
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set use [expr {$name in $spares_used ? "revision 2" : "free"}]
    if {[string match *_tie_* $name]} {
        set loads [tie_loads $inst]
        if {[llength $loads] && $use eq "free"} {
            stop_flow "eco_finish: tie $name reaches [join $loads {, }] but is not on the list of used spares"
        }
        if {[llength $loads]} { set use "revision 2, tie of [join $loads {, }]" }
    }
    puts $report [format "%-24s %-18s %10.2f %10.2f %6s %s" $name $master \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $use]
    if {[string match *_tie_* $name]} continue
    incr spare_count
    if {$use eq "free"} {
        set column [expr {min(2, int(($x - [$core xMin]) / $region_width))}]
        set row    [expr {min(2, int(($y - [$core yMin]) / $region_height))}]
        set region [lindex $region_names $row $column]
        regexp {^spare_[0-9]+_(.*)$} $name -> kind
        dict incr free_by_region "$region $kind"
    }
}
close $report

foreach name $spares_used {
    if {[$block findInst $name] eq "NULL"} {
        stop_flow "eco_finish: used spare $name is not in the layout"
    }
}

set report [open $build_dir/spares_left.rpt w]
set kinds {nand2 nor2 inv aoi21 mux2 xor2 buf flop}
puts $report [format "%-12s %s" region [join [lmap kind $kinds {format %6s $kind}] ""]]
foreach row [lreverse $region_names] {
    foreach region $row {
        set counts {}
        foreach kind $kinds {
            set count [expr {[dict exists $free_by_region "$region $kind"] ? [dict get $free_by_region "$region $kind"] : 0}]
            append counts [format %6d $count]
        }
        puts $report [format "%-12s %s" $region $counts]
    }
}
close $report

set decap_count 0
set decap_pf 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_cells $master]} {
        incr decap_count
        set decap_pf [expr {$decap_pf + [dict get $decap_cells $master]}]
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $build_dir/final_drc.rpt
set drc_report [open $build_dir/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas]

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_db      $build_dir/$design_name.odb
write_def     $build_dir/$design_name.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $build_dir/$design_name.v
write_sdc     $build_dir/$design_name.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$design_name.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_spef $build_dir/$design_name.spef
set summary {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend summary [format "final: %-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
lappend summary "final: $violations router violations, $antennas antenna violations"
set used_gates [lsearch -all -inline -not $spares_used *_tie_*]
set used_ties  [lsearch -all -inline $spares_used *_tie_*]
lappend summary [format "final: %d spare gates, %d of them used, %d decap cells of %.0f pF" \
    $spare_count [llength $used_gates] $decap_count $decap_pf]
lappend summary [format "final: %d spare ties used: %s" [llength $used_ties] [join $used_ties {, }]]

# Setup at the slow corner and hold at the fast one through every pin of
# the used spare gates, on the extracted wires
set report [open $build_dir/eco_paths.rpt w]
puts $report [format "%-24s %-46s %9s %9s" pin endpoint setup_slow hold_fast]
set worst_setup 1e9
set worst_hold  1e9
foreach name $used_gates {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        set late  [lindex [find_timing_paths -path_delay max -scenes slow -through $pin] 0]
        set early [lindex [find_timing_paths -path_delay min -scenes fast -through $pin] 0]
        if {$late eq "" || $early eq ""} {
            stop_flow "eco_finish: no timed path through $name"
        }
        set setup [sta::time_sta_ui [$late slack]]
        set hold  [sta::time_sta_ui [$early slack]]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold  [expr {min($worst_hold, $hold)}]
        puts $report [format "%-24s %-46s %9.3f %9.3f" [get_full_name $pin] \
            [get_full_name [[$late endpoint] pin]] $setup $hold]
    }
}
close $report
foreach name $used_gates {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        report_checks -through [get_pins $name/[[$iterm getMTerm] getName]] \
            -scenes slow -path_delay max -fields {cap slew} -digits 3 >> $build_dir/eco_paths.rpt
        report_checks -through [get_pins $name/[[$iterm getMTerm] getName]] \
            -scenes fast -path_delay min -fields {cap slew} -digits 3 >> $build_dir/eco_paths.rpt
    }
}
lappend summary [format "final: new paths worst setup %.3f ns at slow, hold %.3f ns at fast" $worst_setup $worst_hold]

source [file join [file dirname [info script]] eco_timing.tcl]
report_gate_timing {_58708_/Y _30268_/Y _30351_/Y} $build_dir/timing_after.rpt

set report [open $build_dir/summary.rpt w]
foreach line $summary {
    puts $line
    puts $report $line
}
close $report
