// ============================================================================
// capture_tb.sv : capture write-back from the first armed cycle
// ============================================================================

module capture_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int FIRST = 100;

    logic        clk;
    logic        rst_n;
    logic        arm;
    logic        smp_valid;
    logic [11:0] smp_index;
    logic [7:0]  smp_i8;
    logic [7:0]  smp_q8;
    logic        read_valid;
    logic [11:0] read_position;
    logic        sample_valid;
    logic [7:0]  sample_i;
    logic [7:0]  sample_q;
    logic        mem_ack;
    logic [31:0] mem_rdata;

    int errors;

    ec_capture dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .abort         (1'b0),
        .arm           (arm),
        .smp_valid     (smp_valid),
        .smp_index     (smp_index),
        .smp_i8        (smp_i8),
        .smp_q8        (smp_q8),
        .read_valid    (read_valid),
        .read_position (read_position),
        .sample_valid  (sample_valid),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .mem_req       (1'b0),
        .mem_write     (1'b0),
        .mem_bank      (2'd0),
        .mem_addr      (9'd0),
        .mem_wdata     (32'd0),
        .mem_ack       (mem_ack),
        .mem_rdata     (mem_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge
    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge clk);
            smp_valid = 1'b0;
            read_valid = 1'b0;
        end
    endtask

    function automatic logic [15:0] sample_value(int index, int round);
        return 16'(index * 37 + round * 4099);
    endfunction

    // One sample in the next cycle, then nine idle cycles
    task automatic sample(int index, int round, bit arm_now);
        @(negedge clk);
        arm = arm_now;
        smp_valid = 1'b1;
        smp_index = 12'(index);
        {smp_q8, smp_i8} = sample_value(index, round);
        idle(9);
    endtask

    task automatic check_position(int index, int round, string what);
        @(negedge clk);
        read_valid = 1'b1;
        read_position = 12'(index);
        @(negedge clk);
        read_valid = 1'b0;
        repeat (10) begin
            @(posedge clk);
            if (sample_valid)
                break;
        end
        if (!sample_valid) begin
            $display("ERROR %s: no read return for position %0d", what, index);
            errors++;
        end else if ({sample_q, sample_i} !== sample_value(index, round)) begin
            $display("ERROR %s: position %0d holds 0x%04h, expected 0x%04h", what, index,
                     {sample_q, sample_i}, sample_value(index, round));
            errors++;
        end
    endtask

    // Samples FIRST to FIRST + 3 come while capture is not armed. Arming comes with sample FIRST + 4,
    // or the given number of cycles ahead of it, and every position from FIRST on must then hold
    // its sample of this round.
    task automatic arm_with_sample(int round, int lead, string what);
        for (int index = FIRST; index < FIRST + 4; index++)
            sample(index, round, 1'b0);
        if (lead > 0) begin
            @(negedge clk);
            arm = 1'b1;
            idle(lead - 1);
        end
        sample(FIRST + 4, round, 1'b1);
        sample(FIRST + 5, round, 1'b1);
        idle(10);
        arm = 1'b0;
        for (int index = FIRST; index < FIRST + 6; index++)
            check_position(index, round, what);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        errors = 0;
        rst_n = 1'b0;
        arm = 1'b0;
        smp_valid = 1'b0;
        smp_index = 12'd0;
        smp_i8 = 8'd0;
        smp_q8 = 8'd0;
        read_valid = 1'b0;
        read_position = 12'd0;
        idle(4);
        rst_n = 1'b1;
        idle(4);

        // Known contents first, which every later round must overwrite
        arm = 1'b1;
        idle(2);
        for (int index = FIRST - 4; index < FIRST + 8; index++)
            sample(index, 0, 1'b1);
        arm = 1'b0;
        idle(10);

        arm_with_sample(1, 1, "sample one cycle after arming");
        arm_with_sample(2, 0, "sample in the first armed cycle");
        arm_with_sample(3, 3, "sample three cycles after arming");

        if (errors == 0)
            $display("CAPTURE PASS");
        else
            $display("CAPTURE FAIL: %0d errors", errors);
        $finish;
    end

endmodule
