// ============================================================================
// sfu_nl_capture_ref_tb.sv : reference capture with registers set directly
// ============================================================================
`timescale 1ns/1ps

module sfu_nl_capture_ref_tb;

    localparam realtime SHIFT_HALF   = 5.0;
    localparam realtime CAPTURE_HALF = 0.5333;
    localparam int      MAX_PATTERNS = 256;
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
        .scan_in    (16'd0),
        .scan_out   (),
        .tck        (1'b0),
        .trst_n     (trst_n),
        .tms        (1'b1),
        .tdi        (1'b0),
        .tdo        ()
    );

    // Tables and register access, from the generated module
    sfu_nl_capture_access access ();

    // ------------------------------------------------------------------------
    // Pattern files
    // ------------------------------------------------------------------------
    logic [INPUT_BITS-1:0] inputs [MAX_PATTERNS];
    int                    patterns;
    int                    reached_file;

    task automatic stop(input string message);
        $display("NL FAIL %s", message);
        $error("capture reference bench failed");
        $finish;
    endtask

    task automatic read_files();
        string path;
        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS)
            stop("no usable +patterns=N");
        if (!$value$plusargs("inputs=%s", path))
            stop("no +inputs=FILE");
        $readmemh(path, inputs, 0, patterns - 1);
        if ($isunknown(inputs[patterns - 1]))
            stop($sformatf("%s holds fewer than %0d patterns", path, patterns));
        if (!$value$plusargs("reached=%s", path))
            stop("no +reached=FILE");
        reached_file = $fopen(path, "w");
        if (reached_file == 0)
            stop($sformatf("cannot write %s", path));
    endtask

    // ------------------------------------------------------------------------
    // Load and capture
    // ------------------------------------------------------------------------
    task automatic clock_cycle();
        #(SHIFT_HALF) clk = 1'b1;
        #(SHIFT_HALF) clk = 1'b0;
    endtask

    task automatic apply_inputs(input int pattern);
        {rd_data, op_data, usage_mask, op_valid} = {inputs[pattern][INPUT_BITS-1:4], inputs[pattern][0]};
    endtask

    // The load is one edge with scan_en high, so that every clock gate
    // passes it, and with each register's data input replaced by its value.
    // Launch and capture then follow as in the scan bench.
    task automatic capture(input int pattern);
        access.set_registers(pattern);
        clock_cycle();
        access.release_registers();
        #1.0;
        access.restore_tables(pattern);
        apply_inputs(pattern);
        #1.0 scan_en = 1'b0;
        #(SHIFT_HALF - 2.0) clk = 1'b1;
        #(CAPTURE_HALF) clk = 1'b0;
        #(CAPTURE_HALF) clk = 1'b1;
        #(CAPTURE_HALF) clk = 1'b0;
        #1.0 scan_en = 1'b1;
        access.write_registers(reached_file);
        #(SHIFT_HALF - 1.0);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        read_files();
        repeat (4)
            clock_cycle();
        rst_n  = 1'b1;
        trst_n = 1'b1;
        repeat (4)
            clock_cycle();
        for (int pattern = 0; pattern < patterns; pattern++)
            capture(pattern);
        $fclose(reached_file);
        $display("NL PASS %0d patterns set and captured", patterns);
        $finish;
    end

endmodule
