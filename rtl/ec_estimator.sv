// ============================================================================
// ec_estimator.sv : estimator half of the echo canceller
// ============================================================================

module ec_estimator #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [11:0] smp_index,
    input  logic [7:0]  smp_i8,
    input  logic [7:0]  smp_q8,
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

    output logic        seed_valid,
    output logic [7:0]  seed_addr,
    output logic [23:0] seed_i,
    output logic [23:0] seed_q,
    input  logic        seed_ready,
    output logic        seed_busy,
    output logic        load_req,
    output logic [11:0] load_delay,
    output logic [11:0] load_offset,
    input  logic        load_busy,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [3:0]  mem_select,
    input  logic [8:0]  mem_addr,
    input  logic [31:0] mem_wdata,
    output logic        mem_ack,
    output logic [31:0] mem_rdata,

    output logic [2:0]  est_state,
    output logic        est_done,
    output logic [11:0] result_delay,
    output logic [39:0] result_energy,
    output logic [11:0] est_offset,
    output logic [11:0] est_lags,
    output logic [4:0]  est_fields,

    output logic        ev_lag_clamp,
    output logic        ev_field_clamp,
    output logic        ev_delay_clamp,
    output logic        ev_profile_sat,
    output logic        ev_seed_sat,
    output logic        ev_sync_skip
);

    // ------------------------------------------------------------------------
    // Memory window
    // ------------------------------------------------------------------------

    logic        capture_req;
    logic        profile_req;
    logic [2:0]  profile_bank;
    logic        capture_ack;
    logic [31:0] capture_rdata;
    logic        profile_ack;
    logic [31:0] profile_rdata;

    assign capture_req  = mem_req && (mem_select < 4'd4);
    assign profile_req  = mem_req && (mem_select >= 4'd4) && (mem_select < 4'd10);
    assign profile_bank = 3'(mem_select - 4'd4);
    assign mem_ack      = capture_ack || profile_ack;
    assign mem_rdata    = capture_rdata | profile_rdata;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic        abort;
    logic        capture_arm;
    logic        correlate_start;
    logic [11:0] field_base;
    logic        field_parity;
    logic        first_field;
    logic        correlate_final;
    logic        correlate_busy;
    logic        profile_busy;
    logic        search_start;
    logic        search_done;
    logic        seeds_done;

    ec_control #(
        .LANES (LANES)
    ) u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .smp_valid       (smp_valid),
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
        .abort           (abort),
        .capture_arm     (capture_arm),
        .correlate_start (correlate_start),
        .field_base      (field_base),
        .field_parity    (field_parity),
        .first_field     (first_field),
        .correlate_final (correlate_final),
        .correlate_busy  (correlate_busy),
        .profile_busy    (profile_busy),
        .search_start    (search_start),
        .search_done     (search_done),
        .seeds_done      (seeds_done),
        .search_delay    (result_delay),
        .seed_busy       (seed_busy),
        .load_req        (load_req),
        .load_delay      (load_delay),
        .load_offset     (load_offset),
        .load_busy       (load_busy),
        .est_state       (est_state),
        .est_done        (est_done),
        .est_offset      (est_offset),
        .est_lags        (est_lags),
        .est_fields      (est_fields),
        .ev_lag_clamp    (ev_lag_clamp),
        .ev_field_clamp  (ev_field_clamp),
        .ev_delay_clamp  (ev_delay_clamp),
        .ev_sync_skip    (ev_sync_skip)
    );

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic        capture_read_valid;
    logic [11:0] capture_read_position;
    logic        sample_valid;
    logic [7:0]  sample_i;
    logic [7:0]  sample_q;

    ec_capture u_capture (
        .clk           (clk),
        .rst_n         (rst_n),
        .abort         (abort),
        .arm           (capture_arm),
        .smp_valid     (smp_valid),
        .smp_index     (smp_index),
        .smp_i8        (smp_i8),
        .smp_q8        (smp_q8),
        .read_valid    (capture_read_valid),
        .read_position (capture_read_position),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .mem_req       (capture_req),
        .mem_write     (mem_write),
        .mem_bank      (mem_select[1:0]),
        .mem_addr      (mem_addr),
        .mem_wdata     (mem_wdata),
        .mem_ack       (capture_ack),
        .mem_rdata     (capture_rdata)
    );

    // ------------------------------------------------------------------------
    // Correlator
    // ------------------------------------------------------------------------

    logic        lag_valid;
    logic [11:0] lag;
    logic        data_valid;
    logic [11:0] data_i;
    logic [11:0] data_q;

    ec_correlator u_correlator (
        .clk           (clk),
        .rst_n         (rst_n),
        .abort         (abort),
        .start         (correlate_start),
        .field_base    (field_base),
        .lag_count     (est_lags),
        .parity        (field_parity),
        .read_valid    (capture_read_valid),
        .read_position (capture_read_position),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .lag_valid     (lag_valid),
        .lag           (lag),
        .data_valid    (data_valid),
        .data_i        (data_i),
        .data_q        (data_q),
        .final_drain   (correlate_final),
        .busy          (correlate_busy)
    );

    // ------------------------------------------------------------------------
    // Lag profile
    // ------------------------------------------------------------------------

    logic        profile_read_valid;
    logic [11:0] profile_read_lag;
    logic [3:0]  profile_read_tag;
    logic        profile_read_hold;
    logic        word_valid;
    logic [31:0] word;
    logic [3:0]  word_tag;

    ec_profile #(
        .TAG_WIDTH (4)
    ) u_profile (
        .clk            (clk),
        .rst_n          (rst_n),
        .first_field    (first_field),
        .lag_valid      (lag_valid),
        .lag            (lag),
        .data_valid     (data_valid),
        .data_i         (data_i),
        .data_q         (data_q),
        .busy           (profile_busy),
        .ev_profile_sat (ev_profile_sat),
        .read_valid     (profile_read_valid),
        .read_lag       (profile_read_lag),
        .read_tag       (profile_read_tag),
        .read_hold      (profile_read_hold),
        .word_valid     (word_valid),
        .word           (word),
        .word_tag       (word_tag),
        .mem_req        (profile_req),
        .mem_write      (mem_write),
        .mem_bank       (profile_bank),
        .mem_addr       (mem_addr),
        .mem_wdata      (mem_wdata),
        .mem_ack        (profile_ack),
        .mem_rdata      (profile_rdata)
    );

    // ------------------------------------------------------------------------
    // Window search and seeds
    // ------------------------------------------------------------------------

    ec_window_search #(
        .LANES (LANES)
    ) u_window_search (
        .clk           (clk),
        .rst_n         (rst_n),
        .abort         (abort),
        .start         (search_start),
        .lag_count     (est_lags),
        .field_count   (est_fields),
        .read_valid    (profile_read_valid),
        .read_lag      (profile_read_lag),
        .read_tag      (profile_read_tag),
        .read_hold     (profile_read_hold),
        .word_valid    (word_valid),
        .word          (word),
        .word_tag      (word_tag),
        .search_done   (search_done),
        .result_delay  (result_delay),
        .result_energy (result_energy),
        .seed_valid    (seed_valid),
        .seed_addr     (seed_addr),
        .seed_i        (seed_i),
        .seed_q        (seed_q),
        .seed_ready    (seed_ready),
        .seeds_done    (seeds_done),
        .ev_seed_sat   (ev_seed_sat)
    );

endmodule
