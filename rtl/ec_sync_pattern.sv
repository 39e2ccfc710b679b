// ============================================================================
// ec_sync_pattern.sv : field-sync pattern signs for one pass
// ============================================================================

module ec_sync_pattern (
    input  logic clk,
    input  logic rst_n,
    input  logic clear,
    input  logic step,
    input  logic parity,
    output logic sign,
    output logic active,
    output logic first,
    output logic last
);

    // ------------------------------------------------------------------------
    // Pass layout
    // ------------------------------------------------------------------------

    localparam logic [9:0] PN511_START  = 10'd4;
    localparam logic [9:0] PN63_START   = 10'd515;
    localparam logic [9:0] MIDDLE_START = 10'd578;
    localparam logic [9:0] MIDDLE_END   = 10'd640;
    localparam logic [9:0] LAST_SIGN    = 10'd703;
    localparam logic [9:0] PASS_END     = 10'd710;

    localparam logic [8:0] PN511_SEED   = 9'b010000000;
    localparam logic [5:0] PN63_SEED    = 6'b100111;

    // ------------------------------------------------------------------------
    // Sequence state
    // ------------------------------------------------------------------------

    // Each shift register holds the next bits of its sequence, oldest in bit 0
    logic [9:0] index;
    logic [8:0] pn511;
    logic [5:0] pn63;

    logic [9:0] index_next;
    logic [8:0] pn511_next;
    logic [5:0] pn63_next;
    logic       sign_next;

    always_comb begin
        index_next = (index == PASS_END) ? 10'd0 : index + 10'd1;

        pn511_next = pn511;
        if (index_next == 10'd0) begin
            pn511_next = PN511_SEED;
        end else if (index >= PN511_START && index < PN63_START - 10'd1) begin
            pn511_next = {pn511[7] ^ pn511[6] ^ pn511[4] ^ pn511[3] ^ pn511[1] ^ pn511[0],
                          pn511[8:1]};
        end

        pn63_next = pn63;
        if (index_next == 10'd0) begin
            pn63_next = PN63_SEED;
        end else if (index >= PN63_START && index < LAST_SIGN) begin
            pn63_next = {pn63[1] ^ pn63[0], pn63[5:1]};
        end

        if (index_next < PN511_START) begin
            sign_next = (index_next == 10'd0) || (index_next == 10'd3);
        end else if (index_next < PN63_START) begin
            sign_next = pn511_next[0];
        end else if (index_next >= MIDDLE_START && index_next <= MIDDLE_END) begin
            sign_next = pn63_next[0] ^ parity;
        end else begin
            sign_next = pn63_next[0];
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index  <= 10'd0;
            pn511  <= PN511_SEED;
            pn63   <= PN63_SEED;
            sign   <= 1'b1;
            active <= 1'b1;
            first  <= 1'b1;
            last   <= 1'b0;
        end else if (clear) begin
            index  <= 10'd0;
            pn511  <= PN511_SEED;
            pn63   <= PN63_SEED;
            sign   <= 1'b1;
            active <= 1'b1;
            first  <= 1'b1;
            last   <= 1'b0;
        end else if (step) begin
            index  <= index_next;
            pn511  <= pn511_next;
            pn63   <= pn63_next;
            sign   <= sign_next;
            active <= index_next <= LAST_SIGN;
            first  <= index_next == 10'd0;
            last   <= index_next == LAST_SIGN;
        end
    end

endmodule
