// ============================================================================
// ec_subtract.sv : estimate subtraction and output register
// ============================================================================

module ec_subtract (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sample_valid,
    input  logic [9:0]  sample_i,
    input  logic [9:0]  sample_q,
    input  logic        cancelling,
    input  logic        cfg_bypass,
    input  logic [19:0] estimate_i,
    input  logic [19:0] estimate_q,

    output logic [9:0]  residual_i,
    output logic [9:0]  residual_q,

    output logic        out_valid,
    output logic [9:0]  out_i,
    output logic [9:0]  out_q
);

    // ------------------------------------------------------------------------
    // Subtract and saturate
    // ------------------------------------------------------------------------

    logic               cancel;
    logic signed [20:0] difference_i;
    logic signed [20:0] difference_q;
    logic               residual_valid;

    function automatic logic [9:0] saturate10(input logic signed [20:0] value);
        if (value[20:9] == {12{value[20]}}) begin
            return value[9:0];
        end
        return {value[20], {9{~value[20]}}};
    endfunction

    assign cancel = cancelling & ~cfg_bypass;

    assign difference_i = 21'(signed'(sample_i)) - (cancel ? 21'(signed'(estimate_i)) : 21'sd0);
    assign difference_q = 21'(signed'(sample_q)) - (cancel ? 21'(signed'(estimate_q)) : 21'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_valid <= 1'b0;
        end else begin
            residual_valid <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            residual_i <= saturate10(difference_i);
            residual_q <= saturate10(difference_q);
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_i     <= '0;
            out_q     <= '0;
        end else begin
            out_valid <= residual_valid;
            if (residual_valid) begin
                out_i <= residual_i;
                out_q <= residual_q;
            end
        end
    end

endmodule
