// ============================================================================
// hawkmoth_ec.sv : echo canceller top level
// ============================================================================

module hawkmoth_ec #(
    parameter int LANES = 10
) (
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

    output logic        out_valid,
    output logic [9:0]  out_i,
    output logic [9:0]  out_q,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    logic core_rst_n;

    // Asserted at an edge of clk, so that a reset between edges cannot move
    // the input registers of an SRAM
    ec_reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register crossing
    // ------------------------------------------------------------------------

    logic        port_req_level;
    logic        port_write;
    logic [7:0]  port_addr;
    logic [31:0] port_wdata;
    logic        core_ack_level;
    logic [31:0] core_rdata;

    ec_reg_port u_reg_port (
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .scan_mode      (scan_mode),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .req_level      (port_req_level),
        .held_write     (port_write),
        .held_addr      (port_addr),
        .held_wdata     (port_wdata),
        .ack_level      (core_ack_level),
        .ack_rdata      (core_rdata)
    );

    // ------------------------------------------------------------------------
    // Core registers
    // ------------------------------------------------------------------------

    logic        cfg_adapt;
    logic        cfg_bypass;
    logic [4:0]  cfg_step;
    logic [11:0] cfg_lag_count;
    logic [4:0]  cfg_field_count;
    logic [11:0] cfg_bulk_delay;
    logic        cmd_start;
    logic        cmd_load;
    logic        cmd_snapshot;
    logic        cmd_abort;

    logic        mem_req;
    logic        mem_write;
    logic [3:0]  mem_select;
    logic [8:0]  mem_addr;
    logic [47:0] mem_wdata;
    logic        mem_ack_can;
    logic [47:0] mem_rdata_can;
    logic        mem_ack_est;
    logic [31:0] mem_rdata_est;

    logic [2:0]  est_state;
    logic        est_done;
    logic [11:0] result_delay;
    logic [39:0] result_energy;
    logic [11:0] est_offset;
    logic [11:0] est_lags;
    logic [4:0]  est_fields;
    logic [1:0]  can_state;
    logic        busy_load;
    logic        load_held;
    logic        busy_snap;
    logic [11:0] active_delay;
    logic [11:0] active_offset;
    logic [11:0] load_sample;

    logic        ev_lag_clamp;
    logic        ev_field_clamp;
    logic        ev_delay_clamp;
    logic        ev_profile_sat;
    logic        ev_seed_sat;
    logic        ev_stream_fault;
    logic        ev_early;
    logic        ev_sync_skip;
    logic        ev_uncancelled;

    ec_csr #(
        .LANES (LANES)
    ) u_csr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .reg_rst_n       (reg_rst_n),
        .req_level       (port_req_level),
        .held_write      (port_write),
        .held_addr       (port_addr),
        .held_wdata      (port_wdata),
        .ack_level       (core_ack_level),
        .ack_rdata       (core_rdata),
        .cfg_adapt       (cfg_adapt),
        .cfg_bypass      (cfg_bypass),
        .cfg_step        (cfg_step),
        .cfg_lag_count   (cfg_lag_count),
        .cfg_field_count (cfg_field_count),
        .cfg_bulk_delay  (cfg_bulk_delay),
        .cmd_start       (cmd_start),
        .cmd_load        (cmd_load),
        .cmd_snapshot    (cmd_snapshot),
        .cmd_abort       (cmd_abort),
        .mem_req         (mem_req),
        .mem_write       (mem_write),
        .mem_select      (mem_select),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_ack_can     (mem_ack_can),
        .mem_rdata_can   (mem_rdata_can),
        .mem_ack_est     (mem_ack_est),
        .mem_rdata_est   (mem_rdata_est),
        .est_state       (est_state),
        .est_done        (est_done),
        .result_delay    (result_delay),
        .result_energy   (result_energy),
        .est_offset      (est_offset),
        .est_lags        (est_lags),
        .est_fields      (est_fields),
        .can_state       (can_state),
        .busy_load       (busy_load),
        .busy_snap       (busy_snap),
        .active_delay    (active_delay),
        .active_offset   (active_offset),
        .load_sample     (load_sample),
        .ev_lag_clamp    (ev_lag_clamp),
        .ev_field_clamp  (ev_field_clamp),
        .ev_delay_clamp  (ev_delay_clamp),
        .ev_profile_sat  (ev_profile_sat),
        .ev_seed_sat     (ev_seed_sat),
        .ev_stream_fault (ev_stream_fault),
        .ev_early        (ev_early),
        .ev_sync_skip    (ev_sync_skip),
        .ev_uncancelled  (ev_uncancelled)
    );

    // ------------------------------------------------------------------------
    // Canceller half
    // ------------------------------------------------------------------------

    logic        smp_valid;
    logic [11:0] smp_index;
    logic [7:0]  smp_i8;
    logic [7:0]  smp_q8;
    logic        sync_valid;
    logic        sync_parity;
    logic [11:0] sync_symbol;
    logic [11:0] sync_count;

    logic        seed_valid;
    logic [7:0]  seed_addr;
    logic [23:0] seed_i;
    logic [23:0] seed_q;
    logic        seed_ready;
    logic        seed_busy;
    logic        load_req;
    logic [11:0] load_delay;
    logic [11:0] load_offset;

    ec_canceller #(
        .LANES (LANES)
    ) u_canceller (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_enable     (scan_en),
        .rx_valid        (rx_valid),
        .rx_i            (rx_i),
        .rx_q            (rx_q),
        .tx_valid        (tx_valid),
        .tx_level        (tx_level),
        .tx_sync         (tx_sync),
        .tx_parity       (tx_parity),
        .out_valid       (out_valid),
        .out_i           (out_i),
        .out_q           (out_q),
        .smp_valid       (smp_valid),
        .smp_index       (smp_index),
        .smp_i8          (smp_i8),
        .smp_q8          (smp_q8),
        .sync_valid      (sync_valid),
        .sync_parity     (sync_parity),
        .sync_symbol     (sync_symbol),
        .sync_count      (sync_count),
        .cfg_adapt       (cfg_adapt),
        .cfg_bypass      (cfg_bypass),
        .cfg_step        (cfg_step),
        .cmd_snapshot    (cmd_snapshot),
        .seed_valid      (seed_valid),
        .seed_addr       (seed_addr),
        .seed_i          (seed_i),
        .seed_q          (seed_q),
        .seed_ready      (seed_ready),
        .seed_busy       (seed_busy),
        .load_req        (load_req),
        .load_delay      (load_delay),
        .load_offset     (load_offset),
        .mem_req         (mem_req),
        .mem_write       (mem_write),
        .mem_select      (mem_select),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_ack         (mem_ack_can),
        .mem_rdata       (mem_rdata_can),
        .can_state       (can_state),
        .busy_load       (busy_load),
        .load_held       (load_held),
        .busy_snap       (busy_snap),
        .active_delay    (active_delay),
        .active_offset   (active_offset),
        .load_sample     (load_sample),
        .ev_early        (ev_early),
        .ev_stream_fault (ev_stream_fault),
        .ev_uncancelled  (ev_uncancelled)
    );

    // ------------------------------------------------------------------------
    // Estimator half
    // ------------------------------------------------------------------------

    ec_estimator #(
        .LANES (LANES)
    ) u_estimator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .smp_valid       (smp_valid),
        .smp_index       (smp_index),
        .smp_i8          (smp_i8),
        .smp_q8          (smp_q8),
        .sync_valid      (sync_valid),
        .sync_parity     (sync_parity),
        .sync_symbol     (sync_symbol),
        .sync_count      (sync_count),
        .cmd_start       (cmd_start),
        .cmd_load        (cmd_load),
        .cmd_abort       (cmd_abort),
        .cfg_lag_count   (cfg_lag_count),
        .cfg_field_count (cfg_field_count),
        .cfg_bulk_delay  (cfg_bulk_delay),
        .seed_valid      (seed_valid),
        .seed_addr       (seed_addr),
        .seed_i          (seed_i),
        .seed_q          (seed_q),
        .seed_ready      (seed_ready),
        .seed_busy       (seed_busy),
        .load_req        (load_req),
        .load_delay      (load_delay),
        .load_offset     (load_offset),
        .load_busy       (busy_load || load_held),
        .mem_req         (mem_req),
        .mem_write       (mem_write),
        .mem_select      (mem_select),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata[31:0]),
        .mem_ack         (mem_ack_est),
        .mem_rdata       (mem_rdata_est),
        .est_state       (est_state),
        .est_done        (est_done),
        .result_delay    (result_delay),
        .result_energy   (result_energy),
        .est_offset      (est_offset),
        .est_lags        (est_lags),
        .est_fields      (est_fields),
        .ev_lag_clamp    (ev_lag_clamp),
        .ev_field_clamp  (ev_field_clamp),
        .ev_delay_clamp  (ev_delay_clamp),
        .ev_profile_sat  (ev_profile_sat),
        .ev_seed_sat     (ev_seed_sat),
        .ev_sync_skip    (ev_sync_skip)
    );

    // Chains are stitched after placement
    assign scan_out = 8'h00;

endmodule
