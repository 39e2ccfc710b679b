// ============================================================================
// ec_profile.sv : lag profile memory with saturating accumulation
// ============================================================================

module ec_profile #(
    parameter int TAG_WIDTH = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 first_field,
    input  logic                 lag_valid,
    input  logic [11:0]          lag,
    input  logic                 data_valid,
    input  logic [11:0]          data_i,
    input  logic [11:0]          data_q,
    output logic                 busy,
    output logic                 ev_profile_sat,

    input  logic                 read_valid,
    input  logic [11:0]          read_lag,
    input  logic [TAG_WIDTH-1:0] read_tag,
    output logic                 read_hold,
    output logic                 word_valid,
    output logic [31:0]          word,
    output logic [TAG_WIDTH-1:0] word_tag,

    input  logic                 mem_req,
    input  logic                 mem_write,
    input  logic [2:0]           mem_bank,
    input  logic [8:0]           mem_addr,
    input  logic [31:0]          mem_wdata,
    output logic                 mem_ack,
    output logic [31:0]          mem_rdata
);

    localparam int BANKS = 6;

    // ------------------------------------------------------------------------
    // Correlation input
    // ------------------------------------------------------------------------

    logic        update_valid;
    logic [11:0] update_lag;
    logic [11:0] addend_i;
    logic [11:0] addend_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_lag   <= 12'd0;
            addend_i     <= 12'd0;
            addend_q     <= 12'd0;
        end else begin
            update_valid <= lag_valid;
            update_lag   <= lag;
            if (data_valid) begin
                addend_i <= data_i;
                addend_q <= data_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Access selection
    // ------------------------------------------------------------------------

    // An update reads its lag in one slot and writes it five slots later.
    // Lags arrive every second cycle, so reads and writes never meet.
    localparam int STAGES = 5;

    logic                 stage_update [STAGES];
    logic                 stage_read   [STAGES];
    logic                 stage_reg    [STAGES];
    logic                 stage_write  [STAGES];
    logic [2:0]           stage_bank   [STAGES];
    logic [8:0]           stage_word   [STAGES];
    logic [TAG_WIDTH-1:0] stage_tag    [STAGES];

    logic        pending;
    logic        update_write;
    logic        update_read;
    logic        unit_read;
    logic        reg_access;
    logic        access;
    logic [2:0]  access_bank;
    logic [8:0]  access_word;
    logic        access_write;
    logic [31:0] access_data;
    logic [31:0] sum_word;

    assign update_write = stage_update[STAGES-1];
    assign update_read  = !update_write && update_valid && !first_field;
    assign unit_read    = !update_write && !update_valid && read_valid;
    assign reg_access   = pending && !update_write && !update_valid && !read_valid;
    assign access       = update_write || update_read || unit_read || reg_access;

    always_comb begin
        access_bank  = update_lag[11:9];
        access_word  = update_lag[8:0];
        access_write = 1'b0;
        access_data  = mem_wdata;
        if (update_write) begin
            access_bank  = stage_bank[STAGES-1];
            access_word  = stage_word[STAGES-1];
            access_write = 1'b1;
            access_data  = sum_word;
        end else if (unit_read) begin
            access_bank  = read_lag[11:9];
            access_word  = read_lag[8:0];
        end else if (reg_access) begin
            access_bank  = mem_bank;
            access_word  = mem_addr;
            access_write = mem_write;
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

    assign read_hold = pending;

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    // Each macro has its own input registers beside it, without reset.
    // Only the enable is decoded, the others load every cycle.
    logic        bank_enable  [BANKS];
    logic        bank_write   [BANKS];
    logic [8:0]  bank_address [BANKS];
    logic [31:0] bank_data    [BANKS];
    logic [31:0] bank_dout    [BANKS];
    logic [31:0] bank_read    [BANKS];

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        // The enable is cleared by the core reset as data, at an edge, so the
        // SRAM is idle while the reset spreads through the registers that drive
        // the others. These have no reset, so no reset moves them between edges.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bank_enable[b] <= 1'b0;
            end else begin
                bank_enable[b] <= access && (access_bank == 3'(b));
            end
        end

        always_ff @(posedge clk) begin
            bank_write[b]   <= access_write;
            bank_address[b] <= access_word;
            bank_data[b]    <= access_data;
            bank_read[b]    <= bank_dout[b];
        end

        ec_sram_512x32 u_sram (
            .clk        (clk),
            .enable     (bank_enable[b]),
            .write      (bank_write[b]),
            .address    (bank_address[b]),
            .write_data (bank_data[b]),
            .write_mask (32'hFFFF_FFFF),
            .read_data  (bank_dout[b])
        );
    end

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------

    // Stage 0 is the input register, 2 the read register, 3 the selected
    // word and 4 the saturated sum
    logic [31:0] selected_word;
    logic [31:0] selected_next;

    always_comb begin
        selected_next = 32'd0;
        for (int b = 0; b < BANKS; b++) begin
            if (stage_bank[2] == 3'(b)) begin
                selected_next = bank_read[b];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++) begin
                stage_update[s] <= 1'b0;
                stage_read[s]   <= 1'b0;
                stage_reg[s]    <= 1'b0;
                stage_write[s]  <= 1'b0;
                stage_bank[s]   <= 3'd0;
                stage_word[s]   <= 9'd0;
                stage_tag[s]    <= '0;
            end
            selected_word <= 32'd0;
        end else begin
            stage_update[0] <= update_valid;
            stage_read[0]   <= unit_read;
            stage_reg[0]    <= reg_access;
            stage_write[0]  <= access_write;
            stage_bank[0]   <= update_valid ? update_lag[11:9] : access_bank;
            stage_word[0]   <= update_valid ? update_lag[8:0] : access_word;
            stage_tag[0]    <= read_tag;
            for (int s = 1; s < STAGES; s++) begin
                stage_update[s] <= stage_update[s-1];
                stage_read[s]   <= stage_read[s-1];
                stage_reg[s]    <= stage_reg[s-1];
                stage_write[s]  <= stage_write[s-1];
                stage_bank[s]   <= stage_bank[s-1];
                stage_word[s]   <= stage_word[s-1];
                stage_tag[s]    <= stage_tag[s-1];
            end
            selected_word <= selected_next;
        end
    end

    assign word_valid = stage_read[3];
    assign word       = selected_word;
    assign word_tag   = stage_tag[3];
    assign mem_ack    = stage_reg[3];
    assign mem_rdata  = selected_word & {32{stage_reg[3] && !stage_write[3]}};

    // ------------------------------------------------------------------------
    // Saturating sum
    // ------------------------------------------------------------------------

    logic signed [16:0] old_i;
    logic signed [16:0] old_q;
    logic signed [16:0] new_i;
    logic signed [16:0] new_q;
    logic               saturate_i;
    logic               saturate_q;
    logic [15:0]        limit_i;
    logic [15:0]        limit_q;

    always_comb begin
        old_i      = first_field ? 17'sd0 : 17'(signed'(selected_word[15:0]));
        old_q      = first_field ? 17'sd0 : 17'(signed'(selected_word[31:16]));
        new_i      = old_i + 17'(signed'(addend_i));
        new_q      = old_q + 17'(signed'(addend_q));
        saturate_i = new_i[16] != new_i[15];
        saturate_q = new_q[16] != new_q[15];
        limit_i    = new_i[16] ? 16'h8000 : 16'h7FFF;
        limit_q    = new_q[16] ? 16'h8000 : 16'h7FFF;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_word       <= 32'd0;
            ev_profile_sat <= 1'b0;
        end else begin
            ev_profile_sat <= 1'b0;
            if (stage_update[3]) begin
                sum_word[15:0]  <= saturate_i ? limit_i : new_i[15:0];
                sum_word[31:16] <= saturate_q ? limit_q : new_q[15:0];
                ev_profile_sat  <= saturate_i || saturate_q;
            end
        end
    end

    assign busy = update_valid || stage_update[0] || stage_update[1] || stage_update[2]
                  || stage_update[3] || stage_update[4];

endmodule
