// ============================================================================
// sfu_lane_csa.v : one layer of 3:2 carry-save compressors
// ============================================================================
module sfu_lane_csa #(
    parameter ROWS     = 3,
    parameter WIDTH    = 8,
    parameter OUT_ROWS = 2 * (ROWS / 3) + ROWS % 3
) (
    input  wire [ROWS*WIDTH-1:0]     rows_in,
    output wire [OUT_ROWS*WIDTH-1:0] rows_out
);

    genvar group;
    genvar rest;

    generate
        for (group = 0; group < ROWS / 3; group = group + 1) begin : compress
            wire [WIDTH-1:0] first;
            wire [WIDTH-1:0] second;
            wire [WIDTH-1:0] third;
            wire [WIDTH-1:0] majority;

            assign first    = rows_in[(3 * group) * WIDTH +: WIDTH];
            assign second   = rows_in[(3 * group + 1) * WIDTH +: WIDTH];
            assign third    = rows_in[(3 * group + 2) * WIDTH +: WIDTH];
            assign majority = (first & second) | (first & third) | (second & third);

            assign rows_out[(2 * group) * WIDTH +: WIDTH]     = first ^ second ^ third;
            assign rows_out[(2 * group + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
        end

        // Rows left over pass to the next layer
        for (rest = 0; rest < ROWS % 3; rest = rest + 1) begin : pass
            assign rows_out[(2 * (ROWS / 3) + rest) * WIDTH +: WIDTH] = rows_in[(3 * (ROWS / 3) + rest) * WIDTH +: WIDTH];
        end
    endgenerate

endmodule
