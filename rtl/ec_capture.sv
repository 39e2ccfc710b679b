// ============================================================================
// ec_capture.sv : capture memory of 4096 received samples
// ============================================================================

module ec_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        abort,

    input  logic        arm,
    input  logic        smp_valid,
    input  logic [11:0] smp_index,
    input  logic [7:0]  smp_i8,
    input  logic [7:0]  smp_q8,

    input  logic        read_valid,
    input  logic [11:0] read_position,
    output logic        sample_valid,
    output logic [7:0]  sample_i,
    output logic [7:0]  sample_q,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [1:0]  mem_bank,
    input  logic [8:0]  mem_addr,
    input  logic [31:0] mem_wdata,
    output logic        mem_ack,
    output logic [31:0] mem_rdata
);

    localparam int BANKS   = 4;
    localparam int HISTORY = 4;

    // ------------------------------------------------------------------------
    // Recent samples
    // ------------------------------------------------------------------------

    // The four samples before the first one written after arming are
    // written back behind it. A field whose paired sample arrived just
    // before the estimator re-armed then still finds it in memory. Every
    // accepted sample enters the history, in order; the write-back reads a
    // copy taken when it starts, so samples that arrive while it runs, or
    // when an abort cuts it, still enter the history for the next wait.
    logic [15:0] history  [HISTORY];
    logic [15:0] backfill [HISTORY];
    logic        armed;
    logic        backfill_pending;
    logic        backfill_due;
    logic [2:0]  backfill_count;
    logic [11:0] backfill_position;
    logic        sample_write;
    logic        backfill_write;

    assign sample_write   = !read_valid && arm && smp_valid;
    assign backfill_due   = arm && (backfill_pending || !armed);
    assign backfill_write = !read_valid && !sample_write && arm && (backfill_count != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < HISTORY; k++) begin
                history[k]  <= 16'd0;
                backfill[k] <= 16'd0;
            end
            armed             <= 1'b0;
            backfill_pending  <= 1'b0;
            backfill_count    <= 3'd0;
            backfill_position <= 12'd0;
        end else begin
            armed <= arm;

            if (arm && !armed) begin
                backfill_pending <= 1'b1;
            end else if (!arm) begin
                backfill_pending <= 1'b0;
            end

            if (!arm) begin
                backfill_count <= 3'd0;
            end else if (sample_write && backfill_due) begin
                backfill_pending  <= 1'b0;
                backfill_count    <= 3'(HISTORY);
                backfill_position <= smp_index - 12'(HISTORY);
                for (int k = 0; k < HISTORY; k++) begin
                    backfill[k] <= history[k];
                end
            end else if (backfill_write) begin
                backfill_count    <= backfill_count - 3'd1;
                backfill_position <= backfill_position + 12'd1;
            end

            if (smp_valid) begin
                history[0] <= {smp_q8, smp_i8};
                for (int k = 1; k < HISTORY; k++) begin
                    history[k] <= history[k-1];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Access selection
    // ------------------------------------------------------------------------

    logic        pending;
    logic        reg_access;
    logic        access;
    logic [1:0]  access_bank;
    logic [8:0]  access_word;
    logic        access_write;
    logic [31:0] access_data;
    logic        access_mask_low;
    logic        access_mask_high;
    logic        access_half;
    logic [11:0] write_position;
    logic [15:0] write_sample;
    logic [1:0]  backfill_entry;

    assign reg_access     = pending && !read_valid && !sample_write && !backfill_write;
    assign access         = read_valid || sample_write || backfill_write || reg_access;
    assign backfill_entry = 2'(backfill_count - 3'd1);

    always_comb begin
        write_position = smp_index;
        write_sample   = {smp_q8, smp_i8};
        if (!sample_write) begin
            write_position = backfill_position;
            write_sample   = backfill[backfill_entry];
        end

        access_bank      = write_position[11:10];
        access_word      = write_position[9:1];
        access_write     = 1'b1;
        access_data      = {write_sample, write_sample};
        access_mask_low  = !write_position[0];
        access_mask_high = write_position[0];
        access_half      = 1'b0;

        if (read_valid) begin
            access_bank  = read_position[11:10];
            access_word  = read_position[9:1];
            access_write = 1'b0;
            access_half  = read_position[0];
        end else if (reg_access) begin
            access_bank      = mem_bank;
            access_word      = mem_addr;
            access_write     = mem_write;
            access_data      = mem_wdata;
            access_mask_low  = 1'b1;
            access_mask_high = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (mem_req) begin
            pending <= 1'b1;
        end else if (reg_access) begin
            pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Each macro has its own input registers beside it, without reset.
    // Only the enable is decoded, the others load every cycle.
    logic        bank_enable    [BANKS];
    logic        bank_write     [BANKS];
    logic [8:0]  bank_address   [BANKS];
    logic [31:0] bank_data      [BANKS];
    logic        bank_mask_low  [BANKS];
    logic        bank_mask_high [BANKS];
    logic [31:0] bank_dout      [BANKS];
    logic [31:0] bank_read      [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        // The enable is cleared by the core reset as data, at an edge, so the
        // SRAM is idle while the reset spreads through the registers that drive
        // the others. These have no reset, so no reset moves them between edges.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_enable[b] <= 1'b0;
            end else begin
                bank_enable[b] <= access && (access_bank == 2'(b));
            end
        end

        always_ff @(posedge clk) begin
            bank_write[b]     <= access_write;
            bank_address[b]   <= access_word;
            bank_data[b]      <= access_data;
            bank_mask_low[b]  <= access_mask_low;
            bank_mask_high[b] <= access_mask_high;
            bank_read[b]      <= bank_dout[b];
        end

        ec_sram_512x32 u_sram (
            .clk        (clk),
            .enable     (bank_enable[b]),
            .write      (bank_write[b]),
            .address    (bank_address[b]),
            .write_data (bank_data[b]),
            .write_mask ({{16{bank_mask_high[b]}}, {16{bank_mask_low[b]}}}),
            .read_data  (bank_dout[b])
        );
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // Stages follow the access: input register, macro, read register.
    // An abort drops the correlator reads in flight, which would otherwise
    // step the pattern of the next estimate.
    logic        stage_sample [3];
    logic        stage_reg    [3];
    logic        stage_write  [3];
    logic [1:0]  stage_bank   [3];
    logic        stage_half   [3];
    logic [31:0] read_word;
    logic        read_half;
    logic        read_ack;
    logic        read_is_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                stage_sample[s] <= 1'b0;
                stage_reg[s]    <= 1'b0;
                stage_write[s]  <= 1'b0;
                stage_bank[s]   <= 2'd0;
                stage_half[s]   <= 1'b0;
            end
            read_word     <= 32'd0;
            read_half     <= 1'b0;
            sample_valid  <= 1'b0;
            read_ack      <= 1'b0;
            read_is_write <= 1'b0;
        end else begin
            stage_sample[0] <= read_valid && !abort;
            stage_reg[0]    <= reg_access;
            stage_write[0]  <= access_write;
            stage_bank[0]   <= access_bank;
            stage_half[0]   <= access_half;
            for (int s = 1; s < 3; s++) begin
                stage_sample[s] <= stage_sample[s-1] && !abort;
                stage_reg[s]    <= stage_reg[s-1];
                stage_write[s]  <= stage_write[s-1];
                stage_bank[s]   <= stage_bank[s-1];
                stage_half[s]   <= stage_half[s-1];
            end
            read_word     <= bank_read[stage_bank[2]];
            read_half     <= stage_half[2];
            sample_valid  <= stage_sample[2] && !abort;
            read_ack      <= stage_reg[2];
            read_is_write <= stage_write[2];
        end
    end

    assign sample_i  = read_half ? read_word[23:16] : read_word[7:0];
    assign sample_q  = read_half ? read_word[31:24] : read_word[15:8];
    assign mem_ack   = read_ack;
    assign mem_rdata = read_word & {32{read_ack && !read_is_write}};

endmodule
