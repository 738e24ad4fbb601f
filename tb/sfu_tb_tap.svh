// ============================================================================
// sfu_tb_tap.svh : TAP driver and state follower for the testbench
// ============================================================================

localparam logic [3:0]  IR_IDCODE   = 4'b0010;
localparam logic [3:0]  IR_MBIST    = 4'b1000;
localparam logic [3:0]  IR_BYPASS   = 4'b1111;
localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
localparam logic [31:0] IDCODE      = 32'h15F7_5001;

localparam int MBIST_PENDING = 0;
localparam int MBIST_BUSY    = 1;
localparam int MBIST_DONE    = 2;
localparam int MBIST_ABORTED = 3;

typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
} tap_state_t;

function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
        TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
        TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
        TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
        TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
        TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
        TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
endfunction

// ----------------------------------------------------------------------------
// State follower and tdo checks
// ----------------------------------------------------------------------------
tap_state_t tap_state         = TAP_RESET;
bit         tap_armed         = 1'b0;
logic [3:0] tap_ir_code       = IR_IDCODE;
bit         mbist_request_armed = 1'b0;
bit         mbist_update_seen   = 1'b0;
int         mbist_update_cycle  = -1;

always @(negedge trst_n) begin
    tap_state   = TAP_RESET;
    tap_ir_code = IR_IDCODE;
    tap_armed   = 1'b1;
end

// tdo is sampled here, half a period after it may change
always @(posedge tck) begin
    if (tap_armed && trst_n === 1'b1) begin
        if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
            fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
        else if ($isunknown(tdo))
            fail("tdo unknown while shifting");
    end
    if (trst_n === 1'b0)
        tap_state = TAP_RESET;
    else
        tap_state = tap_next(tap_state, tms);
    if (tap_state == TAP_UPDATE_DR && tap_ir_code == IR_MBIST && mbist_request_armed) begin
        mbist_update_seen   = 1'b1;
        mbist_update_cycle  = cycle;
        mbist_request_armed = 1'b0;
    end
end

always @(tdo) begin
    if (tap_armed && trst_n === 1'b1 && tck !== 1'b0)
        fail("tdo changed while tck was high");
end

// ----------------------------------------------------------------------------
// Driver
// ----------------------------------------------------------------------------
// One tck period: tms and tdi change on the falling edge, tdo is taken on
// the next rising edge, where the TAP samples tms and tdi.
task automatic tap_cycle(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
endtask

task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
        tap_cycle(1'b0, 1'b0, unused);
endtask

// Five tck cycles with tms high, then Run-Test/Idle
task automatic tap_reset_by_tms_direct();
    logic unused;
    for (int i = 0; i < 5; i++)
        tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_ir_code = IR_IDCODE;
endtask

task automatic tap_reset_by_pin_direct();
    @(negedge tck);
    tms    = 1'b1;
    #3 trst_n = 1'b0;
    #22 trst_n = 1'b1;
    tap_idle(2);
endtask

// Shift from Run-Test/Idle through Shift-xR and back, LSB first
task automatic tap_shift_direct(input bit instruction, input int length, input logic [63:0] data_in,
                                output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, bit_out);
    if (instruction)
        tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
        tap_cycle(i == length - 1, data_in[i], bit_out);
        data_out[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
endtask

task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE)
        fail($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
    tap_ir_code = code;
endtask

task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
endtask

// ----------------------------------------------------------------------------
// MBIST register access
// ----------------------------------------------------------------------------
task automatic mbist_read(output logic [15:0] status);
    logic [63:0] captured;
    if (tap_ir_code != IR_MBIST)
        tap_instruction(IR_MBIST);
    tap_data(16, 64'd0, captured);
    status = captured[15:0];
    if ($isunknown(status))
        fail($sformatf("MBIST status has unknown bits: %b", status));
endtask

task automatic mbist_request(output logic [15:0] status);
    logic [63:0] captured;
    if (tap_ir_code != IR_MBIST)
        tap_instruction(IR_MBIST);
    mbist_update_seen   = 1'b0;
    mbist_request_armed = 1'b1;
    tap_data(16, 64'd1, captured);
    status = captured[15:0];
endtask

function automatic string mbist_text(input logic [15:0] status);
    return $sformatf("pending %b busy %b done %b aborted %b fail %012b",
                     status[MBIST_PENDING], status[MBIST_BUSY], status[MBIST_DONE],
                     status[MBIST_ABORTED], status[15:4]);
endfunction

// ----------------------------------------------------------------------------
// Walk through the pause states and the direct paths between scans
// ----------------------------------------------------------------------------
// Passes Capture-DR without a shift, captures the instruction register
// through Pause-IR, reads IDCODE in two halves around Pause-DR, goes from
// Update-DR straight to a second IDCODE scan, then through Select-IR to a
// BYPASS scan, and returns to Run-Test/Idle. The walk starts in
// Run-Test/Idle with IDCODE selected.
task automatic tap_walk_direct();
    logic        bit_out;
    logic [3:0]  captured_ir;
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [8:0]  bypass_read;
    logic [7:0]  pattern;
    pattern = 8'($urandom);

    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);

    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
        tap_cycle(i == 3, IR_IDCODE[i], bit_out);
        captured_ir[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);

    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 16; i++) begin
        tap_cycle(i == 15, 1'b0, bit_out);
        first_read[i] = bit_out;
    end
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 16; i < 32; i++) begin
        tap_cycle(i == 31, 1'b0, bit_out);
        first_read[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);

    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
        tap_cycle(i == 31, 1'b0, bit_out);
        second_read[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);

    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++)
        tap_cycle(i == 3, IR_BYPASS[i], bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 9; i++) begin
        tap_cycle(i == 8, (i < 8) ? pattern[i] : 1'b1, bit_out);
        bypass_read[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_ir_code = IR_BYPASS;

    if (captured_ir !== IR_CAPTURE)
        fail($sformatf("instruction register captured %b through Pause-IR", captured_ir));
    if (first_read !== IDCODE)
        fail($sformatf("IDCODE read around Pause-DR gave %08h", first_read));
    if (second_read !== IDCODE)
        fail($sformatf("IDCODE scan straight after Update-DR gave %08h", second_read));
    if (bypass_read !== {pattern, 1'b0})
        fail($sformatf("bypass after Update-DR and Select-IR shifted %b out for %b in", bypass_read, pattern));
endtask
