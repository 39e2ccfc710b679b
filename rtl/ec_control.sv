// ============================================================================
// ec_control.sv : estimator sequencer and working settings
// ============================================================================

module ec_control #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic        sync_valid,
    input  logic        sync_parity,
    input  logic [11:0] sync_symbol,
    input  logic [11:0] sync_count,

    input  logic        cmd_start,
    input  logic        cmd_load,
    input  logic        cmd_abort,
    input  logic [11:0] cfg_lag_count,
    input  logic [4:0]  cfg_field_count,
    input  logic [11:0] cfg_bulk_delay,

    output logic        abort,
    output logic        capture_arm,
    output logic        correlate_start,
    output logic [11:0] field_base,
    output logic        field_parity,
    output logic        first_field,
    input  logic        correlate_final,
    input  logic        correlate_busy,
    input  logic        profile_busy,
    output logic        search_start,
    input  logic        search_done,
    input  logic        seeds_done,
    input  logic [11:0] search_delay,

    output logic        seed_busy,
    output logic        load_req,
    output logic [11:0] load_delay,
    output logic [11:0] load_offset,
    input  logic        load_busy,

    output logic [2:0]  est_state,
    output logic        est_done,
    output logic [11:0] est_offset,
    output logic [11:0] est_lags,
    output logic [4:0]  est_fields,
    output logic        ev_lag_clamp,
    output logic        ev_field_clamp,
    output logic        ev_delay_clamp,
    output logic        ev_sync_skip
);

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam int          WINDOW    = 10 * LANES;
    localparam logic [11:0] LAG_MIN   = 12'(((WINDOW + 16 + 7) / 8) * 8);
    localparam logic [11:0] LAG_MAX   = 12'd3072;
    localparam logic [11:0] DELAY_MIN = 12'd16;
    localparam logic [11:0] DELAY_MAX = 12'd3072;
    localparam logic [4:0]  FIELD_MAX = 5'd16;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_WAIT_SYNC,
        STATE_CAPTURE,
        STATE_CORRELATE,
        STATE_ACCUMULATE,
        STATE_SEARCH,
        STATE_SEED,
        STATE_LOAD
    } state_t;

    state_t       state;
    state_t       state_next;
    logic         first_sync;
    logic [4:0]   fields_done;
    logic [12:0]  samples_left;
    logic [11:0]  lag_rounded;
    logic [11:0]  lag_clamped;
    logic [4:0]   field_clamped;
    logic [11:0]  sync_base;
    logic [11:0]  sync_lead;
    logic         start_taken;
    logic         sync_taken;
    logic         field_captured;
    logic         field_complete;
    logic         last_field;

    always_comb begin
        lag_rounded = {cfg_lag_count[11:3], 3'b000};
        if (lag_rounded < LAG_MIN) begin
            lag_clamped = LAG_MIN;
        end else if (lag_rounded > LAG_MAX) begin
            lag_clamped = LAG_MAX;
        end else begin
            lag_clamped = lag_rounded;
        end

        if (cfg_field_count == 5'd0) begin
            field_clamped = 5'd1;
        end else if (cfg_field_count > FIELD_MAX) begin
            field_clamped = FIELD_MAX;
        end else begin
            field_clamped = cfg_field_count;
        end
    end

    // The first sync of an estimate fixes the offset, so its own field
    // starts at the sample counted when it arrived
    assign sync_base      = first_sync ? sync_count : sync_symbol - est_offset;
    assign sync_lead      = sync_base - sync_count;
    assign start_taken    = cmd_start && state == STATE_IDLE;
    assign sync_taken     = sync_valid && state == STATE_WAIT_SYNC && !cmd_abort;
    assign field_captured = state == STATE_CAPTURE && smp_valid && samples_left == 13'd1;
    assign field_complete = state == STATE_ACCUMULATE && !correlate_busy && !profile_busy;
    assign last_field     = fields_done + 5'd1 == est_fields;
    assign first_field    = fields_done == 5'd0;
    assign abort          = cmd_abort;

    function automatic logic [2:0] state_code(input state_t value);
        case (value)
            STATE_WAIT_SYNC,
            STATE_CAPTURE:    return 3'd1;
            STATE_CORRELATE:  return 3'd2;
            STATE_ACCUMULATE: return 3'd3;
            STATE_SEARCH:     return 3'd4;
            STATE_SEED,
            STATE_LOAD:       return 3'd5;
            default:          return 3'd0;
        endcase
    endfunction

    always_comb begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (start_taken) begin
                    state_next = STATE_WAIT_SYNC;
                end
            end

            STATE_WAIT_SYNC: begin
                if (sync_taken) begin
                    state_next = STATE_CAPTURE;
                end
            end

            STATE_CAPTURE: begin
                if (field_captured) begin
                    state_next = STATE_CORRELATE;
                end
            end

            STATE_CORRELATE: begin
                if (correlate_final) begin
                    state_next = STATE_ACCUMULATE;
                end
            end

            STATE_ACCUMULATE: begin
                if (field_complete) begin
                    state_next = last_field ? STATE_SEARCH : STATE_WAIT_SYNC;
                end
            end

            STATE_SEARCH: begin
                if (search_done) begin
                    state_next = STATE_SEED;
                end
            end

            STATE_SEED: begin
                if (seeds_done) begin
                    state_next = STATE_LOAD;
                end
            end

            STATE_LOAD: begin
                if (!load_busy) begin
                    state_next = STATE_IDLE;
                end
            end

            default: begin
                state_next = STATE_IDLE;
            end
        endcase

        // Abort follows a start in the same cycle
        if (cmd_abort) begin
            state_next = STATE_IDLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            est_state   <= 3'd0;
            capture_arm <= 1'b0;
            seed_busy   <= 1'b0;
        end else begin
            state       <= state_next;
            est_state   <= state_code(state_next);
            capture_arm <= state_next == STATE_WAIT_SYNC || state_next == STATE_CAPTURE;
            seed_busy   <= state_next == STATE_SEED || state_next == STATE_LOAD;
        end
    end

    // ------------------------------------------------------------------------
    // Fields
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_sync      <= 1'b0;
            fields_done     <= 5'd0;
            samples_left    <= 13'd0;
            field_base      <= 12'd0;
            field_parity    <= 1'b0;
            est_offset      <= 12'd0;
            est_lags        <= 12'd0;
            est_fields      <= 5'd0;
            correlate_start <= 1'b0;
            search_start    <= 1'b0;
            ev_lag_clamp    <= 1'b0;
            ev_field_clamp  <= 1'b0;
            ev_sync_skip    <= 1'b0;
        end else begin
            correlate_start <= field_captured && !cmd_abort;
            search_start    <= field_complete && last_field && !cmd_abort;
            ev_lag_clamp    <= start_taken && (lag_clamped != cfg_lag_count);
            ev_field_clamp  <= start_taken && (field_clamped != cfg_field_count);
            ev_sync_skip    <= sync_valid && !cmd_abort
                               && (state == STATE_CAPTURE || state == STATE_CORRELATE
                                   || state == STATE_ACCUMULATE);

            if (start_taken) begin
                first_sync  <= 1'b1;
                fields_done <= 5'd0;
                est_lags    <= lag_clamped;
                est_fields  <= field_clamped;
            end

            // Count the samples from the sync's own one to the field's last.
            // A negative lead means the field starts with samples already
            // in the capture memory.
            if (sync_taken) begin
                first_sync   <= 1'b0;
                field_base   <= sync_base;
                field_parity <= sync_parity;
                samples_left <= 13'h1000 + 13'(signed'(sync_lead)) - 13'(smp_valid);
                if (first_sync) begin
                    est_offset <= sync_symbol - sync_count;
                end
            end else if (state == STATE_CAPTURE && smp_valid) begin
                samples_left <= samples_left - 13'd1;
            end

            if (field_complete) begin
                fields_done <= fields_done + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Load requests
    // ------------------------------------------------------------------------

    logic        estimate_load;
    logic        command_load;
    logic [11:0] delay_clamped;

    assign estimate_load = state == STATE_LOAD && !load_busy && !cmd_abort;
    assign command_load  = cmd_load && !load_busy && !load_req
                           && state != STATE_SEED && state != STATE_LOAD;

    always_comb begin
        if (cfg_bulk_delay < DELAY_MIN) begin
            delay_clamped = DELAY_MIN;
        end else if (cfg_bulk_delay > DELAY_MAX) begin
            delay_clamped = DELAY_MAX;
        end else begin
            delay_clamped = cfg_bulk_delay;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_req       <= 1'b0;
            load_delay     <= 12'd0;
            load_offset    <= 12'd0;
            est_done       <= 1'b0;
            ev_delay_clamp <= 1'b0;
        end else begin
            load_req       <= 1'b0;
            est_done       <= 1'b0;
            ev_delay_clamp <= 1'b0;
            if (estimate_load) begin
                load_req    <= 1'b1;
                load_delay  <= search_delay;
                load_offset <= est_offset;
                est_done    <= 1'b1;
            end else if (command_load) begin
                load_req       <= 1'b1;
                load_delay     <= delay_clamped;
                load_offset    <= est_offset;
                ev_delay_clamp <= delay_clamped != cfg_bulk_delay;
            end
        end
    end

endmodule
