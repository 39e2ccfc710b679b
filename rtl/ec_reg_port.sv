// ============================================================================
// ec_reg_port.sv : register port handshake, register clock side
// ============================================================================

module ec_reg_port (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        scan_mode,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        req_level,
    output logic        held_write,
    output logic [7:0]  held_addr,
    output logic [31:0] held_wdata,
    input  logic        ack_level,
    input  logic [31:0] ack_rdata
);

    // ------------------------------------------------------------------------
    // Reset and acknowledge synchronizers
    // ------------------------------------------------------------------------

    logic port_rst_n;
    logic ack_seen;

    ec_reset_sync u_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (port_rst_n)
    );

    ec_sync u_ack_sync (
        .clk      (reg_clk),
        .rst_n    (port_rst_n),
        .data_in  (ack_level),
        .data_out (ack_seen)
    );

    // ------------------------------------------------------------------------
    // Request level and held fields
    // ------------------------------------------------------------------------

    logic new_request;
    logic ack_arrived;

    // A new request waits until the core has lowered the previous acknowledge
    assign new_request = reg_req && !reg_ack && !req_level && !ack_seen;
    assign ack_arrived = req_level && ack_seen;

    always_ff @(posedge reg_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            req_level <= 1'b0;
        end else if (new_request) begin
            req_level <= 1'b1;
        end else if (ack_arrived) begin
            req_level <= 1'b0;
        end
    end

    // The core copies these only after it has seen the request level, and
    // the path is bounded to one core period, so they need no reset.
    always_ff @(posedge reg_clk) begin
        if (new_request) begin
            held_write <= reg_write;
            held_addr  <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge and read data
    // ------------------------------------------------------------------------

    always_ff @(posedge reg_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            reg_ack <= 1'b0;
        end else if (ack_arrived) begin
            reg_ack <= 1'b1;
        end else if (!reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    always_ff @(posedge reg_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            reg_rdata <= '0;
        end else if (ack_arrived) begin
            reg_rdata <= ack_rdata;
        end
    end

endmodule
