// ============================================================================
// sfu_lane_lzc.v : leading-zero count by a binary tree
// ============================================================================
module sfu_lane_lzc #(
    parameter LEVELS = 6
) (
    input  wire [(1<<LEVELS)-1:0] value,
    output wire [LEVELS-1:0]      count,
    output wire                   zero
);

    // Level k holds 2^(LEVELS-k) nodes, each a found flag and a count; the
    // count carries one constant low bit from the leaves, dropped at the end
    genvar level;
    genvar node;

    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : stage
            wire [(1<<(LEVELS-level))-1:0] found;
            wire [(1<<(LEVELS-level))*(level+1)-1:0] position;

            if (level == 0) begin : leaf
                assign found    = value;
                assign position = {(1<<LEVELS){1'b0}};
            end else begin : combine
                for (node = 0; node < (1 << (LEVELS - level)); node = node + 1) begin : pair
                    wire             high_found;
                    wire             low_found;
                    wire [level-1:0] high_count;
                    wire [level-1:0] low_count;

                    assign high_found = stage[level-1].found[2 * node + 1];
                    assign low_found  = stage[level-1].found[2 * node];
                    assign high_count = stage[level-1].position[(2 * node + 1) * level +: level];
                    assign low_count  = stage[level-1].position[(2 * node) * level +: level];

                    assign found[node] = high_found | low_found;
                    assign position[node * (level + 1) +: level + 1] = high_found ? {1'b0, high_count} : {1'b1, low_count};
                end
            end
        end
    endgenerate

    assign count = stage[LEVELS].position[LEVELS:1];
    assign zero  = ~stage[LEVELS].found[0];

endmodule
