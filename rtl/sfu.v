// ============================================================================
// sfu.v : transcendental slot top level
// ============================================================================
module sfu #(
    parameter        LANES               = 4,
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
    output wire [9:0]   rd_reg,
    output wire [3:0]   rd_quad,

    output wire         wb_valid,
    output wire [9:0]   wb_reg,
    output wire [3:0]   wb_quad,
    output wire [127:0] wb_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo
);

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
    wire        queue_empty;
    wire        instruction_done;
    wire        delay_in_flight;
    wire        lane_in_flight;
    wire        in_flight = delay_in_flight | lane_in_flight;
    wire        last_quad_next;
    wire        delay_in_flight_next;
    wire        lane_in_flight_next;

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
        .usage_mask       (usage_mask),
        .last_quad_next   (last_quad_next),
        .in_flight_next   (delay_in_flight_next | lane_in_flight_next),
        .head_instruction (head_instruction),
        .config_apply     (config_apply),
        .head_packet      (head_packet),
        .empty            (queue_empty)
    );

    // Read-port scheduler
    wire [3:0] grant;
    wire       beat_valid;
    wire [1:0] beat_port;
    wire [2:0] beat_func;
    wire [9:0] beat_dst;
    wire [3:0] beat_quad;

    sfu_scheduler u_scheduler (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .usage_mask       (usage_mask),
        .head_instruction (head_instruction),
        .head_func        (head_packet[45:43]),
        .head_dst         (head_packet[29:20]),
        .grant            (grant),
        .grant_quad       (rd_quad),
        .instruction_done (instruction_done),
        .last_quad_next   (last_quad_next),
        .beat_valid       (beat_valid),
        .beat_port        (beat_port),
        .beat_func        (beat_func),
        .beat_dst         (beat_dst),
        .beat_quad        (beat_quad),
        .in_flight        (delay_in_flight),
        .in_flight_next   (delay_in_flight_next)
    );

    assign rd_reg = head_packet[39:30];

    // Operand select
    wire [127:0] operands;

    sfu_operand u_operand (
        .rd_data  (rd_data),
        .port     (beat_port),
        .operands (operands)
    );

    // Configuration
    wire [3:0]   table_write_a;
    wire [3:0]   table_write_b;
    wire [7:0]   table_addr;
    wire [255:0] table_data;
    wire         mode_write;
    wire [7:0]   mode_index;
    wire [31:0]  mode_data;

    sfu_config u_config (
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
    wire       mbist_busy;
    wire       mbist_done;
    wire       mbist_aborted;
    wire       mbist_ack_toggle;
    wire       mbist_request_toggle;
    wire       mbist_active;
    wire       mbist_enable;
    wire       mbist_write;
    wire [7:0] mbist_addr;
    wire       mbist_data;
    wire       mbist_check;
    wire       mbist_expect;
    wire       mbist_clear;
    wire [7:0] mbist_fail;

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

    // Evaluator lanes
    wire [127:0] lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            sfu_lane u_lane (
                .clk          (clk),
                .rst          (reset),
                .scan_en      (scan_en),
                .in_valid     (beat_valid),
                .in_func      (beat_func),
                .in_operand   (operands[32 * lane +: 32]),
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

    // Write-back
    wire wb_valid_raw;

    sfu_writeback u_writeback (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .beat_valid     (beat_valid),
        .beat_dst       (beat_dst),
        .beat_quad      (beat_quad),
        .lane_result    (lane_result),
        .valid          (wb_valid_raw),
        .dst            (wb_reg),
        .quad           (wb_quad),
        .result         (wb_data),
        .in_flight      (lane_in_flight),
        .in_flight_next (lane_in_flight_next)
    );

    // TAP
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
        .mbist_fail           (mbist_fail),
        .mbist_request_toggle (mbist_request_toggle)
    );

    // Outputs drop as soon as the shader reset is asserted
    assign op_ready = ready & shader_reset_n;
    assign rd_grant = grant & {4{shader_reset_n}};
    assign wb_valid = wb_valid_raw & shader_reset_n;
    assign scan_out = 16'd0;

endmodule
