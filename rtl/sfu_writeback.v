// ============================================================================
// sfu_writeback.v : beat tag pipeline and write-back registers
// ============================================================================
module sfu_writeback #(
    parameter HOLD = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    input  wire [9:0]   beat_dst,
    input  wire [3:0]   beat_quad,
    input  wire [127:0] lane_result,

    output wire         valid,
    output wire [9:0]   dst,
    output wire [3:0]   quad,
    output wire [127:0] result,
    output wire         in_flight,
    output wire         in_flight_next
);

    // Stage k holds the tag of a quad-group beat in its cycle k. A pair-group
    // beat enters one cycle later, after its half-quad cycle.
    wire [8:2]  stage_valid;
    wire [97:0] stage_tag;

    assign stage_valid[2]   = beat_valid;
    assign stage_tag[13:0]  = {beat_dst, beat_quad};

    genvar stage;
    generate
        for (stage = 3; stage <= 8; stage = stage + 1) begin : gen_stage
            reg        tag_valid;
            reg [13:0] tag;
            wire       tag_clk;

            always @(posedge clk) begin
                if (reset)
                    tag_valid <= 1'b0;
                else
                    tag_valid <= stage_valid[stage - 1];
            end

            sfu_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage - 1]),
                .test_enable (scan_en),
                .gated_clk   (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= stage_tag[14 * (stage - 3) +: 14];
            end

            assign stage_valid[stage]                = tag_valid;
            assign stage_tag[14 * (stage - 2) +: 14] = tag;
        end
    endgenerate

    assign in_flight      = |stage_valid[8:3];
    assign in_flight_next = |stage_valid[7:3];

    // Write-back registers
    reg         out_valid;
    reg  [13:0] out_tag;
    reg  [127:0] out_result;
    wire        out_clk;

    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else
            out_valid <= stage_valid[8];
    end

    sfu_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (stage_valid[8]),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_tag <= stage_tag[97:84];
    end

    // With HOLD set, words 0 and 1 leave the lanes one cycle ahead of
    // words 2 and 3 and are held for that cycle
    generate
        if (HOLD != 0) begin : gen_hold
            reg  [63:0] held;
            wire        held_clk;

            sfu_clock_gate u_held_gate (
                .clk         (clk),
                .enable      (stage_valid[7]),
                .test_enable (scan_en),
                .gated_clk   (held_clk)
            );

            always @(posedge held_clk) begin
                held <= lane_result[63:0];
            end

            always @(posedge out_clk) begin
                out_result <= {lane_result[127:64], held};
            end
        end else begin : gen_direct
            always @(posedge out_clk) begin
                out_result <= lane_result;
            end
        end
    endgenerate

    assign valid  = out_valid;
    assign dst    = out_tag[13:4];
    assign quad   = out_tag[3:0];
    assign result = out_result;

endmodule
