// ============================================================================
// ec_delay_line.sv : symbol ring memory and its port
// ============================================================================

module ec_delay_line (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_request,
    input  logic [8:0]  write_address,
    input  logic [23:0] write_word,

    input  logic        read_request,
    input  logic [8:0]  read_address,
    output logic        read_grant,
    output logic [23:0] read_data,

    input  logic        mem_req,
    input  logic        mem_write,
    input  logic [3:0]  mem_select,
    input  logic [8:0]  mem_addr,
    input  logic [23:0] mem_wdata,
    output logic        mem_ack,
    output logic [23:0] mem_rdata
);

    localparam logic [3:0] SELECT = 4'd10;

    // ------------------------------------------------------------------------
    // Port order
    // ------------------------------------------------------------------------

    logic reg_pending;
    logic reg_serve;

    // Symbol writes go first because the packer cannot wait. A word completes
    // at most every eight cycles, so a window read waits one cycle at most.
    assign read_grant = read_request && !write_request;
    assign reg_serve  = reg_pending && !write_request && !read_request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_pending <= 1'b0;
        end else if (mem_req && mem_select == SELECT) begin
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
    logic [8:0]  sram_address;
    logic [23:0] sram_data;
    logic [31:0] sram_read;
    logic [7:0]  sram_read_unused;

    // The enable is cleared by the core reset as data, at an edge, so the
    // SRAM is idle while the reset spreads through the registers that drive
    // the others. These have no reset, so no reset moves them between edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_enable <= 1'b0;
        end else begin
            sram_enable <= write_request | read_request | reg_serve;
        end
    end

    always_ff @(posedge clk) begin
        sram_write <= write_request | (reg_serve & mem_write);

        if (write_request) begin
            sram_address <= write_address;
        end else if (read_request) begin
            sram_address <= read_address;
        end else begin
            sram_address <= mem_addr;
        end

        sram_data <= write_request ? write_word : mem_wdata;
    end

    ec_sram_512x32 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({8'd0, sram_data}),
        .write_mask ({32{1'b1}}),
        .read_data  (sram_read)
    );

    assign sram_read_unused = sram_read[31:24];

    always_ff @(posedge clk) begin
        read_data <= sram_read[23:0];
    end

    // ------------------------------------------------------------------------
    // Register answer
    // ------------------------------------------------------------------------

    logic [2:0] ack_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_pipe <= '0;
        end else begin
            ack_pipe[0] <= reg_serve & ~mem_write;
            ack_pipe[1] <= ack_pipe[0];
            ack_pipe[2] <= ack_pipe[1] | (reg_serve & mem_write);
        end
    end

    assign mem_ack   = ack_pipe[2];
    assign mem_rdata = read_data;

endmodule
