// ============================================================================
// sfu_lane_booth.v : radix-4 Booth partial products, signed operands
// ============================================================================
module sfu_lane_booth #(
    parameter CAND_WIDTH = 22,
    parameter PLIER_WIDTH = 20,
    parameter WIDTH = 48,
    parameter SHIFT = 0,
    parameter DIGITS = PLIER_WIDTH / 2
) (
    input  wire [CAND_WIDTH-1:0]       multiplicand,
    input  wire [PLIER_WIDTH-1:0]      multiplier,
    output wire [(DIGITS+2)*WIDTH-1:0] rows
);

    // Each row is {~sign, low bits}; the sign weights are collected into one constant row
    localparam ROW_BITS = CAND_WIDTH + 1;

    function [WIDTH-1:0] sign_constant;
        input integer unused;
        integer digit;
        reg [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (digit = 0; digit < DIGITS; digit = digit + 1)
                total = total - ({{(WIDTH-1){1'b0}}, 1'b1} << (ROW_BITS - 1 + 2 * digit + SHIFT));
            sign_constant = total;
        end
    endfunction

    wire [ROW_BITS-1:0]   single;
    wire [ROW_BITS-1:0]   double;
    wire [PLIER_WIDTH:0]  extended;
    wire [WIDTH-1:0]      negate_row;

    assign single   = {multiplicand[CAND_WIDTH-1], multiplicand};
    assign double   = {multiplicand, 1'b0};
    assign extended = {multiplier, 1'b0};

    genvar digit;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : partial
            wire [2:0]          bits;
            wire                one;
            wire                two;
            wire                negative;
            wire [ROW_BITS-1:0] magnitude;
            wire [ROW_BITS-1:0] signed_row;
            wire [WIDTH-1:0]    placed;

            assign bits      = extended[2 * digit +: 3];
            assign one       = bits[1] ^ bits[0];
            assign two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
            assign negative  = bits[2];
            assign magnitude = ({ROW_BITS{one}} & single) | ({ROW_BITS{two}} & double);
            assign signed_row = magnitude ^ {ROW_BITS{negative}};
            assign placed    = {{(WIDTH-ROW_BITS){1'b0}}, ~signed_row[ROW_BITS-1], signed_row[ROW_BITS-2:0]} << (2 * digit + SHIFT);

            assign rows[digit * WIDTH +: WIDTH] = placed;
            assign negate_row[2 * digit + SHIFT] = negative;
            assign negate_row[2 * digit + SHIFT + 1] = 1'b0;
        end

        if (SHIFT > 0) begin : low_zero
            assign negate_row[SHIFT-1:0] = {SHIFT{1'b0}};
        end
        if (WIDTH > 2 * DIGITS + SHIFT) begin : high_zero
            assign negate_row[WIDTH-1:2*DIGITS+SHIFT] = {(WIDTH-2*DIGITS-SHIFT){1'b0}};
        end
    endgenerate

    assign rows[DIGITS * WIDTH +: WIDTH]       = negate_row;
    assign rows[(DIGITS + 1) * WIDTH +: WIDTH] = sign_constant(0);

endmodule
