// ============================================================================
// sfu_pair.v : pair group half-quad register and lane feed
// ============================================================================
module sfu_pair (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [127:0] operands,

    output wire         lane_valid,
    output wire [63:0]  lane_operands,
    output wire         half_valid
);

    reg         half_valid_reg;
    reg  [63:0] half_words;
    wire        half_clk;

    // Words 2 and 3 wait one cycle
    always @(posedge clk) begin
        if (reset)
            half_valid_reg <= 1'b0;
        else
            half_valid_reg <= beat_valid;
    end

    sfu_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always @(posedge half_clk) begin
        half_words <= operands[127:64];
    end

    // Lanes 4 and 5: words 0 and 1 direct, then the held words
    assign lane_valid    = beat_valid | half_valid_reg;
    assign lane_operands = half_valid_reg ? half_words : operands[63:0];
    assign half_valid    = half_valid_reg;

endmodule
