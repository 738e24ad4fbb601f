// ============================================================================
// sfu.v : transcendental slot top level
// ============================================================================
module sfu #(
    parameter        LANES               = 6,
    parameter [10:0] IDCODE_MANUFACTURER = 11'h000
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         op_valid,
    input  wire [47:0]  op_data,
    output wire         op_ready,

    input  wire [3:0]   usage_mask,
    input  wire [511:0] rd_data,
    output wire [3:0]   rd_grant,
    output wire [39:0]  rd_reg,
    output wire [15:0]  rd_quad,

    output wire [1:0]   wb_valid,
    output wire [19:0]  wb_reg,
    output wire [7:0]   wb_quad,
    output wire [255:0] wb_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo
);

    // Lanes 0 to 3 form the quad group, lanes 4 and 5 the pair group
    localparam PAIR = (LANES > 4) ? 1 : 0;

    // Reset synchronizers
    wire shader_reset_n;
    wire tap_reset_n;

    sfu_reset_sync u_shader_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .reset_out_n (shader_reset_n)
    );

    sfu_reset_sync u_tap_reset (
        .clk         (clk),
        .reset_in_n  (trst_n),
        .reset_out_n (tap_reset_n)
    );

    wire reset     = ~shader_reset_n;
    wire tap_reset = ~tap_reset_n;

    // Operation intake
    wire        ready;
    wire        hold_next;
    wire        head_instruction;
    wire        config_apply;
    wire [47:0] head_packet;
    wire        next_instruction;
    wire [2:0]  next_func;
    wire [9:0]  next_src;
    wire [9:0]  next_dst;
    wire        queue_empty;
    wire        instruction_done;
    wire        leave_next;
    wire        in_flight;
    wire        in_flight_next;

    sfu_intake u_intake (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .op_valid         (op_valid),
        .op_data          (op_data),
        .ready            (ready),
        .hold_next        (hold_next),
        .in_flight        (in_flight),
        .instruction_done (instruction_done),
        .leave_next       (leave_next),
        .in_flight_next   (in_flight_next),
        .head_instruction (head_instruction),
        .config_apply     (config_apply),
        .head_packet      (head_packet),
        .next_instruction (next_instruction),
        .next_func        (next_func),
        .next_src         (next_src),
        .next_dst         (next_dst),
        .empty            (queue_empty)
    );

    // Read-port scheduler
    wire [3:0] grant;
    wire       beat_valid;
    wire [1:0] beat_port;
    wire [2:0] beat_func;
    wire [9:0] beat_dst;
    wire [3:0] beat_quad;
    wire       pair_valid;
    wire [1:0] pair_port;
    wire [2:0] pair_func;
    wire [9:0] pair_dst;
    wire [3:0] pair_quad;
    wire       grant_in_flight;
    wire       grant_in_flight_next;

    sfu_scheduler #(
        .PAIR (PAIR)
    ) u_scheduler (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .usage_mask       (usage_mask),
        .head_instruction (head_instruction),
        .head_func        (head_packet[45:43]),
        .head_src         (head_packet[39:30]),
        .head_dst         (head_packet[29:20]),
        .next_instruction (next_instruction),
        .next_func        (next_func),
        .next_src         (next_src),
        .next_dst         (next_dst),
        .grant            (grant),
        .grant_reg        (rd_reg),
        .grant_quad       (rd_quad),
        .instruction_done (instruction_done),
        .leave_next       (leave_next),
        .beat_valid       (beat_valid),
        .beat_port        (beat_port),
        .beat_func        (beat_func),
        .beat_dst         (beat_dst),
        .beat_quad        (beat_quad),
        .pair_valid       (pair_valid),
        .pair_port        (pair_port),
        .pair_func        (pair_func),
        .pair_dst         (pair_dst),
        .pair_quad        (pair_quad),
        .in_flight        (grant_in_flight),
        .in_flight_next   (grant_in_flight_next)
    );

    // Operand select
    wire [127:0] operands;

    sfu_operand u_operand (
        .rd_data  (rd_data),
        .port     (beat_port),
        .operands (operands)
    );

    // Configuration
    wire [LANES-1:0]    table_write_a;
    wire [LANES-1:0]    table_write_b;
    wire [7:0]          table_addr;
    wire [64*LANES-1:0] table_data;
    wire                mode_write;
    wire [7:0]          mode_index;
    wire [31:0]         mode_data;

    sfu_config #(
        .LANES (LANES)
    ) u_config (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .apply      (config_apply),
        .packet     (head_packet),
        .write_a    (table_write_a),
        .write_b    (table_write_b),
        .table_addr (table_addr),
        .table_data (table_data),
        .mode_write (mode_write),
        .mode_index (mode_index),
        .mode_data  (mode_data)
    );

    // MBIST controller
    wire               mbist_busy;
    wire               mbist_done;
    wire               mbist_aborted;
    wire               mbist_ack_toggle;
    wire               mbist_request_toggle;
    wire               mbist_active;
    wire               mbist_enable;
    wire               mbist_write;
    wire [7:0]         mbist_addr;
    wire               mbist_data;
    wire               mbist_check;
    wire               mbist_expect;
    wire               mbist_clear;
    wire [2*LANES-1:0] mbist_fail;

    sfu_mbist u_mbist (
        .clk            (clk),
        .reset          (reset),
        .tap_reset      (tap_reset),
        .request_toggle (mbist_request_toggle),
        .slot_idle      (queue_empty & ~in_flight),
        .hold_next      (hold_next),
        .busy           (mbist_busy),
        .done           (mbist_done),
        .aborted        (mbist_aborted),
        .ack_toggle     (mbist_ack_toggle),
        .mbist_active   (mbist_active),
        .mbist_enable   (mbist_enable),
        .mbist_write    (mbist_write),
        .mbist_addr     (mbist_addr),
        .mbist_data     (mbist_data),
        .mbist_check    (mbist_check),
        .mbist_expect   (mbist_expect),
        .mbist_clear    (mbist_clear)
    );

    // Lane inputs
    wire [LANES-1:0]    lane_valid;
    wire [3*LANES-1:0]  lane_func;
    wire [32*LANES-1:0] lane_operand;
    wire [32*LANES-1:0] lane_result;

    assign lane_valid[3:0]     = {4{beat_valid}};
    assign lane_func[11:0]     = {4{beat_func}};
    assign lane_operand[127:0] = operands;

    // Pair group: half-quad register and port-1 write-back
    wire wb0_valid;
    wire wb0_in_flight;
    wire wb0_in_flight_next;
    wire wb1_valid;
    wire pair_in_flight;
    wire pair_in_flight_next;

    generate
        if (PAIR != 0) begin : gen_pair
            wire [127:0] pair_operands;
            wire         half_valid;
            wire         pair_wb_in_flight;
            wire         pair_wb_in_flight_next;

            sfu_operand u_pair_operand (
                .rd_data  (rd_data),
                .port     (pair_port),
                .operands (pair_operands)
            );

            sfu_pair u_pair (
                .clk           (clk),
                .reset         (reset),
                .scan_en       (scan_en),
                .beat_valid    (pair_valid),
                .operands      (pair_operands),
                .lane_valid    (lane_valid[4]),
                .lane_operands (lane_operand[191:128]),
                .half_valid    (half_valid)
            );

            // The pair delay register holds its beat through the half-quad
            // cycle, since the pair group takes a grant only every second
            // cycle, so words 2 and 3 take their func and tag from it
            assign lane_valid[5]    = lane_valid[4];
            assign lane_func[17:12] = {2{pair_func}};

            sfu_writeback #(
                .HOLD (1)
            ) u_pair_writeback (
                .clk            (clk),
                .reset          (reset),
                .scan_en        (scan_en),
                .beat_valid     (half_valid),
                .beat_dst       (pair_dst),
                .beat_quad      (pair_quad),
                .lane_result    ({lane_result[191:128], lane_result[191:128]}),
                .valid          (wb1_valid),
                .dst            (wb_reg[19:10]),
                .quad           (wb_quad[7:4]),
                .result         (wb_data[255:128]),
                .in_flight      (pair_wb_in_flight),
                .in_flight_next (pair_wb_in_flight_next)
            );

            // The half-quad cycle is the entry stage of the pair write-back
            assign pair_in_flight      = half_valid | pair_wb_in_flight;
            assign pair_in_flight_next = half_valid | pair_wb_in_flight_next;
        end else begin : gen_no_pair
            assign wb1_valid           = 1'b0;
            assign wb_reg[19:10]       = 10'd0;
            assign wb_quad[7:4]        = 4'd0;
            assign wb_data[255:128]    = 128'd0;
            assign pair_in_flight      = 1'b0;
            assign pair_in_flight_next = 1'b0;
        end
    endgenerate

    // Evaluator lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            sfu_lane u_lane (
                .clk          (clk),
                .rst          (reset),
                .scan_en      (scan_en),
                .in_valid     (lane_valid[lane]),
                .in_func      (lane_func[3 * lane +: 3]),
                .in_operand   (lane_operand[32 * lane +: 32]),
                .mode_write   (mode_write),
                .mode_index   (mode_index),
                .mode_data    (mode_data),
                .cfg_write_a  (table_write_a[lane]),
                .cfg_write_b  (table_write_b[lane]),
                .cfg_addr     (table_addr),
                .cfg_data     (table_data[64 * lane +: 64]),
                .mbist_active (mbist_active),
                .mbist_enable (mbist_enable),
                .mbist_write  (mbist_write),
                .mbist_addr   (mbist_addr),
                .mbist_data   (mbist_data),
                .mbist_check  (mbist_check),
                .mbist_expect (mbist_expect),
                .mbist_clear  (mbist_clear),
                .fail_a       (mbist_fail[2 * lane]),
                .fail_b       (mbist_fail[2 * lane + 1]),
                .out_result   (lane_result[32 * lane +: 32])
            );
        end
    endgenerate

    // Write-back port 0, quad group
    sfu_writeback u_writeback (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_dst       (beat_dst),
        .beat_quad      (beat_quad),
        .lane_result    (lane_result[127:0]),
        .valid          (wb0_valid),
        .dst            (wb_reg[9:0]),
        .quad           (wb_quad[3:0]),
        .result         (wb_data[127:0]),
        .in_flight      (wb0_in_flight),
        .in_flight_next (wb0_in_flight_next)
    );

    assign in_flight      = grant_in_flight | wb0_in_flight | pair_in_flight;
    assign in_flight_next = grant_in_flight_next | wb0_in_flight_next | pair_in_flight_next;

    // TAP
    wire [11:0] tap_fail;

    generate
        if (LANES < 6) begin : gen_fail_pad
            assign tap_fail = {{(12 - 2 * LANES){1'b0}}, mbist_fail};
        end else begin : gen_fail
            assign tap_fail = mbist_fail[11:0];
        end
    endgenerate

    sfu_tap #(
        .IDCODE_MANUFACTURER (IDCODE_MANUFACTURER)
    ) u_tap (
        .tck                  (tck),
        .trst_n               (trst_n),
        .tms                  (tms),
        .tdi                  (tdi),
        .tdo                  (tdo),
        .mbist_busy           (mbist_busy),
        .mbist_ack_toggle     (mbist_ack_toggle),
        .mbist_done           (mbist_done),
        .mbist_aborted        (mbist_aborted),
        .mbist_fail           (tap_fail),
        .mbist_request_toggle (mbist_request_toggle)
    );

    // Outputs drop as soon as the shader reset is asserted
    assign op_ready = ready & shader_reset_n;
    assign rd_grant = grant & {4{shader_reset_n}};
    assign wb_valid = {wb1_valid, wb0_valid} & {2{shader_reset_n}};
    assign scan_out = 16'd0;

endmodule
