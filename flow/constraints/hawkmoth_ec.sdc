# ============================================================================
# hawkmoth_ec.sdc : clocks, ports and exceptions by mode
# ============================================================================

if {[info exists MODE]} {
    set mode $MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}
if {$mode ni {func capture shift}} {
    error "hawkmoth_ec.sdc: unknown mode '$mode'"
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set core_period 8.695
} else {
    set core_period 40.0
}
set register_period 40.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------

switch $mode {
    func    { set scan_mode_value 0; set scan_en_value 0 }
    capture { set scan_mode_value 1; set scan_en_value 0 }
    shift   { set scan_mode_value 1; set scan_en_value 1 }
}
# The tester holds scan_mode for the whole mode: 1 takes both resets from
# their ports, past the synchronizers
set_case_analysis $scan_mode_value [get_ports scan_mode]
# The tester holds scan_en for the whole mode: 1 shifts the chains and
# opens every clock gate, 0 captures
set_case_analysis $scan_en_value   [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

set core_inputs  [get_ports {rx_valid rx_i[*] rx_q[*] tx_valid tx_level[*] tx_sync tx_parity}]
set core_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set core_clock   [at_mean_arrival clk]

if {$mode eq "func"} {
    set_input_delay  {*}$core_clock -max 3.5 [get_ports {rx_valid rx_i[*] rx_q[*]}]
    set_input_delay  {*}$core_clock -max 3.9 [get_ports {tx_valid tx_level[*] tx_sync tx_parity}]
    set_output_delay {*}$core_clock -max 4.3 $core_outputs
} else {
    set_input_delay  {*}$core_clock -max 20.0 $core_inputs
    set_output_delay {*}$core_clock -max 20.0 $core_outputs
}
set_input_delay  {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set register_clock   [at_mean_arrival reg_clk]

if {$mode eq "func"} {
    set register_budget 22.0
} else {
    set register_budget 20.0
}
set_input_delay  {*}$register_clock -max $register_budget $register_inputs
set_input_delay  {*}$register_clock -min 0.0              $register_inputs
set_output_delay {*}$register_clock -max $register_budget $register_outputs
set_output_delay {*}$register_clock -min 0.0              $register_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 hold clk registers and chain 7 the reg_clk registers
set core_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set register_scan_in  [get_ports {scan_in[7]}]
set register_scan_out [get_ports {scan_out[7]}]

if {$mode eq "func"} {
    set core_scan_budget     3.5
    set core_scan_out_budget 4.3
    set register_scan_budget $register_budget
} else {
    set core_scan_budget     20.0
    set core_scan_out_budget 20.0
    set register_scan_budget 20.0
}
set_input_delay  {*}$core_clock     -max $core_scan_budget     $core_scan_in
set_input_delay  {*}$core_clock     -min 0.0                   $core_scan_in
set_output_delay {*}$core_clock     -max $core_scan_out_budget $core_scan_out
set_output_delay {*}$core_clock     -min 0.0                   $core_scan_out
set_input_delay  {*}$register_clock -max $register_scan_budget $register_scan_in
set_input_delay  {*}$register_clock -min 0.0                   $register_scan_in
set_output_delay {*}$register_clock -max $register_scan_budget $register_scan_out
set_output_delay {*}$register_clock -min 0.0                   $register_scan_out

# Scan enable and scan mode reach registers and clock gates of both clocks
set_input_delay {*}$core_clock     -max $core_scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock     -min 0.0               [get_ports {scan_en scan_mode}]
set_input_delay {*}$register_clock -max $core_scan_budget [get_ports {scan_en scan_mode}] -add_delay
set_input_delay {*}$register_clock -min 0.0               [get_ports {scan_en scan_mode}] -add_delay

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The timer traces no path from a port without an arrival, so each reset
# starts at its own clock's edge; the bound below replaces that clock's check
set_input_delay 0.0 -clock clk     [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]

# The core reset enters only two-stage synchronizers in clk, on both of its
# edges, and the register reset asserts asynchronously and releases through
# its own. One core period bounds their wires and no hold check applies.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check on the asynchronous reset inputs, as above
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register crossing
# ----------------------------------------------------------------------------

# Held fields from reg_clk are read by the core only after its request
# synchronizer has settled, and the request level itself enters through
# ec_sync: one core period bounds every path from reg_clk into clk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check from reg_clk into clk: the held fields do not change while read
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Held read data is read in reg_clk only after the acknowledge level has
# passed its synchronizer: one core period bounds every path from clk into reg_clk
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check from clk into reg_clk: the held read data does not change while read
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
