// ============================================================================
// sfu_scheduler.v : read-port grant, quad counter and grant delay
// ============================================================================
module sfu_scheduler (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire [3:0]  usage_mask,
    input  wire        head_instruction,
    input  wire [2:0]  head_func,
    input  wire [9:0]  head_dst,

    output wire [3:0]  grant,
    output wire [3:0]  grant_quad,
    output wire        instruction_done,
    output wire        last_quad_next,

    output wire        beat_valid,
    output wire [1:0]  beat_port,
    output wire [2:0]  beat_func,
    output wire [9:0]  beat_dst,
    output wire [3:0]  beat_quad,
    output wire        in_flight,
    output wire        in_flight_next
);

    reg  [3:0]  usage;
    reg  [3:0]  quad;
    reg         delay1_valid;
    reg  [18:0] delay1_beat;
    reg         delay2_valid;
    reg  [18:0] delay2_beat;
    wire        delay1_clk;
    wire        delay2_clk;

    // Usage register
    always @(posedge clk) begin
        usage <= usage_mask;
    end

    // Lowest free port
    wire [3:0] free    = ~usage;
    wire       granted = head_instruction & (|free);

    wire [3:0] lowest;
    assign lowest[0] = free[0];
    assign lowest[1] = free[1] & ~free[0];
    assign lowest[2] = free[2] & ~free[1] & ~free[0];
    assign lowest[3] = free[3] & ~free[2] & ~free[1] & ~free[0];

    wire [1:0] port;
    assign port[1] = ~free[0] & ~free[1];
    assign port[0] = ~free[0] & (free[1] | ~free[2]);

    assign grant            = lowest & {4{head_instruction}};
    assign grant_quad       = quad;
    assign instruction_done = granted & (quad == 4'd15);
    assign last_quad_next   = granted ? (quad == 4'd14) : (quad == 4'd15);

    // Quad counter
    always @(posedge clk) begin
        if (reset)
            quad <= 4'd0;
        else if (granted)
            quad <= quad + 4'd1;
    end

    // Grant to operand delay
    always @(posedge clk) begin
        if (reset) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
        end else begin
            delay1_valid <= granted;
            delay2_valid <= delay1_valid;
        end
    end

    sfu_clock_gate u_delay1_gate (
        .clk         (clk),
        .enable      (granted),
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
    assign in_flight      = delay1_valid | delay2_valid;
    assign in_flight_next = granted | delay1_valid | delay2_valid;

endmodule
