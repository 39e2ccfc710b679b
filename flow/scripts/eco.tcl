# ============================================================================
# eco.tcl : revision 2 joined to spare gates of a routed database
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $layer_rc_file
read_spef $::env(START_SPEF)

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc find_pin {name} {
    lassign [split $name /] inst_name pin_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        stop_flow "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stop_flow "eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc pin_net {name} {
    set net [[find_pin $name] getNet]
    if {$net eq "NULL"} {
        stop_flow "eco: $name is not connected"
    }
    return $net
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Layers that a net's wiring uses
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set layers [$layer getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Each changed net is routed again from the start on Metal1 to Metal3, so
# its old wiring must lie on those layers alone
set kept_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

proc low_wired {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::kept_layers} { return 0 }
    }
    return 1
}

# The first of equivalent input pins whose net is wired below Via3
proc low_wired_pin {pins} {
    foreach pin $pins {
        if {[low_wired [pin_net $pin]]} { return $pin }
    }
    stop_flow "eco: every net of $pins is wired above Metal3"
}

# A group is free for a gate kind when that gate's inputs are all on the
# group's ties and its output is open
proc spare_is_free {group kind} {
    set block [ord::get_db_block]
    set inst [$block findInst ${group}_$kind]
    if {$inst eq "NULL" || [dict exists $::spares_used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${group}_const_* [$net getName]]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Metal2 wiring over the spare groups. The router reaches a cell pin on
# Metal1 through a Via1 on a Metal2 track, and the held wiring of release
# 1.1 runs over the spare pins, which were open when it was routed.
set metal2_tracks {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "Metal2"} {
        lassign [$grid getGridPatternX 0] origin count pitch
        set metal2_tracks [list $origin $pitch]
    }
}
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set metal2_clearance [expr {[$metal2 getWidth] / 2 + [$metal2 getSpacing]}]

set group_boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $group_boxes $group]} {
        lassign [dict get $group_boxes $group] x0 y0 x1 y1
        dict set group_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set group_wiring {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set on_metal2 [expr {"Metal2" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
            set on_metal2 [expr {[[$shape getTechLayer] getName] eq "Metal2"}]
        }
        if {!$on_metal2} continue
        dict for {group box} $group_boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMax] < $x0 || [$shape xMin] > $x1 || [$shape yMax] < $y0 || [$shape yMin] > $y1} continue
            dict lappend group_wiring $group [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        }
    }
}

# A pin is reachable when a Metal2 track over it is clear of other nets
# along the pin
proc pin_reachable {group iterm} {
    lassign $::metal2_tracks origin pitch
    set box [$iterm getBBox]
    set wiring [expr {[dict exists $::group_wiring $group] ? [dict get $::group_wiring $group] : {}}]
    set first [expr {int(ceil(double([$box xMin] - $origin) / $pitch))}]
    for {set track $first} {$origin + $track * $pitch <= [$box xMax]} {incr track} {
        set x [expr {$origin + $track * $pitch}]
        set clear 1
        foreach shape $wiring {
            lassign $shape x0 y0 x1 y1 name
            if {[string match ${group}_const_* $name]} continue
            if {$x1 <= $x - $::metal2_clearance || $x0 >= $x + $::metal2_clearance} continue
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
            set clear 0
            break
        }
        if {$clear} { return 1 }
    }
    return 0
}

# The free group nearest to the pins that its gates join, by the sum of
# the distances from each gate kind to those pins, among the groups whose
# pins for this change the router can reach
proc nearest_group {kinds pins} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 1e18
    foreach tie [$block getInsts] {
        if {![regexp {^(spare_[0-9]+)_tie_hi$} [$tie getName] -> group]} continue
        set free 1
        foreach kind $kinds {
            if {![spare_is_free $group $kind]} { set free 0 }
        }
        if {!$free} continue
        foreach kind [concat $kinds tie_hi tie_lo0] {
            foreach iterm [[$block findInst ${group}_$kind] getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    if {![pin_reachable $group $iterm]} {
                        puts "eco: ${group}_$kind/[[$iterm getMTerm] getName] has no clear Metal2 track"
                        set free 0
                    }
                }
            }
        }
        if {!$free} continue
        set distance 0
        foreach kind $kinds {
            lassign [pin_place [lindex [[$block findInst ${group}_$kind] getITerms] 0]] gate_x gate_y
            foreach pin $pins {
                lassign [pin_place [find_pin $pin]] x y
                set distance [expr {$distance + abs($gate_x - $x) + abs($gate_y - $y)}]
            }
        }
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        stop_flow "eco: no free spare group holds $kinds"
    }
    return $best
}

# ----------------------------------------------------------------------------
# Timing before the fix
# ----------------------------------------------------------------------------

# The gates whose inputs the fix rewires, and their paths on release 1.1's
# extracted wires; eco_finish.tcl reports the same gates after the fix
set eco_gates {_58457_/Y _30546_/Y _30634_/Y}
source [file join [file dirname [info script]] eco_timing.tcl]
report_gate_timing $eco_gates $build_dir/timing_before.rpt

# ----------------------------------------------------------------------------
# Connection steps
# ----------------------------------------------------------------------------

set spares_used   [dict create]
set changed_nets  [dict create]
set eco_steps     {}

proc mark_changed {net} {
    if {$net ne "NULL"} {
        dict set ::changed_nets [$net getName] 1
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        stop_flow "eco: net $name exists already"
    }
    mark_changed $net
    return $net
}

proc join_pin {name net} {
    set iterm [find_pin $name]
    set inst  [$iterm getInst]
    set old   [$iterm getNet]
    mark_changed $old
    mark_changed $net
    $inst setDoNotTouch 0
    foreach touched [list $old $net] {
        if {$touched ne "NULL"} { $touched setDoNotTouch 0 }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    lappend ::eco_steps [format "%-28s %-28s -> %s" $name $old_name [$net getName]]
    if {[string match spare_* [$inst getName]]} {
        dict set ::spares_used [$inst getName] [[$inst getMaster] getName]
    }
}

# Clamp into the adapt enable. In the resynthesized revision, the enable's
# input gains the clamp of either component. The old netlist holds the two
# clamps as the outputs of the saturation stage's OR gates. The enable's
# OR-AND gate sets the adapt register on a sample step when neither OR input
# is high, so one of those inputs takes the clamp through the multiplexer:
# not clamped selects the old input, clamped the group's tie high
set clamp_i  [pin_net _51007_/X]
set clamp_q  [pin_net _35789_/X]
set enable_pin [low_wired_pin {_58457_/A2 _58457_/A1}]
set enable   [pin_net $enable_pin]
set group    [nearest_group {nor2 mux2} [list _51007_/X _35789_/X $enable_pin]]
set tie_high [pin_net ${group}_tie_hi/L_HI]

set no_clamp   [new_net eco_no_clamp]
set adapt_off  [new_net eco_adapt_off]
join_pin ${group}_nor2/A  $clamp_i
join_pin ${group}_nor2/B  $clamp_q
join_pin ${group}_nor2/Y  $no_clamp
join_pin ${group}_mux2/S  $no_clamp
join_pin ${group}_mux2/A1 $enable
join_pin ${group}_mux2/A0 $tie_high
join_pin ${group}_mux2/X  $adapt_off
join_pin $enable_pin      $adapt_off
set clamp_group $group

# ID revision bits. Address 0 is decoded once, into bit 0's AND-OR gate and
# into the other set bits of the ID. Bit 0's term goes to the group's tie
# low. Bit 1's NOR, whose output is the inverse of the read data, takes
# address 0 on one of its inputs through the multiplexer
set address_0 [pin_net _30546_/C1]
set read_pin  [low_wired_pin {_30634_/A _30634_/B _30634_/C}]
set read_term [pin_net $read_pin]
set group     [nearest_group {mux2} [list _30546_/C1 $read_pin]]
set tie_high  [pin_net ${group}_tie_hi/L_HI]
set tie_low   [pin_net ${group}_tie_lo0/L_LO]

set id_bit_1 [new_net eco_id_bit_1]
join_pin _30546_/C1       $tie_low
join_pin ${group}_mux2/S  $address_0
join_pin ${group}_mux2/A0 $read_term
join_pin ${group}_mux2/A1 $tie_high
join_pin ${group}_mux2/X  $id_bit_1
join_pin $read_pin        $id_bit_1
set id_group $group

foreach name [dict keys $changed_nets] {
    [$block findNet $name] setDoNotTouch 0
}

# A tie whose net now reaches a pin of the logic or of a used gate is
# listed as used, since a later fix must neither rewire nor remove it
foreach tie [$block getInsts] {
    if {![string match spare_*_tie_* [$tie getName]]} continue
    foreach output [$tie getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            set name [[$load getInst] getName]
            if {$name eq [$tie getName]} continue
            if {![string match spare_* $name] || [dict exists $spares_used $name]} {
                dict set spares_used [$tie getName] [[$tie getMaster] getName]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set faults 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {![low_wired $net]} {
        puts "eco: net $name is wired on [join [wire_layers $net] {, }], above what the fix may change"
        incr faults
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {$faults > 0} {
    stop_flow "eco: $faults changed nets are wired above Metal3"
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

write_def $build_dir/patched.def
write_verilog -remove_cells [concat {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} [dict keys $decap_cells]] \
    $build_dir/patched.v

set file [open $build_dir/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file

set file [open $build_dir/spares_used.txt w]
foreach name [lsort [dict keys $spares_used]] {
    puts $file $name
}
close $file

set file [open $build_dir/steps.rpt w]
puts $file "clamp into the adapt enable: $clamp_group"
puts $file "ID revision bits: $id_group"
puts $file [format "%-28s %-28s    %s" pin before after]
puts $file [join $eco_steps \n]
close $file

set used_ties [llength [lsearch -all [dict keys $spares_used] *_tie_*]]
puts [format "eco: %d spare gates and %d ties used in %s and %s, %d nets changed" \
    [expr {[dict size $spares_used] - $used_ties}] $used_ties $clamp_group $id_group [dict size $changed_nets]]
