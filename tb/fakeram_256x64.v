// ============================================================================
// fakeram_256x64.v : coefficient memory model with an injectable fault
// ============================================================================
// The plusarg +sram_fault=TEXT[,TEXT...] makes every instance whose
// hierarchical name contains one of the texts read bit 5 of word 17 as 1.
// Names and texts are compared with every character other than letters and
// digits removed, so that the same text finds the instance in the RTL and in
// a flattened netlist.
//
// The plusarg +sram_coupling=TEXT[,TEXT...] gives the instances it names a
// coupling fault instead: a write of all ones over all zeros to word 16 sets
// bit 5 of word 15. March C- finds it only in its descending element that
// reads zeros and writes ones, so it shows whether that element runs in
// address order. Coefficient words are never all ones, so table loads do
// not set it off.
//
// Every instance enrolls its hierarchical name in the package below and, once
// a bench sets listening, logs its pins at each edge of its clock.

// ----------------------------------------------------------------------------
// Pin log
// ----------------------------------------------------------------------------
package fakeram_256x64_log;

    typedef struct {
        int         macro;
        logic       enable;
        logic       write;
        logic [7:0] address;
    } access_t;

    bit      listening = 1'b0;
    string   macros [$];
    access_t accesses [$];

    function automatic int enroll(input string name);
        macros.push_back(name);
        return macros.size() - 1;
    endfunction

    function automatic void record(input int macro, input logic enable, input logic write, input logic [7:0] address);
        access_t access;
        if (!listening)
            return;
        access.macro   = macro;
        access.enable  = enable;
        access.write   = write;
        access.address = address;
        accesses.push_back(access);
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Memory
// ----------------------------------------------------------------------------
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];
    reg        faulty;
    reg        coupled;
    string     wanted;

    function automatic string squeeze(input string text);
        string result;
        result = "";
        for (int i = 0; i < text.len(); i++) begin
            if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9"))
                result = {result, text.substr(i, i)};
        end
        return result;
    endfunction

    function automatic bit contains(input string text, input string part);
        if (part.len() == 0 || part.len() > text.len())
            return 1'b0;
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // True when any comma-separated text of the list is part of the name
    function automatic bit listed(input string name, input string list);
        int first;
        first = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                if (i > first && contains(name, squeeze(list.substr(first, i - 1))))
                    return 1'b1;
                first = i + 1;
            end
        end
        return 1'b0;
    endfunction

    initial begin
        faulty  = 1'b0;
        coupled = 1'b0;
        if ($value$plusargs("sram_fault=%s", wanted))
            faulty = listed(squeeze($sformatf("%m")), wanted);
        if ($value$plusargs("sram_coupling=%s", wanted))
            coupled = listed(squeeze($sformatf("%m")), wanted);
    end

    int log_index;

    initial
        log_index = fakeram_256x64_log::enroll($sformatf("%m"));

    always @(posedge clk)
        fakeram_256x64_log::record(log_index, ce_in, we_in, addr_in);

    // Write replaces the word
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            if (we_in && coupled && addr_in == 8'd16 && wd_in == {64{1'b1}} && mem[16] == 64'd0)
                mem[15][5] <= 1'b1;
            rd_out <= (faulty && addr_in == 8'd17) ? (mem[addr_in] | 64'h20) : mem[addr_in];
        end
    end

endmodule
