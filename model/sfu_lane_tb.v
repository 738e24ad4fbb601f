// ============================================================================
// sfu_lane_tb.v : lane against the model vectors, tables loaded by cfg
// ============================================================================
`timescale 1ns/1ps

module sfu_lane_tb;

    localparam MAX_VECTORS = 8192;
    localparam LATENCY     = 6;

    reg         clk;
    reg         rst;
    reg         in_valid;
    reg  [2:0]  in_func;
    reg  [31:0] in_operand;
    reg         mode_write;
    reg  [7:0]  mode_index;
    reg  [31:0] mode_data;
    reg         cfg_write_a;
    reg         cfg_write_b;
    reg  [7:0]  cfg_addr;
    reg  [63:0] cfg_data;
    wire        fail_a;
    wire        fail_b;
    wire [31:0] out_result;

    sfu_lane dut (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .in_valid     (in_valid),
        .in_func      (in_func),
        .in_operand   (in_operand),
        .mode_write   (mode_write),
        .mode_index   (mode_index),
        .mode_data    (mode_data),
        .cfg_write_a  (cfg_write_a),
        .cfg_write_b  (cfg_write_b),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .mbist_active (1'b0),
        .mbist_enable (1'b0),
        .mbist_write  (1'b0),
        .mbist_addr   (8'd0),
        .mbist_data   (1'b0),
        .mbist_check  (1'b0),
        .mbist_expect (1'b0),
        .mbist_clear  (1'b0),
        .fail_a       (fail_a),
        .fail_b       (fail_b),
        .out_result   (out_result)
    );

    initial clk = 1'b0;
    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Tables and vectors
    // ------------------------------------------------------------------------
    reg [63:0] table_a [0:255];
    reg [63:0] table_b [0:255];
    reg [31:0] vectors [0:2*MAX_VECTORS-1];

    // Beats in flight, indexed by cycles since issue
    reg [31:0] expect_pipe [0:LATENCY];
    reg        check_pipe  [0:LATENCY];
    reg [2:0]  func_pipe   [0:LATENCY];
    reg [31:0] operand_pipe [0:LATENCY];

    integer errors;
    integer checked;
    integer stage;
    integer i;
    integer k;
    integer count;
    integer mode;
    integer func;

    // Stimulus changes on the falling edge, so that no input moves with a
    // rising edge; the beat now in cycle 8 is compared in its second half
    always @(negedge clk) begin
        if (check_pipe[LATENCY]) begin
            checked = checked + 1;
            if (out_result !== expect_pipe[LATENCY]) begin
                errors = errors + 1;
                if (errors <= 20)
                    $display("MISMATCH func %0d operand %08h got %08h expected %08h",
                             func_pipe[LATENCY], operand_pipe[LATENCY], out_result, expect_pipe[LATENCY]);
            end
        end
    end

    always @(posedge clk) begin
        for (stage = LATENCY; stage > 0; stage = stage - 1) begin
            expect_pipe[stage]  <= expect_pipe[stage-1];
            check_pipe[stage]   <= check_pipe[stage-1];
            func_pipe[stage]    <= func_pipe[stage-1];
            operand_pipe[stage] <= operand_pipe[stage-1];
        end
    end

    task issue;
        input [2:0]  beat_func;
        input [31:0] beat_operand;
        input [31:0] beat_expect;
        begin
            in_valid        <= 1'b1;
            in_func         <= beat_func;
            in_operand      <= beat_operand;
            expect_pipe[0]  <= beat_expect;
            check_pipe[0]   <= 1'b1;
            func_pipe[0]    <= beat_func;
            operand_pipe[0] <= beat_operand;
            @(negedge clk);
            in_valid        <= 1'b0;
            check_pipe[0]   <= 1'b0;
        end
    endtask

    task drain;
        begin
            repeat (LATENCY + 2) @(negedge clk);
        end
    endtask

    task load_vectors;
        input integer which;
        input integer flushed;
        begin
            // an unused entry holds a NaN operand with a zero result, which no vector has
            for (i = 0; i < MAX_VECTORS; i = i + 1) begin
                vectors[2 * i]     = 32'h7FA5_A5A5;
                vectors[2 * i + 1] = 32'h0000_0000;
            end
            case (which + 5 * flushed)
                0: $readmemh("tests/cases/vectors_rcp.hex", vectors);
                1: $readmemh("tests/cases/vectors_rsq.hex", vectors);
                2: $readmemh("tests/cases/vectors_log2.hex", vectors);
                3: $readmemh("tests/cases/vectors_exp2.hex", vectors);
                4: $readmemh("tests/cases/vectors_sin.hex", vectors);
                5: $readmemh("tests/cases/vectors_rcp_ftz.hex", vectors);
                6: $readmemh("tests/cases/vectors_rsq_ftz.hex", vectors);
                7: $readmemh("tests/cases/vectors_log2_ftz.hex", vectors);
                8: $readmemh("tests/cases/vectors_exp2_ftz.hex", vectors);
                default: $readmemh("tests/cases/vectors_sin_ftz.hex", vectors);
            endcase
            count = 0;
            while (count < MAX_VECTORS && !(vectors[2 * count] == 32'h7FA5_A5A5 && vectors[2 * count + 1] == 32'h0000_0000))
                count = count + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        errors      = 0;
        checked     = 0;
        rst         = 1'b1;
        in_valid    = 1'b0;
        in_func     = 3'd0;
        in_operand  = 32'd0;
        mode_write  = 1'b0;
        mode_index  = 8'd0;
        mode_data   = 32'd0;
        cfg_write_a = 1'b0;
        cfg_write_b = 1'b0;
        cfg_addr    = 8'd0;
        cfg_data    = 64'd0;
        for (k = 0; k <= LATENCY; k = k + 1) begin
            check_pipe[k] = 1'b0;
            expect_pipe[k] = 32'd0;
            func_pipe[k] = 3'd0;
            operand_pipe[k] = 32'd0;
        end

        $readmemh("tests/cases/table_a.hex", table_a);
        $readmemh("tests/cases/table_b.hex", table_b);

        repeat (4) @(negedge clk);
        rst <= 1'b0;
        @(negedge clk);

        // Tables through the configuration port
        for (i = 0; i < 256; i = i + 1) begin
            cfg_write_a <= 1'b1;
            cfg_addr    <= i[7:0];
            cfg_data    <= table_a[i];
            @(negedge clk);
            cfg_write_a <= 1'b0;
            cfg_write_b <= 1'b1;
            cfg_data    <= table_b[i];
            @(negedge clk);
            cfg_write_b <= 1'b0;
        end
        @(negedge clk);

        for (mode = 0; mode < 2; mode = mode + 1) begin
            mode_write <= 1'b1;
            mode_index <= 8'd0;
            mode_data  <= mode;
            @(negedge clk);
            mode_write <= 1'b0;
            @(negedge clk);

            for (func = 0; func < 5; func = func + 1) begin
                load_vectors(func, mode);
                $display("mode %0d function %0d: %0d vectors", mode, func, count);
                for (i = 0; i < count; i = i + 1)
                    issue(func[2:0], vectors[2 * i], vectors[2 * i + 1]);

                // the first vectors again, with idle cycles between beats
                for (i = 0; i < count && i < 300; i = i + 1) begin
                    issue(func[2:0], vectors[2 * i], vectors[2 * i + 1]);
                    repeat (i % 3) @(negedge clk);
                end
            end

            // reserved codes give the default NaN
            issue(3'd5, 32'h3F80_0000, 32'h7FC0_0000);
            issue(3'd6, 32'h0000_0000, 32'h7FC0_0000);
            issue(3'd7, 32'hFF80_0000, 32'h7FC0_0000);
            drain;
        end

        // A mode write to another index leaves the flush bit alone
        mode_write <= 1'b1;
        mode_index <= 8'd1;
        mode_data  <= 32'd0;
        @(negedge clk);
        mode_write <= 1'b0;
        issue(3'd0, 32'h0000_0001, 32'h7F80_0000);
        drain;

        $display("checked %0d beats, %0d errors", checked, errors);
        if (errors == 0 && checked > 1000)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
