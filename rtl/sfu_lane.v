// ============================================================================
// sfu_lane.v : one evaluator lane of the transcendental slot
// ============================================================================
module sfu_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [2:0]  in_func,
    input  wire [31:0] in_operand,

    input  wire        mode_write,
    input  wire [7:0]  mode_index,
    input  wire [31:0] mode_data,

    input  wire        cfg_write_a,
    input  wire        cfg_write_b,
    input  wire [7:0]  cfg_addr,
    input  wire [63:0] cfg_data,

    input  wire        mbist_active,
    input  wire        mbist_enable,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_addr,
    input  wire        mbist_data,
    input  wire        mbist_check,
    input  wire        mbist_expect,
    input  wire        mbist_clear,
    output wire        fail_a,
    output wire        fail_b,

    output wire [31:0] out_result
);

    // ========================================================================
    // Mode register 0
    // ========================================================================
    reg flush;

    always @(posedge clk) begin
        if (rst)
            flush <= 1'b0;
        else if (mode_write && mode_index == 8'd0)
            flush <= mode_data[0];
    end

    // ========================================================================
    // Valid bits, one per stage
    // ========================================================================
    reg valid3;
    reg valid4;
    reg valid5;
    reg valid6;
    reg valid7;

    always @(posedge clk) begin
        if (rst) begin
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
            valid6 <= 1'b0;
            valid7 <= 1'b0;
        end else begin
            valid3 <= in_valid;
            valid4 <= valid3;
            valid5 <= valid4;
            valid6 <= valid5;
            valid7 <= valid6;
        end
    end

    // Stage clocks, each running only when its stage takes a beat
    wire clk3;
    wire clk4;
    wire clk5;
    wire clk6;
    wire clk7;
    wire clk8;

    sfu_clock_gate u_gate3 (.clk (clk), .enable (in_valid), .test_enable (scan_en), .gated_clk (clk3));
    sfu_clock_gate u_gate4 (.clk (clk), .enable (valid3),   .test_enable (scan_en), .gated_clk (clk4));
    sfu_clock_gate u_gate5 (.clk (clk), .enable (valid4),   .test_enable (scan_en), .gated_clk (clk5));
    sfu_clock_gate u_gate6 (.clk (clk), .enable (valid5),   .test_enable (scan_en), .gated_clk (clk6));
    sfu_clock_gate u_gate7 (.clk (clk), .enable (valid6),   .test_enable (scan_en), .gated_clk (clk7));
    sfu_clock_gate u_gate8 (.clk (clk), .enable (valid7),   .test_enable (scan_en), .gated_clk (clk8));

    // ========================================================================
    // Cycle 2: operand register, fraction leading zeros, EXP2 and SIN shift
    // ========================================================================
    wire [4:0] fraction_zeros;
    wire [7:0] in_biased;
    wire [5:0] window_shift;
    wire       in_window;
    wire       below_window;

    assign in_biased    = in_operand[30:23];
    assign window_shift = in_biased[5:0] - 6'd36;
    assign below_window = in_biased < 8'd100;
    assign in_window    = ~below_window & (in_biased < 8'd158);

    sfu_lane_lzc #(
        .LEVELS (5)
    ) u_fraction_lzc (
        .value ({in_operand[22:0], 9'h1FF}),
        .count (fraction_zeros),
        .zero  ()
    );

    reg [2:0]  func3;
    reg [31:0] operand3;
    reg [4:0]  zeros3;
    reg [5:0]  window_shift3;
    reg        in_window3;
    reg        below_window3;

    always @(posedge clk3) begin
        func3         <= in_func;
        operand3      <= in_operand;
        zeros3        <= fraction_zeros;
        window_shift3 <= window_shift;
        in_window3    <= in_window;
        below_window3 <= below_window;
    end

    // ========================================================================
    // Cycle 3: reduction and table address
    // ========================================================================
    wire        read_a;
    wire        read_b;
    wire [7:0]  read_addr;
    wire        table_b_r;
    wire [19:0] multiplier_r;
    wire        log_main_r;
    wire        near_one_r;
    wire        near_below_r;
    wire [22:0] mantissa_r;
    wire [20:0] distance_r;
    wire [10:0] exponent_base_r;
    wire        exp_valid_r;
    wire        exp_negative_r;
    wire        exp_fraction_r;
    wire [7:0]  exp_integer_r;
    wire        sign_r;
    wire [2:0]  special_r;
    wire        exact_r;
    wire [1:0]  exact_weight_r;
    wire [7:0]  log_integer_r;
    wire        log_negative_r;

    sfu_lane_reduce u_reduce (
        .valid          (valid3),
        .func           (func3),
        .operand        (operand3),
        .fraction_zeros (zeros3),
        .window_shift   (window_shift3),
        .in_window      (in_window3),
        .below_window   (below_window3),
        .flush          (flush),
        .read_a         (read_a),
        .read_b         (read_b),
        .read_addr      (read_addr),
        .table_b        (table_b_r),
        .multiplier     (multiplier_r),
        .log_main       (log_main_r),
        .near_one       (near_one_r),
        .near_below     (near_below_r),
        .mantissa       (mantissa_r),
        .distance       (distance_r),
        .exponent_base  (exponent_base_r),
        .exp_valid      (exp_valid_r),
        .exp_negative   (exp_negative_r),
        .exp_fraction   (exp_fraction_r),
        .exp_integer    (exp_integer_r),
        .result_sign    (sign_r),
        .special        (special_r),
        .exact          (exact_r),
        .exact_weight   (exact_weight_r),
        .log_integer    (log_integer_r),
        .log_negative   (log_negative_r)
    );

    reg        table_b4;
    reg [19:0] multiplier4;
    reg        log_main4;
    reg        near_one4;
    reg        near_below4;
    reg [22:0] mantissa4;
    reg [20:0] distance4;
    reg [10:0] exponent_base4;
    reg        exp_valid4;
    reg        exp_negative4;
    reg        exp_fraction4;
    reg [7:0]  exp_integer4;
    reg        sign4;
    reg [2:0]  special4;
    reg        exact4;
    reg [1:0]  exact_weight4;
    reg [7:0]  log_integer4;
    reg        log_negative4;

    always @(posedge clk4) begin
        table_b4       <= table_b_r;
        multiplier4    <= multiplier_r;
        log_main4      <= log_main_r;
        near_one4      <= near_one_r;
        near_below4    <= near_below_r;
        mantissa4      <= mantissa_r;
        distance4      <= distance_r;
        exponent_base4 <= exponent_base_r;
        exp_valid4     <= exp_valid_r;
        exp_negative4  <= exp_negative_r;
        exp_fraction4  <= exp_fraction_r;
        exp_integer4   <= exp_integer_r;
        sign4          <= sign_r;
        special4       <= special_r;
        exact4         <= exact_r;
        exact_weight4  <= exact_weight_r;
        log_integer4   <= log_integer_r;
        log_negative4  <= log_negative_r;
    end

    // ========================================================================
    // Coefficient tables: address in cycle 3, word in cycle 5
    // ========================================================================
    wire [63:0] word_a;
    wire [63:0] word_b;

    sfu_table u_table_a (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_en      (read_a),
        .read_addr    (read_addr),
        .cfg_write    (cfg_write_a),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .mbist_active (mbist_active),
        .mbist_enable (mbist_enable),
        .mbist_write  (mbist_write),
        .mbist_addr   (mbist_addr),
        .mbist_data   (mbist_data),
        .mbist_check  (mbist_check),
        .mbist_expect (mbist_expect),
        .mbist_clear  (mbist_clear),
        .read_data    (word_a),
        .fail         (fail_a)
    );

    sfu_table u_table_b (
        .clk          (clk),
        .scan_en      (scan_en),
        .read_en      (read_b),
        .read_addr    (read_addr),
        .cfg_write    (cfg_write_b),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .mbist_active (mbist_active),
        .mbist_enable (mbist_enable),
        .mbist_write  (mbist_write),
        .mbist_addr   (mbist_addr),
        .mbist_data   (mbist_data),
        .mbist_check  (mbist_check),
        .mbist_expect (mbist_expect),
        .mbist_clear  (mbist_clear),
        .read_data    (word_b),
        .fail         (fail_b)
    );

    // ========================================================================
    // Cycle 4: square of the offset, near-one distance
    // ========================================================================
    wire [18:0] square_s;
    wire [22:0] linear_s;
    wire [20:0] distance_normal_s;
    wire [10:0] exponent_s;

    sfu_lane_square u_square (
        .multiplier      (multiplier4),
        .log_main        (log_main4),
        .near_one        (near_one4),
        .near_below      (near_below4),
        .mantissa        (mantissa4),
        .distance        (distance4),
        .exponent_base   (exponent_base4),
        .exp_valid       (exp_valid4),
        .exp_negative    (exp_negative4),
        .exp_fraction    (exp_fraction4),
        .exp_integer     (exp_integer4),
        .square          (square_s),
        .linear          (linear_s),
        .distance_normal (distance_normal_s),
        .exponent        (exponent_s)
    );

    reg [7:0]  table_b5;
    reg [19:0] multiplier5;
    reg [18:0] square5;
    reg [22:0] linear5;
    reg [20:0] distance_normal5;
    reg [10:0] exponent5;
    reg        log_main5;
    reg        near_one5;
    reg        sign5;
    reg [2:0]  special5;
    reg        exact5;
    reg [1:0]  exact_weight5;
    reg [7:0]  log_integer5;
    reg        log_negative5;

    always @(posedge clk5) begin
        table_b5         <= {8{table_b4}};
        multiplier5      <= multiplier4;
        square5          <= square_s;
        linear5          <= linear_s;
        distance_normal5 <= distance_normal_s;
        exponent5        <= exponent_s;
        log_main5        <= log_main4;
        near_one5        <= near_one4;
        sign5            <= sign4;
        special5         <= special4;
        exact5           <= exact4;
        exact_weight5    <= exact_weight4;
        log_integer5     <= log_integer4;
        log_negative5    <= log_negative4;
    end

    // ========================================================================
    // Cycle 5: polynomial tree
    // ========================================================================
    wire [47:0] sum_p;
    wire [47:0] carry_p;
    wire [63:0] word;

    // The table select is held in eight copies, one per byte, to keep its fanout low
    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : select
            assign word[8 * slice +: 8] = table_b5[slice] ? word_b[8 * slice +: 8] : word_a[8 * slice +: 8];
        end
    endgenerate

    sfu_lane_poly u_poly (
        .word       (word),
        .multiplier (multiplier5),
        .square     (square5),
        .linear     (linear5),
        .log_main   (log_main5),
        .sum        (sum_p),
        .carry      (carry_p)
    );

    reg [47:0] sum6;
    reg [47:0] carry6;
    reg [20:0] distance_normal6;
    reg [10:0] exponent6;
    reg        log_main6;
    reg        near_one6;
    reg        sign6;
    reg [2:0]  special6;
    reg        exact6;
    reg [1:0]  exact_weight6;
    reg [7:0]  log_integer6;
    reg        log_negative6;

    always @(posedge clk6) begin
        sum6             <= sum_p;
        carry6           <= carry_p;
        distance_normal6 <= distance_normal5;
        exponent6        <= exponent5;
        log_main6        <= log_main5;
        near_one6        <= near_one5;
        sign6            <= sign5;
        special6         <= special5;
        exact6           <= exact5;
        exact_weight6    <= exact_weight5;
        log_integer6     <= log_integer5;
        log_negative6    <= log_negative5;
    end

    // ========================================================================
    // Cycle 6: carry-propagate add, LOG2 merge, leading zeros, band product
    // ========================================================================
    wire [38:0] magnitude_m;
    wire [5:0]  zeros_m;
    wire        magnitude_zero_m;
    wire [48:0] product_sum_m;
    wire [48:0] product_carry_m;

    sfu_lane_merge u_merge (
        .sum             (sum6),
        .carry           (carry6),
        .exact           (exact6),
        .exact_weight    (exact_weight6),
        .log_main        (log_main6),
        .log_integer     (log_integer6),
        .log_negative    (log_negative6),
        .distance_normal (distance_normal6),
        .magnitude       (magnitude_m),
        .zeros           (zeros_m),
        .magnitude_zero  (magnitude_zero_m),
        .product_sum     (product_sum_m),
        .product_carry   (product_carry_m)
    );

    reg [38:0] magnitude7;
    reg [5:0]  zeros7;
    reg        magnitude_zero7;
    reg [48:0] product_sum7;
    reg [48:0] product_carry7;
    reg [10:0] exponent7;
    reg        near_one7;
    reg        sign7;
    reg [2:0]  special7;

    always @(posedge clk7) begin
        magnitude7      <= magnitude_m;
        zeros7          <= zeros_m;
        magnitude_zero7 <= magnitude_zero_m;
        product_sum7    <= product_sum_m;
        product_carry7  <= product_carry_m;
        exponent7       <= exponent6;
        near_one7       <= near_one6;
        sign7           <= sign6;
        special7        <= special6;
    end

    // ========================================================================
    // Cycle 7: normalization
    // ========================================================================
    wire [23:0] mantissa_n;
    wire        guard_n;
    wire        sticky_n;
    wire [10:0] biased_n;

    sfu_lane_norm u_norm (
        .magnitude     (magnitude7),
        .zeros         (zeros7),
        .product_sum   (product_sum7),
        .product_carry (product_carry7),
        .near_one      (near_one7),
        .exponent      (exponent7),
        .mantissa      (mantissa_n),
        .guard         (guard_n),
        .sticky        (sticky_n),
        .biased        (biased_n)
    );

    reg [23:0] mantissa8;
    reg        guard8;
    reg        sticky8;
    reg [10:0] biased8;
    reg        zero8;
    reg        sign8;
    reg [2:0]  special8;

    always @(posedge clk8) begin
        mantissa8 <= mantissa_n;
        guard8    <= guard_n;
        sticky8   <= sticky_n;
        biased8   <= biased_n;
        zero8     <= magnitude_zero7 & ~near_one7;
        sign8     <= sign7;
        special8  <= special7;
    end

    // ========================================================================
    // Cycle 8: rounding and packing, registered by the write-back stage
    // ========================================================================
    sfu_lane_round u_round (
        .sign     (sign8),
        .mantissa (mantissa8),
        .guard    (guard8),
        .sticky   (sticky8),
        .biased   (biased8),
        .zero     (zero8),
        .special  (special8),
        .flush    (flush),
        .result   (out_result)
    );

endmodule
