// ============================================================================
// ec_csr.sv : core registers and register access sequencer
// ============================================================================

module ec_csr #(
    parameter int LANES = 10
) (
    input  logic        clk,
    // Both resets also feed the sequencer through synchronizers
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    input  logic        reg_rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        req_level,
    input  logic        held_write,
    input  logic [7:0]  held_addr,
    input  logic [31:0] held_wdata,
    output logic        ack_level,
    output logic [31:0] ack_rdata,

    output logic        cfg_adapt,
    output logic        cfg_bypass,
    output logic [4:0]  cfg_step,
    output logic [11:0] cfg_lag_count,
    output logic [4:0]  cfg_field_count,
    output logic [11:0] cfg_bulk_delay,
    output logic        cmd_start,
    output logic        cmd_load,
    output logic        cmd_snapshot,
    output logic        cmd_abort,

    output logic        mem_req,
    output logic        mem_write,
    output logic [3:0]  mem_select,
    output logic [8:0]  mem_addr,
    output logic [47:0] mem_wdata,
    input  logic        mem_ack_can,
    input  logic [47:0] mem_rdata_can,
    input  logic        mem_ack_est,
    input  logic [31:0] mem_rdata_est,

    input  logic [2:0]  est_state,
    input  logic        est_done,
    input  logic [11:0] result_delay,
    // Only bits 39:8 are shown
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0] result_energy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0] est_offset,
    input  logic [11:0] est_lags,
    input  logic [4:0]  est_fields,
    input  logic [1:0]  can_state,
    input  logic        busy_load,
    input  logic        busy_snap,
    input  logic [11:0] active_delay,
    input  logic [11:0] active_offset,
    input  logic [11:0] load_sample,

    input  logic        ev_lag_clamp,
    input  logic        ev_field_clamp,
    input  logic        ev_delay_clamp,
    input  logic        ev_profile_sat,
    input  logic        ev_seed_sat,
    input  logic        ev_stream_fault,
    input  logic        ev_early,
    input  logic        ev_sync_skip,
    input  logic        ev_uncancelled
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [7:0] ADDR_ID                 = 8'h00;
    localparam logic [7:0] ADDR_CTRL               = 8'h01;
    localparam logic [7:0] ADDR_CMD                = 8'h02;
    localparam logic [7:0] ADDR_STATUS             = 8'h03;
    localparam logic [7:0] ADDR_LAG_COUNT          = 8'h04;
    localparam logic [7:0] ADDR_FIELD_COUNT        = 8'h05;
    localparam logic [7:0] ADDR_STEP               = 8'h06;
    localparam logic [7:0] ADDR_BULK_DELAY         = 8'h07;
    localparam logic [7:0] ADDR_FLAGS              = 8'h08;
    localparam logic [7:0] ADDR_EARLY_COUNT        = 8'h09;
    localparam logic [7:0] ADDR_UNCANCELLED_COUNT  = 8'h0A;
    localparam logic [7:0] ADDR_STREAM_FAULT_COUNT = 8'h0B;
    localparam logic [7:0] ADDR_SAT_COUNT          = 8'h0C;
    localparam logic [7:0] ADDR_SYNC_SKIP_COUNT    = 8'h0D;
    localparam logic [7:0] ADDR_RESULT_DELAY       = 8'h0E;
    localparam logic [7:0] ADDR_RESULT_ENERGY      = 8'h0F;
    localparam logic [7:0] ADDR_ACTIVE             = 8'h10;
    localparam logic [7:0] ADDR_EST_OFFSET         = 8'h11;
    localparam logic [7:0] ADDR_EST_SETTINGS       = 8'h12;
    localparam logic [7:0] ADDR_LOAD_SAMPLE        = 8'h13;
    localparam logic [7:0] ADDR_MEM_ADDR           = 8'h20;
    localparam logic [7:0] ADDR_MEM_DATA           = 8'h21;
    localparam logic [7:0] ADDR_MEM_DATA_HI        = 8'h22;

    localparam logic [11:0] LAG_COUNT_RESET   = 12'd3072;
    localparam logic [4:0]  FIELD_COUNT_RESET = 5'd4;
    localparam logic [4:0]  STEP_RESET        = 5'd12;
    localparam logic [11:0] BULK_DELAY_RESET  = 12'd16;

    localparam logic [31:0] ID_VALUE = {16'h4845, 8'(LANES), 8'h01};

    localparam logic [3:0] SELECT_DELAY_LINE = 4'd10;
    localparam logic [3:0] SELECT_TAP_MASTER = 4'd11;

    localparam int COUNTERS = 5;

    // ------------------------------------------------------------------------
    // Handshake synchronizers
    // ------------------------------------------------------------------------

    // The register reset and the core reset enter the sequencer only through
    // these synchronizers, as synchronous levels. An asynchronous clear near
    // the edge that performs an access could update some registers and not
    // others, so none of them has an asynchronous reset. The sequencer is
    // therefore defined only once a reset has been seen with clk running.
    logic req_seen;
    logic reg_run;
    logic core_ready;

    ec_sync u_req_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (req_level),
        .data_out (req_seen)
    );

    ec_sync u_reg_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (reg_rst_n),
        .data_out (reg_run)
    );

    ec_sync u_core_reset_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (rst_n),
        .data_out (core_ready)
    );

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    localparam logic [2:0] STATE_IDLE   = 3'd0;
    localparam logic [2:0] STATE_ACCESS = 3'd1;
    localparam logic [2:0] STATE_MEMORY = 3'd2;
    localparam logic [2:0] STATE_SETTLE = 3'd3;
    localparam logic [2:0] STATE_RETRY  = 3'd4;
    localparam logic [2:0] STATE_ACK    = 3'd5;

    logic [2:0]  state;
    logic [1:0]  settle_count;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic        mem_busy;
    logic        mem_ack_selected;
    logic        mem_done;
    logic        access_start;
    logic        perform;
    logic        window_access;
    logic        window_on_bus;
    logic        issue;
    logic        register_write;
    logic [3:0]  window_memory;
    logic [8:0]  window_word;

    assign access_start = (state == STATE_IDLE) && reg_run && req_seen && core_ready && !mem_busy;
    assign perform      = (state == STATE_ACCESS) && reg_run && req_seen && core_ready;

    assign window_access  = (access_addr == ADDR_MEM_DATA);
    assign window_on_bus  = window_access && (window_memory <= SELECT_TAP_MASTER);
    assign issue          = perform && window_on_bus;
    assign register_write = perform && !window_on_bus && access_write;

    assign mem_ack_selected = (mem_select < SELECT_DELAY_LINE) ? mem_ack_est : mem_ack_can;
    assign mem_done         = mem_busy && core_ready && mem_ack_selected;

    // Copy of the held fields
    always_ff @(posedge clk) begin
        if (access_start) begin
            access_write <= held_write;
            access_addr  <= held_addr;
            access_wdata <= held_wdata;
        end
    end

    // A performed access waits three cycles before it is acknowledged, so that
    // a core reset that hit the performing edge has reached core_ready and the
    // access is repeated on the reset values instead.
    always_ff @(posedge clk) begin
        if (!reg_run) begin
            state     <= STATE_IDLE;
            ack_level <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (access_start) begin
                        state <= STATE_ACCESS;
                    end
                end

                STATE_ACCESS: begin
                    if (!req_seen) begin
                        state <= STATE_IDLE;
                    end else if (!core_ready) begin
                        state <= STATE_RETRY;
                    end else if (window_on_bus) begin
                        state <= STATE_MEMORY;
                    end else begin
                        state <= STATE_SETTLE;
                    end
                end

                STATE_MEMORY: begin
                    if (!core_ready) begin
                        state <= STATE_RETRY;
                    end else if (!req_seen) begin
                        state <= STATE_IDLE;
                    end else if (mem_done) begin
                        state <= STATE_SETTLE;
                    end
                end

                STATE_SETTLE: begin
                    if (!req_seen) begin
                        state <= STATE_IDLE;
                    end else if (!core_ready) begin
                        state <= STATE_RETRY;
                    end else if (settle_count == 2'd2) begin
                        state     <= STATE_ACK;
                        ack_level <= 1'b1;
                    end
                end

                STATE_RETRY: begin
                    if (!req_seen) begin
                        state <= STATE_IDLE;
                    end else if (core_ready) begin
                        state <= STATE_ACCESS;
                    end
                end

                STATE_ACK: begin
                    if (!req_seen) begin
                        state     <= STATE_IDLE;
                        ack_level <= 1'b0;
                    end
                end

                default: begin
                    state     <= STATE_IDLE;
                    ack_level <= 1'b0;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state != STATE_SETTLE) begin
            settle_count <= 2'd0;
        end else begin
            settle_count <= settle_count + 2'd1;
        end
    end

    // A memory access always runs to its acknowledge, even when the register
    // reset has dropped the port side, because the bus allows one request at
    // a time. A core reset cancels it with the owning unit.
    always_ff @(posedge clk) begin
        if (issue) begin
            mem_busy <= 1'b1;
        end else if (mem_done || !core_ready) begin
            mem_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    logic [1:0]  control;
    logic [11:0] lag_count;
    logic [4:0]  field_count;
    logic [4:0]  step;
    logic [11:0] bulk_delay;
    logic [23:0] data_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control     <= 2'b00;
            lag_count   <= LAG_COUNT_RESET;
            field_count <= FIELD_COUNT_RESET;
            step        <= STEP_RESET;
            bulk_delay  <= BULK_DELAY_RESET;
        end else if (register_write) begin
            case (access_addr)
                ADDR_CTRL:        control     <= access_wdata[1:0];
                ADDR_LAG_COUNT:   lag_count   <= access_wdata[11:0];
                ADDR_FIELD_COUNT: field_count <= access_wdata[4:0];
                ADDR_STEP:        step        <= access_wdata[4:0];
                ADDR_BULK_DELAY:  bulk_delay  <= access_wdata[11:0];
                default:          ;
            endcase
        end
    end

    assign cfg_adapt       = control[0];
    assign cfg_bypass      = control[1];
    assign cfg_step        = step;
    assign cfg_lag_count   = lag_count;
    assign cfg_field_count = field_count;
    assign cfg_bulk_delay  = bulk_delay;

    // ------------------------------------------------------------------------
    // Memory window address and high half
    // ------------------------------------------------------------------------

    logic window_local;
    logic tap_read_done;

    // Memories 12 to 15 have no owner on the bus and are answered here
    assign window_local  = perform && window_access && !window_on_bus;
    assign tap_read_done = mem_done && !mem_write && (mem_select == SELECT_TAP_MASTER);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_memory <= 4'd0;
            window_word   <= 9'd0;
        end else if (register_write && (access_addr == ADDR_MEM_ADDR)) begin
            window_memory <= access_wdata[15:12];
            window_word   <= access_wdata[8:0];
        end else if (window_local || mem_done) begin
            window_word <= window_word + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_high <= 24'd0;
        end else if (register_write && (access_addr == ADDR_MEM_DATA_HI)) begin
            data_high <= access_wdata[23:0];
        end else if (tap_read_done) begin
            data_high <= mem_rdata_can[47:24];
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // Combined command bits are issued one cycle apart in the order ABORT,
    // START, then LOAD and SNAPSHOT, so that no unit has to rank them. A
    // SNAPSHOT written with LOAD is dropped here, because the load reaches
    // the tap master a cycle after the snapshot would.
    logic command_write;
    logic start_pending;
    logic load_pending;
    logic snapshot_pending;
    logic load_waiting;
    logic snapshot_waiting;

    assign command_write = register_write && (access_addr == ADDR_CMD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_abort        <= 1'b0;
            start_pending    <= 1'b0;
            load_pending     <= 1'b0;
            snapshot_pending <= 1'b0;
            cmd_start        <= 1'b0;
            load_waiting     <= 1'b0;
            snapshot_waiting <= 1'b0;
            cmd_load         <= 1'b0;
            cmd_snapshot     <= 1'b0;
        end else begin
            cmd_abort        <= command_write && access_wdata[3];
            start_pending    <= command_write && access_wdata[0];
            load_pending     <= command_write && access_wdata[1];
            snapshot_pending <= command_write && access_wdata[2] && !access_wdata[1];
            cmd_start        <= start_pending;
            load_waiting     <= load_pending;
            snapshot_waiting <= snapshot_pending;
            cmd_load         <= load_waiting;
            cmd_snapshot     <= snapshot_waiting;
        end
    end

    // ------------------------------------------------------------------------
    // Status and flags
    // ------------------------------------------------------------------------

    logic       done;
    logic [7:0] flags;
    logic [7:0] flag_events;
    logic [7:0] flag_clear;

    // An estimate's end wins over a start in the same cycle, because that
    // start meets a busy estimator and is ignored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else if (est_done) begin
            done <= 1'b1;
        end else if (cmd_start) begin
            done <= 1'b0;
        end
    end

    assign flag_events = {ev_sync_skip,
                          ev_early,
                          ev_stream_fault,
                          ev_seed_sat,
                          ev_profile_sat,
                          ev_delay_clamp,
                          ev_field_clamp,
                          ev_lag_clamp};

    assign flag_clear = (register_write && (access_addr == ADDR_FLAGS)) ? access_wdata[7:0] : 8'h00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 8'h00;
        end else begin
            flags <= (flags & ~flag_clear) | flag_events;
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    logic [15:0] count      [COUNTERS];
    logic [1:0]  count_step [COUNTERS];
    logic [7:0]  count_addr [COUNTERS];

    assign count_step[0] = {1'b0, ev_early};
    assign count_step[1] = {1'b0, ev_uncancelled};
    assign count_step[2] = {1'b0, ev_stream_fault};
    assign count_step[3] = {1'b0, ev_profile_sat} + {1'b0, ev_seed_sat};
    assign count_step[4] = {1'b0, ev_sync_skip};

    assign count_addr[0] = ADDR_EARLY_COUNT;
    assign count_addr[1] = ADDR_UNCANCELLED_COUNT;
    assign count_addr[2] = ADDR_STREAM_FAULT_COUNT;
    assign count_addr[3] = ADDR_SAT_COUNT;
    assign count_addr[4] = ADDR_SYNC_SKIP_COUNT;

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        logic [16:0] count_sum;

        assign count_sum = {1'b0, count[index]} + {15'd0, count_step[index]};

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count[index] <= 16'd0;
            end else if (register_write && (access_addr == count_addr[index])) begin
                count[index] <= 16'd0;
            end else if (count_sum[16]) begin
                count[index] <= 16'hFFFF;
            end else begin
                count[index] <= count_sum[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register read multiplexer
    // ------------------------------------------------------------------------

    logic [31:0] register_data;

    always_comb begin
        case (access_addr)
            ADDR_ID:                 register_data = ID_VALUE;
            ADDR_CTRL:               register_data = {30'd0, control};
            ADDR_STATUS:             register_data = {21'd0, busy_snap, busy_load, done, 2'd0, can_state, 1'b0, est_state};
            ADDR_LAG_COUNT:          register_data = {20'd0, lag_count};
            ADDR_FIELD_COUNT:        register_data = {27'd0, field_count};
            ADDR_STEP:               register_data = {27'd0, step};
            ADDR_BULK_DELAY:         register_data = {20'd0, bulk_delay};
            ADDR_FLAGS:              register_data = {24'd0, flags};
            ADDR_EARLY_COUNT:        register_data = {16'd0, count[0]};
            ADDR_UNCANCELLED_COUNT:  register_data = {16'd0, count[1]};
            ADDR_STREAM_FAULT_COUNT: register_data = {16'd0, count[2]};
            ADDR_SAT_COUNT:          register_data = {16'd0, count[3]};
            ADDR_SYNC_SKIP_COUNT:    register_data = {16'd0, count[4]};
            ADDR_RESULT_DELAY:       register_data = {20'd0, result_delay};
            ADDR_RESULT_ENERGY:      register_data = result_energy[39:8];
            ADDR_ACTIVE:             register_data = {4'd0, active_offset, 4'd0, active_delay};
            ADDR_EST_OFFSET:         register_data = {20'd0, est_offset};
            ADDR_EST_SETTINGS:       register_data = {11'd0, est_fields, 4'd0, est_lags};
            ADDR_LOAD_SAMPLE:        register_data = {20'd0, load_sample};
            ADDR_MEM_ADDR:           register_data = {16'd0, window_memory, 3'd0, window_word};
            ADDR_MEM_DATA_HI:        register_data = {8'd0, data_high};
            default:                 register_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Memory bus
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        mem_req <= issue;
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            mem_write  <= access_write;
            mem_select <= window_memory;
            mem_addr   <= window_word;
            if (window_memory == SELECT_TAP_MASTER) begin
                mem_wdata <= {data_high, access_wdata[23:0]};
            end else begin
                mem_wdata <= {16'h0000, access_wdata};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] window_data;

    always_comb begin
        case (mem_select)
            SELECT_DELAY_LINE: window_data = {8'h00, mem_rdata_can[23:0]};
            SELECT_TAP_MASTER: window_data = {{8{mem_rdata_can[23]}}, mem_rdata_can[23:0]};
            default:           window_data = mem_rdata_est;
        endcase
    end

    always_ff @(posedge clk) begin
        if (perform && !window_on_bus) begin
            ack_rdata <= register_data;
        end else if (mem_done) begin
            ack_rdata <= window_data;
        end
    end

endmodule
