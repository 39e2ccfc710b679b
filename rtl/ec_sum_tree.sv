// ============================================================================
// ec_sum_tree.sv : lane product adder tree and estimate queue
// ============================================================================

module ec_sum_tree #(
    parameter int LANES = 10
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

    localparam int TRIPLES = (LANES + 2) / 3;
    localparam int SPAN    = (TRIPLES + 1) / 2;

    // ------------------------------------------------------------------------
    // Stage 1: lanes in threes
    // ------------------------------------------------------------------------

    logic signed [28:0] triple_i [TRIPLES];
    logic signed [28:0] triple_q [TRIPLES];

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        localparam int FIRST = 3 * triple;
        localparam int LAST  = (FIRST + 2 < LANES) ? FIRST + 2 : LANES - 1;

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
            triple_i[triple] <= partial_i;
            triple_q[triple] <= partial_q;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: two groups
    // ------------------------------------------------------------------------

    // A group holds at most nine lanes, which fit in 30 bits
    logic signed [29:0] group_i [2];
    logic signed [29:0] group_q [2];

    for (genvar group = 0; group < 2; group++) begin : g_group
        localparam int FIRST = SPAN * group;
        localparam int LAST  = (FIRST + SPAN - 1 < TRIPLES) ? FIRST + SPAN - 1 : TRIPLES - 1;

        logic signed [29:0] partial_i;
        logic signed [29:0] partial_q;

        always_comb begin
            partial_i = '0;
            partial_q = '0;
            for (int index = FIRST; index <= LAST; index++) begin
                partial_i = partial_i + 30'(triple_i[index]);
                partial_q = partial_q + 30'(triple_q[index]);
            end
        end

        always_ff @(posedge clk) begin
            group_i[group] <= partial_i;
            group_q[group] <= partial_q;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: total, rounding and queue
    // ------------------------------------------------------------------------

    logic signed [33:0] total_i;
    logic signed [33:0] total_q;
    logic signed [33:0] sum_i;
    logic signed [33:0] sum_q;
    logic               accumulate_staged;
    logic               ready_staged;
    logic               running;
    logic               write;
    logic               write_entry;
    logic [19:0]        queue_i [2];
    logic [19:0]        queue_q [2];

    assign total_i = (running ? sum_i : 34'sd8192) + 34'(group_i[0]) + 34'(group_i[1]);
    assign total_q = (running ? sum_q : 34'sd8192) + 34'(group_q[0]) + 34'(group_q[1]);

    always_ff @(posedge clk) begin
        sum_i <= total_i;
        sum_q <= total_q;
    end

    // Both controls come with the lane products and follow them through
    // stages 1 and 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulate_staged <= 1'b0;
            ready_staged      <= 1'b0;
            running           <= 1'b0;
            write             <= 1'b0;
            write_entry       <= 1'b0;
        end else begin
            accumulate_staged <= accumulate;
            ready_staged      <= sums_ready;
            running           <= accumulate_staged;
            write             <= ready_staged;
            write_entry       <= write_entry ^ write;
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
