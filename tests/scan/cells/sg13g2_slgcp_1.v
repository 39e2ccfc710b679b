// ============================================================================
// sg13g2_slgcp_1.v : scan clock gate model for cycle simulation
// ============================================================================

// Library cells read from Liberty leave this cell out, because its latch is
// given as a state table
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latch;

    // Transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
