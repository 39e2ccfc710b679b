// ============================================================================
// reset_twin.sv : second DUT and SRAM input comparison for core resets
// ============================================================================

// Built into the testbench only with RESET_TWIN. The twin takes every input of
// the DUT but its core reset, so the two differ only by what a reset changes.

module reset_twin (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        rx_valid,
    input  logic [9:0]  rx_i,
    input  logic [9:0]  rx_q,
    input  logic        tx_valid,
    input  logic [2:0]  tx_level,
    input  logic        tx_sync,
    input  logic        tx_parity,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in
);

    // ------------------------------------------------------------------------
    // Twin
    // ------------------------------------------------------------------------

    logic        out_valid;
    logic [9:0]  out_i;
    logic [9:0]  out_q;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_out;

    hawkmoth_ec twin (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .rx_valid  (rx_valid),
        .rx_i      (rx_i),
        .rx_q      (rx_q),
        .tx_valid  (tx_valid),
        .tx_level  (tx_level),
        .tx_sync   (tx_sync),
        .tx_parity (tx_parity),
        .out_valid (out_valid),
        .out_i     (out_i),
        .out_q     (out_q),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // SRAM inputs of both
    // ------------------------------------------------------------------------

    // Capture banks 0 to 3, profile banks 0 to 5, delay line, tap master
    localparam int SRAMS         = 12;
    localparam int CAPTURE_FIRST = 0;
    localparam int PROFILE_FIRST = 4;
    localparam int DELAY_LINE    = 10;
    localparam int TAP_MASTER    = 11;

    typedef struct packed {
        logic        enable;
        logic        write;
        logic [8:0]  address;
        logic [47:0] data;
        logic [47:0] mask;
    } pins_t;

    pins_t dut_pins  [SRAMS];
    pins_t twin_pins [SRAMS];

`define RESET_TWIN_PINS(wrapper) {wrapper.enable, wrapper.write, 9'(wrapper.address), 48'(wrapper.write_data), 48'(wrapper.write_mask)}

    for (genvar b = 0; b < 4; b++) begin : g_capture
        assign dut_pins[CAPTURE_FIRST + b]  = `RESET_TWIN_PINS(hawkmoth_ec_tb.dut.u_estimator.u_capture.g_bank[b].u_sram);
        assign twin_pins[CAPTURE_FIRST + b] = `RESET_TWIN_PINS(twin.u_estimator.u_capture.g_bank[b].u_sram);
    end

    for (genvar b = 0; b < 6; b++) begin : g_profile
        assign dut_pins[PROFILE_FIRST + b]  = `RESET_TWIN_PINS(hawkmoth_ec_tb.dut.u_estimator.u_profile.g_bank[b].u_sram);
        assign twin_pins[PROFILE_FIRST + b] = `RESET_TWIN_PINS(twin.u_estimator.u_profile.g_bank[b].u_sram);
    end

    assign dut_pins[DELAY_LINE]  = `RESET_TWIN_PINS(hawkmoth_ec_tb.dut.u_canceller.u_delay_line.u_sram);
    assign twin_pins[DELAY_LINE] = `RESET_TWIN_PINS(twin.u_canceller.u_delay_line.u_sram);
    assign dut_pins[TAP_MASTER]  = `RESET_TWIN_PINS(hawkmoth_ec_tb.dut.u_canceller.u_tap_master.u_sram);
    assign twin_pins[TAP_MASTER] = `RESET_TWIN_PINS(twin.u_canceller.u_tap_master.u_sram);

`undef RESET_TWIN_PINS

    // ------------------------------------------------------------------------
    // Views for the testbench
    // ------------------------------------------------------------------------

    function automatic string sram_name(int k);
        if (k < PROFILE_FIRST)
            return $sformatf("capture bank %0d", k - CAPTURE_FIRST);
        if (k < DELAY_LINE)
            return $sformatf("profile bank %0d", k - PROFILE_FIRST);
        return k == DELAY_LINE ? "delay line" : "tap master";
    endfunction

    // Pins of SRAM k that differ between the DUT and the twin. An SRAM that is idle in both reads no
    // other pin, and the data and mask of a read are not read either.
    function automatic string difference(int k);
        string text;
        text = "";
        if (dut_pins[k].enable !== twin_pins[k].enable)
            return $sformatf("enable %0b against %0b", dut_pins[k].enable, twin_pins[k].enable);
        if (dut_pins[k].enable !== 1'b1)
            return "";
        if (dut_pins[k].write !== twin_pins[k].write)
            text = {text, $sformatf(" write %0b against %0b", dut_pins[k].write, twin_pins[k].write)};
        if (dut_pins[k].address !== twin_pins[k].address)
            text = {text, $sformatf(" address %0d against %0d", dut_pins[k].address, twin_pins[k].address)};
        if ((dut_pins[k].write === 1'b1 || twin_pins[k].write === 1'b1)
                && (dut_pins[k].data !== twin_pins[k].data || dut_pins[k].mask !== twin_pins[k].mask))
            text = {text, $sformatf(" data 0x%012h against 0x%012h, mask 0x%012h against 0x%012h", dut_pins[k].data,
                                    twin_pins[k].data, dut_pins[k].mask, twin_pins[k].mask)};
        return text;
    endfunction

    // An access of the given direction at the twin's SRAMs first to last
    function automatic bit accessing(int first, int last, bit write);
        for (int k = first; k <= last; k++)
            if (twin_pins[k].enable === 1'b1 && twin_pins[k].write === write)
                return 1;
        return 0;
    endfunction

endmodule
