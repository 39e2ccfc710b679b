// ============================================================================
// scan_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

    // Traced lengths and inversions of the netlist under test
    `include "scan_chains.svh"

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam realtime TEST_HALF   = 20.0;
    localparam int      ERROR_SHOWN = 4;

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) begin
                longest = CHAIN_LENGTH[chain];
            end
        end
        return longest;
    endfunction

    localparam int LONGEST = longest_chain();

    // Phases: fill, ones, zeros, pattern, flush
    localparam int FILL_END    = LONGEST + 4;
    localparam int ONES_END    = FILL_END + LONGEST + 4;
    localparam int ZEROS_END   = ONES_END + LONGEST + 4;
    localparam int PATTERN_END = ZEROS_END + 2 * LONGEST;
    localparam int CYCLES      = PATTERN_END + LONGEST + 4;

    // ------------------------------------------------------------------------
    // Clocks and ports
    // ------------------------------------------------------------------------

    // Both clocks come from their ports at the test rate
    logic clk     = 1'b0;
    logic reg_clk = 1'b0;

    always #(TEST_HALF) begin
        clk     = ~clk;
        reg_clk = ~reg_clk;
    end

    logic        out_valid;
    logic [9:0]  out_i;
    logic [9:0]  out_q;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    hawkmoth_ec dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .reg_clk   (reg_clk),
        .reg_rst_n (1'b1),
        .rx_valid  (1'b0),
        .rx_i      (10'd0),
        .rx_q      (10'd0),
        .tx_valid  (1'b0),
        .tx_level  (3'd0),
        .tx_sync   (1'b0),
        .tx_parity (1'b0),
        .out_valid (out_valid),
        .out_i     (out_i),
        .out_q     (out_q),
        .reg_req   (1'b0),
        .reg_write (1'b0),
        .reg_addr  (8'd0),
        .reg_wdata (32'd0),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Stimulus history
    // ------------------------------------------------------------------------

    // Bit c of a chain's stream enters at rising edge c
    logic [CHAIN_COUNT-1:0] history [CYCLES];

    function automatic string phase_name(input int cycle);
        if (cycle < ONES_END) return "ones flush";
        if (cycle < ZEROS_END) return "zeros flush";
        return "pattern";
    endfunction

    function automatic logic [CHAIN_COUNT-1:0] stimulus(input int cycle, input logic [31:0] state);
        if (cycle < FILL_END) return '0;
        if (cycle < ONES_END) return '1;
        if (cycle < PATTERN_END && cycle >= ZEROS_END) return state[CHAIN_COUNT-1:0];
        return '0;
    endfunction

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    int mismatches [CHAIN_COUNT];
    int compared   [CHAIN_COUNT];
    int failed_chains;

    logic [31:0] lfsr = 32'h1d87_2b41;

    initial begin
        logic expected;
        logic observed;

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            mismatches[chain] = 0;
            compared[chain]   = 0;
        end
        $display("scan: %0d chains, longest %0d, %0d shift cycles", CHAIN_COUNT, LONGEST, CYCLES);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);

            // Output of the last flop, which holds bit cycle - length
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (cycle >= FILL_END && cycle >= CHAIN_LENGTH[chain]) begin
                    expected = history[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
                    observed = scan_out[chain];
                    compared[chain]++;
                    if (observed !== expected) begin
                        mismatches[chain]++;
                        if (mismatches[chain] <= ERROR_SHOWN) begin
                            $display("scan: ERROR chain %0d cycle %0d (%s): scan_out %b, expected %b",
                                     chain, cycle, phase_name(cycle), observed, expected);
                        end
                    end
                end
            end

            // Fresh LFSR bits for every chain, so no chain repeats a neighbour
            repeat (CHAIN_COUNT) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            end
            history[cycle] = stimulus(cycle, lfsr);
            scan_in = '0;
            scan_in[CHAIN_COUNT-1:0] = history[cycle];
        end

        // Verdict
        failed_chains = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("scan: chain %0d length %4d inverts %0d: %0d of %0d bits wrong",
                     chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], mismatches[chain], compared[chain]);
            if (mismatches[chain] != 0 || compared[chain] == 0) begin
                failed_chains++;
            end
        end
        if (failed_chains == 0) begin
            $display("scan: PASS");
        end else begin
            $error("scan: FAIL, %0d chains", failed_chains);
        end
        $finish;
    end

endmodule
