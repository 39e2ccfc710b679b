# ============================================================================
# setup.tcl : libraries, helpers and constraint reading for each stage
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source $::env(LAYOUT_SETTINGS)

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc stop_flow {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Macro instances of one group, keyed by bank index
proc macro_group {group} {
    foreach {name master pattern} $::macro_groups {
        if {$name ne $group} continue
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            if {![string match $pattern [$inst getName]]} continue
            # The bank index is the last index in the path
            set plain_name [string map {\\ {}} [$inst getName]]
            set indexes [regexp -all -inline {\[(\d+)\]} $plain_name]
            set bank [expr {[llength $indexes] ? [lindex $indexes end] : 0}]
            if {[dict exists $found $bank]} {
                stop_flow "macro group $group has two instances of bank $bank"
            }
            dict set found $bank $inst
        }
        return $found
    }
    stop_flow "no macro group $group"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads the SDC for one mode and fails if any object pattern in it matches
# nothing; OpenSTA only warns there and drops the constraint
proc read_constraints {sdc_file mode} {
    set ::MODE $mode
    set ::constraint_misses {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::checked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            foreach word $args {
                if {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns $word
                }
            }
            if {"-quiet" ni $options && [llength $patterns] == 1 && "-of_objects" ni $options && "-filter" ni $options} {
                foreach pattern [lindex $patterns 0] {
                    if {![llength [::checked_QUERY -quiet {*}[lsearch -all -inline -not $options -quiet] $pattern]]} {
                        lappend ::constraint_misses "QUERY $pattern"
                    }
                }
            }
            ::checked_QUERY {*}$args
        }]
    }
    set status [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::checked_$query ::$query
    }
    if {$status} {
        stop_flow "constraints for mode $mode: $message"
    }
    if {[llength $::constraint_misses]} {
        stop_flow "constraints for mode $mode match nothing: [join $::constraint_misses {, }]"
    }
    puts "constraints: mode $mode read, every pattern matched"
}

proc check_endpoints {mode} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
    if {[string trim $text] ne ""} {
        puts $text
        stop_flow "mode $mode has unconstrained endpoints or unclocked registers"
    }
    puts "constraints: mode $mode has no unconstrained endpoint"
}

source $flow_root/flow/scripts/checks.tcl
