// ============================================================================
// sfu_nl_tb.sv : netlist bench for TAP, MBIST and reset states
// ============================================================================
`timescale 1ns/1ps

module sfu_nl_tb;

    localparam realtime     CLK_HALF   = 0.5333;
    localparam realtime     TCK_HALF   = 10.0;
    localparam realtime     WATCHDOG   = 400_000.0;
    localparam logic [31:0] IDCODE     = 32'h15F7_5001;
    localparam logic [3:0]  IR_IDCODE  = 4'b0010;
    localparam logic [3:0]  IR_MBIST   = 4'b1000;
    localparam logic [3:0]  IR_BYPASS  = 4'b1111;
    localparam logic [3:0]  IR_CAPTURE = 4'b0101;
    localparam int          MAX_POLLS  = 300;
    localparam int          TABLES     = 12;
    localparam int          MBIST_BITS = 16;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         clk        = 1'b0;
    logic         rst_n      = 1'b0;
    logic         op_valid   = 1'b0;
    logic [47:0]  op_data    = '0;
    wire          op_ready;
    logic [3:0]   usage_mask = '0;
    logic [511:0] rd_data    = '0;
    wire  [3:0]   rd_grant;
    wire  [39:0]  rd_reg;
    wire  [15:0]  rd_quad;
    wire  [1:0]   wb_valid;
    wire  [19:0]  wb_reg;
    wire  [7:0]   wb_quad;
    wire  [255:0] wb_data;
    logic         scan_en    = 1'b0;
    logic [15:0]  scan_in    = '0;
    wire  [15:0]  scan_out;
    logic         tck        = 1'b0;
    logic         trst_n     = 1'b0;
    logic         tms        = 1'b1;
    logic         tdi        = 1'b0;
    wire          tdo;

    sfu dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_valid   (op_valid),
        .op_data    (op_data),
        .op_ready   (op_ready),
        .usage_mask (usage_mask),
        .rd_data    (rd_data),
        .rd_grant   (rd_grant),
        .rd_reg     (rd_reg),
        .rd_quad    (rd_quad),
        .wb_valid   (wb_valid),
        .wb_reg     (wb_reg),
        .wb_quad    (wb_quad),
        .wb_data    (wb_data),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .tck        (tck),
        .trst_n     (trst_n),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo)
    );

    always #(CLK_HALF) clk = ~clk;
    always #(TCK_HALF) tck = ~tck;

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    string test   = "access";
    int    errors = 0;
    // The reset test moves the TAP only to exercise tdo, and leaves its
    // values to the access test
    bit    strict = 1'b1;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30)
            $display("NL FAIL [%s] %0.3f ns: %s", test, $realtime, message);
    endfunction

    function automatic void note(input string message);
        $display("nl [%s] %0.3f ns: %s", test, $realtime, message);
    endfunction

    function automatic void mismatch(input string message);
        if (strict)
            fail(message);
        else
            note(message);
    endfunction

    task automatic finish_run();
        if (errors == 0) begin
            $display("NL PASS [%s]", test);
        end else begin
            $display("NL FAIL [%s] %0d errors", test, errors);
            $error("netlist bench failed");
        end
        $finish;
    endtask

    initial begin
        #(WATCHDOG);
        fail("watchdog expired");
        finish_run();
    end

    // ------------------------------------------------------------------------
    // TAP access
    // ------------------------------------------------------------------------
    // tms and tdi change on the falling edge of tck, tdo is taken at the
    // following rising edge, where the TAP samples tms and tdi
    task automatic tap_step(input logic mode, input logic data, output logic sampled);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        sampled = tdo;
    endtask

    task automatic tap_idle(input int cycles);
        logic ignored;
        repeat (cycles)
            tap_step(1'b0, 1'b0, ignored);
    endtask

    // Run-Test/Idle, through Shift-IR or Shift-DR, back to Run-Test/Idle
    task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                            output logic [63:0] data_out);
        logic sampled;
        data_out = '0;
        tap_step(1'b1, 1'b0, sampled);
        if (instruction)
            tap_step(1'b1, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
        for (int i = 0; i < length; i++) begin
            tap_step(i == length - 1, data_in[i], sampled);
            data_out[i] = sampled;
        end
        tap_step(1'b1, 1'b0, sampled);
        tap_step(1'b0, 1'b0, sampled);
    endtask

    task automatic load_instruction(input logic [3:0] code);
        logic [63:0] captured;
        tap_scan(1'b1, 4, 64'(code), captured);
        if (captured[3:0] !== IR_CAPTURE)
            mismatch($sformatf("instruction register captured %b, expected %b", captured[3:0], IR_CAPTURE));
    endtask

    task automatic read_idcode(input string when);
        logic [63:0] captured;
        tap_scan(1'b0, 32, 64'd0, captured);
        if (captured[31:0] !== IDCODE)
            mismatch($sformatf("IDCODE %s read %h, expected %h", when, captured[31:0], IDCODE));
        else
            note($sformatf("IDCODE %s %h", when, captured[31:0]));
    endtask

    // ------------------------------------------------------------------------
    // MBIST register
    // ------------------------------------------------------------------------
    function automatic string status_text(input logic [MBIST_BITS-1:0] status);
        return $sformatf("pending %b busy %b done %b aborted %b fail %012b",
                         status[0], status[1], status[2], status[3], status[15:4]);
    endfunction

    task automatic mbist_access(input bit request, output logic [MBIST_BITS-1:0] status);
        logic [63:0] captured;
        tap_scan(1'b0, MBIST_BITS, 64'(request), captured);
        status = captured[MBIST_BITS-1:0];
    endtask

    task automatic mbist_run(input logic [TABLES-1:0] expected);
        logic [MBIST_BITS-1:0] status;
        int polls;
        load_instruction(IR_MBIST);
        mbist_access(1'b0, status);
        if (status !== '0)
            fail($sformatf("MBIST status after the TAP reset: %s", status_text(status)));
        mbist_access(1'b1, status);
        mbist_access(1'b0, status);
        if (status[0] !== 1'b1 && status[1] !== 1'b1)
            fail($sformatf("request neither pending nor busy: %s", status_text(status)));
        for (polls = 0; polls < MAX_POLLS; polls++) begin
            mbist_access(1'b0, status);
            if ($isunknown(status))
                fail($sformatf("MBIST status has unknown bits: %b", status));
            if (status[0] === 1'b0 && status[1] === 1'b0)
                break;
        end
        note($sformatf("MBIST status after %0d reads: %s", polls, status_text(status)));
        if (polls == MAX_POLLS)
            fail("MBIST run did not end");
        else if (status[2] !== 1'b1 || status[3] !== 1'b0 || status[15:4] !== expected)
            fail($sformatf("MBIST status %s, expected done, not aborted, fail %012b",
                           status_text(status), expected));
    endtask

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    task automatic apply_resets();
        rst_n  = 1'b0;
        trst_n = 1'b0;
        tms    = 1'b1;
        repeat (3) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Four-state watch
    // ------------------------------------------------------------------------
    // Armed by the reset test once both resets have been released. scan_out
    // is not watched, because with scan_en low it carries the last register of
    // each chain, which holds data and has no reset.
    bit watching = 1'b0;
    int watched  = 0;
    int grants   = 0;
    int beats [2] = '{0, 0};

    always @(negedge clk) begin
        if (!rst_n && test == "reset" && $realtime > 2.0) begin
            if (op_ready !== 1'b0 || rd_grant !== 4'b0 || wb_valid !== 2'b0)
                fail($sformatf("during reset op_ready %b rd_grant %b wb_valid %b", op_ready, rd_grant, wb_valid));
        end
        if (watching) begin
            watched++;
            if ($isunknown({op_ready, rd_grant, wb_valid}))
                fail($sformatf("op_ready %b rd_grant %b wb_valid %b", op_ready, rd_grant, wb_valid));
            else if ($countones(rd_grant) > 2)
                fail($sformatf("rd_grant %b has more than two bits set", rd_grant));
            else begin
                grants   += $countones(rd_grant);
                beats[0] += wb_valid[0];
                beats[1] += wb_valid[1];
            end
        end
    end

    always @(posedge tck) begin
        if (watching && $isunknown(tdo))
            fail($sformatf("tdo is %b", tdo));
    end

    task automatic test_reset();
        bit          ready_seen;
        bit          accepted;
        int          sent;
        logic [47:0] packets [2];
        strict  = 1'b0;
        op_data = 'x;
        rd_data = 'x;
        scan_in = 'x;
        tdi     = 1'bx;
        rst_n   = 1'b0;
        trst_n  = 1'b0;
        repeat (3) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
        @(negedge clk);
        rst_n    = 1'b1;
        watching = 1'b1;

        // Idle slot with moving usage masks
        ready_seen = 1'b0;
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            usage_mask = 4'(cycle * 5);
            if (op_ready === 1'b1)
                ready_seen = 1'b1;
        end
        if (!ready_seen)
            fail("op_ready never rose after the reset");

        // Two instructions, RCP and a reserved function, with unknown operands
        packets[0] = {2'b00, 3'd0, 3'd0, 10'd17, 10'd33, 20'd0};
        packets[1] = {2'b00, 3'd5, 3'd0, 10'd18, 10'd34, 20'd0};
        sent       = 0;
        accepted   = 1'b0;
        for (int cycle = 0; cycle < 200; cycle++) begin
            @(negedge clk);
            if (accepted)
                sent++;
            usage_mask = 4'(cycle * 5);
            op_valid   = sent < 2;
            op_data    = sent < 2 ? packets[sent] : 'x;
            accepted   = op_valid && op_ready === 1'b1;
        end
        if (sent != 2 || grants != 32 || beats[0] + beats[1] != 32)
            fail($sformatf("%0d instructions taken, %0d quads granted, %0d and %0d beats written back, expected 2, 32, 32",
                           sent, grants, beats[0], beats[1]));
        else if (beats[1] == 0)
            fail("the pair group wrote nothing back, so wb_valid[1] was never exercised");

        // TAP through both shift states, tdi unknown outside them
        tap_idle(2);
        load_instruction(IR_IDCODE);
        tdi = 1'bx;
        read_idcode("after reset");
        tdi = 1'bx;
        tap_idle(4);
        repeat (50) @(negedge clk);
        note($sformatf("%0d quads granted, %0d and %0d beats on write-back ports 0 and 1",
                       grants, beats[0], beats[1]));
        note($sformatf("control outputs known at %0d clk samples after the resets", watched));
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    initial begin
        logic [63:0] captured;
        logic [15:0] pattern;
        logic [TABLES-1:0] faulty;
        void'($value$plusargs("test=%s", test));
        case (test)
            "access": begin
                apply_resets();
                tap_idle(2);
                read_idcode("selected by reset");
                load_instruction(IR_IDCODE);
                read_idcode("loaded");

                // BYPASS: one stage that captures 0
                pattern = 16'hA5C3;
                load_instruction(IR_BYPASS);
                tap_scan(1'b0, 17, 64'(pattern), captured);
                if (captured[0] !== 1'b0 || captured[16:1] !== pattern)
                    fail($sformatf("BYPASS gave %b for %b", captured[16:0], pattern));
                else
                    note("BYPASS delays tdi by one stage");

                mbist_run('0);
            end
            // The model is told which tables are faulty by its own plusargs,
            // and +fault_tables gives the fail flags they must raise
            "fault": begin
                if (!$value$plusargs("fault_tables=%h", faulty) || $isunknown(faulty) || faulty == '0)
                    fail("test=fault needs +fault_tables=MASK, a nonzero 12-bit hex mask");
                else begin
                    apply_resets();
                    tap_idle(2);
                    mbist_run(faulty);
                end
            end
            "reset":
                test_reset();
            default:
                fail($sformatf("unknown test %s", test));
        endcase
        finish_run();
    end

endmodule
