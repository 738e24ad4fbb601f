// ============================================================================
// sfu_intake.v : two-entry packet queue with the drain rule
// ============================================================================
module sfu_intake (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    input  wire        op_valid,
    input  wire [47:0] op_data,
    output wire        ready,

    input  wire        hold_next,
    input  wire        in_flight,
    input  wire        instruction_done,

    input  wire        leave_next,
    input  wire        in_flight_next,

    output wire        head_instruction,
    output wire        config_apply,
    output wire [47:0] head_packet,
    output wire        next_instruction,
    output wire [2:0]  next_func,
    output wire [9:0]  next_src,
    output wire [9:0]  next_dst,
    output wire        empty
);

    reg         head_valid;
    reg         next_valid;
    reg  [47:0] head_word;
    reg  [47:0] next_word;
    reg         ready_reg;
    wire        head_clk;
    wire        next_clk;

    // Head decode
    wire is_config = head_word[47:46] != 2'b00;

    // The tables have no reset, so a write is held off as soon as the reset asserts
    assign head_instruction = head_valid & ~is_config;
    assign config_apply     = head_valid & is_config & ~in_flight & ~reset;
    assign head_packet      = head_word;
    assign next_instruction = next_valid & (next_word[47:46] == 2'b00);
    assign next_func        = next_word[45:43];
    assign next_src         = next_word[39:30];
    assign next_dst         = next_word[29:20];
    assign empty            = ~head_valid;

    // Queue moves
    wire push      = op_valid & ready_reg;
    wire pop       = instruction_done | config_apply;
    wire head_load = pop | ~head_valid;
    wire next_load = push & ((head_valid & ~pop) | (pop & next_valid));

    wire head_valid_next = head_load ? (next_valid | push) : 1'b1;
    wire next_valid_next = next_load | (next_valid & ~pop);

    // A full queue still takes a packet in a cycle in which its head leaves.
    // The head of a full queue is one of the two stored packets. For an
    // instruction the scheduler decides from the usage mask sampled at this
    // edge and from the pair grant of this cycle.
    wire [1:0] kind_next   = pop ? next_word[47:46] : head_word[47:46];
    wire       head_leaves = (kind_next == 2'b00) ? leave_next : ~in_flight_next;
    wire       ready_next  = ~hold_next & (~next_valid_next | head_leaves);

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            next_valid <= 1'b0;
            ready_reg  <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            next_valid <= next_valid_next;
            ready_reg  <= ready_next;
        end
    end

    assign ready = ready_reg;

    // Packet storage
    sfu_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load & (next_valid | op_valid)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_word <= next_valid ? next_word : op_data;
    end

    sfu_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (next_load),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    always @(posedge next_clk) begin
        next_word <= op_data;
    end

endmodule
