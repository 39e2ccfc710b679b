// ============================================================================
// ec_tap_master.sv : tap master memory, loads and snapshots
// ============================================================================

module ec_tap_master #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        seed_valid,
    input  logic [7:0]  seed_addr,
    input  logic [23:0] seed_i,
    input  logic [23:0] seed_q,
    output logic        seed_ready,
    input  logic        seed_busy,

    input  logic        load_req,
    input  logic [11:0] load_delay,
    input  logic [11:0] load_offset,
    input  logic        cmd_snapshot,

    input  logic        sample_step,
    input  logic [11:0] sample_count,

    output logic        cancelling,
    output logic        load_complete,
    output logic        refill,
    output logic [11:0] refill_delay,
    output logic [11:0] refill_offset,

    output logic        load_write,
    output logic [47:0] load_data,
    output logic        snap_start,
    input  logic        snap_write,
    input  logic [47:0] snap_data,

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
    output logic        ev_uncancelled
);

    localparam logic [7:0] LAST_TAP = 8'(10 * LANES - 1);
    localparam logic [3:0] SELECT   = 4'd11;

    localparam logic [1:0] UNLOADED = 2'd0;
    localparam logic [1:0] LOADING  = 2'd1;
    localparam logic [1:0] LOADED   = 2'd2;

    // ------------------------------------------------------------------------
    // Canceller state
    // ------------------------------------------------------------------------

    logic [1:0] state;
    logic [4:0] load_count;
    logic       load_accept;
    logic       snap_accept;

    // Load held behind a snapshot
    logic        load_pending;
    logic [11:0] pending_delay;
    logic [11:0] pending_offset;
    logic        load_request;
    logic [11:0] request_delay;
    logic [11:0] request_offset;

    assign load_request   = load_req || load_pending;
    assign request_delay  = load_pending ? pending_delay : load_delay;
    assign request_offset = load_pending ? pending_offset : load_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
        end else if (load_accept) begin
            load_pending <= 1'b0;
        end else if (load_req && busy_snap) begin
            load_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (load_req && busy_snap && !load_pending) begin
            pending_delay  <= load_delay;
            pending_offset <= load_offset;
        end
    end

    // A load waits for a running snapshot, and wins a tie with a new one
    assign load_accept = load_request && state != LOADING && !busy_snap;
    assign snap_accept = cmd_snapshot && !seed_busy && state != LOADING && !busy_snap && !load_accept;

    // Samples r0 to r0 + 23 are counted at their transit stage
    assign ev_uncancelled = sample_step && state == LOADING;
    assign refill         = ev_uncancelled && load_count == 5'd0;
    assign load_complete  = ev_uncancelled && load_count == 5'd23;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= UNLOADED;
            load_count    <= '0;
            active_delay  <= '0;
            active_offset <= '0;
            load_sample   <= '0;
        end else begin
            if (load_accept) begin
                state      <= LOADING;
                load_count <= '0;
            end else if (load_complete) begin
                state         <= LOADED;
                active_delay  <= refill_delay;
                active_offset <= refill_offset;
                load_sample   <= sample_count;
            end else if (ev_uncancelled) begin
                load_count <= load_count + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_accept) begin
            refill_delay  <= request_delay;
            refill_offset <= request_offset;
        end
    end

    assign cancelling = state == LOADED;
    assign can_state  = state;
    assign busy_load  = state == LOADING;
    assign load_held  = load_pending;

    // ------------------------------------------------------------------------
    // Load and snapshot bursts
    // ------------------------------------------------------------------------

    logic       burst_read;
    logic [7:0] burst_address;
    logic [1:0] read_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_read    <= 1'b0;
            burst_address <= '0;
            busy_snap     <= 1'b0;
            snap_start    <= 1'b0;
            read_delay    <= '0;
        end else begin
            snap_start <= snap_accept;
            read_delay <= {read_delay[0], burst_read};

            if (load_accept || snap_accept) begin
                burst_address <= '0;
            end else if (burst_read || snap_write) begin
                burst_address <= burst_address + 8'd1;
            end

            if (load_accept) begin
                burst_read <= 1'b1;
            end else if (burst_address == LAST_TAP) begin
                burst_read <= 1'b0;
            end

            if (snap_accept) begin
                busy_snap <= 1'b1;
            end else if (snap_write && burst_address == LAST_TAP) begin
                busy_snap <= 1'b0;
            end
        end
    end

    // Read data reaches its register two cycles after the request
    assign load_write = read_delay[1];

    // ------------------------------------------------------------------------
    // Port order
    // ------------------------------------------------------------------------

    logic seed_take;
    logic reg_pending;
    logic reg_serve;
    logic range_ack;

    // Nothing is written in the cycle a load is accepted, so its burst
    // reads the taps as they stood
    assign seed_ready = !burst_read && !busy_snap && !load_accept;
    assign seed_take  = seed_valid && seed_ready;
    assign reg_serve  = reg_pending && !burst_read && !snap_write && !seed_take && !load_accept;
    assign range_ack  = mem_req && mem_select == SELECT && mem_addr[8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_pending <= 1'b0;
        end else if (mem_req && mem_select == SELECT && !mem_addr[8]) begin
            reg_pending <= 1'b1;
        end else if (reg_serve) begin
            reg_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [47:0] sram_data;
    logic [47:0] sram_read;

    // The enable is cleared by the core reset as data, at an edge, so the
    // SRAM is idle while the reset spreads through the registers that drive
    // the others. These have no reset, so no reset moves them between edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
        end else begin
            sram_enable <= burst_read | snap_write | seed_take | reg_serve;
        end
    end

    always_ff @(posedge clk) begin
        sram_write <= ~burst_read & (snap_write | seed_take | mem_write);

        if (burst_read || snap_write) begin
            sram_address <= burst_address;
        end else if (seed_take) begin
            sram_address <= seed_addr;
        end else begin
            sram_address <= mem_addr[7:0];
        end

        if (snap_write) begin
            sram_data <= snap_data;
        end else if (seed_take) begin
            sram_data <= {seed_q, seed_i};
        end else begin
            sram_data <= mem_wdata;
        end
    end

    ec_sram_256x48 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_data),
        .write_mask ({48{1'b1}}),
        .read_data  (sram_read)
    );

    always_ff @(posedge clk) begin
        load_data <= sram_read;
    end

    // ------------------------------------------------------------------------
    // Register answer
    // ------------------------------------------------------------------------

    logic [2:0] ack_pipe;
    logic       ack_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_pipe <= '0;
            ack_zero <= 1'b0;
        end else begin
            ack_pipe[0] <= reg_serve & ~mem_write;
            ack_pipe[1] <= ack_pipe[0];
            ack_pipe[2] <= ack_pipe[1] | (reg_serve & mem_write) | range_ack;
            ack_zero <= range_ack;
        end
    end

    assign mem_ack   = ack_pipe[2];
    assign mem_rdata = ack_zero ? '0 : load_data;

endmodule
