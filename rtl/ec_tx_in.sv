// ============================================================================
// ec_tx_in.sv : transmit symbol port, sync events and packing
// ============================================================================

module ec_tx_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tx_valid,
    input  logic [2:0]  tx_level,
    input  logic        tx_sync,
    input  logic        tx_parity,

    input  logic [11:0] sample_count,
    output logic [11:0] symbol_count,
    output logic        symbol_new,

    output logic        sync_valid,
    output logic        sync_parity,
    output logic [11:0] sync_symbol,
    output logic [11:0] sync_count,

    output logic        write_request,
    output logic [8:0]  write_address,
    output logic [23:0] write_word
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic       port_valid;
    logic [2:0] port_level;
    logic       port_sync;
    logic       port_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= tx_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_level  <= tx_level;
        port_sync   <= tx_sync;
        port_parity <= tx_parity;
    end

    // ------------------------------------------------------------------------
    // Symbol count and sync
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_count <= '0;
        end else if (port_valid) begin
            symbol_count <= symbol_count + 12'd1;
        end
    end

    assign symbol_new  = port_valid;

    assign sync_valid  = port_valid & port_sync;
    assign sync_parity = port_parity;
    assign sync_symbol = symbol_count;
    assign sync_count  = sample_count;

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    logic [20:0] packed_symbols;

    always_ff @(posedge clk) begin
        if (port_valid) begin
            packed_symbols <= {port_level, packed_symbols[20:3]};
        end
    end

    assign write_request = port_valid && symbol_count[2:0] == 3'd7;
    assign write_address = symbol_count[11:3];
    assign write_word    = {port_level, packed_symbols};

endmodule
