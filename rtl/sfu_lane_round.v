// ============================================================================
// sfu_lane_round.v : rounding, subnormal shift, special results, packing
// ============================================================================
module sfu_lane_round (
    input  wire        sign,
    input  wire [23:0] mantissa,
    input  wire        guard,
    input  wire        sticky,
    input  wire [10:0] biased,
    input  wire        zero,
    input  wire [2:0]  special,
    input  wire        flush,

    output wire [31:0] result
);

    // Below the normal range: shift right by 1 - biased, at most 25
    wire        subnormal;
    wire [10:0] distance;
    wire [4:0]  amount;
    wire [24:0] extended;
    wire [24:0] shifted;
    wire [24:0] lost_mask;
    wire [23:0] final_mantissa;
    wire        final_guard;
    wire        final_sticky;

    assign subnormal = biased[10] | (biased == 11'd0);
    assign distance  = 11'd1 - biased;
    assign amount    = (subnormal & (distance < 11'd25)) ? distance[4:0] : subnormal ? 5'd25 : 5'd0;
    assign extended  = {mantissa, guard};
    assign shifted   = extended >> amount;
    assign lost_mask = ~(25'h1FF_FFFF << amount);

    assign final_mantissa = shifted[24:1];
    assign final_guard    = shifted[0];
    assign final_sticky   = sticky | (|(extended & lost_mask));

    // Round to nearest even; a carry out of the mantissa moves into the exponent
    wire [7:0]  field;
    wire        increment;
    wire [30:0] rounded;
    wire        overflow;

    assign field     = subnormal ? 8'd0 : (biased[7:0] - 8'd1);
    assign increment = final_guard & (final_sticky | final_mantissa[0]);
    assign rounded   = {field, 23'd0} + {7'd0, final_mantissa} + {30'd0, increment};
    assign overflow  = (~subnormal & (biased >= 11'd255)) | (rounded >= 31'h7F80_0000);

    // Special operands and exact zeros
    reg [31:0] packed_result;

    always @(*) begin
        case (special)
            3'd1:    packed_result = 32'h7FC0_0000;
            3'd2:    packed_result = 32'h7F80_0000;
            3'd3:    packed_result = 32'hFF80_0000;
            3'd4:    packed_result = 32'h0000_0000;
            3'd5:    packed_result = 32'h8000_0000;
            3'd6:    packed_result = 32'h3F80_0000;
            default: begin
                if (zero)
                    packed_result = 32'h0000_0000;
                else if (subnormal & flush)
                    packed_result = {sign, 31'd0};
                else if (overflow)
                    packed_result = {sign, 31'h7F80_0000};
                else
                    packed_result = {sign, rounded};
            end
        endcase
    end

    assign result = packed_result;

endmodule
