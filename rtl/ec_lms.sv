// ============================================================================
// ec_lms.sv : tap schedule, LMS update and tap-write bus
// ============================================================================

module ec_lms #(
    parameter int LANES = 10
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                sample_step,
    input  logic                cancelling,
    input  logic                load_complete,
    input  logic                cfg_adapt,
    input  logic                cfg_bypass,
    input  logic [4:0]          cfg_step,
    input  logic [9:0]          residual_i,
    input  logic [9:0]          residual_q,

    output logic [3:0]          tap_select,
    output logic [3:0]          select_next,
    output logic                accumulate,
    output logic                sums_ready,
    input  logic [48*LANES-1:0] lane_taps,
    output logic [3:0]          symbol_lane,
    input  logic [2:0]          lms_symbol,

    input  logic                snap_start,
    output logic                snap_write,
    output logic [47:0]         snap_data,

    input  logic                load_write,
    input  logic [47:0]         load_data,

    output logic [47:0]         write_data,
    output logic [LANES-1:0]    write_lane,
    output logic [9:0]          write_slot,

    output logic                updating
);

    localparam logic [3:0] LAST_LANE = 4'(LANES - 1);

    // ------------------------------------------------------------------------
    // Sample lane and step
    // ------------------------------------------------------------------------

    logic [3:0] lane;
    logic       adapt;
    logic [4:0] step;
    logic       schedule_active;

    // The lane register holds the lane of the latest sample. A completed load
    // sets it to the last lane, so that sample r0 + 24 gets lane 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane  <= '0;
            adapt <= 1'b0;
        end else begin
            if (load_complete) begin
                lane <= LAST_LANE;
            end else if (sample_step && cancelling) begin
                lane <= (lane == LAST_LANE) ? 4'd0 : lane + 4'd1;
            end

            if (sample_step) begin
                adapt <= cancelling & cfg_adapt & ~cfg_bypass;
            end
        end
    end

    // Copied in the first schedule cycle of a lane-0 sample, after the last
    // update of the previous sweep has taken its step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= '0;
        end else if (schedule_active && tap_select == 4'd0 && lane == 4'd0 && cancelling) begin
            step <= cfg_step;
        end
    end

    assign updating = schedule_active & adapt & cancelling;

    // ------------------------------------------------------------------------
    // Snapshot walk
    // ------------------------------------------------------------------------

    logic       snap_active;
    logic [3:0] snap_lane;
    logic [3:0] snap_slot;
    logic [3:0] read_lane;
    logic       snap_hit;
    logic [3:0] snap_slot_next;
    logic [3:0] snap_lane_next;

    assign read_lane   = updating ? lane : snap_lane;
    assign symbol_lane = read_lane;

    assign snap_hit = snap_active && tap_select == snap_slot && read_lane == snap_lane;

    always_comb begin
        snap_slot_next = snap_slot;
        snap_lane_next = snap_lane;
        if (snap_start) begin
            snap_slot_next = 4'd0;
            snap_lane_next = 4'd0;
        end else if (snap_hit) begin
            if (snap_slot == 4'd9) begin
                snap_slot_next = 4'd0;
                snap_lane_next = (snap_lane == LAST_LANE) ? 4'd0 : snap_lane + 4'd1;
            end else begin
                snap_slot_next = snap_slot + 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_active <= 1'b0;
            snap_lane   <= '0;
            snap_slot   <= '0;
            snap_write  <= 1'b0;
        end else begin
            snap_lane  <= snap_lane_next;
            snap_slot  <= snap_slot_next;
            snap_write <= snap_hit;

            if (snap_start) begin
                snap_active <= 1'b1;
            end else if (snap_hit && snap_slot == 4'd9 && snap_lane == LAST_LANE) begin
                snap_active <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    logic last_slot;

    assign last_slot = schedule_active && tap_select == 4'd9;

    // Between schedules the snapshot walk drives the tap select. Every lane
    // loads its own copy of the select from select_next, to keep a single
    // register from driving the multiplexers of all lanes across the die.
    always_comb begin
        if (sample_step) begin
            select_next = 4'd0;
        end else if (schedule_active && !last_slot) begin
            select_next = tap_select + 4'd1;
        end else begin
            select_next = snap_slot_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            schedule_active <= 1'b0;
            tap_select      <= '0;
            accumulate      <= 1'b0;
        end else begin
            if (sample_step) begin
                schedule_active <= 1'b1;
            end else if (last_slot) begin
                schedule_active <= 1'b0;
            end

            tap_select <= select_next;
            accumulate <= schedule_active && tap_select != 4'd0;
        end
    end

    logic [1:0] sums_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_delay <= '0;
        end else begin
            sums_delay <= {sums_delay[0], last_slot};
        end
    end

    assign sums_ready = sums_delay[1];

    // ------------------------------------------------------------------------
    // Tap read and gradient
    // ------------------------------------------------------------------------

    logic [47:0]        lane_tap [16];
    logic signed [3:0]  level;
    logic [47:0]        read_data;
    logic signed [12:0] gain_i;
    logic signed [12:0] gain_q;
    logic               read_write;
    logic [3:0]         read_lane_q;
    logic [3:0]         read_slot_q;

    // Lane codes past the last lane repeat lanes from 2 on, so the select
    // stays defined without growing
    for (genvar index = 0; index < 16; index++) begin : g_lane_tap
        localparam int SOURCE = (index < LANES) ? index : index - 8;

        assign lane_tap[index] = lane_taps[48*SOURCE +: 48];
    end

    assign level = {~lms_symbol[2], lms_symbol[1:0], 1'b1};

    always_ff @(posedge clk) begin
        read_data <= lane_tap[read_lane];
        gain_i    <= 13'(signed'(residual_i)) * 13'(level);
        gain_q    <= 13'(signed'(residual_q)) * 13'(level);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_write  <= 1'b0;
            read_lane_q <= '0;
            read_slot_q <= '0;
        end else begin
            read_write  <= updating;
            read_lane_q <= lane;
            read_slot_q <= tap_select;
        end
    end

    assign snap_data = read_data;

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    logic signed [26:0] increment_i;
    logic signed [26:0] increment_q;
    logic signed [27:0] total_i;
    logic signed [27:0] total_q;
    logic [47:0]        update_data;

    function automatic logic [23:0] saturate24(input logic signed [27:0] value);
        if (value[27:23] == {5{value[27]}}) begin
            return value[23:0];
        end
        return {value[27], {23{~value[27]}}};
    endfunction

    assign increment_i = signed'({gain_i, 14'd0}) >>> step;
    assign increment_q = signed'({gain_q, 14'd0}) >>> step;

    assign total_i = 28'(signed'(read_data[23:0])) + 28'(increment_i);
    assign total_q = 28'(signed'(read_data[47:24])) + 28'(increment_q);

    always_ff @(posedge clk) begin
        update_data <= {saturate24(total_q), saturate24(total_i)};
    end

    // ------------------------------------------------------------------------
    // Tap-write bus
    // ------------------------------------------------------------------------

    logic from_load;

    // A load writes taps 0 to W-1 on consecutive cycles, so its enables
    // rotate instead of being decoded
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            from_load  <= 1'b0;
            write_lane <= '0;
            write_slot <= '0;
        end else begin
            from_load <= load_write;

            if (load_write && from_load) begin
                write_slot <= {write_slot[8:0], write_slot[9]};
                if (write_slot[9]) begin
                    write_lane <= write_lane << 1;
                end
            end else if (load_write) begin
                write_slot <= 10'd1;
                write_lane <= LANES'(1);
            end else begin
                write_slot <= 10'd1 << read_slot_q;
                write_lane <= read_write ? LANES'(1) << read_lane_q : '0;
            end
        end
    end

    assign write_data = from_load ? load_data : update_data;

endmodule
