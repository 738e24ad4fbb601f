// ============================================================================
// sfu_lane_poly.v : C0 + C1*x + C2*x^2 in one carry-save tree
// ============================================================================
module sfu_lane_poly (
    input  wire [63:0] word,
    input  wire [19:0] multiplier,
    input  wire [18:0] square,
    input  wire [22:0] linear,
    input  wire        log_main,

    output wire [47:0] sum,
    output wire [47:0] carry
);

    // Table word fields
    wire [27:0] c0;
    wire [21:0] c1;
    wire [13:0] c2;

    assign c0 = word[63:36];
    assign c1 = word[35:14];
    assign c2 = word[13:0];

    // Partial products, all rows 48 bits wide in units of 2^-44
    wire [12*48-1:0] linear_rows;
    wire [12*48-1:0] square_rows;
    wire [47:0]      constant_row;
    wire [47:0]      line_row;

    sfu_lane_booth #(
        .CAND_WIDTH  (22),
        .PLIER_WIDTH (20),
        .WIDTH       (48),
        .SHIFT       (0)
    ) u_linear (
        .multiplicand (c1),
        .multiplier   (multiplier),
        .rows         (linear_rows)
    );

    sfu_lane_booth #(
        .CAND_WIDTH  (14),
        .PLIER_WIDTH (20),
        .WIDTH       (48),
        .SHIFT       (3)
    ) u_quadratic (
        .multiplicand (c2),
        .multiplier   ({1'b0, square}),
        .rows         (square_rows)
    );

    // LOG2 keeps two more C0 fraction bits and adds its argument exactly
    assign constant_row = log_main ? {4'd0, c0, 16'd0} : {2'd0, c0, 18'd0};
    assign line_row     = {2'd0, linear, 23'd0};

    // Reduction: 26, 18, 12, 8, 6, 4, 3, 2 rows
    wire [26*48-1:0] layer0;
    wire [18*48-1:0] layer1;
    wire [12*48-1:0] layer2;
    wire [8*48-1:0]  layer3;
    wire [6*48-1:0]  layer4;
    wire [4*48-1:0]  layer5;
    wire [3*48-1:0]  layer6;
    wire [2*48-1:0]  layer7;

    assign layer0 = {line_row, constant_row, square_rows, linear_rows};

    sfu_lane_csa #(.ROWS (26), .WIDTH (48)) u_layer1 (.rows_in (layer0), .rows_out (layer1));
    sfu_lane_csa #(.ROWS (18), .WIDTH (48)) u_layer2 (.rows_in (layer1), .rows_out (layer2));
    sfu_lane_csa #(.ROWS (12), .WIDTH (48)) u_layer3 (.rows_in (layer2), .rows_out (layer3));
    sfu_lane_csa #(.ROWS (8),  .WIDTH (48)) u_layer4 (.rows_in (layer3), .rows_out (layer4));
    sfu_lane_csa #(.ROWS (6),  .WIDTH (48)) u_layer5 (.rows_in (layer4), .rows_out (layer5));
    sfu_lane_csa #(.ROWS (4),  .WIDTH (48)) u_layer6 (.rows_in (layer5), .rows_out (layer6));
    sfu_lane_csa #(.ROWS (3),  .WIDTH (48)) u_layer7 (.rows_in (layer6), .rows_out (layer7));

    assign sum   = layer7[47:0];
    assign carry = layer7[95:48];

endmodule
