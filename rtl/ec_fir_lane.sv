// ============================================================================
// ec_fir_lane.sv : ten working taps and their product
// ============================================================================

module ec_fir_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [3:0]  select_next,
    input  logic [29:0] symbols,

    input  logic [47:0] write_data,
    input  logic        write_lane,
    input  logic [9:0]  write_slot,

    output logic [47:0] tap_out,
    output logic [26:0] product_i,
    output logic [26:0] product_q
);

    // ------------------------------------------------------------------------
    // Working taps
    // ------------------------------------------------------------------------

    logic [47:0] taps [10];
    logic [9:0]  tap_clk;

    for (genvar slot = 0; slot < 10; slot++) begin : g_tap
        logic [47:0] tap;

        ec_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_lane & write_slot[slot]),
            .test_enable (test_enable),
            .gated_clk   (tap_clk[slot])
        );

        always_ff @(posedge tap_clk[slot] or negedge rst_n) begin
            if (!rst_n) begin
                tap <= '0;
            end else begin
                tap <= write_data;
            end
        end

        assign taps[slot] = tap;
    end

    // ------------------------------------------------------------------------
    // Tap select
    // ------------------------------------------------------------------------

    logic [3:0] tap_select;

    // Same value as the tap select in the LMS. Keep it a register of the
    // lane and never merge it with the other copies, because the multiplexers
    // and the product behind it leave no time to fan one select out to all lanes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_select <= '0;
        end else begin
            tap_select <= select_next;
        end
    end

    // ------------------------------------------------------------------------
    // Tap times symbol
    // ------------------------------------------------------------------------

    logic [47:0]        tap_table [16];
    logic [2:0]         symbol_table [16];
    logic [2:0]         code;
    logic signed [3:0]  level;

    // Select codes 10 to 15 repeat slots 2 to 7, which keeps the select
    // defined and as small as a ten-way one
    for (genvar code_index = 0; code_index < 16; code_index++) begin : g_table
        localparam int SLOT = (code_index < 10) ? code_index : code_index - 8;

        assign tap_table[code_index]    = taps[SLOT];
        assign symbol_table[code_index] = symbols[3*SLOT +: 3];
    end

    assign tap_out = tap_table[tap_select];
    assign code    = symbol_table[tap_select];

    // Code c is level 2c - 7
    assign level = {~code[2], code[1:0], 1'b1};

    always_ff @(posedge clk) begin
        product_i <= 27'(signed'(tap_out[23:0]) * level);
        product_q <= 27'(signed'(tap_out[47:24]) * level);
    end

endmodule
