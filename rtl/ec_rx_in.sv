// ============================================================================
// ec_rx_in.sv : received sample port, spacing and counts
// ============================================================================

module ec_rx_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rx_valid,
    input  logic [9:0]  rx_i,
    input  logic [9:0]  rx_q,

    input  logic [11:0] symbol_count,
    input  logic        symbol_new,
    input  logic        cancelling,
    input  logic [11:0] offset,

    output logic [11:0] sample_count,
    output logic        smp_valid,
    output logic [7:0]  smp_i8,
    output logic [7:0]  smp_q8,

    output logic        sample_step,
    output logic [9:0]  sample_i,
    output logic [9:0]  sample_q,

    output logic        ev_early,
    output logic        ev_stream_fault
);

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic       port_valid;
    logic [9:0] port_i;
    logic [9:0] port_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= rx_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_i <= rx_i;
        port_q <= rx_q;
    end

    // ------------------------------------------------------------------------
    // Spacing and count
    // ------------------------------------------------------------------------

    logic [3:0] holdoff;
    logic       accept;

    assign accept   = port_valid && holdoff == 4'd0;
    assign ev_early = port_valid && holdoff != 4'd0;

    // Nine cycles of hold-off after an accepted sample, so the next one is
    // taken ten cycles after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff      <= '0;
            sample_count <= '0;
        end else begin
            if (accept) begin
                holdoff      <= 4'd9;
                sample_count <= sample_count + 12'd1;
            end else if (holdoff != 4'd0) begin
                holdoff      <= holdoff - 4'd1;
            end
        end
    end

    assign smp_valid = accept;
    assign smp_i8    = port_i[9:2];
    assign smp_q8    = port_q[9:2];

    // ------------------------------------------------------------------------
    // Stream check
    // ------------------------------------------------------------------------

    logic signed [11:0] symbol_margin;
    logic               symbol_late;

    // Sample r faults when symbol r + offset has not arrived by its own cycle.
    // The difference is taken modulo 4096 and read as a signed number.
    assign symbol_margin = sample_count + offset - symbol_count - 12'(symbol_new);

    // Judged at the transit stage, where the tap master counts the samples
    // of a load, so that a load accepted with a sample makes it r0 and no
    // fault
    assign ev_stream_fault = sample_step && symbol_late && cancelling;

    // ------------------------------------------------------------------------
    // Transit register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_step <= 1'b0;
            symbol_late <= 1'b0;
        end else begin
            sample_step <= accept;
            symbol_late <= symbol_margin >= 0;
        end
    end

    always_ff @(posedge clk) begin
        sample_i <= port_i;
        sample_q <= port_q;
    end

endmodule
