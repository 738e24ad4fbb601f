--- a/rtl/sfu_table.v
+++ b/rtl/sfu_table.v
@@ -30,6 +30,7 @@
 );
 
     wire        macro_enable;
+    wire        macro_select;
     wire        macro_write;
     wire [7:0]  macro_addr;
     wire [63:0] macro_wdata;
@@ -46,6 +47,10 @@
     assign macro_addr   = mbist_active ? mbist_addr : (cfg_write ? cfg_addr : read_addr);
     assign macro_wdata  = mbist_active ? {64{mbist_data}} : cfg_data;
 
+    // The macro stays idle while the chains shift, since its clock runs
+    // through the gate's test enable and its inputs hold chain data
+    assign macro_select = macro_enable & ~scan_en;
+
     // The macro is clocked only in cycles that use it
     sfu_clock_gate u_macro_gate (
         .clk         (clk),
@@ -56,7 +61,7 @@
 
     sfu_sram u_sram (
         .clk    (macro_clk),
-        .enable (macro_enable),
+        .enable (macro_select),
         .write  (macro_write),
         .addr   (macro_addr),
         .wdata  (macro_wdata),
--- a/rtl/sfu_tap.v
+++ b/rtl/sfu_tap.v
@@ -40,7 +40,7 @@
     localparam [3:0] IDCODE = 4'b0010;
     localparam [3:0] MBIST  = 4'b1000;
 
-    localparam [31:0] IDCODE_VALUE = {4'h1, 16'h5F75, IDCODE_MANUFACTURER, 1'b1};
+    localparam [31:0] IDCODE_VALUE = {4'h2, 16'h5F75, IDCODE_MANUFACTURER, 1'b1};
 
     reg  [3:0]  state;
     reg  [3:0]  next_state;
