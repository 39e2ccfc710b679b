// ============================================================================
// xcheck_tb.sv : unknown values at the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam realtime CORE_HALF     = 4.3475;
    localparam realtime REGISTER_HALF = 20.0;
    localparam realtime TEST_HALF     = 20.0;

    localparam int          LANES       = 10;
    localparam int          SAMPLES     = 12;
    localparam int          ACK_TIMEOUT = 400;
    localparam int          ERROR_SHOWN = 10;

    int shift_cycles = 4096;
    int check_cycles = 64;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    realtime core_half     = CORE_HALF;
    realtime register_half = REGISTER_HALF;

    logic clk     = 1'b0;
    logic reg_clk = 1'b0;

    always #(core_half) clk = ~clk;

    // Offset so that the two clocks never share an edge
    initial begin
        #1.3;
        forever #(register_half) reg_clk = ~reg_clk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n;
    logic        reg_rst_n;
    logic        rx_valid;
    logic [9:0]  rx_i;
    logic [9:0]  rx_q;
    logic        tx_valid;
    logic [2:0]  tx_level;
    logic        tx_sync;
    logic        tx_parity;
    logic        out_valid;
    logic [9:0]  out_i;
    logic [9:0]  out_q;
    logic        reg_req;
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    hawkmoth_ec dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .rx_valid  (rx_valid),
        .rx_i      (rx_i),
        .rx_q      (rx_q),
        .tx_valid  (tx_valid),
        .tx_level  (tx_level),
        .tx_sync   (tx_sync),
        .tx_parity (tx_parity),
        .out_valid (out_valid),
        .out_i     (out_i),
        .out_q     (out_q),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(input string text);
        errors++;
        if (errors <= ERROR_SHOWN) begin
            $display("xcheck: ERROR at %t: %s", $realtime, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Output monitors
    // ------------------------------------------------------------------------

    logic check_core     = 1'b0;
    logic check_register = 1'b0;
    logic check_scan     = 1'b0;
    int   output_count   = 0;

    // Outputs are sampled on the falling edge, away from their launch
    always @(negedge clk) begin
        if (check_core) begin
            if ($isunknown(out_valid)) begin
                fail($sformatf("out_valid is %b", out_valid));
            end
            if (out_valid === 1'b1) begin
                output_count++;
                if ($isunknown({out_i, out_q})) begin
                    fail($sformatf("out_i/out_q are %h/%h while out_valid is high", out_i, out_q));
                end
            end
        end
    end

    always @(negedge reg_clk) begin
        if (check_register) begin
            if ($isunknown(reg_ack)) begin
                fail($sformatf("reg_ack is %b", reg_ack));
            end
            if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
                fail($sformatf("reg_rdata is %h while reg_ack is high", reg_rdata));
            end
        end
    end

    always @(negedge clk) begin
        if (check_scan && $isunknown(scan_out)) begin
            fail($sformatf("scan_out is %b in shift mode", scan_out));
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic register_access(
        input  logic        write,
        input  logic [7:0]  address,
        input  logic [31:0] data_in,
        output logic [31:0] data_out
    );
        int wait_cycles;

        @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = write;
        reg_addr  = address;
        reg_wdata = write ? data_in : 'x;

        wait_cycles = 0;
        while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            wait_cycles++;
        end
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack for address %h", address));
        end
        data_out = reg_rdata;

        reg_req   = 1'b0;
        reg_write = 'x;
        reg_addr  = 'x;
        reg_wdata = 'x;

        wait_cycles = 0;
        while (reg_ack !== 1'b0 && wait_cycles < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            wait_cycles++;
        end
        if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack stays high for address %h", address));
        end
        @(negedge reg_clk);
    endtask

    // ------------------------------------------------------------------------
    // Sample traffic
    // ------------------------------------------------------------------------

    task automatic send_samples(input int count);
        for (int n = 0; n < count; n++) begin
            @(negedge clk);
            rx_valid  = 1'b1;
            rx_i      = 10'($urandom);
            rx_q      = 10'($urandom);
            tx_valid  = 1'b1;
            tx_level  = 3'($urandom);
            tx_sync   = 1'b0;
            tx_parity = 1'b0;

            @(negedge clk);
            rx_valid  = 1'b0;
            rx_i      = 'x;
            rx_q      = 'x;
            tx_valid  = 1'b0;
            tx_level  = 'x;
            tx_sync   = 'x;
            tx_parity = 'x;

            // Gaps of 10 and 11 cycles, as at the symbol rate
            repeat (8 + n % 2) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] read_data;

    // ID's low byte is the revision: +revision=2 for the metal-only fix
    int          revision = 1;
    logic [31:0] id_value;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        void'($value$plusargs("shift_cycles=%d", shift_cycles));
        void'($value$plusargs("check_cycles=%d", check_cycles));
        void'($value$plusargs("revision=%d", revision));
        id_value = {16'h4845, 8'(LANES), 8'(revision)};

        // Everything unknown but the test controls, which are 0 in operation
        rst_n     = 'x;
        reg_rst_n = 'x;
        rx_valid  = 'x;
        rx_i      = 'x;
        rx_q      = 'x;
        tx_valid  = 'x;
        tx_level  = 'x;
        tx_sync   = 'x;
        tx_parity = 'x;
        reg_req   = 'x;
        reg_write = 'x;
        reg_addr  = 'x;
        reg_wdata = 'x;
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 'x;
        repeat (3) @(negedge reg_clk);

        // A run that does not start from x would prove nothing
        if (!$isunknown(out_valid) || !$isunknown(reg_ack)) begin
            fail($sformatf("registers start known (out_valid %b, reg_ack %b)", out_valid, reg_ack));
        end

        // Reset with both clocks running, its edges away from clock edges
        #3.1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        check_core     = 1'b1;
        check_register = 1'b1;
        repeat (4) @(negedge reg_clk);

        // Controls go low ahead of the release
        rx_valid = 1'b0;
        tx_valid = 1'b0;
        reg_req  = 1'b0;
        repeat (2) @(negedge reg_clk);
        #2.7;
        reg_rst_n = 1'b1;
        #11.9;
        rst_n = 1'b1;
        repeat (4) @(negedge reg_clk);

        // Register reads and a write
        register_access(1'b0, 8'h00, 'x, read_data);
        if (read_data !== id_value) begin
            fail($sformatf("ID reads %h, expected %h", read_data, id_value));
        end
        register_access(1'b0, 8'h03, 'x, read_data);
        register_access(1'b1, 8'h06, 32'd10, read_data);

        // Samples, with a read while they flow
        fork
            send_samples(SAMPLES);
            register_access(1'b0, 8'h06, 'x, read_data);
        join
        if (read_data !== 32'd10) begin
            fail($sformatf("STEP reads %h, expected 0000000a", read_data));
        end
        repeat (20) @(negedge clk);
        if (output_count != SAMPLES) begin
            fail($sformatf("%0d outputs for %0d samples", output_count, SAMPLES));
        end

        // Shift mode, both clocks from their ports at the test rate
        check_core     = 1'b0;
        check_register = 1'b0;
        @(negedge clk);
        scan_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = 8'h00;

        core_half     = TEST_HALF;
        register_half = TEST_HALF;

        for (int cycle = 0; cycle < shift_cycles + check_cycles; cycle++) begin
            @(negedge clk);
            if (cycle == shift_cycles) begin
                check_scan = 1'b1;
            end
            scan_in = 8'($urandom);
        end
        check_scan = 1'b0;

        if (errors == 0) begin
            $display("xcheck: PASS (%0d outputs, %0d shift cycles)", output_count, shift_cycles);
        end else begin
            $error("xcheck: FAIL, %0d unknown or missing values", errors);
        end
        $finish;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        #2ms;
        $error("xcheck: FAIL, time-out");
        $finish;
    end

endmodule
