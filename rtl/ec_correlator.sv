// ============================================================================
// ec_correlator.sv : eight-lag complex correlator against the sync pattern
// ============================================================================

module ec_correlator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        abort,

    input  logic        start,
    input  logic [11:0] field_base,
    input  logic [11:0] lag_count,
    input  logic        parity,

    output logic        read_valid,
    output logic [11:0] read_position,
    input  logic        sample_valid,
    input  logic [7:0]  sample_i,
    input  logic [7:0]  sample_q,

    output logic        lag_valid,
    output logic [11:0] lag,
    output logic        data_valid,
    output logic [11:0] data_i,
    output logic [11:0] data_q,

    output logic        final_drain,
    output logic        busy
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int         LAGS       = 8;
    localparam logic [9:0] PASS_END   = 10'd710;
    localparam logic [4:0] DRAIN_END  = 5'd18;
    localparam logic [4:0] DATA_START = 5'd4;
    localparam logic [4:0] LAG_END    = 5'd14;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        ISSUE_IDLE,
        ISSUE_RUN,
        ISSUE_WAIT
    } issue_state_t;

    issue_state_t issue_state;
    logic [9:0]   issue_count;
    logic [11:0]  issue_position;
    logic [11:0]  pass_position;
    logic [11:0]  pass_lag;
    logic         last_pass;
    logic         drain_done;

    assign last_pass = (pass_lag + 12'd8) == lag_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_state    <= ISSUE_IDLE;
            issue_count    <= 10'd0;
            issue_position <= 12'd0;
            pass_position  <= 12'd0;
            pass_lag       <= 12'd0;
            read_valid     <= 1'b0;
            read_position  <= 12'd0;
        end else if (abort) begin
            issue_state <= ISSUE_IDLE;
            read_valid  <= 1'b0;
        end else begin
            read_valid <= 1'b0;
            case (issue_state)
                ISSUE_IDLE: begin
                    if (start) begin
                        issue_state    <= ISSUE_RUN;
                        issue_count    <= 10'd0;
                        issue_position <= field_base;
                        pass_position  <= field_base;
                        pass_lag       <= 12'd0;
                    end
                end

                ISSUE_RUN: begin
                    read_valid     <= 1'b1;
                    read_position  <= issue_position;
                    issue_position <= issue_position + 12'd1;
                    issue_count    <= issue_count + 10'd1;
                    if (issue_count == PASS_END) begin
                        issue_state <= ISSUE_WAIT;
                    end
                end

                // The next pass starts only after the drain has read every
                // accumulator, so no result is overwritten by its first
                // samples. Register accesses to capture are served in this gap.
                ISSUE_WAIT: begin
                    if (drain_done) begin
                        if (last_pass) begin
                            issue_state <= ISSUE_IDLE;
                        end else begin
                            issue_state    <= ISSUE_RUN;
                            issue_count    <= 10'd0;
                            issue_position <= pass_position + 12'd8;
                            pass_position  <= pass_position + 12'd8;
                            pass_lag       <= pass_lag + 12'd8;
                        end
                    end
                end

                default: begin
                    issue_state <= ISSUE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pattern signs
    // ------------------------------------------------------------------------

    logic pattern_sign;
    logic pattern_active;
    logic pattern_first;
    logic pattern_last;

    ec_sync_pattern u_pattern (
        .clk    (clk),
        .rst_n  (rst_n),
        .clear  (abort),
        .step   (sample_valid),
        .parity (parity),
        .sign   (pattern_sign),
        .active (pattern_active),
        .first  (pattern_first),
        .last   (pattern_last)
    );

    // Tap j holds the pattern entry of the sample j places back
    logic [LAGS-1:0] tap_sign;
    logic [LAGS-1:0] tap_active;
    logic [LAGS-1:0] tap_first;

    assign tap_sign[0]   = pattern_sign;
    assign tap_active[0] = pattern_active;
    assign tap_first[0]  = pattern_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_sign[LAGS-1:1]   <= '0;
            tap_active[LAGS-1:1] <= '0;
            tap_first[LAGS-1:1]  <= '0;
        end else if (abort) begin
            tap_active[LAGS-1:1] <= '0;
        end else if (sample_valid) begin
            tap_sign[LAGS-1:1]   <= tap_sign[LAGS-2:0];
            tap_active[LAGS-1:1] <= tap_active[LAGS-2:0];
            tap_first[LAGS-1:1]  <= tap_first[LAGS-2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // Idle accumulators add zero rather than hold, which saves the enables
    logic signed [17:0] accumulator_i [LAGS];
    logic signed [17:0] accumulator_q [LAGS];
    logic [8:0]         addend_i      [LAGS];
    logic [8:0]         addend_q      [LAGS];
    logic [LAGS-1:0]    use_sample;
    logic [LAGS-1:0]    subtract;
    logic [LAGS-1:0]    restart;

    always_comb begin
        for (int j = 0; j < LAGS; j++) begin
            use_sample[j] = sample_valid && tap_active[j];
            subtract[j]   = use_sample[j] && !tap_sign[j];
            restart[j]    = sample_valid && tap_first[j];
            addend_i[j]   = ({9{use_sample[j]}} & {sample_i[7], sample_i}) ^ {9{subtract[j]}};
            addend_q[j]   = ({9{use_sample[j]}} & {sample_q[7], sample_q}) ^ {9{subtract[j]}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < LAGS; j++) begin
                accumulator_i[j] <= 18'sd0;
                accumulator_q[j] <= 18'sd0;
            end
        end else begin
            for (int j = 0; j < LAGS; j++) begin
                accumulator_i[j] <= (restart[j] ? 18'sd0 : accumulator_i[j])
                                    + 18'(signed'(addend_i[j])) + 18'(subtract[j]);
                accumulator_q[j] <= (restart[j] ? 18'sd0 : accumulator_q[j])
                                    + 18'(signed'(addend_q[j])) + 18'(subtract[j]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Drain to the profile
    // ------------------------------------------------------------------------

    // Lags leave every second cycle and their data four cycles behind,
    // which is the time the profile needs to read the old value
    logic        draining;
    logic [4:0]  drain_count;
    logic [2:0]  drain_select;
    logic        drain_last;
    logic [11:0] next_lag;

    assign drain_select = 3'((drain_count - DATA_START) >> 1);
    assign drain_done   = draining && (drain_count == DRAIN_END);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining    <= 1'b0;
            drain_count <= 5'd0;
            drain_last  <= 1'b0;
            next_lag    <= 12'd0;
            lag_valid   <= 1'b0;
            lag         <= 12'd0;
            data_valid  <= 1'b0;
            data_i      <= 12'd0;
            data_q      <= 12'd0;
        end else if (abort) begin
            draining   <= 1'b0;
            drain_last <= 1'b0;
            lag_valid  <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            lag_valid  <= 1'b0;
            data_valid <= 1'b0;

            if (start && issue_state == ISSUE_IDLE) begin
                next_lag <= 12'd0;
            end

            if (sample_valid && pattern_last) begin
                draining    <= 1'b1;
                drain_count <= 5'd0;
                drain_last  <= last_pass;
            end else if (draining) begin
                drain_count <= drain_count + 5'd1;
                if (drain_count == DRAIN_END) begin
                    draining   <= 1'b0;
                    drain_last <= 1'b0;
                end
            end

            if (draining && !drain_count[0] && drain_count <= LAG_END) begin
                lag_valid <= 1'b1;
                lag       <= next_lag;
                next_lag  <= next_lag + 12'd1;
            end

            if (draining && !drain_count[0] && drain_count >= DATA_START) begin
                data_valid <= 1'b1;
                data_i     <= accumulator_i[drain_select][17:6];
                data_q     <= accumulator_q[drain_select][17:6];
            end
        end
    end

    assign final_drain = draining && drain_last;
    assign busy        = (issue_state != ISSUE_IDLE) || draining || lag_valid || data_valid;

endmodule
