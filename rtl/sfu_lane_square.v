// ============================================================================
// sfu_lane_square.v : offset square and near-one distance normalization
// ============================================================================
module sfu_lane_square (
    input  wire [19:0] multiplier,
    input  wire        log_main,
    input  wire        near_one,
    input  wire        near_below,
    input  wire [22:0] mantissa,
    input  wire [20:0] distance,
    input  wire [10:0] exponent_base,
    input  wire        exp_valid,
    input  wire        exp_negative,
    input  wire        exp_fraction,
    input  wire [7:0]  exp_integer,

    output wire [18:0] square,
    output wire [22:0] linear,
    output wire [20:0] distance_normal,
    output wire [10:0] exponent
);

    // Square of the offset, truncated to 19 bits; the C1 operand is the
    // offset already scaled to 2^-24 units
    wire signed [19:0] operand_signed;
    wire signed [39:0] product;
    wire        [39:0] product_bits;

    assign operand_signed = multiplier;
    assign product        = operand_signed * operand_signed;
    assign product_bits   = product;
    assign square         = product_bits[36:18];

    // Exact linear term of LOG2
    assign linear = log_main ? mantissa : 23'd0;

    // Normalize |d| so that its leading one sits at bit 20
    wire [4:0]  distance_zeros;
    wire [31:0] distance_padded;

    assign distance_padded = {distance, 11'h7FF};

    sfu_lane_lzc #(
        .LEVELS (5)
    ) u_distance_lzc (
        .value (distance_padded),
        .count (distance_zeros),
        .zero  ()
    );

    assign distance_normal = distance << distance_zeros;

    // EXP2 power of two: i, -i-1 below a negative fraction, -i for a negative integer
    wire [10:0] power;

    assign power = ~exp_negative ? {3'd0, exp_integer} :
                   exp_fraction ? ~{3'd0, exp_integer} :
                   (11'd0 - {3'd0, exp_integer});

    assign exponent = near_one ? (11'd125 - {6'd0, distance_zeros} - {10'd0, near_below}) :
                      exp_valid ? (exponent_base + power) :
                      exponent_base;

endmodule
