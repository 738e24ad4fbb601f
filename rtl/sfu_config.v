// ============================================================================
// sfu_config.v : table and mode writes with low-half holding
// ============================================================================
module sfu_config #(
    parameter LANES = 6
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                scan_en,

    input  wire                apply,
    input  wire [47:0]         packet,

    output wire [LANES-1:0]    write_a,
    output wire [LANES-1:0]    write_b,
    output wire [7:0]          table_addr,
    output wire [64*LANES-1:0] table_data,

    output wire                mode_write,
    output wire [7:0]          mode_index,
    output wire [31:0]         mode_data
);

    // Packet fields
    wire [1:0]  kind       = packet[47:46];
    wire        broadcast  = packet[45];
    wire [2:0]  lane_index = packet[44:42];
    wire        table_b    = packet[41];
    wire        high_half  = packet[40];
    wire [7:0]  address    = packet[39:32];
    wire [31:0] data       = packet[31:0];

    wire table_write = apply & (kind == 2'b01);

    assign table_addr = address;
    assign mode_write = apply & (kind == 2'b10);
    assign mode_index = address;
    assign mode_data  = data;

    // Per-lane holding register and write strobes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            reg  [31:0] holding;
            wire        holding_clk;
            wire        selected   = broadcast | (lane_index == lane);
            wire        low_write  = table_write & selected & ~high_half;
            wire        high_write = table_write & selected & high_half;

            sfu_clock_gate u_holding_gate (
                .clk         (clk),
                .enable      (low_write | reset),
                .test_enable (scan_en),
                .gated_clk   (holding_clk)
            );

            always @(posedge holding_clk) begin
                if (reset)
                    holding <= 32'd0;
                else
                    holding <= data;
            end

            assign write_a[lane]               = high_write & ~table_b;
            assign write_b[lane]               = high_write & table_b;
            assign table_data[64 * lane +: 64] = {data, holding};
        end
    endgenerate

endmodule
