// ============================================================================
// bad_coverage_cell.v : netlist with a scan flop the kit lacks
// ============================================================================
// expect: cannot model cell SDFRQx1_ASAP7_75t_R
module sfu (clk, rst_n, scan_en, scan_in, scan_out, tck, trst_n, tms, tdi, tdo, op_valid, op_ready);
 input clk;
 input rst_n;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input tck;
 input trst_n;
 input tms;
 input tdi;
 output tdo;
 input op_valid;
 output op_ready;

 wire ready_d;

 AND2x2_ASAP7_75t_R _000001_ (.A(op_valid), .B(rst_n), .Y(ready_d));
 SDFRQx1_ASAP7_75t_R \u_intake.ready_reg$_DFF_PN0_  (.CLK(clk), .D(ready_d), .RESETN(rst_n), .SE(scan_en),
    .SI(scan_in[0]), .Q(op_ready));
 BUFx2_ASAP7_75t_R _000002_ (.A(op_ready), .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R _000003_ (.L(tdo));
endmodule
