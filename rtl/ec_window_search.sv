// ============================================================================
// ec_window_search.sv : bulk delay search and seed taps
// ============================================================================

module ec_window_search #(
    parameter int LANES = 10
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        abort,

    input  logic        start,
    input  logic [11:0] lag_count,
    input  logic [4:0]  field_count,

    output logic        read_valid,
    output logic [11:0] read_lag,
    output logic [3:0]  read_tag,
    input  logic        read_hold,
    input  logic        word_valid,
    input  logic [31:0] word,
    input  logic [3:0]  word_tag,

    output logic        search_done,
    output logic [11:0] result_delay,
    output logic [39:0] result_energy,

    output logic        seed_valid,
    output logic [7:0]  seed_addr,
    output logic [23:0] seed_i,
    output logic [23:0] seed_q,
    input  logic        seed_ready,
    output logic        seeds_done,
    output logic        ev_seed_sat
);

    localparam int          WINDOW      = 10 * LANES;
    localparam logic [11:0] FIRST_DELAY = 12'd16;
    localparam logic [11:0] WINDOW_LAGS = 12'(WINDOW);
    localparam logic [7:0]  SEED_COUNT  = 8'(WINDOW);

    // Read tag bits
    localparam int TAG_SUB     = 0;
    localparam int TAG_COMPARE = 1;
    localparam int TAG_LAST    = 2;
    localparam int TAG_SEED    = 3;

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        SEARCH_IDLE,
        SEARCH_FILL,
        SEARCH_ADD,
        SEARCH_SUB,
        SEARCH_FINISH,
        SEARCH_SEED
    } search_state_t;

    search_state_t state;
    logic [11:0]   lag_in;
    logic [11:0]   lag_out;
    logic [11:0]   window_end;
    logic          fill_last;
    logic          sub_last;
    logic          slide_none;
    logic          finish;
    logic          seed_read;
    logic [11:0]   best_delay;

    assign fill_last  = lag_in == FIRST_DELAY + WINDOW_LAGS - 12'd1;
    assign sub_last   = lag_out == window_end - 12'd1;
    assign slide_none = window_end == FIRST_DELAY;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= SEARCH_IDLE;
            lag_in     <= 12'd0;
            lag_out    <= 12'd0;
            window_end <= 12'd0;
            read_valid <= 1'b0;
            read_lag   <= 12'd0;
            read_tag   <= 4'd0;
        end else if (abort) begin
            state      <= SEARCH_IDLE;
            read_valid <= 1'b0;
        end else begin
            read_valid <= 1'b0;
            case (state)
                SEARCH_IDLE: begin
                    if (start) begin
                        state      <= SEARCH_FILL;
                        lag_in     <= FIRST_DELAY;
                        lag_out    <= FIRST_DELAY;
                        window_end <= lag_count - WINDOW_LAGS;
                    end
                end

                SEARCH_FILL: begin
                    if (!read_hold) begin
                        read_valid            <= 1'b1;
                        read_lag              <= lag_in;
                        read_tag              <= 4'd0;
                        read_tag[TAG_COMPARE] <= fill_last;
                        read_tag[TAG_LAST]    <= fill_last && slide_none;
                        lag_in                <= lag_in + 12'd1;
                        if (fill_last) begin
                            state <= slide_none ? SEARCH_FINISH : SEARCH_ADD;
                        end
                    end
                end

                SEARCH_ADD: begin
                    if (!read_hold) begin
                        read_valid <= 1'b1;
                        read_lag   <= lag_in;
                        read_tag   <= 4'd0;
                        lag_in     <= lag_in + 12'd1;
                        state      <= SEARCH_SUB;
                    end
                end

                SEARCH_SUB: begin
                    if (!read_hold) begin
                        read_valid            <= 1'b1;
                        read_lag              <= lag_out;
                        read_tag              <= 4'd0;
                        read_tag[TAG_SUB]     <= 1'b1;
                        read_tag[TAG_COMPARE] <= 1'b1;
                        read_tag[TAG_LAST]    <= sub_last;
                        lag_out               <= lag_out + 12'd1;
                        state                 <= sub_last ? SEARCH_FINISH : SEARCH_ADD;
                    end
                end

                SEARCH_FINISH: begin
                    if (finish) begin
                        state <= SEARCH_SEED;
                    end
                end

                SEARCH_SEED: begin
                    if (seed_read) begin
                        read_valid          <= 1'b1;
                        read_lag            <= lag_out;
                        read_tag            <= 4'd0;
                        read_tag[TAG_SEED]  <= 1'b1;
                        lag_out             <= lag_out + 12'd1;
                    end
                    if (seeds_done) begin
                        state <= SEARCH_IDLE;
                    end
                end

                default: begin
                    state <= SEARCH_IDLE;
                end
            endcase

            // Seeds read the window from its delay on
            if (finish) begin
                lag_out <= best_delay;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Energy
    // ------------------------------------------------------------------------

    // Each square is split into byte products so that no stage holds more
    // than an 8x8 multiply
    logic               energy_word;
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;
    logic        [7:0]  low_i;
    logic        [7:0]  low_q;

    assign energy_word = word_valid && !word_tag[TAG_SEED];
    assign high_i      = word[15:8];
    assign low_i       = word[7:0];
    assign high_q      = word[31:24];
    assign low_q       = word[23:16];

    logic               product_valid;
    logic [2:0]         product_tag;
    logic [15:0]        product_high_i;
    logic [15:0]        product_low_i;
    logic signed [16:0] product_cross_i;
    logic [15:0]        product_high_q;
    logic [15:0]        product_low_q;
    logic signed [16:0] product_cross_q;

    logic               square_valid;
    logic [2:0]         square_tag;
    logic [31:0]        square_i;
    logic [31:0]        square_q;

    logic               energy_valid;
    logic [2:0]         energy_tag;
    logic [31:0]        energy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid   <= 1'b0;
            product_tag     <= 3'd0;
            product_high_i  <= 16'd0;
            product_low_i   <= 16'd0;
            product_cross_i <= 17'sd0;
            product_high_q  <= 16'd0;
            product_low_q   <= 16'd0;
            product_cross_q <= 17'sd0;
            square_valid    <= 1'b0;
            square_tag      <= 3'd0;
            square_i        <= 32'd0;
            square_q        <= 32'd0;
            energy_valid    <= 1'b0;
            energy_tag      <= 3'd0;
            energy          <= 32'd0;
        end else begin
            product_valid   <= energy_word && (state != SEARCH_IDLE) && !abort;
            product_tag     <= word_tag[2:0];
            product_high_i  <= 16'(high_i * high_i);
            product_low_i   <= low_i * low_i;
            product_cross_i <= high_i * $signed({1'b0, low_i});
            product_high_q  <= 16'(high_q * high_q);
            product_low_q   <= low_q * low_q;
            product_cross_q <= high_q * $signed({1'b0, low_q});

            square_valid <= product_valid && !abort;
            square_tag   <= product_tag;
            square_i     <= {product_high_i, product_low_i} + 32'({{6{product_cross_i[16]}}, product_cross_i, 9'd0});
            square_q     <= {product_high_q, product_low_q} + 32'({{6{product_cross_q[16]}}, product_cross_q, 9'd0});

            energy_valid <= square_valid && !abort;
            energy_tag   <= square_tag;
            energy       <= square_i + square_q;
        end
    end

    // ------------------------------------------------------------------------
    // Window sum
    // ------------------------------------------------------------------------

    // The 40-bit sum is kept in two halves, the upper half one cycle behind
    logic        low_valid;
    logic [2:0]  low_tag;
    logic [19:0] sum_low;
    logic        low_carry;
    logic [19:0] high_addend;
    logic [20:0] low_total;
    logic [19:0] energy_low;

    logic        high_valid;
    logic        high_last;
    logic [19:0] sum_high;
    logic [19:0] snap_low;

    assign energy_low = energy_tag[TAG_SUB] ? ~energy[19:0] : energy[19:0];
    assign low_total  = {1'b0, sum_low} + {1'b0, energy_low} + 21'(energy_tag[TAG_SUB]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_valid   <= 1'b0;
            low_tag     <= 3'd0;
            sum_low     <= 20'd0;
            low_carry   <= 1'b0;
            high_addend <= 20'd0;
            high_valid  <= 1'b0;
            high_last   <= 1'b0;
            sum_high    <= 20'd0;
            snap_low    <= 20'd0;
        end else if (start || abort) begin
            low_valid  <= 1'b0;
            sum_low    <= 20'd0;
            low_carry  <= 1'b0;
            high_valid <= 1'b0;
            sum_high   <= 20'd0;
        end else begin
            low_valid <= energy_valid;
            low_tag   <= energy_tag;
            if (energy_valid) begin
                sum_low     <= low_total[19:0];
                low_carry   <= low_total[20];
                high_addend <= energy_tag[TAG_SUB] ? ~{8'd0, energy[31:20]} : {8'd0, energy[31:20]};
            end

            high_valid <= low_valid && low_tag[TAG_COMPARE];
            high_last  <= low_tag[TAG_LAST];
            if (low_valid) begin
                sum_high <= sum_high + high_addend + 20'(low_carry);
                if (low_tag[TAG_COMPARE]) begin
                    snap_low <= sum_low;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // The compare takes two cycles and reads snap_low in both. Window sums
    // complete at most every second read, so snap_low holds meanwhile.
    // A tie keeps the smaller delay.
    logic        compare_valid;
    logic        compare_last;
    logic        greater_high;
    logic        equal_high;
    logic        greater_low;
    logic [19:0] candidate_high;
    logic        first_compare;
    logic [11:0] compare_delay;
    logic [19:0] best_high;
    logic [19:0] best_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid  <= 1'b0;
            compare_last   <= 1'b0;
            greater_high   <= 1'b0;
            equal_high     <= 1'b0;
            greater_low    <= 1'b0;
            candidate_high <= 20'd0;
            first_compare  <= 1'b1;
            compare_delay  <= FIRST_DELAY;
            best_delay     <= FIRST_DELAY;
            best_high      <= 20'd0;
            best_low       <= 20'd0;
            finish         <= 1'b0;
        end else if (start || abort) begin
            compare_valid <= 1'b0;
            first_compare <= 1'b1;
            compare_delay <= FIRST_DELAY;
            finish        <= 1'b0;
        end else begin
            compare_valid  <= high_valid;
            compare_last   <= high_last;
            greater_high   <= sum_high > best_high;
            equal_high     <= sum_high == best_high;
            greater_low    <= snap_low > best_low;
            candidate_high <= sum_high;

            finish <= compare_valid && compare_last;
            if (compare_valid) begin
                if (first_compare || greater_high || (equal_high && greater_low)) begin
                    best_high  <= candidate_high;
                    best_low   <= snap_low;
                    best_delay <= compare_delay;
                end
                first_compare <= 1'b0;
                compare_delay <= compare_delay + 12'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_done   <= 1'b0;
            result_delay  <= 12'd0;
            result_energy <= 40'd0;
        end else begin
            search_done <= finish && !abort;
            if (finish && !abort) begin
                result_delay  <= best_delay;
                result_energy <= {best_high, best_low};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Seed scale
    // ------------------------------------------------------------------------

    logic [18:0] gain;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= 19'd0;
        end else if (start) begin
            case (field_count)
                5'd1:    gain <= 19'd305040;
                5'd2:    gain <= 19'd152520;
                5'd3:    gain <= 19'd101680;
                5'd4:    gain <= 19'd76260;
                5'd5:    gain <= 19'd61008;
                5'd6:    gain <= 19'd50840;
                5'd7:    gain <= 19'd43577;
                5'd8:    gain <= 19'd38130;
                5'd9:    gain <= 19'd33893;
                5'd10:   gain <= 19'd30504;
                5'd11:   gain <= 19'd27731;
                5'd12:   gain <= 19'd25420;
                5'd13:   gain <= 19'd23465;
                5'd14:   gain <= 19'd21789;
                5'd15:   gain <= 19'd20336;
                default: gain <= 19'd19065;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Seed reads
    // ------------------------------------------------------------------------

    logic        seeding;
    logic [7:0]  seeds_read;
    logic        read_outstanding;
    logic        operand_full;
    logic [31:0] operand;

    assign seeding   = state == SEARCH_SEED;
    assign seed_read = seeding && !read_hold && !read_outstanding && !operand_full
                       && (seeds_read != SEED_COUNT);

    logic multiply_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seeds_read       <= 8'd0;
            read_outstanding <= 1'b0;
            operand_full     <= 1'b0;
            operand          <= 32'd0;
        end else if (abort || finish) begin
            seeds_read       <= 8'd0;
            read_outstanding <= 1'b0;
            operand_full     <= 1'b0;
        end else begin
            if (seed_read) begin
                seeds_read       <= seeds_read + 8'd1;
                read_outstanding <= 1'b1;
            end
            if (seeding && word_valid && word_tag[TAG_SEED]) begin
                read_outstanding <= 1'b0;
                operand_full     <= 1'b1;
                operand          <= word;
            end else if (multiply_load) begin
                operand_full <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Seed multiply
    // ------------------------------------------------------------------------

    // Radix-4 Booth, two bits of the profile value a cycle for I and Q.
    // The digit of the next step is decoded one cycle ahead.
    typedef struct packed {
        logic negative;
        logic twice;
        logic once;
    } digit_t;

    function automatic digit_t booth_digit(input logic [2:0] bits);
        digit_t digit;
        digit.negative = bits[2] && !(bits[1] && bits[0]);
        digit.twice    = (bits == 3'b011) || (bits == 3'b100);
        digit.once     = bits[1] ^ bits[0];
        return digit;
    endfunction

    function automatic logic signed [21:0] booth_add(
        input logic signed [21:0] partial,
        input digit_t             digit,
        input logic [18:0]        scale
    );
        logic [21:0] magnitude;
        magnitude = ({22{digit.once}} & 22'(scale)) | ({22{digit.twice}} & 22'({scale, 1'b0}));
        return partial + signed'(magnitude ^ {22{digit.negative}}) + 22'(digit.negative);
    endfunction

    logic               multiply_busy;
    logic               multiply_done;
    logic [2:0]         multiply_step;
    logic signed [21:0] partial_i;
    logic signed [21:0] partial_q;
    logic [15:1]        multiplier_i;
    logic [15:1]        multiplier_q;
    digit_t             digit_i;
    digit_t             digit_q;
    logic signed [21:0] booth_sum_i;
    logic signed [21:0] booth_sum_q;
    logic               seed_taken;

    assign booth_sum_i   = booth_add(partial_i, digit_i, gain);
    assign booth_sum_q   = booth_add(partial_q, digit_q, gain);
    assign multiply_load = operand_full && !multiply_busy && !multiply_done;
    assign seed_taken    = multiply_done && seed_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_busy <= 1'b0;
            multiply_done <= 1'b0;
            multiply_step <= 3'd0;
            partial_i     <= 22'sd0;
            partial_q     <= 22'sd0;
            multiplier_i  <= 15'd0;
            multiplier_q  <= 15'd0;
            digit_i       <= '0;
            digit_q       <= '0;
        end else if (abort || finish) begin
            multiply_busy <= 1'b0;
            multiply_done <= 1'b0;
        end else if (multiply_load) begin
            multiply_busy <= 1'b1;
            multiply_step <= 3'd0;
            partial_i     <= 22'sd0;
            partial_q     <= 22'sd0;
            multiplier_i  <= operand[15:1];
            multiplier_q  <= operand[31:17];
            digit_i       <= booth_digit({operand[1:0], 1'b0});
            digit_q       <= booth_digit({operand[17:16], 1'b0});
        end else if (multiply_busy) begin
            partial_i     <= booth_sum_i >>> 2;
            partial_q     <= booth_sum_q >>> 2;
            multiplier_i  <= {booth_sum_i[1:0], multiplier_i[15:3]};
            multiplier_q  <= {booth_sum_q[1:0], multiplier_q[15:3]};
            digit_i       <= booth_digit(multiplier_i[3:1]);
            digit_q       <= booth_digit(multiplier_q[3:1]);
            multiply_step <= multiply_step + 3'd1;
            if (multiply_step == 3'd7) begin
                multiply_busy <= 1'b0;
                multiply_done <= 1'b1;
            end
        end else if (seed_taken) begin
            multiply_done <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Seed output
    // ------------------------------------------------------------------------

    // The product P * G stays in partial and multiplier until the seed is
    // taken. The seed drops its low 8 bits.
    logic signed [29:0] scaled_i;
    logic signed [29:0] scaled_q;
    logic               saturate_i;
    logic               saturate_q;

    assign scaled_i   = {partial_i, multiplier_i[15:8]};
    assign scaled_q   = {partial_q, multiplier_q[15:8]};
    assign saturate_i = scaled_i[29:23] != {7{scaled_i[29]}};
    assign saturate_q = scaled_q[29:23] != {7{scaled_q[29]}};
    assign seed_valid = multiply_done;
    assign seed_i     = saturate_i ? (scaled_i[29] ? 24'h800000 : 24'h7FFFFF) : scaled_i[23:0];
    assign seed_q     = saturate_q ? (scaled_q[29] ? 24'h800000 : 24'h7FFFFF) : scaled_q[23:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_addr   <= 8'd0;
            seeds_done  <= 1'b0;
            ev_seed_sat <= 1'b0;
        end else if (abort || finish) begin
            seed_addr   <= 8'd0;
            seeds_done  <= 1'b0;
            ev_seed_sat <= 1'b0;
        end else begin
            seeds_done  <= seed_taken && (seed_addr == SEED_COUNT - 8'd1);
            ev_seed_sat <= seed_taken && (saturate_i || saturate_q);
            if (seed_taken) begin
                seed_addr <= seed_addr + 8'd1;
            end
        end
    end

endmodule
