// ============================================================================
// sfu_table.v : coefficient table with MBIST mux and comparator
// ============================================================================
module sfu_table (
    input  wire        clk,
    input  wire        scan_en,

    // functional read, address driven in pipeline cycle 3
    input  wire        read_en,
    input  wire [7:0]  read_addr,

    // configuration write
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [63:0] cfg_data,

    // MBIST
    input  wire        mbist_active,
    input  wire        mbist_enable,
    input  wire        mbist_write,
    input  wire [7:0]  mbist_addr,
    input  wire        mbist_data,
    input  wire        mbist_check,
    input  wire        mbist_expect,
    input  wire        mbist_clear,

    // read word, valid in the second cycle after its address
    output wire [63:0] read_data,
    output wire        fail
);

    wire        macro_enable;
    wire        macro_write;
    wire [7:0]  macro_addr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_rdata;
    wire        macro_clk;
    wire        capture_clk;
    reg         read_pending;
    reg  [63:0] read_word;
    reg         fail_flag;

    // Macro input select
    assign macro_enable = mbist_active ? mbist_enable : (read_en | cfg_write);
    assign macro_write  = mbist_active ? mbist_write : cfg_write;
    assign macro_addr   = mbist_active ? mbist_addr : (cfg_write ? cfg_addr : read_addr);
    assign macro_wdata  = mbist_active ? {64{mbist_data}} : cfg_data;

    // The macro is clocked only in cycles that use it
    sfu_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    sfu_sram u_sram (
        .clk    (macro_clk),
        .enable (macro_enable),
        .write  (macro_write),
        .addr   (macro_addr),
        .wdata  (macro_wdata),
        .rdata  (macro_rdata)
    );

    // Read data register beside the macro
    always @(posedge clk) begin
        read_pending <= macro_enable & ~macro_write;
    end

    sfu_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_word <= macro_rdata;
    end

    assign read_data = read_word;

    // Sticky comparator
    always @(posedge clk) begin
        if (mbist_clear)
            fail_flag <= 1'b0;
        else if (mbist_check && (read_word != {64{mbist_expect}}))
            fail_flag <= 1'b1;
    end

    assign fail = fail_flag;

endmodule
