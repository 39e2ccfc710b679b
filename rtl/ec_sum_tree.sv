// ============================================================================
// ec_sum_tree.sv : lane sum adder tree and estimate queue
// ============================================================================

module ec_sum_tree #(
    parameter int LANES = 12
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic [27*LANES-1:0] lane_products_i,
    input  logic [27*LANES-1:0] lane_products_q,
    input  logic                accumulate,
    input  logic                sums_ready,

    input  logic                read_entry,
    output logic [19:0]         estimate_i,
    output logic [19:0]         estimate_q
);

    localparam int GROUPS = (LANES + 3) / 4;

    // ------------------------------------------------------------------------
    // Stage 1: groups of four lanes
    // ------------------------------------------------------------------------

    logic signed [28:0] group_i [GROUPS];
    logic signed [28:0] group_q [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int FIRST = 4 * group;
        localparam int LAST  = (FIRST + 3 < LANES) ? FIRST + 3 : LANES - 1;

        logic signed [28:0] partial_i;
        logic signed [28:0] partial_q;

        always_comb begin
            partial_i = '0;
            partial_q = '0;
            for (int index = FIRST; index <= LAST; index++) begin
                partial_i = partial_i + 29'(signed'(lane_products_i[27*index +: 27]));
                partial_q = partial_q + 29'(signed'(lane_products_q[27*index +: 27]));
            end
        end

        always_ff @(posedge clk) begin
            group_i[group] <= partial_i;
            group_q[group] <= partial_q;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: total, rounding and queue
    // ------------------------------------------------------------------------

    logic signed [33:0] total_i;
    logic signed [33:0] total_q;
    logic signed [33:0] sum_i;
    logic signed [33:0] sum_q;
    logic               running;
    logic               write;
    logic               write_entry;
    logic [19:0]        queue_i [2];
    logic [19:0]        queue_q [2];

    always_comb begin
        total_i = running ? sum_i : 34'sd8192;
        total_q = running ? sum_q : 34'sd8192;
        for (int group = 0; group < GROUPS; group++) begin
            total_i = total_i + 34'(group_i[group]);
            total_q = total_q + 34'(group_q[group]);
        end
    end

    always_ff @(posedge clk) begin
        sum_i <= total_i;
        sum_q <= total_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            write       <= 1'b0;
            write_entry <= 1'b0;
        end else begin
            running     <= accumulate;
            write       <= sums_ready;
            write_entry <= write_entry ^ write;
        end
    end

    always_ff @(posedge clk) begin
        if (write) begin
            queue_i[write_entry] <= 20'(sum_i >>> 14);
            queue_q[write_entry] <= 20'(sum_q >>> 14);
        end
    end

    assign estimate_i = queue_i[read_entry];
    assign estimate_q = queue_q[read_entry];

endmodule
