// ============================================================================
// sfu_operand.v : granted read port to lane operands
// ============================================================================
module sfu_operand (
    input  wire [511:0] rd_data,
    input  wire [1:0]   port,
    output wire [127:0] operands
);

    // Word j of the port goes to lane j
    wire [127:0] low_pair  = port[0] ? rd_data[255:128] : rd_data[127:0];
    wire [127:0] high_pair = port[0] ? rd_data[511:384] : rd_data[383:256];

    assign operands = port[1] ? high_pair : low_pair;

endmodule
