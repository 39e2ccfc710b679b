// ============================================================================
// ec_reset_sync.sv : two-stage reset synchronizer
// ============================================================================

module ec_reset_sync #(
    parameter bit ASYNC_ASSERT = 1'b1
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Without ASYNC_ASSERT the reset is also asserted through both stages,
    // so that every register it clears changes only after an edge of clk
    if (ASYNC_ASSERT) begin : g_async_assert
        always_ff @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end
    end else begin : g_sync_assert
        always_ff @(posedge clk) begin
            stage1 <= rst_in_n;
            stage2 <= stage1;
        end
    end

    // Scan drives the reset straight from its port
    assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
