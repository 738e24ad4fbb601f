// ============================================================================
// sfu_mbist.v : March C- controller and run handshake
// ============================================================================
module sfu_mbist (
    input  wire       clk,
    input  wire       reset,
    input  wire       tap_reset,
    input  wire       request_toggle,
    input  wire       slot_idle,

    output wire       hold_next,
    output wire       busy,
    output reg        done,
    output reg        aborted,
    output reg        ack_toggle,

    output wire       mbist_active,
    output wire       mbist_enable,
    output wire       mbist_write,
    output wire [7:0] mbist_addr,
    output wire       mbist_data,
    output wire       mbist_check,
    output wire       mbist_expect,
    output wire       mbist_clear
);

    reg       busy_reg;
    reg       mbist_active_reg;
    reg [2:0] element;
    reg [7:0] index;
    reg       phase;
    reg       check1;
    reg       check2;
    reg       expect1;
    reg       expect2;

    // Request from the TAP
    wire request_sync;

    sfu_sync u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    wire request = request_sync ^ ack_toggle;

    // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0) and up(r0). Element 6 waits two cycles for the last compare.
    wire element_pair = (element != 3'd0) & (element != 3'd5) & (element != 3'd6);
    wire write_op     = mbist_active_reg & ((element == 3'd0) | (element_pair & phase));
    wire read_op      = mbist_active_reg & ((element == 3'd5) | (element_pair & ~phase));
    wire descending   = (element == 3'd3) | (element == 3'd4);
    wire word_done    = ~element_pair | phase;
    wire finish       = mbist_active_reg & (element == 3'd6) & index[0];

    // Run events
    wire start       = ~busy_reg & request & ~reset & ~tap_reset;
    wire abort       = reset & busy_reg;
    wire refuse      = reset & ~busy_reg & ~tap_reset & request;
    wire complete    = finish & ~reset;
    wire clear_state = tap_reset & ~busy_reg;
    wire drained     = busy_reg & ~mbist_active_reg & slot_idle;

    assign hold_next = ~reset & (start | (busy_reg & ~finish));

    // Run state
    always @(posedge clk) begin
        if (reset) begin
            busy_reg         <= 1'b0;
            mbist_active_reg <= 1'b0;
            check1           <= 1'b0;
            check2           <= 1'b0;
        end else begin
            if (start)
                busy_reg <= 1'b1;
            else if (finish)
                busy_reg <= 1'b0;

            if (drained)
                mbist_active_reg <= 1'b1;
            else if (finish)
                mbist_active_reg <= 1'b0;

            check1 <= read_op;
            check2 <= check1;
        end
    end

    // Sequence counters
    always @(posedge clk) begin
        if (drained) begin
            element <= 3'd0;
            index   <= 8'd0;
            phase   <= 1'b0;
        end else if (mbist_active_reg) begin
            if (word_done) begin
                phase <= 1'b0;
                index <= index + 8'd1;
                if (index == 8'd255)
                    element <= element + 3'd1;
            end else begin
                phase <= 1'b1;
            end
        end
    end

    // The read word reaches the comparator two cycles after its address
    always @(posedge clk) begin
        expect1 <= ~element[0];
        expect2 <= expect1;
    end

    // Status, kept through a shader reset
    always @(posedge clk) begin
        if (abort | refuse) begin
            done       <= 1'b1;
            aborted    <= 1'b1;
            ack_toggle <= request_sync;
        end else if (complete) begin
            done       <= 1'b1;
            ack_toggle <= request_sync;
        end else if (clear_state) begin
            done       <= 1'b0;
            aborted    <= 1'b0;
            ack_toggle <= request_sync;
        end else if (start) begin
            done       <= 1'b0;
            aborted    <= 1'b0;
        end
    end

    assign busy         = busy_reg;
    assign mbist_active = mbist_active_reg;
    assign mbist_enable = read_op | write_op;
    assign mbist_write  = write_op;
    assign mbist_addr   = descending ? ~index : index;
    assign mbist_data   = element[0];
    assign mbist_check  = check2;
    assign mbist_expect = expect2;
    assign mbist_clear  = start | refuse | clear_state;

endmodule
