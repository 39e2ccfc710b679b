# ============================================================================
# port_registers.tcl : port registers guided to their pins
# ============================================================================

set block [ord::get_db_block]

# Flops that a port reaches in one step, through buffers and inverters
proc port_flops {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match sg13g2_sdf* $master] && $pin in {D Q}} {
                    lappend found $inst
                } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    set other [expr {[$bterm getIoType] eq "INPUT" ? "[lindex {X Y} [string match *inv* $master]]" : "A"}]
                    if {[$iterm isInputSignal] == ([$bterm getIoType] eq "INPUT")} {
                        lappend nets [[$inst findITerm $other] getNet]
                    }
                }
            }
        }
    }
    lsort -unique $found
}

# Named flops of a unit of the RTL
proc unit_flops {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match $prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# A region that draws its group's flops to it; other cells may stand in it
proc guide {name box flops} {
    if {![llength $flops]} {
        stop_flow "region $name has no flops"
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $flops {
        $group addInst $inst
    }
    puts [format "regions: %-16s %4d flops in x %6.0f to %6.0f, y %6.0f to %6.0f" $name [llength $flops] $x0 $x1 $y0 $y1]
}

# West and east ends of the pins of an interface
proc pin_span {pattern} {
    set low 1e9
    set high -1e9
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low  [expr {min($low,  [to_um [$box xMin]])}]
        set high [expr {max($high, [to_um [$box xMax]])}]
    }
    list $low $high
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

set depth $port_register_depth

# Received samples: under their pins on the notch floor
lassign [pin_span rx_*] rx_west rx_east
guide rx_registers [list [expr {$rx_west - 20}] [expr {$notch_y - $depth}] [expr {$rx_east + 20}] $notch_y] \
    [port_flops rx_*]

# Transmit symbols: in the top channel of the capture column, by the east edge
set column_top 0.0
foreach {group bank} $east_column {
    set column_top [expr {max($column_top, [lindex [macro_box [plan_instance $group $bank]] 3])}]
}
# The guide starts above the band of the top capture bank's read registers
set tx_bottom [expr {$column_top + $macro_pin_halo + $macro_pin_soft + $sram_register_depth}]
guide tx_registers [list [expr {$box_width - 2 * $depth}] $tx_bottom $box_width $notch_y] \
    [port_flops tx_*]

# Cancelled samples: in the west strip by their pins
set out_low  [expr {($box_height - $out_span_height) / 2 - 20}]
set out_high [expr {($box_height + $out_span_height) / 2 + 20}]
guide out_registers [list 0.0 $out_low $depth $out_high] [port_flops out_*]

# Register port: below the north pin zone and its channel. The core
# registers are left free: guided there too they crowded the pins' channel
set north_bottom $box_height
foreach {group bank} $north_row {
    if {$group eq "zone"} continue
    lassign [macro_box [plan_instance $group $bank]] x0 y0 x1 y1
    set north_bottom [expr {min($north_bottom, $y0)}]
}
lassign [pin_span reg_*] zone_west zone_east
guide register_port [list [expr {$zone_west - $register_port_reach}] [expr {$north_bottom - $tap_master_channel - $register_port_depth}] \
                          [expr {$zone_east + $register_port_reach}] [expr {$north_bottom - $tap_master_channel}]] \
    [unit_flops u_reg_port.]
