--- a/tb/netlist/sfu_nl_access_tb.sv
+++ b/tb/netlist/sfu_nl_access_tb.sv
@@ -0,0 +1,198 @@
+// ============================================================================
+// sfu_nl_access_tb.sv : table enables and writes around scan loads
+// ============================================================================
+`timescale 1ns/1ps
+
+module sfu_nl_access_tb;
+
+    localparam realtime SHIFT_HALF   = 5.0;
+    localparam realtime CAPTURE_HALF = 0.5333;
+    localparam int      TABLES       = 12;
+    localparam int      MAX_LOADS    = 257;
+    localparam int      MAX_SHIFT    = 4096;
+    localparam int      INPUT_BITS   = 568;
+    localparam int      RESET_CYCLES = 4;
+    localparam int      AFTER_RESET  = 4;
+    localparam int      AFTER_RUN    = 8;
+
+    // ------------------------------------------------------------------------
+    // Design under test
+    // ------------------------------------------------------------------------
+    // The TAP pins stay as the test protocol gives them for shift and
+    // capture, which holds the TAP in Test-Logic-Reset
+    logic         clk        = 1'b0;
+    logic         rst_n      = 1'b0;
+    logic         op_valid   = 1'b0;
+    logic [47:0]  op_data    = '0;
+    logic [3:0]   usage_mask = '0;
+    logic [511:0] rd_data    = '0;
+    logic         scan_en    = 1'b1;
+    logic [15:0]  scan_in    = '0;
+    wire  [15:0]  scan_out;
+
+    sfu dut (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .op_valid   (op_valid),
+        .op_data    (op_data),
+        .op_ready   (),
+        .usage_mask (usage_mask),
+        .rd_data    (rd_data),
+        .rd_grant   (),
+        .rd_reg     (),
+        .rd_quad    (),
+        .wb_valid   (),
+        .wb_reg     (),
+        .wb_quad    (),
+        .wb_data    (),
+        .scan_en    (scan_en),
+        .scan_in    (scan_in),
+        .scan_out   (scan_out),
+        .tck        (1'b0),
+        .trst_n     (1'b0),
+        .tms        (1'b1),
+        .tdi        (1'b0),
+        .tdo        ()
+    );
+
+    // Table pins and held registers, from the generated module
+    sfu_nl_access_probe probe ();
+
+    // ------------------------------------------------------------------------
+    // Pattern files
+    // ------------------------------------------------------------------------
+    // inputs: {rd_data, op_data, usage_mask, 3'b0, op_valid} per load
+    // stream: scan_in per shift cycle, load after load
+    logic [INPUT_BITS-1:0] inputs [MAX_LOADS];
+    logic [15:0]           stream [MAX_LOADS * MAX_SHIFT];
+    int                    patterns;
+    int                    shift;
+
+    task automatic stop(input string message);
+        $display("NL FAIL %s", message);
+        $error("table access bench failed");
+        $finish;
+    endtask
+
+    task automatic read_files();
+        string path;
+        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns >= MAX_LOADS)
+            stop("no usable +patterns=N");
+        if (!$value$plusargs("shift=%d", shift) || shift < 1 || shift > MAX_SHIFT)
+            stop("no usable +shift=N");
+        if (!$value$plusargs("inputs=%s", path))
+            stop("no +inputs=FILE");
+        $readmemh(path, inputs, 0, patterns);
+        if ($isunknown(inputs[patterns]))
+            stop($sformatf("%s holds fewer than %0d loads", path, patterns + 1));
+        if (!$value$plusargs("stream=%s", path))
+            stop("no +stream=FILE");
+        $readmemh(path, stream, 0, (patterns + 1) * shift - 1);
+        if ($isunknown(stream[(patterns + 1) * shift - 1]))
+            stop($sformatf("%s holds fewer than %0d cycles", path, (patterns + 1) * shift));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Table watch
+    // ------------------------------------------------------------------------
+    // Each table is sampled at the rising edge of its own clock pin. An
+    // unknown enable in shift and an unknown enable or write elsewhere count
+    // as accesses, since a tester cannot rule them out.
+    typedef enum int {LOAD, LAUNCH, CAPTURE, AFTER} phase_t;
+    phase_t phase = LOAD;
+
+    int edges [4]            = '{default: 0};
+    int table_edges [TABLES] = '{default: 0};
+    int enabled [TABLES]     = '{default: 0};
+    int unknown [TABLES]     = '{default: 0};
+    int written [TABLES][4]  = '{default: 0};
+
+    always @(posedge clk)
+        edges[scan_en === 1'b1 ? LOAD : phase]++;
+
+    for (genvar index = 0; index < TABLES; index++) begin : gen_table
+        always @(posedge probe.clocks[index]) begin
+            if (scan_en === 1'b1) begin
+                table_edges[index]++;
+                if (probe.enables[index] === 1'b1)
+                    enabled[index]++;
+                else if (probe.enables[index] !== 1'b0)
+                    unknown[index]++;
+            end else if (probe.enables[index] !== 1'b0 && probe.writes[index] !== 1'b0) begin
+                written[index][phase]++;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Shift, capture and the end of the test
+    // ------------------------------------------------------------------------
+    task automatic shift_cycle(input logic [15:0] bits);
+        scan_in = bits;
+        #(SHIFT_HALF) clk = 1'b1;
+        #(SHIFT_HALF) clk = 1'b0;
+    endtask
+
+    task automatic load(input int index);
+        {rd_data, op_data, usage_mask, op_valid} = {inputs[index][INPUT_BITS-1:4], inputs[index][0]};
+        for (int cycle = 0; cycle < shift; cycle++)
+            shift_cycle(stream[index * shift + cycle]);
+        if (probe.held !== '0)
+            stop($sformatf("load %0d left the held registers at %b", index, probe.held));
+    endtask
+
+    // op_valid falls before scan_en and stays low through both pulses
+    task automatic capture();
+        #1.0 op_valid = 1'b0;
+        #1.0 scan_en = 1'b0;
+        phase = LAUNCH;
+        #(SHIFT_HALF - 2.0) clk = 1'b1;
+        #(CAPTURE_HALF) clk = 1'b0;
+        phase = CAPTURE;
+        #(CAPTURE_HALF) clk = 1'b1;
+        #(CAPTURE_HALF) clk = 1'b0;
+        #1.0 scan_en = 1'b1;
+        phase = LOAD;
+        #(SHIFT_HALF - 1.0);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run
+    // ------------------------------------------------------------------------
+    initial begin
+        read_files();
+        probe.fill_tables();
+
+        repeat (RESET_CYCLES)
+            shift_cycle(16'd0);
+        rst_n = 1'b1;
+
+        load(0);
+        for (int pattern = 0; pattern < patterns; pattern++) begin
+            capture();
+            load(pattern + 1);
+        end
+
+        // Back to functional operation through a shader reset
+        #1.0 op_valid = 1'b0;
+        rst_n = 1'b0;
+        #1.0 scan_en = 1'b0;
+        phase = AFTER;
+        #(SHIFT_HALF - 2.0);
+        repeat (AFTER_RESET)
+            shift_cycle(scan_in);
+        rst_n = 1'b1;
+        repeat (AFTER_RUN)
+            shift_cycle(scan_in);
+
+        $display("NL EDGES shift %0d launch %0d capture %0d after %0d",
+                 edges[LOAD], edges[LAUNCH], edges[CAPTURE], edges[AFTER]);
+        for (int index = 0; index < TABLES; index++)
+            $display("NL TABLE %0d edges %0d enabled %0d unknown %0d launch %0d capture %0d after %0d",
+                     index, table_edges[index], enabled[index], unknown[index],
+                     written[index][LAUNCH], written[index][CAPTURE], written[index][AFTER]);
+        $display("NL PASS %0d patterns and a last load run", patterns);
+        $finish;
+    end
+
+endmodule
--- a/tb/netlist/sfu_nl_tb.sv
+++ b/tb/netlist/sfu_nl_tb.sv
@@ -8,7 +8,7 @@
     localparam realtime     CLK_HALF   = 0.5333;
     localparam realtime     TCK_HALF   = 10.0;
     localparam realtime     WATCHDOG   = 400_000.0;
-    localparam logic [31:0] IDCODE     = 32'h15F7_5001;
+    localparam logic [31:0] IDCODE     = 32'h25F7_5001;
     localparam logic [3:0]  IR_IDCODE  = 4'b0010;
     localparam logic [3:0]  IR_MBIST   = 4'b1000;
     localparam logic [3:0]  IR_BYPASS  = 4'b1111;
