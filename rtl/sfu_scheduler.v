// ============================================================================
// sfu_scheduler.v : two-grant read-port scheduler and grant delay
// ============================================================================
module sfu_scheduler #(
    parameter PAIR = 1
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire [3:0]  usage_mask,
    input  wire        head_instruction,
    input  wire [2:0]  head_func,
    input  wire [9:0]  head_src,
    input  wire [9:0]  head_dst,
    input  wire        next_instruction,
    input  wire [2:0]  next_func,
    input  wire [9:0]  next_src,
    input  wire [9:0]  next_dst,

    output wire [3:0]  grant,
    output wire [39:0] grant_reg,
    output wire [15:0] grant_quad,
    output wire        instruction_done,
    output wire        leave_next,

    output wire        beat_valid,
    output wire [1:0]  beat_port,
    output wire [2:0]  beat_func,
    output wire [9:0]  beat_dst,
    output wire [3:0]  beat_quad,

    output wire        pair_valid,
    output wire [1:0]  pair_port,
    output wire [2:0]  pair_func,
    output wire [9:0]  pair_dst,
    output wire [3:0]  pair_quad,

    output wire        in_flight,
    output wire        in_flight_next
);

    reg  [3:0]  usage;
    reg  [3:0]  quad;

    // Usage register
    always @(posedge clk) begin
        usage <= usage_mask;
    end

    // Lowest and second-lowest free port
    wire [3:0] free = ~usage;

    wire [3:0] lowest;
    assign lowest[0] = free[0];
    assign lowest[1] = free[1] & ~free[0];
    assign lowest[2] = free[2] & ~free[1] & ~free[0];
    assign lowest[3] = free[3] & ~free[2] & ~free[1] & ~free[0];

    wire [3:0] second;
    assign second[0] = 1'b0;
    assign second[1] = free[1] & free[0];
    assign second[2] = free[2] & (free[1] ^ free[0]);
    assign second[3] = free[3] & ((free[0] & ~free[1] & ~free[2])
                               | (~free[0] & free[1] & ~free[2])
                               | (~free[0] & ~free[1] & free[2]));

    wire [1:0] port;
    assign port[1] = ~free[0] & ~free[1];
    assign port[0] = ~free[0] & (free[1] | ~free[2]);

    wire [1:0] second_port;
    assign second_port[1] = second[3] | second[2];
    assign second_port[0] = second[3] | second[1];

    // Grants
    wire pair_busy;
    wire last_quad     = quad == 4'd15;
    wire second_quad   = ~last_quad | next_instruction;
    wire quad_granted  = head_instruction & (|free);
    wire pair_granted  = (PAIR != 0) & head_instruction & (|second) & ~pair_busy & second_quad;
    wire pair_of_next  = pair_granted & last_quad;

    assign grant            = (lowest & {4{head_instruction}}) | (second & {4{pair_granted}});
    assign instruction_done = quad_granted & (last_quad | (pair_granted & (quad == 4'd14)));

    // Port k carries the second quad whenever a lower port is free
    wire [3:0]  quad_after = quad + 4'd1;
    wire [3:0]  lower_free;
    assign lower_free[0] = 1'b0;
    assign lower_free[1] = free[0];
    assign lower_free[2] = free[0] | free[1];
    assign lower_free[3] = free[0] | free[1] | free[2];

    genvar field;
    generate
        for (field = 0; field < 4; field = field + 1) begin : gen_field
            assign grant_reg[10 * field +: 10] = (lower_free[field] & last_quad) ? next_src : head_src;
            assign grant_quad[4 * field +: 4]  = lower_free[field] ? quad_after : quad;
        end
    endgenerate

    // Quad counter
    wire [3:0] quad_step = pair_granted ? 4'd2 : 4'd1;
    wire [3:0] quad_next = quad_granted ? (quad + quad_step) : quad;

    always @(posedge clk) begin
        if (reset)
            quad <= 4'd0;
        else
            quad <= quad_next;
    end

    // Head instruction leaves in the next cycle, by the usage register it will sample
    wire [3:0] free_next = ~usage_mask;
    wire       one_free_next = |free_next;
    wire       two_free_next = (free_next[0] & (free_next[1] | free_next[2] | free_next[3]))
                             | (free_next[1] & (free_next[2] | free_next[3]))
                             | (free_next[2] & free_next[3]);

    assign leave_next = ((quad_next == 4'd15) & one_free_next)
                      | ((PAIR != 0) & (quad_next == 4'd14) & two_free_next & ~pair_granted);

    // ========================================================================
    // Grant to operand delay
    // ========================================================================
    reg         delay1_valid;
    reg  [18:0] delay1_beat;
    reg         delay2_valid;
    reg  [18:0] delay2_beat;
    wire        delay1_clk;
    wire        delay2_clk;

    always @(posedge clk) begin
        if (reset) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
        end else begin
            delay1_valid <= quad_granted;
            delay2_valid <= delay1_valid;
        end
    end

    sfu_clock_gate u_delay1_gate (
        .clk         (clk),
        .enable      (quad_granted),
        .test_enable (scan_en),
        .gated_clk   (delay1_clk)
    );

    always @(posedge delay1_clk) begin
        delay1_beat <= {port, head_func, head_dst, quad};
    end

    sfu_clock_gate u_delay2_gate (
        .clk         (clk),
        .enable      (delay1_valid),
        .test_enable (scan_en),
        .gated_clk   (delay2_clk)
    );

    always @(posedge delay2_clk) begin
        delay2_beat <= delay1_beat;
    end

    assign beat_valid = delay2_valid;
    assign beat_port  = delay2_beat[18:17];
    assign beat_func  = delay2_beat[16:14];
    assign beat_dst   = delay2_beat[13:4];
    assign beat_quad  = delay2_beat[3:0];

    // ========================================================================
    // Pair grant delay
    // ========================================================================
    reg         pair1_valid;
    reg  [18:0] pair1_beat;
    reg         pair2_valid;
    reg  [18:0] pair2_beat;
    wire        pair1_clk;
    wire        pair2_clk;

    wire [2:0] second_func = pair_of_next ? next_func : head_func;
    wire [9:0] second_dst  = pair_of_next ? next_dst : head_dst;

    always @(posedge clk) begin
        if (reset) begin
            pair1_valid <= 1'b0;
            pair2_valid <= 1'b0;
        end else begin
            pair1_valid <= pair_granted;
            pair2_valid <= pair1_valid;
        end
    end

    // The pair group takes a grant only every second cycle
    assign pair_busy = pair1_valid;

    sfu_clock_gate u_pair1_gate (
        .clk         (clk),
        .enable      (pair_granted),
        .test_enable (scan_en),
        .gated_clk   (pair1_clk)
    );

    always @(posedge pair1_clk) begin
        pair1_beat <= {second_port, second_func, second_dst, quad_after};
    end

    sfu_clock_gate u_pair2_gate (
        .clk         (clk),
        .enable      (pair1_valid),
        .test_enable (scan_en),
        .gated_clk   (pair2_clk)
    );

    always @(posedge pair2_clk) begin
        pair2_beat <= pair1_beat;
    end

    assign pair_valid = pair2_valid;
    assign pair_port  = pair2_beat[18:17];
    assign pair_func  = pair2_beat[16:14];
    assign pair_dst   = pair2_beat[13:4];
    assign pair_quad  = pair2_beat[3:0];

    assign in_flight      = delay1_valid | delay2_valid | pair1_valid | pair2_valid;
    assign in_flight_next = quad_granted | pair_granted | in_flight;

endmodule
