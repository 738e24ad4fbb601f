// ============================================================================
// sfu_pair.v : pair group half-quad register and lane feed
// ============================================================================
module sfu_pair (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [2:0]   beat_func,
    input  wire [9:0]   beat_dst,
    input  wire [3:0]   beat_quad,
    input  wire [127:0] operands,

    output wire         lane_valid,
    output wire [2:0]   lane_func,
    output wire [63:0]  lane_operands,

    output wire         tag_valid,
    output wire [9:0]   tag_dst,
    output wire [3:0]   tag_quad
);

    reg         half_valid;
    reg  [2:0]  half_func;
    reg  [13:0] half_tag;
    reg  [63:0] half_words;
    wire        half_clk;

    // Words 2 and 3 wait one cycle
    always @(posedge clk) begin
        if (reset)
            half_valid <= 1'b0;
        else
            half_valid <= beat_valid;
    end

    sfu_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always @(posedge half_clk) begin
        half_func  <= beat_func;
        half_tag   <= {beat_dst, beat_quad};
        half_words <= operands[127:64];
    end

    // Lanes 4 and 5: words 0 and 1 direct, then the held words
    assign lane_valid    = beat_valid | half_valid;
    assign lane_func     = half_valid ? half_func : beat_func;
    assign lane_operands = half_valid ? half_words : operands[63:0];

    assign tag_valid = half_valid;
    assign tag_dst   = half_tag[13:4];
    assign tag_quad  = half_tag[3:0];

endmodule
