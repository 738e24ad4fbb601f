// ============================================================================
// sfu_lane_merge.v : carry-propagate add, LOG2 merge, leading zeros
// ============================================================================
module sfu_lane_merge (
    input  wire [47:0] sum,
    input  wire [47:0] carry,
    input  wire        exact,
    input  wire [1:0]  exact_weight,
    input  wire        log_main,
    input  wire [7:0]  log_integer,
    input  wire        log_negative,
    input  wire [20:0] distance_normal,

    output wire [38:0] magnitude,
    output wire [5:0]  zeros,
    output wire        magnitude_zero,
    output wire [48:0] product_sum,
    output wire [48:0] product_carry
);

    // P with 29 fraction bits, from the tree in units of 2^-44
    wire [47:0] total;
    wire [32:0] poly;

    assign total = sum + carry;
    assign poly  = total[47:15];

    // Exact results and clamps
    reg [31:0] value;

    always @(*) begin
        if (exact) begin
            case (exact_weight)
                2'd0:    value = 32'h2000_0000;
                2'd1:    value = 32'h4000_0000;
                2'd2:    value = 32'h8000_0000;
                default: value = 32'h0000_0000;
            endcase
        end else if (poly[32]) begin
            value = 32'h0000_0000;
        end else if (log_main & poly[31]) begin
            value = 32'h7FFF_FFFF;
        end else begin
            value = poly[31:0];
        end
    end

    // LOG2: integer part of the exponent above the fraction, one's complement when negative
    wire [30:0] fraction;

    assign fraction  = value[30:0] ^ {31{log_negative}};
    assign magnitude = log_main ? {log_integer, fraction} : {7'd0, value};

    sfu_lane_lzc #(
        .LEVELS (6)
    ) u_lzc (
        .value ({magnitude, 25'h1FF_FFFF}),
        .count (zeros),
        .zero  ()
    );

    assign magnitude_zero = ~|magnitude;

    // Near-one band: |d| times g, in carry-save; g is never clamped, so it
    // is taken before the clamp to shorten this path
    wire [13*49-1:0] rows;
    wire [9*49-1:0]  layer1;
    wire [6*49-1:0]  layer2;
    wire [4*49-1:0]  layer3;
    wire [3*49-1:0]  layer4;
    wire [2*49-1:0]  layer5;

    sfu_lane_booth #(
        .CAND_WIDTH  (29),
        .PLIER_WIDTH (22),
        .WIDTH       (49),
        .SHIFT       (0)
    ) u_near (
        .multiplicand ({1'b0, poly[30:3]}),
        .multiplier   ({1'b0, distance_normal}),
        .rows         (rows)
    );

    sfu_lane_csa #(.ROWS (13), .WIDTH (49)) u_layer1 (.rows_in (rows),   .rows_out (layer1));
    sfu_lane_csa #(.ROWS (9),  .WIDTH (49)) u_layer2 (.rows_in (layer1), .rows_out (layer2));
    sfu_lane_csa #(.ROWS (6),  .WIDTH (49)) u_layer3 (.rows_in (layer2), .rows_out (layer3));
    sfu_lane_csa #(.ROWS (4),  .WIDTH (49)) u_layer4 (.rows_in (layer3), .rows_out (layer4));
    sfu_lane_csa #(.ROWS (3),  .WIDTH (49)) u_layer5 (.rows_in (layer4), .rows_out (layer5));

    assign product_sum   = layer5[48:0];
    assign product_carry = layer5[97:49];

endmodule
