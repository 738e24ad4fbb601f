// ============================================================================
// sfu_nl_capture_tb.sv : scan load, at-speed capture and unload
// ============================================================================
`timescale 1ns/1ps

module sfu_nl_capture_tb;

    localparam realtime SHIFT_HALF   = 5.0;
    localparam realtime CAPTURE_HALF = 0.5333;
    localparam int      CHAINS       = 16;
    localparam int      MAX_PATTERNS = 256;
    localparam int      MAX_SHIFT    = 4096;
    localparam int      INPUT_BITS   = 568;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         clk        = 1'b0;
    logic         rst_n      = 1'b0;
    logic         op_valid   = 1'b0;
    logic [47:0]  op_data    = '0;
    logic [3:0]   usage_mask = '0;
    logic [511:0] rd_data    = '0;
    logic         scan_en    = 1'b1;
    logic [15:0]  scan_in    = '0;
    wire  [15:0]  scan_out;
    logic         trst_n     = 1'b0;

    sfu dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_valid   (op_valid),
        .op_data    (op_data),
        .op_ready   (),
        .usage_mask (usage_mask),
        .rd_data    (rd_data),
        .rd_grant   (),
        .rd_reg     (),
        .rd_quad    (),
        .wb_valid   (),
        .wb_reg     (),
        .wb_quad    (),
        .wb_data    (),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .tck        (1'b0),
        .trst_n     (trst_n),
        .tms        (1'b1),
        .tdi        (1'b0),
        .tdo        ()
    );

    // Table contents and read words of the pattern, from the generated module
    sfu_nl_capture_access access ();

    // ------------------------------------------------------------------------
    // Pattern files
    // ------------------------------------------------------------------------
    // inputs: {rd_data, op_data, usage_mask, 3'b0, op_valid} per pattern
    // stream: scan_in per shift cycle, pattern after pattern
    logic [INPUT_BITS-1:0] inputs [MAX_PATTERNS];
    logic [15:0]           stream [MAX_PATTERNS * MAX_SHIFT];
    int                    patterns;
    int                    shift;
    int                    unload_file;

    task automatic stop(input string message);
        $display("NL FAIL %s", message);
        $error("capture bench failed");
        $finish;
    endtask

    task automatic read_files();
        string path;
        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS)
            stop("no usable +patterns=N");
        if (!$value$plusargs("shift=%d", shift) || shift < 1 || shift > MAX_SHIFT)
            stop("no usable +shift=N");
        if (!$value$plusargs("inputs=%s", path))
            stop("no +inputs=FILE");
        $readmemh(path, inputs, 0, patterns - 1);
        if ($isunknown(inputs[patterns - 1]))
            stop($sformatf("%s holds fewer than %0d patterns", path, patterns));
        if (!$value$plusargs("stream=%s", path))
            stop("no +stream=FILE");
        $readmemh(path, stream, 0, patterns * shift - 1);
        if ($isunknown(stream[patterns * shift - 1]))
            stop($sformatf("%s holds fewer than %0d cycles", path, patterns * shift));
        if (!$value$plusargs("unload=%s", path))
            stop("no +unload=FILE");
        unload_file = $fopen(path, "w");
        if (unload_file == 0)
            stop($sformatf("cannot write %s", path));
    endtask

    // ------------------------------------------------------------------------
    // Shift and capture
    // ------------------------------------------------------------------------
    // Each shift cycle starts with clk low. scan_in changes there, and
    // scan_out is taken 1 ns before the rising edge, when the output lockup
    // latch passes the last register.
    task automatic shift_cycle(input logic [15:0] bits, output logic [15:0] seen);
        scan_in = bits;
        #(SHIFT_HALF - 1.0);
        seen = scan_out;
        #1.0 clk = 1'b1;
        #(SHIFT_HALF) clk = 1'b0;
    endtask

    task automatic apply_inputs(input int pattern);
        {rd_data, op_data, usage_mask, op_valid} = {inputs[pattern][INPUT_BITS-1:4], inputs[pattern][0]};
    endtask

    // Launch and capture at 937.5 MHz. The tables take the pattern's
    // contents and read word first, because shifting clocks them with
    // whatever enables the chains hold.
    task automatic capture(input int pattern);
        #1.0;
        access.restore_tables(pattern);
        apply_inputs(pattern);
        #1.0 scan_en = 1'b0;
        #(SHIFT_HALF - 2.0) clk = 1'b1;
        #(CAPTURE_HALF) clk = 1'b0;
        #(CAPTURE_HALF) clk = 1'b1;
        #(CAPTURE_HALF) clk = 1'b0;
        #1.0 scan_en = 1'b1;
        #(SHIFT_HALF - 1.0);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        logic [15:0] seen;
        read_files();

        // Resets
        repeat (4)
            shift_cycle(16'd0, seen);
        rst_n  = 1'b1;
        trst_n = 1'b1;

        // First load alone, then each unload overlaps the next load
        for (int cycle = 0; cycle < shift; cycle++)
            shift_cycle(stream[cycle], seen);
        for (int pattern = 0; pattern < patterns; pattern++) begin
            capture(pattern);
            for (int cycle = 0; cycle < shift; cycle++) begin
                shift_cycle(pattern + 1 < patterns ? stream[(pattern + 1) * shift + cycle] : 16'd0, seen);
                $fwrite(unload_file, "%b\n", seen);
            end
        end
        $fclose(unload_file);
        $display("NL PASS %0d patterns loaded, captured and unloaded", patterns);
        $finish;
    end

endmodule
