// ============================================================================
// sfu_lane_norm.v : normalization shift and near-one product
// ============================================================================
module sfu_lane_norm (
    input  wire [38:0] magnitude,
    input  wire [5:0]  zeros,
    input  wire [48:0] product_sum,
    input  wire [48:0] product_carry,
    input  wire        near_one,
    input  wire [10:0] exponent,

    output wire [23:0] mantissa,
    output wire        guard,
    output wire        sticky,
    output wire [10:0] biased
);

    // Main path: leading one to bit 38
    wire [38:0] shifted;

    assign shifted = magnitude << zeros;

    // Near-one path: the product has its leading one at bit 48 or 47
    wire [48:0] product;
    wire        high;
    wire [23:0] near_mantissa;
    wire        near_guard;
    wire        near_sticky;

    assign product       = product_sum + product_carry;
    assign high          = product[48];
    assign near_mantissa = high ? product[48:25] : product[47:24];
    assign near_guard    = high ? product[24] : product[23];
    assign near_sticky   = high ? (|product[23:0]) : (|product[22:0]);

    assign mantissa = near_one ? near_mantissa : shifted[38:15];
    assign guard    = near_one ? near_guard : shifted[14];
    assign sticky   = near_one ? near_sticky : (|shifted[13:0]);
    assign biased   = near_one ? (exponent - {10'd0, ~high}) : (exponent - {5'd0, zeros});

endmodule
