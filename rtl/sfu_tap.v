// ============================================================================
// sfu_tap.v : IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST
// ============================================================================
module sfu_tap #(
    parameter [10:0] IDCODE_MANUFACTURER = 11'h000
) (
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,

    input  wire         mbist_busy,
    input  wire         mbist_ack_toggle,
    input  wire         mbist_done,
    input  wire         mbist_aborted,
    input  wire [11:0]  mbist_fail,
    output wire         mbist_request_toggle
);

    // Controller states
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    // Instructions
    localparam [3:0] IDCODE = 4'b0010;
    localparam [3:0] MBIST  = 4'b1000;

    localparam [31:0] IDCODE_VALUE = {4'h1, 16'h5F75, IDCODE_MANUFACTURER, 1'b1};

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  ir_shift;
    reg  [3:0]  instruction;
    reg  [31:0] dr_shift;
    reg         request_toggle;
    reg         tdo_reg;

    // State machine
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // Instruction register, updated on the rising edge that leaves Update-IR
    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            ir_shift <= 4'b0101;
        else if (state == SHIFT_IR)
            ir_shift <= {tdi, ir_shift[3:1]};
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction <= IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (state == UPDATE_IR)
            instruction <= ir_shift;
    end

    // MBIST handshake, tck side
    wire ack_sync;
    wire busy_sync;

    sfu_sync u_ack_sync (
        .clk (tck),
        .d   (mbist_ack_toggle),
        .q   (ack_sync)
    );

    sfu_sync u_busy_sync (
        .clk (tck),
        .d   (mbist_busy),
        .q   (busy_sync)
    );

    wire pending = request_toggle ^ ack_sync;

    // Done, aborted and fail come straight from clk registers, which stand
    // still while pending and busy are clear. Done and aborted are masked
    // while the synchronized busy still shows the run, so that no read shows
    // busy together with an end.
    wire [15:0] mbist_status = {mbist_fail, mbist_aborted & ~busy_sync, mbist_done & ~busy_sync, busy_sync, pending};

    // Data registers share one shift register
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:  dr_shift        <= IDCODE_VALUE;
                MBIST:   dr_shift[15:0]  <= mbist_status;
                default: dr_shift[0]     <= 1'b0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:  dr_shift        <= {tdi, dr_shift[31:1]};
                MBIST:   dr_shift[15:0]  <= {tdi, dr_shift[15:1]};
                default: dr_shift[0]     <= tdi;
            endcase
        end
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            request_toggle <= 1'b0;
        else if ((state == UPDATE_DR) && (instruction == MBIST) && dr_shift[0] && !pending)
            request_toggle <= ~request_toggle;
    end

    assign mbist_request_toggle = request_toggle;

    // Test data out, falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo_reg <= 1'b0;
        else if (state == SHIFT_IR)
            tdo_reg <= ir_shift[0];
        else if (state == SHIFT_DR)
            tdo_reg <= dr_shift[0];
        else
            tdo_reg <= 1'b0;
    end

    assign tdo = tdo_reg;

endmodule
