# ============================================================================
# pins.tcl : port positions by interface and edge
# ============================================================================

# Ports of a bus, lowest bit first, by query on the block's terminals
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        stop_flow "no port matches $pattern"
    }
    lsort -dictionary $names
}

# Spreads the ports evenly over a span of an edge, on the layers' tracks;
# edge north and south take vertical layers, east and west horizontal ones
proc place_ports {names edge edge_position from to layers} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set half [expr {$::pin_length / 2}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north { set location [list [snap $along 0.48] [expr {$edge_position - $half}]]; set size [list $::pin_width $::pin_length] }
            south { set location [list [snap $along 0.48] [expr {$edge_position + $half}]]; set size [list $::pin_width $::pin_length] }
            east  { set location [list [expr {$edge_position - $half}] [snap $along 0.42]]; set size [list $::pin_length $::pin_width] }
            west  { set location [list [expr {$edge_position + $half}] [snap $along 0.42]]; set size [list $::pin_length $::pin_width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# ----------------------------------------------------------------------------
# Received samples: notch floor, west of the capture column
# ----------------------------------------------------------------------------

# The router takes the notch for an obstruction and marks every pin that
# touches it as a short, so these pins stand back from the floor by the
# spacing of their layers (0.21 um)
set notch_setback 0.0
foreach layer $vertical_layers {
    set spacing [to_um [[[[ord::get_db] getTech] findLayer $layer] getSpacing]]
    set notch_setback [expr {max($notch_setback, $spacing)}]
}

set rx_ports [concat [ports rx_valid] [ports rx_i*] [ports rx_q*]]
lassign $rx_span_from_notch rx_from rx_to
place_ports $rx_ports north [expr {$notch_y - $notch_setback}] \
    [expr {$notch_x + $rx_from}] [expr {$notch_x + $rx_to}] $vertical_layers

# ----------------------------------------------------------------------------
# Transmit symbols: east edge, in the top channel of the south-east leg
# ----------------------------------------------------------------------------

set tx_ports [concat [ports tx_valid] [ports tx_level*] [ports tx_sync] [ports tx_parity]]
set column_top 0.0
foreach {group bank} $east_column {
    set column_top [expr {max($column_top, [lindex [macro_box [plan_instance $group $bank]] 3])}]
}
lassign $tx_channel_inset tx_above tx_below
place_ports $tx_ports east $box_width [expr {$column_top + $tx_above}] [expr {$notch_y - $tx_below}] [list $horizontal_layer]

# ----------------------------------------------------------------------------
# Cancelled samples: middle of the west edge
# ----------------------------------------------------------------------------

set out_ports [concat [ports out_valid] [ports out_i*] [ports out_q*]]
set out_from [expr {($box_height - $out_span_height) / 2}]
set out_to   [expr {($box_height + $out_span_height) / 2}]
place_ports $out_ports west 0.0 $out_from $out_to [list $horizontal_layer]

# ----------------------------------------------------------------------------
# North pin zone: register port, clocks, resets and scan
# ----------------------------------------------------------------------------

# The zone is the gap in the north row that the plan leaves for these pins
set zone_west 0.0
set zone_east $box_width
foreach {group bank} $north_row {
    if {$group eq "zone"} {
        set zone_west $previous_east
        set after_zone 1
        continue
    }
    lassign [macro_box [plan_instance $group $bank]] x0 y0 x1 y1
    if {[info exists after_zone]} {
        set zone_east $x0
        unset after_zone
    }
    set previous_east $x1
}

set north_ports [concat \
    [ports reg_clk] [ports reg_rst_n] [ports reg_req] [ports reg_write] \
    [ports reg_addr*] [ports reg_wdata*] [ports reg_ack] [ports reg_rdata*] \
    [ports clk] [ports rst_n] [ports scan_mode] [ports scan_en] \
    [ports scan_in*] [ports scan_out*]]
set zone_middle [expr {($zone_west + $zone_east) / 2}]
set zone_span   [expr {$north_pin_pitch * ([llength $north_ports] - 1)}]
if {$zone_span > $zone_east - $zone_west - 2 * $macro_halo} {
    stop_flow [format "north pin zone %.1f um holds no %d pins" [expr {$zone_east - $zone_west}] [llength $north_ports]]
}
place_ports $north_ports north $box_height \
    [expr {$zone_middle - $zone_span / 2}] [expr {$zone_middle + $zone_span / 2}] $vertical_layers

# Every port has a place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        stop_flow "port [$bterm getName] has no place"
    }
}
puts "pins: [llength [[ord::get_db_block] getBTerms]] ports placed"
