// ============================================================================
// ec_symbol_window.sv : delayed symbols seen by the lanes and the LMS
// ============================================================================

module ec_symbol_window #(
    parameter int LANES = 10
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_enable,

    input  logic                sample_step,
    input  logic                refill,
    input  logic [11:0]         sample_count,
    input  logic [11:0]         refill_delay,
    input  logic [11:0]         refill_offset,

    output logic                read_request,
    output logic [8:0]          read_address,
    input  logic                read_grant,
    input  logic [23:0]         read_data,

    output logic [30*LANES-1:0] lane_symbols,
    input  logic [3:0]          symbol_lane,
    input  logic [3:0]          symbol_slot,
    output logic [2:0]          lms_symbol
);

    localparam int          TAPS  = 10 * LANES;
    localparam int          DEPTH = TAPS + 2;
    localparam logic [11:0] SPAN  = 12'(TAPS);

    // ------------------------------------------------------------------------
    // Feed position
    // ------------------------------------------------------------------------

    // feed is the index of the next symbol to enter the window, owed the
    // number of shifts still to make. A refill rewinds feed by the whole
    // window and lets it catch up one symbol a cycle, while samples go on
    // adding to owed.
    logic [11:0] feed;
    logic [7:0]  owed;
    logic [11:0] feed_start;
    logic        word_valid;
    logic        shift;

    assign feed_start = sample_count + refill_offset - refill_delay - SPAN;
    assign shift      = word_valid && (owed != 8'd0 || sample_step) && !refill;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feed <= '0;
            owed <= '0;
        end else if (refill) begin
            feed <= feed_start;
            owed <= 8'(DEPTH);
        end else begin
            feed <= feed + 12'(shift);
            owed <= owed + 8'(sample_step) - 8'(shift);
        end
    end

    // ------------------------------------------------------------------------
    // Word fetch
    // ------------------------------------------------------------------------

    logic [23:0]        word;
    logic [23:0]        ahead;
    logic               ahead_valid;
    logic [8:0]         fetch;
    logic [2:0]         in_flight;
    logic               take;
    logic signed [11:0] fetch_margin;

    // A word may be read once its last symbol is at most 8 past the target
    // (feed + owed). With a bulk delay of 16 or more and a symbol lag of up
    // to four, that symbol was written at least two cycles before the read.
    assign fetch_margin = feed + 12'(owed) + 12'd1 - {fetch, 3'd0};

    assign read_request = !refill && !ahead_valid && in_flight == 3'd0 && fetch_margin >= 0;
    assign read_address = fetch;

    assign take = !word_valid || (shift && feed[2:0] == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid  <= 1'b0;
            ahead_valid <= 1'b0;
            fetch       <= '0;
            in_flight   <= '0;
        end else if (refill) begin
            word_valid  <= 1'b0;
            ahead_valid <= 1'b0;
            fetch       <= feed_start[11:3];
            in_flight   <= '0;
        end else begin
            in_flight <= {in_flight[1:0], read_grant};
            fetch     <= fetch + 9'(read_grant);

            if (take) begin
                word_valid <= ahead_valid;
            end

            if (in_flight[2]) begin
                ahead_valid <= 1'b1;
            end else if (take) begin
                ahead_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            word <= ahead;
        end
        if (in_flight[2]) begin
            ahead <= read_data;
        end
    end

    // ------------------------------------------------------------------------
    // Shift register
    // ------------------------------------------------------------------------

    logic [3*DEPTH-1:0] window;
    logic               window_clk;
    logic [2:0]         word_symbols [8];

    for (genvar slot = 0; slot < 8; slot++) begin : g_word
        assign word_symbols[slot] = word[3*slot +: 3];
    end

    ec_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window <= {window[3*DEPTH-4:0], word_symbols[feed[2:0]]};
    end

    assign lane_symbols = window[30*LANES-1:0];

    // ------------------------------------------------------------------------
    // LMS symbol
    // ------------------------------------------------------------------------

    // Tap j of the sample whose residual is updating sits two places further
    // on than the symbol the lanes use for it
    logic [2:0] lane_pick [16];
    logic [2:0] span_symbols [LANES][16];

    // Unused slot and lane codes repeat the last entries, as in the lanes
    for (genvar index = 0; index < LANES; index++) begin : g_pick
        for (genvar code = 0; code < 16; code++) begin : g_slot
            localparam int SLOT = (code < 10) ? code : code - 8;

            assign span_symbols[index][code] = window[30*index + 3*SLOT + 6 +: 3];
        end
        assign lane_pick[index] = span_symbols[index][symbol_slot];
    end

    for (genvar index = LANES; index < 16; index++) begin : g_pick_fill
        assign lane_pick[index] = span_symbols[index - 8][symbol_slot];
    end

    assign lms_symbol = lane_pick[symbol_lane];

endmodule
