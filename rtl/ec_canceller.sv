// ============================================================================
// ec_canceller.sv : echo canceller group
// ============================================================================

module ec_canceller #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        rx_valid,
    input  logic [9:0]  rx_i,
    input  logic [9:0]  rx_q,
    input  logic        tx_valid,
    input  logic [2:0]  tx_level,
    input  logic        tx_sync,
    input  logic        tx_parity,

    output logic        out_valid,
    output logic [9:0]  out_i,
    output logic [9:0]  out_q,

    output logic        smp_valid,
    output logic [11:0] smp_index,
    output logic [7:0]  smp_i8,
    output logic [7:0]  smp_q8,
    output logic        sync_valid,
    output logic        sync_parity,
    output logic [11:0] sync_symbol,
    output logic [11:0] sync_count,

    input  logic        cfg_adapt,
    input  logic        cfg_bypass,
    input  logic [4:0]  cfg_step,
    input  logic        cmd_snapshot,

    input  logic        seed_valid,
    input  logic [7:0]  seed_addr,
    input  logic [23:0] seed_i,
    input  logic [23:0] seed_q,
    output logic        seed_ready,
    input  logic        seed_busy,
    input  logic        load_req,
    input  logic [11:0] load_delay,
    input  logic [11:0] load_offset,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [3:0]  mem_select,
    input  logic [8:0]  mem_addr,
    input  logic [47:0] mem_wdata,
    output logic        mem_ack,
    output logic [47:0] mem_rdata,

    output logic [1:0]  can_state,
    output logic        busy_load,
    output logic        load_held,
    output logic        busy_snap,
    output logic [11:0] active_delay,
    output logic [11:0] active_offset,
    output logic [11:0] load_sample,

    output logic        ev_early,
    output logic        ev_stream_fault,
    output logic        ev_uncancelled
);

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic [11:0] sample_count;
    logic        sample_step;
    logic [9:0]  sample_i;
    logic [9:0]  sample_q;
    logic [11:0] symbol_count;
    logic        symbol_new;
    logic        cancelling;

    logic        write_request;
    logic [8:0]  write_address;
    logic [23:0] write_word;

    ec_rx_in u_rx_in (
        .clk             (clk),
        .rst_n           (rst_n),
        .rx_valid        (rx_valid),
        .rx_i            (rx_i),
        .rx_q            (rx_q),
        .symbol_count    (symbol_count),
        .symbol_new      (symbol_new),
        .cancelling      (cancelling),
        .offset          (active_offset),
        .sample_count    (sample_count),
        .smp_valid       (smp_valid),
        .smp_i8          (smp_i8),
        .smp_q8          (smp_q8),
        .sample_step     (sample_step),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .ev_early        (ev_early),
        .ev_stream_fault (ev_stream_fault)
    );

    assign smp_index = sample_count;

    ec_tx_in u_tx_in (
        .clk           (clk),
        .rst_n         (rst_n),
        .tx_valid      (tx_valid),
        .tx_level      (tx_level),
        .tx_sync       (tx_sync),
        .tx_parity     (tx_parity),
        .sample_count  (sample_count),
        .symbol_count  (symbol_count),
        .symbol_new    (symbol_new),
        .sync_valid    (sync_valid),
        .sync_parity   (sync_parity),
        .sync_symbol   (sync_symbol),
        .sync_count    (sync_count),
        .write_request (write_request),
        .write_address (write_address),
        .write_word    (write_word)
    );

    // ------------------------------------------------------------------------
    // Delay line and symbol window
    // ------------------------------------------------------------------------

    logic                refill;
    logic [11:0]         refill_delay;
    logic [11:0]         refill_offset;
    logic                read_request;
    logic [8:0]          read_address;
    logic                read_grant;
    logic [23:0]         read_data;
    logic                line_ack;
    logic [23:0]         line_rdata;
    logic [30*LANES-1:0] lane_symbols;
    logic [3:0]          symbol_lane;
    logic [3:0]          tap_select;
    logic [3:0]          select_next;
    logic [2:0]          lms_symbol;

    ec_delay_line u_delay_line (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_request (write_request),
        .write_address (write_address),
        .write_word    (write_word),
        .read_request  (read_request),
        .read_address  (read_address),
        .read_grant    (read_grant),
        .read_data     (read_data),
        .mem_req       (mem_req),
        .mem_write     (mem_write),
        .mem_select    (mem_select),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata[23:0]),
        .mem_ack       (line_ack),
        .mem_rdata     (line_rdata)
    );

    ec_symbol_window #(
        .LANES (LANES)
    ) u_symbol_window (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .sample_step   (sample_step),
        .refill        (refill),
        .sample_count  (sample_count),
        .refill_delay  (refill_delay),
        .refill_offset (refill_offset),
        .read_request  (read_request),
        .read_address  (read_address),
        .read_grant    (read_grant),
        .read_data     (read_data),
        .lane_symbols  (lane_symbols),
        .symbol_lane   (symbol_lane),
        .symbol_slot   (tap_select),
        .lms_symbol    (lms_symbol)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic                accumulate;
    logic [47:0]         write_data;
    logic [LANES-1:0]    write_lane;
    logic [9:0]          write_slot;
    logic [48*LANES-1:0] lane_taps;
    logic [27*LANES-1:0] lane_products_i;
    logic [27*LANES-1:0] lane_products_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        ec_fir_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .select_next (select_next),
            .symbols     (lane_symbols[30*lane +: 30]),
            .write_data  (write_data),
            .write_lane  (write_lane[lane]),
            .write_slot  (write_slot),
            .tap_out     (lane_taps[48*lane +: 48]),
            .product_i   (lane_products_i[27*lane +: 27]),
            .product_q   (lane_products_q[27*lane +: 27])
        );
    end

    // ------------------------------------------------------------------------
    // Estimate and residual
    // ------------------------------------------------------------------------

    logic        sums_ready;
    logic [19:0] estimate_i;
    logic [19:0] estimate_q;
    logic [9:0]  residual_i;
    logic [9:0]  residual_q;

    // Sample n reads queue entry n mod 2, and the count already holds n + 1
    ec_sum_tree #(
        .LANES (LANES)
    ) u_sum_tree (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_products_i (lane_products_i),
        .lane_products_q (lane_products_q),
        .accumulate      (accumulate),
        .sums_ready      (sums_ready),
        .read_entry      (~sample_count[0]),
        .estimate_i      (estimate_i),
        .estimate_q      (estimate_q)
    );

    ec_subtract u_subtract (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (sample_step),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .cancelling   (cancelling),
        .cfg_bypass   (cfg_bypass),
        .estimate_i   (estimate_i),
        .estimate_q   (estimate_q),
        .residual_i   (residual_i),
        .residual_q   (residual_q),
        .out_valid    (out_valid),
        .out_i        (out_i),
        .out_q        (out_q)
    );

    // ------------------------------------------------------------------------
    // Adaptation
    // ------------------------------------------------------------------------

    logic        load_complete;
    logic        load_write;
    logic [47:0] load_data;
    logic        snap_start;
    logic        snap_write;
    logic [47:0] snap_data;
    logic        updating;

    ec_lms #(
        .LANES (LANES)
    ) u_lms (
        .clk           (clk),
        .rst_n         (rst_n),
        .sample_step   (sample_step),
        .cancelling    (cancelling),
        .load_complete (load_complete),
        .cfg_adapt     (cfg_adapt),
        .cfg_bypass    (cfg_bypass),
        .cfg_step      (cfg_step),
        .residual_i    (residual_i),
        .residual_q    (residual_q),
        .tap_select    (tap_select),
        .select_next   (select_next),
        .accumulate    (accumulate),
        .sums_ready    (sums_ready),
        .lane_taps     (lane_taps),
        .symbol_lane   (symbol_lane),
        .lms_symbol    (lms_symbol),
        .snap_start    (snap_start),
        .snap_write    (snap_write),
        .snap_data     (snap_data),
        .load_write    (load_write),
        .load_data     (load_data),
        .write_data    (write_data),
        .write_lane    (write_lane),
        .write_slot    (write_slot),
        .updating      (updating)
    );

    // ------------------------------------------------------------------------
    // Tap master
    // ------------------------------------------------------------------------

    logic        master_ack;
    logic [47:0] master_rdata;

    ec_tap_master #(
        .LANES (LANES)
    ) u_tap_master (
        .clk            (clk),
        .rst_n          (rst_n),
        .seed_valid     (seed_valid),
        .seed_addr      (seed_addr),
        .seed_i         (seed_i),
        .seed_q         (seed_q),
        .seed_ready     (seed_ready),
        .seed_busy      (seed_busy),
        .load_req       (load_req),
        .load_delay     (load_delay),
        .load_offset    (load_offset),
        .cmd_snapshot   (cmd_snapshot),
        .sample_step    (sample_step),
        .sample_count   (sample_count),
        .cancelling     (cancelling),
        .load_complete  (load_complete),
        .refill         (refill),
        .refill_delay   (refill_delay),
        .refill_offset  (refill_offset),
        .load_write     (load_write),
        .load_data      (load_data),
        .snap_start     (snap_start),
        .snap_write     (snap_write),
        .snap_data      (snap_data),
        .mem_req        (mem_req),
        .mem_write      (mem_write),
        .mem_select     (mem_select),
        .mem_addr       (mem_addr),
        .mem_wdata      (mem_wdata),
        .mem_ack        (master_ack),
        .mem_rdata      (master_rdata),
        .can_state      (can_state),
        .busy_load      (busy_load),
        .load_held      (load_held),
        .busy_snap      (busy_snap),
        .active_delay   (active_delay),
        .active_offset  (active_offset),
        .load_sample    (load_sample),
        .ev_uncancelled (ev_uncancelled)
    );

    assign mem_ack   = line_ack | master_ack;
    assign mem_rdata = master_ack ? master_rdata : {24'd0, line_rdata};

    // ------------------------------------------------------------------------
    // Update bound check
    // ------------------------------------------------------------------------

    logic       tenth_write;
    logic       bound_armed;
    logic [4:0] bound_age;

    // Age counts cycles from the out_valid of the updating residual. Its tenth
    // write lands at the end of the cycle in which it is checked.
    assign tenth_write = cancelling && write_slot[9] && write_lane != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_armed <= 1'b0;
            bound_age   <= '0;
        end else if (out_valid && updating) begin
            bound_armed <= 1'b1;
            bound_age   <= 5'd1;
        end else if (tenth_write || !cancelling) begin
            bound_armed <= 1'b0;
        end else if (bound_armed && bound_age != 5'd31) begin
            bound_age   <= bound_age + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (tenth_write) begin
            update_in_time: assert (bound_armed && bound_age < 5'd20);
        end
        if (bound_armed) begin
            update_not_lost: assert (bound_age < 5'd20);
        end
    end

endmodule
