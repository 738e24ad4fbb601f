// ============================================================================
// sfu_lane_reduce.v : unpack, range reduction and table address
// ============================================================================
module sfu_lane_reduce (
    input  wire        valid,
    input  wire [2:0]  func,
    input  wire [31:0] operand,
    input  wire [4:0]  fraction_zeros,
    input  wire [5:0]  window_shift,
    input  wire        in_window,
    input  wire        below_window,
    input  wire        flush,

    // table read, to both table wrappers
    output wire        read_a,
    output wire        read_b,
    output wire [7:0]  read_addr,

    // to the pipeline
    output wire        table_b,
    output wire [19:0] multiplier,
    output wire        log_main,
    output wire        near_one,
    output wire        near_below,
    output wire [22:0] mantissa,
    output wire [20:0] distance,
    output wire [10:0] exponent_base,
    output wire        exp_valid,
    output wire        exp_negative,
    output wire        exp_fraction,
    output wire [7:0]  exp_integer,
    output wire        result_sign,
    output wire [2:0]  special,
    output wire        exact,
    output wire [1:0]  exact_weight,
    output wire [7:0]  log_integer,
    output wire        log_negative
);

    // ------------------------------------------------------------------------
    // Unpack and classify
    // ------------------------------------------------------------------------
    wire        sign;
    wire [7:0]  biased;
    wire [22:0] fraction;
    wire        biased_zero;
    wire        biased_ones;
    wire        fraction_zero;
    wire        is_nan;
    wire        is_inf;
    wire        is_subnormal;
    wire        is_zero;
    wire        reserved;

    assign sign          = operand[31];
    assign biased        = operand[30:23];
    assign fraction      = operand[22:0];
    assign biased_zero   = ~|biased;
    assign biased_ones   = &biased;
    assign fraction_zero = ~|fraction;
    assign is_nan        = biased_ones & ~fraction_zero;
    assign is_inf        = biased_ones & fraction_zero;
    assign is_subnormal  = biased_zero & ~fraction_zero & ~flush;
    assign is_zero       = biased_zero & (fraction_zero | flush);
    assign reserved      = func[2] & (func[1] | func[0]);

    wire is_rcp;
    wire is_rsq;
    wire is_log;
    wire is_exp;
    wire is_sin;

    assign is_rcp = func == 3'd0;
    assign is_rsq = func == 3'd1;
    assign is_log = func == 3'd2;
    assign is_exp = func == 3'd3;
    assign is_sin = func == 3'd4;

    // ------------------------------------------------------------------------
    // Normalize a subnormal operand
    // ------------------------------------------------------------------------
    wire [22:0] shifted_fraction;
    wire [22:0] m;
    wire [9:0]  e;

    assign shifted_fraction = fraction << fraction_zeros;
    assign m = is_subnormal ? {shifted_fraction[21:0], 1'b0} : fraction;
    assign e = is_subnormal ? (10'd897 - {5'd0, fraction_zeros}) : ({2'b00, biased} - 10'd127);

    // ------------------------------------------------------------------------
    // Fixed point |x| with 26 fraction bits for EXP2 and SIN
    // ------------------------------------------------------------------------
    // The shift is biased - 100 for biased exponents 100 to 157, from cycle 2
    wire [23:0] significand;
    wire [80:0] spread;
    wire [33:0] window;
    wire        dropped;

    assign significand  = {~biased_zero, fraction};
    assign spread       = {57'd0, significand} << window_shift;
    assign window       = in_window ? spread[57:24] : 34'd0;
    assign dropped      = in_window ? (|spread[23:0]) : (below_window & (|significand));

    // EXP2: 2^x = 2^k * 2^t
    wire [7:0]  integer_part;
    wire [23:0] exp_field;
    wire        exp_inexact;
    wire        exp_nonzero;
    wire [23:0] exp_argument;
    wire        exp_large;

    assign integer_part = window[33:26];
    assign exp_field    = window[25:2];
    assign exp_inexact  = dropped | window[1] | window[0];
    assign exp_nonzero  = (|exp_field) | exp_inexact;
    assign exp_argument = exp_field ^ {24{sign}};
    assign exp_large    = biased >= 8'd135;

    // SIN: quadrant and position within it, in quarter turns
    wire [1:0]  quadrant;
    wire [23:0] sin_field;
    wire [23:0] sin_argument;
    wire        sin_exact;

    assign quadrant     = window[25:24];
    assign sin_field    = window[23:0];
    assign sin_argument = sin_field ^ {24{quadrant[0]}};
    assign sin_exact    = ~(|sin_field) & ~dropped;

    // ------------------------------------------------------------------------
    // LOG2 band around 1: d = x - 1 is exact
    // ------------------------------------------------------------------------
    wire        e_zero;
    wire        e_minus_one;
    wire        band;
    wire [20:0] near_argument;

    assign e_zero        = biased == 8'd127;
    assign e_minus_one   = biased == 8'd126;
    assign band          = (e_zero & (m[22:19] == 4'd0)) | (e_minus_one & (m[22:20] == 3'b111));
    assign near_argument = e_zero ? {1'b1, m[18:0], 1'b0} : {1'b0, m[19:0]};
    assign distance      = e_zero ? {2'b00, m[18:0]} : (21'h100000 - {1'b0, m[19:0]});
    assign near_below    = ~e_zero;

    // ------------------------------------------------------------------------
    // Table function and address
    // ------------------------------------------------------------------------
    // Word map regions of RCP, RSQ and LOG2 by the top four mantissa bits
    localparam MAP_RCP      = 2'd0;
    localparam MAP_RSQ_EVEN = 2'd1;
    localparam MAP_RSQ_ODD  = 2'd2;
    localparam MAP_LOG2     = 2'd3;

    wire [1:0] map_function;
    reg        map_table;
    reg  [7:0] map_base;
    reg  [1:0] map_width;

    wire e_odd;

    assign e_odd        = is_subnormal ? ~fraction_zeros[0] : ~biased[0];
    assign map_function = is_rcp ? MAP_RCP : is_log ? MAP_LOG2 : e_odd ? MAP_RSQ_ODD : MAP_RSQ_EVEN;

    // width code 0: segments of 2^-6, 1: 2^-7, 2: 2^-8
    always @(*) begin
        case ({map_function, m[22:19]})
            6'h00: {map_table, map_base, map_width} = {1'b0, 8'd0,   2'd1};
            6'h01: {map_table, map_base, map_width} = {1'b0, 8'd8,   2'd1};
            6'h02: {map_table, map_base, map_width} = {1'b0, 8'd16,  2'd1};
            6'h03: {map_table, map_base, map_width} = {1'b0, 8'd24,  2'd1};
            6'h04: {map_table, map_base, map_width} = {1'b0, 8'd32,  2'd1};
            6'h05: {map_table, map_base, map_width} = {1'b0, 8'd40,  2'd1};
            6'h06: {map_table, map_base, map_width} = {1'b0, 8'd48,  2'd1};
            6'h07: {map_table, map_base, map_width} = {1'b0, 8'd56,  2'd1};
            6'h08: {map_table, map_base, map_width} = {1'b0, 8'd64,  2'd1};
            6'h09: {map_table, map_base, map_width} = {1'b0, 8'd72,  2'd1};
            6'h0A: {map_table, map_base, map_width} = {1'b0, 8'd80,  2'd1};
            6'h0B: {map_table, map_base, map_width} = {1'b0, 8'd88,  2'd1};
            6'h0C: {map_table, map_base, map_width} = {1'b0, 8'd136, 2'd0};
            6'h0D: {map_table, map_base, map_width} = {1'b0, 8'd140, 2'd0};
            6'h0E: {map_table, map_base, map_width} = {1'b0, 8'd144, 2'd0};
            6'h0F: {map_table, map_base, map_width} = {1'b0, 8'd148, 2'd0};
            6'h10: {map_table, map_base, map_width} = {1'b0, 8'd96,  2'd1};
            6'h11: {map_table, map_base, map_width} = {1'b0, 8'd104, 2'd1};
            6'h12: {map_table, map_base, map_width} = {1'b0, 8'd112, 2'd1};
            6'h13: {map_table, map_base, map_width} = {1'b0, 8'd120, 2'd1};
            6'h14: {map_table, map_base, map_width} = {1'b0, 8'd152, 2'd0};
            6'h15: {map_table, map_base, map_width} = {1'b0, 8'd156, 2'd0};
            6'h16: {map_table, map_base, map_width} = {1'b0, 8'd160, 2'd0};
            6'h17: {map_table, map_base, map_width} = {1'b0, 8'd164, 2'd0};
            6'h18: {map_table, map_base, map_width} = {1'b0, 8'd168, 2'd0};
            6'h19: {map_table, map_base, map_width} = {1'b0, 8'd172, 2'd0};
            6'h1A: {map_table, map_base, map_width} = {1'b0, 8'd176, 2'd0};
            6'h1B: {map_table, map_base, map_width} = {1'b0, 8'd180, 2'd0};
            6'h1C: {map_table, map_base, map_width} = {1'b0, 8'd184, 2'd0};
            6'h1D: {map_table, map_base, map_width} = {1'b0, 8'd188, 2'd0};
            6'h1E: {map_table, map_base, map_width} = {1'b0, 8'd192, 2'd0};
            6'h1F: {map_table, map_base, map_width} = {1'b0, 8'd196, 2'd0};
            6'h20: {map_table, map_base, map_width} = {1'b1, 8'd16,  2'd1};
            6'h21: {map_table, map_base, map_width} = {1'b0, 8'd128, 2'd1};
            6'h22: {map_table, map_base, map_width} = {1'b0, 8'd200, 2'd0};
            6'h23: {map_table, map_base, map_width} = {1'b0, 8'd204, 2'd0};
            6'h24: {map_table, map_base, map_width} = {1'b0, 8'd208, 2'd0};
            6'h25: {map_table, map_base, map_width} = {1'b0, 8'd212, 2'd0};
            6'h26: {map_table, map_base, map_width} = {1'b0, 8'd216, 2'd0};
            6'h27: {map_table, map_base, map_width} = {1'b0, 8'd220, 2'd0};
            6'h28: {map_table, map_base, map_width} = {1'b0, 8'd224, 2'd0};
            6'h29: {map_table, map_base, map_width} = {1'b0, 8'd228, 2'd0};
            6'h2A: {map_table, map_base, map_width} = {1'b0, 8'd232, 2'd0};
            6'h2B: {map_table, map_base, map_width} = {1'b0, 8'd236, 2'd0};
            6'h2C: {map_table, map_base, map_width} = {1'b0, 8'd240, 2'd0};
            6'h2D: {map_table, map_base, map_width} = {1'b0, 8'd244, 2'd0};
            6'h2E: {map_table, map_base, map_width} = {1'b0, 8'd248, 2'd0};
            6'h2F: {map_table, map_base, map_width} = {1'b0, 8'd252, 2'd0};
            6'h30: {map_table, map_base, map_width} = {1'b1, 8'd24,  2'd1};
            6'h31: {map_table, map_base, map_width} = {1'b1, 8'd0,   2'd2};
            6'h32: {map_table, map_base, map_width} = {1'b1, 8'd32,  2'd1};
            6'h33: {map_table, map_base, map_width} = {1'b1, 8'd40,  2'd1};
            6'h34: {map_table, map_base, map_width} = {1'b1, 8'd48,  2'd1};
            6'h35: {map_table, map_base, map_width} = {1'b1, 8'd56,  2'd1};
            6'h36: {map_table, map_base, map_width} = {1'b1, 8'd64,  2'd1};
            6'h37: {map_table, map_base, map_width} = {1'b1, 8'd104, 2'd0};
            6'h38: {map_table, map_base, map_width} = {1'b1, 8'd108, 2'd0};
            6'h39: {map_table, map_base, map_width} = {1'b1, 8'd112, 2'd0};
            6'h3A: {map_table, map_base, map_width} = {1'b1, 8'd116, 2'd0};
            6'h3B: {map_table, map_base, map_width} = {1'b1, 8'd72,  2'd1};
            6'h3C: {map_table, map_base, map_width} = {1'b1, 8'd80,  2'd1};
            6'h3D: {map_table, map_base, map_width} = {1'b1, 8'd88,  2'd1};
            6'h3E: {map_table, map_base, map_width} = {1'b1, 8'd120, 2'd0};
            default: {map_table, map_base, map_width} = {1'b1, 8'd124, 2'd0};
        endcase
    end

    // Segment index within the region and offset from the pair centre
    wire [7:0]  map_local;
    wire [18:0] map_offset;

    assign map_local  = map_width == 2'd2 ? {4'd0, m[18:15]} : map_width == 2'd1 ? {5'd0, m[18:16]} : {6'd0, m[18:17]};
    assign map_offset = map_width == 2'd2 ? {{4{~m[15]}}, m[14:0]} : map_width == 2'd1 ? {{3{~m[16]}}, m[15:0]} : {{2{~m[17]}}, m[16:0]};

    // EXP2, SIN and the band read 64-word blocks of table B directly
    wire [23:0] wide_argument;
    wire [7:0]  wide_address;

    assign wide_argument = is_exp ? exp_argument : is_sin ? sin_argument : {3'd0, near_argument};
    assign wide_address  = is_exp ? {2'b10, exp_argument[23:18]} : is_sin ? {2'b11, sin_argument[23:18]} : {5'b01100, near_argument[20:18]};

    wire wide;

    assign wide = is_exp | is_sin | (is_log & band);

    assign table_b   = wide | map_table;
    assign read_addr = wide ? wide_address : (map_base | map_local);
    assign read_a    = valid & ~reserved & ~table_b;
    assign read_b    = valid & ~reserved & table_b;
    // C1 operand: offsets in 2^-23 units enter the tree once shifted
    assign multiplier = wide ? {~wide_argument[18], ~wide_argument[18], wide_argument[17:0]} : {map_offset, 1'b0};
    assign log_main  = is_log & ~band;
    assign near_one  = is_log & band;
    assign mantissa  = m;

    // ------------------------------------------------------------------------
    // Result exponent: biased exponent = exponent_base - leading zeros later
    // ------------------------------------------------------------------------
    wire [10:0] e_wide;

    assign e_wide = {e[9], e};

    // EXP2 adds its power of two in cycle 4
    assign exponent_base = is_rcp ? (11'd135 - e_wide) :
                           is_rsq ? (11'd134 - {e_wide[10], e_wide[10:1]}) :
                           (is_sin | is_exp) ? 11'd136 :
                           11'd134;

    assign exp_valid    = is_exp;
    assign exp_negative = sign;
    assign exp_fraction = exp_nonzero;
    assign exp_integer  = integer_part;

    assign result_sign = (is_rcp & sign) | (is_log & e[9]) | (is_sin & (sign ^ quadrant[1]));

    assign log_integer  = e[9] ? ~e[7:0] : e[7:0];
    assign log_negative = e[9];

    // ------------------------------------------------------------------------
    // Exact results replace P, special operands replace the whole result
    // ------------------------------------------------------------------------
    // exact_weight 0: P = 2^29, 1: 2^30, 2: 2^31, 3: P = 0
    assign exact = (is_rcp & (m == 23'd0)) |
                   (is_rsq & ~e_odd & (m == 23'd0)) |
                   (is_exp & ~exp_nonzero) |
                   (is_sin & sin_exact);

    assign exact_weight = is_rcp ? 2'd1 : is_rsq ? 2'd2 : (is_sin & ~quadrant[0]) ? 2'd3 : 2'd0;

    // special 0: none, 1: NaN, 2: +inf, 3: -inf, 4: +0, 5: -0, 6: +1.0
    localparam NONE       = 3'd0;
    localparam NAN        = 3'd1;
    localparam PLUS_INF   = 3'd2;
    localparam MINUS_INF  = 3'd3;
    localparam PLUS_ZERO  = 3'd4;
    localparam MINUS_ZERO = 3'd5;
    localparam PLUS_ONE   = 3'd6;

    reg [2:0] special_code;

    always @(*) begin
        special_code = NONE;
        if (reserved | is_nan)
            special_code = NAN;
        else if (is_rcp) begin
            if (is_inf)
                special_code = sign ? MINUS_ZERO : PLUS_ZERO;
            else if (is_zero)
                special_code = sign ? MINUS_INF : PLUS_INF;
        end else if (is_rsq) begin
            if (is_zero)
                special_code = sign ? MINUS_INF : PLUS_INF;
            else if (sign)
                special_code = NAN;
            else if (is_inf)
                special_code = PLUS_ZERO;
        end else if (is_log) begin
            if (is_zero)
                special_code = MINUS_INF;
            else if (sign)
                special_code = NAN;
            else if (is_inf)
                special_code = PLUS_INF;
            else if (e_zero & (m == 23'd0))
                special_code = PLUS_ZERO;
        end else if (is_exp) begin
            if (is_inf | exp_large)
                special_code = sign ? PLUS_ZERO : PLUS_INF;
            else if (is_zero)
                special_code = PLUS_ONE;
        end else begin
            if (is_inf)
                special_code = NAN;
            else if (is_zero)
                special_code = sign ? MINUS_ZERO : PLUS_ZERO;
        end
    end

    assign special = special_code;

endmodule
