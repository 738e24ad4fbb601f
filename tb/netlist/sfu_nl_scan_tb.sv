// ============================================================================
// sfu_nl_scan_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns/1ps

module sfu_nl_scan_tb;

    localparam int      CHAINS     = 16;
    localparam realtime SHIFT_HALF = 5.0;
    localparam int      STRIPES    = 128;
    localparam int      PATTERN    = 256;
    localparam int      MAX_LENGTH = 4096;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         clk      = 1'b0;
    logic         scan_en  = 1'b1;
    logic [15:0]  scan_in  = '0;
    wire  [15:0]  scan_out;
    logic         trst_n   = 1'b0;

    sfu dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .op_valid   (1'b0),
        .op_data    (48'd0),
        .op_ready   (),
        .usage_mask (4'd0),
        .rd_data    (512'd0),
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

    always #(SHIFT_HALF) clk = ~clk;

    // ------------------------------------------------------------------------
    // Chain table: bit 16 inversion parity, bits 15:0 register count
    // ------------------------------------------------------------------------
    logic [31:0] chain_table [CHAINS];
    int          length [CHAINS];
    bit          parity [CHAINS];
    int          longest = 0;
    int          errors  = 0;

    // Bit c of the stream into chain k: 0011 repeated, then zeros with one
    // walking one whose place differs from chain to chain
    function automatic logic stream(input int chain, input int cycle);
        if (cycle < 0 || cycle >= PATTERN)
            return 1'b0;
        if (cycle < STRIPES)
            return cycle % 4 >= 2;
        return cycle == walking_one(chain);
    endfunction

    function automatic int walking_one(input int chain);
        return STRIPES + 40 + 3 * chain;
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // scan_in changes on the falling edge and scan_out is taken 1 ns before
    // the rising edge, so the output lockup latch has passed the last
    // register's value by then
    int                 mismatches [CHAINS];
    int                 unknowns [CHAINS];
    int                 last_one [CHAINS];

    initial begin
        string path;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("NL FAIL no +chains=FILE");
            $error("scan bench failed");
            $finish;
        end
        $readmemh(path, chain_table);
        for (int k = 0; k < CHAINS; k++) begin
            if ($isunknown(chain_table[k]) || chain_table[k][15:0] == 0 || chain_table[k][15:0] > MAX_LENGTH) begin
                $display("NL FAIL chain table %s has no usable entry for chain %0d", path, k);
                $error("scan bench failed");
                $finish;
            end
            length[k]     = chain_table[k][15:0];
            parity[k]     = chain_table[k][16];
            mismatches[k] = 0;
            unknowns[k]   = 0;
            last_one[k]   = -1;
            longest       = length[k] > longest ? length[k] : longest;
        end

        repeat (2) @(posedge clk);
        for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = stream(k, cycle);
            #(2 * SHIFT_HALF - 1.0);
            for (int k = 0; k < CHAINS; k++) begin
                int sent;
                logic value;
                sent  = cycle - length[k];
                value = scan_out[k] ^ parity[k];
                if (sent < 0 || sent >= PATTERN)
                    continue;
                if ($isunknown(scan_out[k]))
                    unknowns[k]++;
                else if (value !== stream(k, sent))
                    mismatches[k]++;
                if (value === 1'b1)
                    last_one[k] = cycle;
            end
        end

        // Verdict per chain
        for (int k = 0; k < CHAINS; k++) begin
            int observed;
            observed = last_one[k] - walking_one(k);
            if (mismatches[k] == PATTERN)
                $display("NL CHAIN %0d length %0d observed %0d parity %0d mismatches %0d unknown %0d inverted",
                         k, length[k], observed, parity[k], mismatches[k], unknowns[k]);
            else
                $display("NL CHAIN %0d length %0d observed %0d parity %0d mismatches %0d unknown %0d",
                         k, length[k], observed, parity[k], mismatches[k], unknowns[k]);
            if (mismatches[k] != 0 || unknowns[k] != 0)
                errors++;
        end
        if (errors == 0) begin
            $display("NL PASS %0d chains shifted %0d bits each", CHAINS, PATTERN);
        end else begin
            $display("NL FAIL %0d of %0d chains", errors, CHAINS);
            $error("scan bench failed");
        end
        $finish;
    end

endmodule
