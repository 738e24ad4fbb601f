// ============================================================================
// sfu_tb.sv : self-checking testbench of the transcendental slot
// ============================================================================
`timescale 1ns/1ps

module sfu_tb;

    localparam int MAX_INST     = 4096;
    localparam int MAX_CONFIG   = 16384;
    localparam int MAX_VECTORS  = 65536;
    localparam int LANES        = 6;
    localparam int QUAD_LATENCY = 9;
    localparam int PAIR_LATENCY = 10;
    localparam int RF_LATENCY   = 2;
    localparam int IMAGE_SET    = 10;
    localparam int VECTOR_SETS  = 15;

    // Loops over threads, lanes, functions and tables take these variable
    // bounds, which keep Verilator from unrolling them into a very large build.
    int threads   = 64;
    int lanes     = LANES;
    int functions = 5;
    int tables    = 2;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         clk        = 1'b0;
    logic         rst_n      = 1'b1;
    logic         op_valid   = 1'b0;
    logic [47:0]  op_data    = '0;
    wire          op_ready;
    logic [3:0]   usage_mask = 4'h0;
    logic [511:0] rd_data    = '0;
    wire  [3:0]   rd_grant;
    wire  [39:0]  rd_reg;
    wire  [15:0]  rd_quad;
    wire  [1:0]   wb_valid;
    wire  [19:0]  wb_reg;
    wire  [7:0]   wb_quad;
    wire  [255:0] wb_data;
    logic         scan_en    = 1'b0;
    logic [15:0]  scan_in    = '0;
    wire  [15:0]  scan_out;
    logic         tck        = 1'b0;
    logic         trst_n     = 1'b1;
    logic         tms        = 1'b1;
    logic         tdi        = 1'b0;
    wire          tdo;

    sfu dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_valid   (op_valid),
        .op_data    (op_data),
        .op_ready   (op_ready),
        .usage_mask (usage_mask),
        .rd_data    (rd_data),
        .rd_grant   (rd_grant),
        .rd_reg     (rd_reg),
        .rd_quad    (rd_quad),
        .wb_valid   (wb_valid),
        .wb_reg     (wb_reg),
        .wb_quad    (wb_quad),
        .wb_data    (wb_data),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .tck        (tck),
        .trst_n     (trst_n),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo)
    );

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    int    error_count = 0;
    int    cycle       = 0;
    string test_name   = "workload";

    int    fail_limit  = 40;

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= fail_limit)
            $display("BENCH FAIL [%s] cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
        else if (error_count == fail_limit + 1)
            $display("BENCH FAIL [%s] further failures not shown", test_name);
    endfunction

    function automatic void note(input string message);
        $display("[%s] cycle %0d: %s", test_name, cycle, message);
    endfunction

    `include "tb/sfu_tb_float.svh"
    `include "tb/sfu_tb_tap.svh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // The window around each rising edge of clk is the only time at which
    // the registered outputs may change. While clk_hold is set, clk stops
    // low after its next falling edge.
    real period_ns          = 1.066667;
    bit  edge_window        = 1'b1;
    bit  reset_at_next_edge = 1'b0;
    bit  clk_hold           = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns * 0.45) edge_window = 1'b1;
            #(period_ns * 0.05);
            clk = 1'b1;
            if (reset_at_next_edge) begin
                rst_n              = 1'b0;
                reset_at_next_edge = 1'b0;
            end
            #(period_ns * 0.05) edge_window = 1'b0;
            #(period_ns * 0.45) clk = 1'b0;
            while (clk_hold)
                #(period_ns);
        end
    end

    initial forever #10 tck = ~tck;

    // ------------------------------------------------------------------------
    // Edge sampling
    // ------------------------------------------------------------------------
    logic [3:0] sampled_mask = 4'hF;
    int         high_edges   = 0;
    bit         armed        = 1'b0;
    bit         reset_event  = 1'b0;

    always @(posedge clk) begin
        cycle++;
        sampled_mask = usage_mask;
        if (rst_n === 1'b1)
            high_edges = (high_edges < 1000) ? high_edges + 1 : high_edges;
        else
            high_edges = 0;
    end

    // Outputs must be low from the moment rst_n falls
    always @(negedge rst_n) begin
        reset_event = 1'b1;
        armed       = 1'b1;
        high_edges  = 0;
        #0.01;
        if (rst_n === 1'b0)
            check_quiet("in the cycle in which rst_n fell");
    end

    function automatic void check_quiet(input string when);
        if (op_ready !== 1'b0)
            fail($sformatf("op_ready is %b %s", op_ready, when));
        if (rd_grant !== 4'h0)
            fail($sformatf("rd_grant is %b %s", rd_grant, when));
        if (wb_valid !== 2'b00)
            fail($sformatf("wb_valid is %b %s", wb_valid, when));
    endfunction

    // Registered outputs change only at a rising edge of clk or when rst_n falls
    always @(op_ready or rd_grant or wb_valid) begin
        if (armed && rst_n === 1'b1 && !edge_window)
            fail($sformatf("op_ready/rd_grant/wb_valid changed between clock edges (%b %b %b)",
                           op_ready, rd_grant, wb_valid));
    end

    always @(rd_reg or rd_quad) begin
        if (armed && rst_n === 1'b1 && !edge_window && rd_grant !== 4'h0)
            fail("rd_reg/rd_quad changed between clock edges during a grant");
    end

    always @(wb_reg or wb_quad or wb_data) begin
        if (armed && rst_n === 1'b1 && !edge_window && wb_valid !== 2'b00)
            fail("write-back fields changed between clock edges during a beat");
    end

    // ------------------------------------------------------------------------
    // Configuration files and golden tables
    // ------------------------------------------------------------------------
    // Memories carry a marker bit above the data, so entries that the file
    // does not fill are recognised.
    string       case_folder = "tests/cases";
    logic [48:0] config_file [MAX_CONFIG];
    int          config_count = 0;

    logic [63:0] golden_table [LANES][2][256];
    bit          golden_known [LANES][2][256];
    logic [31:0] golden_mode  [256];
    bit          golden_mode_set [256];

    logic [32:0] vector_raw [2 * MAX_VECTORS];
    logic [31:0] vector_operand [VECTOR_SETS][$];
    logic [31:0] vector_result  [VECTOR_SETS][$];

    // Another table image, the same in every lane, with its packets. Its
    // vectors are sets IMAGE_SET to IMAGE_SET + 4, flush clear.
    string       image_name = "";
    logic [64:0] image_raw [256];
    logic [63:0] image_word [2][256];
    logic [48:0] image_file [MAX_CONFIG];
    int          image_count = 0;

    function automatic bit file_readable(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    task automatic load_config_file();
        logic [31:0] holding [LANES];
        string       path;
        path = {case_folder, "/config_packets.hex"};
        if (!file_readable(path)) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        for (int i = 0; i < MAX_CONFIG; i++)
            config_file[i] = {1'b1, 48'd0};
        $readmemh(path, config_file);
        config_count = 0;
        while (config_count < MAX_CONFIG && config_file[config_count][48] === 1'b0)
            config_count++;
        if (config_count == 0)
            fail("no configuration packets in the file");

        for (int l = 0; l < lanes; l++) begin
            holding[l] = '0;
            for (int t = 0; t < tables; t++)
                for (int a = 0; a < 256; a++)
                    golden_known[l][t][a] = 1'b0;
        end
        for (int i = 0; i < 256; i++)
            golden_mode_set[i] = 1'b0;

        for (int i = 0; i < config_count; i++) begin
            logic [47:0] packet;
            packet = config_file[i][47:0];
            case (packet[47:46])
                2'b01: begin
                    for (int l = 0; l < lanes; l++) begin
                        if (packet[45] || packet[44:42] == 3'(l)) begin
                            if (!packet[40])
                                holding[l] = packet[31:0];
                            else begin
                                golden_table[l][packet[41]][packet[39:32]] = {packet[31:0], holding[l]};
                                golden_known[l][packet[41]][packet[39:32]] = 1'b1;
                            end
                        end
                    end
                end
                2'b10: begin
                    golden_mode[packet[39:32]]     = packet[31:0];
                    golden_mode_set[packet[39:32]] = 1'b1;
                end
                default: fail($sformatf("configuration file entry %0d is not a table or mode write", i));
            endcase
        end
        note($sformatf("%0d configuration packets", config_count));
    endtask

    // Sets 0 to 4 hold the vectors with the flush bit clear, sets 5 to 9
    // with it set
    task automatic load_vector_file(input logic [2:0] func, input bit flush);
        string path;
        path = {case_folder, "/vectors_", func_name(func).tolower()};
        if (flush)
            path = {path, "_ftz"};
        path = {path, ".hex"};
        read_vector_set(5 * int'(flush) + int'(func), path);
    endtask

    task automatic read_vector_set(input int set, input string path);
        int count;
        vector_operand[set].delete();
        vector_result[set].delete();
        if (!file_readable(path)) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        for (int i = 0; i < 2 * MAX_VECTORS; i++)
            vector_raw[i] = {1'b1, 32'd0};
        $readmemh(path, vector_raw);
        count = 0;
        while (count + 1 < 2 * MAX_VECTORS && vector_raw[count][32] === 1'b0 && vector_raw[count + 1][32] === 1'b0) begin
            vector_operand[set].push_back(vector_raw[count][31:0]);
            vector_result[set].push_back(vector_raw[count + 1][31:0]);
            count += 2;
        end
        if (count == 0)
            fail($sformatf("no vectors in %s", path));
    endtask

    // Reads the image, its packets and its vectors, from
    // table_NAME_a.hex, table_NAME_b.hex, config_packets_NAME.hex and
    // vectors_NAME_FUNC.hex
    task automatic load_image_files(input string name);
        string path;
        image_name = name;
        for (int t = 0; t < tables; t++) begin
            path = {case_folder, "/table_", name, t == 0 ? "_a.hex" : "_b.hex"};
            if (!file_readable(path)) begin
                fail($sformatf("cannot read %s", path));
                return;
            end
            for (int a = 0; a < 256; a++)
                image_raw[a] = {1'b1, 64'd0};
            $readmemh(path, image_raw);
            for (int a = 0; a < 256; a++) begin
                if (image_raw[a][64] !== 1'b0)
                    fail($sformatf("%s holds no word %0d", path, a));
                image_word[t][a] = image_raw[a][63:0];
            end
        end

        path = {case_folder, "/config_packets_", name, ".hex"};
        if (!file_readable(path)) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        for (int i = 0; i < MAX_CONFIG; i++)
            image_file[i] = {1'b1, 48'd0};
        $readmemh(path, image_file);
        image_count = 0;
        while (image_count < MAX_CONFIG && image_file[image_count][48] === 1'b0)
            image_count++;
        if (image_count == 0)
            fail($sformatf("no configuration packets in %s", path));

        for (int f = 0; f < functions; f++)
            read_vector_set(IMAGE_SET + f, {case_folder, "/vectors_", name, "_", func_name(3'(f)).tolower(), ".hex"});
        clear_image_reach();
        forget_image();
        note($sformatf("%s table image: %0d configuration packets", name, image_count));
    endtask

    // ------------------------------------------------------------------------
    // Configuration state as the specification defines it
    // ------------------------------------------------------------------------
    logic [63:0] table_shadow [LANES][2][256];
    bit          table_match  [LANES][2][256];
    logic [31:0] holding_shadow [LANES];
    logic [31:0] mode_shadow  [256];
    int          table_mismatches = LANES * 2 * 256;
    bit          image_match  [LANES][2][256];
    int          image_mismatches = LANES * 2 * 256;
    int          mode_mismatches  = 0;
    bit          flush_shadow     = 1'b0;
    bit          intended_flush   = 1'b0;

    function automatic void set_table_word(input int lane, input int which, input int address, input logic [63:0] word);
        bit match;
        table_shadow[lane][which][address] = word;
        match = golden_known[lane][which][address] && word === golden_table[lane][which][address];
        if (match && !table_match[lane][which][address])
            table_mismatches--;
        else if (!match && table_match[lane][which][address])
            table_mismatches++;
        table_match[lane][which][address] = match;

        match = word === image_word[which][address];
        if (match && !image_match[lane][which][address])
            image_mismatches--;
        else if (!match && image_match[lane][which][address])
            image_mismatches++;
        image_match[lane][which][address] = match;
    endfunction

    // Only words written after the image was read count as matching it
    function automatic void forget_image();
        for (int l = 0; l < lanes; l++)
            for (int t = 0; t < tables; t++)
                for (int a = 0; a < 256; a++)
                    image_match[l][t][a] = 1'b0;
        image_mismatches = LANES * 2 * 256;
    endfunction

    function automatic void forget_tables();
        for (int l = 0; l < lanes; l++)
            for (int t = 0; t < tables; t++)
                for (int a = 0; a < 256; a++)
                    table_match[l][t][a] = 1'b0;
        table_mismatches = LANES * 2 * 256;
        forget_image();
    endfunction

    function automatic void recount_modes();
        mode_mismatches = 0;
        for (int i = 1; i < 256; i++)
            if (golden_mode_set[i] && mode_shadow[i] !== golden_mode[i])
                mode_mismatches++;
    endfunction

    function automatic void reset_configuration();
        for (int l = 0; l < lanes; l++)
            holding_shadow[l] = '0;
        for (int i = 0; i < 256; i++)
            mode_shadow[i] = '0;
        flush_shadow   = 1'b0;
        intended_flush = 1'b0;
        recount_modes();
    endfunction

    // Applies a configuration packet in acceptance order
    function automatic void shadow_packet(input logic [47:0] packet);
        case (packet[47:46])
            2'b01: begin
                for (int l = 0; l < lanes; l++) begin
                    if (packet[45] || packet[44:42] == 3'(l)) begin
                        if (!packet[40])
                            holding_shadow[l] = packet[31:0];
                        else
                            set_table_word(l, int'(packet[41]), int'(packet[39:32]), {packet[31:0], holding_shadow[l]});
                    end
                end
            end
            2'b10: begin
                if (packet[39:32] == 8'd0) begin
                    mode_shadow[0] = {31'd0, packet[0]};
                    flush_shadow   = packet[0];
                end
                else if (golden_mode_set[packet[39:32]])
                    mode_shadow[packet[39:32]] = packet[31:0];
                recount_modes();
            end
            default: ;
        endcase
    endfunction

    function automatic bit configuration_good();
        return table_mismatches == 0 && mode_mismatches == 0;
    endfunction

    function automatic bit image_good();
        return image_mismatches == 0 && mode_mismatches == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------
    function automatic logic [47:0] instruction_packet(input logic [2:0] func, input logic [9:0] source,
                                                        input logic [9:0] destination);
        logic [47:0] packet;
        packet        = 48'({$urandom, $urandom});
        packet[47:46] = 2'b00;
        packet[45:43] = func;
        packet[39:30] = source;
        packet[29:20] = destination;
        return packet;
    endfunction

    function automatic logic [47:0] table_packet(input bit broadcast, input logic [2:0] lane, input bit which,
                                                  input bit high, input logic [7:0] address, input logic [31:0] data);
        return {2'b01, broadcast, lane, which, high, address, data};
    endfunction

    function automatic logic [47:0] mode_packet(input logic [7:0] index, input logic [31:0] data);
        logic [47:0] packet;
        packet        = 48'({$urandom, $urandom});
        packet[47:46] = 2'b10;
        packet[39:32] = index;
        packet[31:0]  = data;
        return packet;
    endfunction

    function automatic logic [47:0] reserved_packet();
        logic [47:0] packet;
        packet        = 48'({$urandom, $urandom});
        packet[47:46] = 2'b11;
        return packet;
    endfunction

    // ------------------------------------------------------------------------
    // Instructions and register file
    // ------------------------------------------------------------------------
    localparam int INST_CREATED   = 0;
    localparam int INST_ACCEPTED  = 1;
    localparam int INST_DONE      = 2;
    localparam int INST_DROPPED   = 3;

    logic [2:0]  inst_func        [MAX_INST];
    logic [9:0]  inst_src         [MAX_INST];
    logic [9:0]  inst_dst         [MAX_INST];
    int          inst_state       [MAX_INST];
    bit          inst_flush       [MAX_INST];
    bit          inst_expect_flush[MAX_INST];
    bit          inst_check_real  [MAX_INST];
    bit   [63:0] inst_check_exact [MAX_INST];
    int          inst_granted     [MAX_INST];
    int          inst_written     [MAX_INST];
    int          inst_first_grant [MAX_INST];
    int          inst_last_grant  [MAX_INST];
    logic [31:0] inst_operand     [MAX_INST][64];
    logic [31:0] inst_expect      [MAX_INST][64];
    logic [31:0] inst_result      [MAX_INST][64];

    logic [31:0] register_file [1024][64];

    int          inst_vector_set  [MAX_INST];
    int          inst_vector_first[MAX_INST];

    logic [31:0] build_operand [64];
    logic [31:0] build_expect  [64];
    bit   [63:0] build_has_expect;
    bit          build_flush;
    int          build_set   = -1;
    int          build_first = 0;

    int          next_id     = 0;
    int          last_instruction = -1;
    int          next_source = 0;
    int          accepted_instructions = 0;

    typedef struct packed {
        logic [47:0] data;
        int          id;
    } packet_t;

    packet_t send_queue [$];

    task automatic send_packet(input logic [47:0] data);
        packet_t packet;
        packet.data = data;
        packet.id   = -1;
        send_queue.push_back(packet);
    endtask

    // Queues an instruction on the operands in build_operand
    function automatic int make_instruction(input logic [2:0] func);
        int      id;
        packet_t packet;
        id = next_id % MAX_INST;
        if (next_id >= MAX_INST && inst_state[id] == INST_ACCEPTED)
            fail("instruction record reused while still in flight");
        next_id++;
        last_instruction      = id;
        inst_func[id]         = func;
        inst_src[id]          = 10'(next_source);
        inst_dst[id]          = 10'($urandom_range(0, 1023));
        inst_state[id]        = INST_CREATED;
        inst_expect_flush[id] = build_flush;
        inst_check_exact[id]  = build_has_expect;
        inst_vector_set[id]   = build_set;
        inst_vector_first[id] = build_first;
        inst_granted[id]      = 0;
        inst_written[id]      = 0;
        inst_first_grant[id]  = -1;
        inst_last_grant[id]   = -1;
        for (int t = 0; t < threads; t++) begin
            inst_operand[id][t] = build_operand[t];
            inst_expect[id][t]  = build_expect[t];
            inst_result[id][t]  = 'x;
            register_file[next_source][t] = build_operand[t];
        end
        next_source = (next_source + 389) % 1024;
        packet.data = instruction_packet(func, inst_src[id], inst_dst[id]);
        packet.id   = id;
        send_queue.push_back(packet);
        return id;
    endfunction

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------
    function automatic logic [31:0] special_operand();
        case ($urandom_range(0, 7))
            0: return {1'b0, 8'hFF, 1'b1, 22'($urandom)};
            1: return {1'b1, 8'hFF, 1'b0, 22'($urandom) | 22'd1};
            2: return F32_POS_INF;
            3: return F32_NEG_INF;
            4: return F32_POS_ZERO;
            5: return F32_NEG_ZERO;
            default: return {1'($urandom), 8'd0, 23'($urandom) | 23'd1};
        endcase
    endfunction

    function automatic logic [31:0] random_operand(input logic [2:0] func);
        logic [31:0] word;
        int          pick;
        word = $urandom;
        pick = $urandom_range(0, 99);
        if (pick < 4)
            return special_operand();
        case (func)
            FUNC_RCP:  word[30:23] = 8'($urandom_range(1, 254));
            FUNC_RSQ: begin
                word[31]    = (pick < 8);
                word[30:23] = 8'($urandom_range(1, 254));
            end
            FUNC_LOG2: begin
                // A third of the operands fall in [0.98, 1.07]
                if (pick < 20)
                    return {9'h07E, 23'($urandom_range(23'h7AE148, 23'h7FFFFF))};
                if (pick < 35)
                    return {9'h07F, 23'($urandom_range(0, 23'h08F5C2))};
                word[31]    = (pick < 8);
                word[30:23] = 8'($urandom_range(1, 254));
            end
            FUNC_EXP2: word[30:23] = 8'($urandom_range(96, 134));
            FUNC_SIN:  word[30:23] = 8'($urandom_range(96, 140));
            default: ;
        endcase
        return word;
    endfunction

    function automatic void build_random(input logic [2:0] func);
        build_has_expect = '0;
        build_set        = -1;
        build_flush      = intended_flush;
        for (int t = 0; t < threads; t++) begin
            build_operand[t] = random_operand(func);
            build_expect[t]  = 'x;
        end
    endfunction

    // Takes 64 vectors of a set from position first on, wrapping at the end
    function automatic void build_vectors(input logic [2:0] func, input int first, input bit flush);
        build_set_vectors(5 * int'(flush) + int'(func), first, flush);
    endfunction

    function automatic void build_set_vectors(input int set, input int first, input bit flush);
        int count;
        count            = vector_operand[set].size();
        build_has_expect = '0;
        build_flush      = flush;
        build_set        = set;
        build_first      = first;
        if (count == 0)
            return;
        for (int t = 0; t < threads; t++) begin
            build_operand[t]    = vector_operand[set][(first + t) % count];
            build_expect[t]     = vector_result[set][(first + t) % count];
            build_has_expect[t] = 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Queue model, beats in flight and read-port schedule
    // ------------------------------------------------------------------------
    localparam int QUAD_GROUP = 0;
    localparam int PAIR_GROUP = 1;

    typedef struct packed {
        logic is_instruction;
        logic is_table;
        int   id;
        int   accepted;
        int   head_since;
    } entry_t;

    typedef struct packed {
        int id;
        int quad;
        int granted;
        int order;
    } beat_t;

    entry_t model_queue [$];
    beat_t  in_flight_quad [$];
    beat_t  in_flight_pair [$];
    int     flight_empty_since = 0;
    int     grant_order        = 0;
    int     written_order      = -1;

    bit        pending_valid = 1'b0;
    packet_t   pending_packet;

    // Register file answers, by cycle modulo 4 and port
    bit         schedule_valid [4][4];
    int         schedule_cycle [4][4];
    logic [9:0] schedule_reg   [4][4];
    logic [3:0] schedule_quad  [4][4];

    // Sequencer and mask controls
    localparam int MASK_FREE      = 0;
    localparam int MASK_SOME_FREE = 1;
    localparam int MASK_RANDOM    = 2;
    localparam int MASK_BUSY      = 3;
    localparam int MASK_TWO_FREE  = 4;
    localparam int MASK_ONE_FREE  = 5;
    localparam int MASK_PARITY    = 6;

    int  mask_mode        = MASK_FREE;
    int  mask_busy_cycles = 0;
    int  pair_parity      = 0;
    int  stall_id         = -1;
    int  stall_quad       = -1;
    int  stall_length     = 0;
    bit  stall_fired      = 1'b0;
    int  gap_percent      = 0;
    bit  decoys           = 1'b0;
    bit  glitch_inputs    = 1'b0;
    bit  garbage_unknown  = 1'b0;
    bit  ready_exact      = 1'b1;
    bit  offer_only_ready = 1'b0;

    // Steering: one free port until instruction steer_id has quads 0 to
    // steer_quad - 1 granted, every port busy while held, then two or more
    // free ports, so that the pair group takes quad steer_quad + 1
    int  steer_id          = -1;
    int  steer_quad        = 14;
    int  steer_hold        = 0;
    bit  steer_wait_update = 1'b0;
    int  steer_delay       = 0;
    int  steer_grant_cycle = -1;

    // Grant model state and event counts
    bit  pair_previous        = 1'b0;
    int  pair_grants          = 0;
    int  pair_next_grants     = 0;
    int  pair_blocked_config  = 0;
    int  pair_blocked_turn    = 0;
    int  dual_writebacks      = 0;

    // Figures and counts
    int  max_latency          = 0;
    int  last_writeback_cycle = 0;
    int  beats_total          = 0;
    int  exact_checks         = 0;
    int  accuracy_checks      = 0;
    int  grants_total         = 0;
    int  measured_cycles      = 0;
    int  measured_count       = 0;
    int  one_port_cycles      = 0;
    int  one_port_count       = 0;

    // op_ready history
    int  ready_low_run        = 0;
    int  ready_rise_cycle     = -1;
    int  ready_fall_cycle     = -1;
    int  ready_low_longest    = 0;
    bit  previous_ready       = 1'b0;

    event cycle_done;

    function automatic int flight_count();
        return in_flight_quad.size() + in_flight_pair.size();
    endfunction

    function automatic void clear_schedule();
        for (int s = 0; s < 4; s++)
            for (int k = 0; k < 4; k++)
                schedule_valid[s][k] = 1'b0;
    endfunction

    function automatic void drop_models();
        for (int i = 0; i < model_queue.size(); i++)
            if (model_queue[i].is_instruction)
                inst_state[model_queue[i].id] = INST_DROPPED;
            else if (model_queue[i].is_table)
                forget_tables();
        for (int i = 0; i < in_flight_quad.size(); i++)
            inst_state[in_flight_quad[i].id] = INST_DROPPED;
        for (int i = 0; i < in_flight_pair.size(); i++)
            inst_state[in_flight_pair[i].id] = INST_DROPPED;
        if (pending_valid) begin
            if (pending_packet.id >= 0)
                inst_state[pending_packet.id] = INST_DROPPED;
            pending_valid = 1'b0;
        end
        model_queue.delete();
        in_flight_quad.delete();
        in_flight_pair.delete();
        flight_empty_since = cycle;
        pair_previous      = 1'b0;
        clear_schedule();
        reset_configuration();
    endfunction

    function automatic void accept(input packet_t packet, input int now);
        entry_t entry;
        entry.is_instruction = (packet.data[47:46] == 2'b00);
        entry.is_table       = (packet.data[47:46] == 2'b01);
        entry.id             = packet.id;
        entry.accepted       = now;
        entry.head_since     = now;
        if (entry.is_instruction) begin
            inst_state[packet.id]      = INST_ACCEPTED;
            inst_flush[packet.id]      = flush_shadow;
            inst_check_real[packet.id] = configuration_good();
            if (inst_vector_set[packet.id] >= IMAGE_SET ? !image_good() : !configuration_good())
                inst_check_exact[packet.id] = '0;
            if (flush_shadow != inst_expect_flush[packet.id])
                inst_check_exact[packet.id] = '0;
            accepted_instructions++;
        end
        else
            shadow_packet(packet.data);
        model_queue.push_back(entry);
        if (model_queue.size() > 2)
            fail("a third packet was accepted into the two-entry queue");
    endfunction

    function automatic void retire_head(input int now);
        void'(model_queue.pop_front());
        if (model_queue.size() > 0)
            model_queue[0].head_since = now + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Vector reach
    // ------------------------------------------------------------------------
    // Lanes that have computed each vector of each set, one bit a lane
    logic [5:0] vector_reach [VECTOR_SETS][4096];

    function automatic void clear_reach();
        for (int set = 0; set < VECTOR_SETS; set++)
            for (int i = 0; i < 4096; i++)
                vector_reach[set][i] = 6'd0;
    endfunction

    function automatic void clear_image_reach();
        for (int set = IMAGE_SET; set < IMAGE_SET + 5; set++)
            for (int i = 0; i < 4096; i++)
                vector_reach[set][i] = 6'd0;
    endfunction

    function automatic int lane_of(input int group, input int word);
        return (group == QUAD_GROUP) ? word : 4 + (word % 2);
    endfunction

    // ------------------------------------------------------------------------
    // Write-back ports
    // ------------------------------------------------------------------------
    function automatic void check_thread(input int id, input int thread, input logic [31:0] result, input int lane);
        logic [31:0] operand;
        string       fault;
        int          set;
        int          index;
        operand = inst_operand[id][thread];
        inst_result[id][thread] = result;
        exact_checks += inst_check_exact[id][thread];
        accuracy_checks += inst_check_real[id];
        if (inst_check_exact[id][thread] && result !== inst_expect[id][thread])
            fail($sformatf("%s(%08h) thread %0d of instruction %0d in lane %0d: result %08h, model %08h (flush %b)",
                           func_name(inst_func[id]), operand, thread, id, lane, result, inst_expect[id][thread],
                           inst_flush[id]));
        else if (inst_check_exact[id][thread] && inst_vector_set[id] >= 0) begin
            set = inst_vector_set[id];
            if (vector_operand[set].size() > 0) begin
                index = (inst_vector_first[id] + thread) % vector_operand[set].size();
                vector_reach[set][index % 4096] = vector_reach[set][index % 4096] | 6'(1 << lane);
            end
        end
        if (inst_check_real[id]) begin
            fault = accuracy_fault(inst_func[id], inst_flush[id], operand, result);
            if (fault != "")
                fail($sformatf("%s(%08h) thread %0d of instruction %0d in lane %0d: result %08h, %s (flush %b)",
                               func_name(inst_func[id]), operand, thread, id, lane, result, fault, inst_flush[id]));
        end
    endfunction

    function automatic void finish_beat(input beat_t beat, input int now);
        inst_written[beat.id]++;
        if (inst_written[beat.id] == 16)
            inst_state[beat.id] = INST_DONE;
        if (flight_count() == 0)
            flight_empty_since = now;
    endfunction

    // Port p carries the beats of group p, latency cycles after their grant
    function automatic void observe_port(input int port, input int now);
        beat_t beat;
        int    latency;
        int    due;
        bit    valid;
        logic [9:0]   register;
        logic [3:0]   quad;
        logic [127:0] data;
        latency  = (port == QUAD_GROUP) ? QUAD_LATENCY : PAIR_LATENCY;
        valid    = wb_valid[port];
        register = wb_reg[10 * port +: 10];
        quad     = wb_quad[4 * port +: 4];
        data     = wb_data[128 * port +: 128];

        if (valid) begin
            if (port == QUAD_GROUP ? in_flight_quad.size() == 0 : in_flight_pair.size() == 0)
                fail($sformatf("write-back on port %0d of register %0d quad %0d with no beat outstanding",
                               port, register, quad));
            else begin
                // Each queue is read and shortened in statements of its own,
                // because a pop_front on either side of an if was merged by
                // the Verilator build into one expression that popped both.
                if (port == QUAD_GROUP) begin
                    beat = in_flight_quad[0];
                    in_flight_quad.delete(0);
                end
                else begin
                    beat = in_flight_pair[0];
                    in_flight_pair.delete(0);
                end
                due  = now - beat.granted;
                if (due > max_latency)
                    max_latency = due;
                if (due != latency)
                    fail($sformatf("beat of instruction %0d quad %0d written back on port %0d %0d cycles after its grant, expected %0d",
                                   beat.id, beat.quad, port, due, latency));
                if (beat.order < written_order)
                    fail($sformatf("beat of instruction %0d quad %0d left on port %0d after a beat granted later",
                                   beat.id, beat.quad, port));
                written_order = beat.order;
                if (register !== inst_dst[beat.id] || quad !== 4'(beat.quad))
                    fail($sformatf("write-back on port %0d to register %0d quad %0d, expected register %0d quad %0d",
                                   port, register, quad, inst_dst[beat.id], beat.quad));
                for (int j = 0; j < 4; j++)
                    check_thread(beat.id, 4 * beat.quad + j, data[32 * j +: 32], lane_of(port, j));
                last_writeback_cycle = now;
                beats_total++;
                finish_beat(beat, now);
            end
        end

        if (port == QUAD_GROUP) begin
            if (in_flight_quad.size() > 0 && now == in_flight_quad[0].granted + latency && !valid)
                fail($sformatf("no write-back on port 0 %0d cycles after the grant of instruction %0d quad %0d",
                               latency, in_flight_quad[0].id, in_flight_quad[0].quad));
            while (in_flight_quad.size() > 0 && now > in_flight_quad[0].granted + 16) begin
                beat = in_flight_quad.pop_front();
                fail($sformatf("beat of instruction %0d quad %0d never written back on port 0", beat.id, beat.quad));
                finish_beat(beat, now);
            end
        end
        else begin
            if (in_flight_pair.size() > 0 && now == in_flight_pair[0].granted + latency && !valid)
                fail($sformatf("no write-back on port 1 %0d cycles after the grant of instruction %0d quad %0d",
                               latency, in_flight_pair[0].id, in_flight_pair[0].quad));
            while (in_flight_pair.size() > 0 && now > in_flight_pair[0].granted + 16) begin
                beat = in_flight_pair.pop_front();
                fail($sformatf("beat of instruction %0d quad %0d never written back on port 1", beat.id, beat.quad));
                finish_beat(beat, now);
            end
        end
    endfunction

    // Of two beats that leave together, the pair group's was granted first
    function automatic void observe_writeback(input int now);
        if ($isunknown(wb_valid)) begin
            fail($sformatf("wb_valid unknown: %b", wb_valid));
            return;
        end
        if (wb_valid == 2'b11)
            dual_writebacks++;
        observe_port(PAIR_GROUP, now);
        observe_port(QUAD_GROUP, now);
    endfunction

    // ------------------------------------------------------------------------
    // Write-back assertion
    // ------------------------------------------------------------------------
    // Kept apart from the models: the lower granted port is the quad
    // group's, the higher the pair group's, and every grant must come back
    // on its group's port exactly 9 or 10 cycles later with its quad. The
    // pair group takes at most every second cycle, and the two ports never
    // carry the same register and quad. A reset clears the record, so a beat
    // granted before it must never leave.
    logic [4:0] issued [2][16];
    bit         pair_took = 1'b0;

    always @(negedge clk) begin
        int         slot;
        int         found;
        logic [4:0] entry [2];
        logic [4:0] quad_due;
        logic [4:0] pair_due;
        slot = cycle % 16;
        if (rst_n !== 1'b1 || !armed || $isunknown(rd_grant)) begin
            for (int s = 0; s < 16; s++) begin
                issued[0][s] = 5'd0;
                issued[1][s] = 5'd0;
            end
            pair_took = 1'b0;
        end
        else begin
            entry[0] = 5'd0;
            entry[1] = 5'd0;
            found    = 0;
            for (int k = 0; k < 4; k++)
                if (rd_grant[k]) begin
                    if (found < 2)
                        entry[found] = {1'b1, rd_quad[4 * k +: 4]};
                    found++;
                end
            issued[0][slot] = entry[0];
            issued[1][slot] = entry[1];
            if (found > 2)
                fail($sformatf("assertion: rd_grant %b has more than two bits set", rd_grant));
            else if (found == 2 && pair_took)
                fail($sformatf("assertion: rd_grant %b grants the pair group in two cycles running", rd_grant));
            pair_took = (found == 2);
            quad_due = issued[0][(cycle - QUAD_LATENCY + 16) % 16];
            pair_due = issued[1][(cycle - PAIR_LATENCY + 16) % 16];
            if (wb_valid[0] !== quad_due[4] || (quad_due[4] && wb_quad[3:0] !== quad_due[3:0]))
                fail($sformatf("assertion: port 0 shows valid %b quad %0d, the grant 9 cycles before gave valid %b quad %0d",
                               wb_valid[0], wb_quad[3:0], quad_due[4], quad_due[3:0]));
            if (wb_valid[1] !== pair_due[4] || (pair_due[4] && wb_quad[7:4] !== pair_due[3:0]))
                fail($sformatf("assertion: port 1 shows valid %b quad %0d, the grant 10 cycles before gave valid %b quad %0d",
                               wb_valid[1], wb_quad[7:4], pair_due[4], pair_due[3:0]));
            if (wb_valid === 2'b11 && wb_reg[9:0] === wb_reg[19:10] && wb_quad[3:0] === wb_quad[7:4])
                fail($sformatf("assertion: both write-back ports carry register %0d quad %0d", wb_reg[9:0], wb_quad[3:0]));
        end
    end

    // ------------------------------------------------------------------------
    // Table-read assertion
    // ------------------------------------------------------------------------
    // Every table model logs its pins at each edge of its clock, and the
    // log is read at the next falling edge of clk. Each beat's operand must
    // read exactly the table that its function and region call for (datapath
    // document, section 3.1), in its own lane, READ_DELAY edges after the
    // grant, or one edge later for words 2 and 3 of a pair-group beat. Any
    // other read fails, in idle cycles too. An edge at which all twelve
    // tables are enabled alike, with one address and one write bit, is an
    // MBIST access, and no beat may be due to read then.
    localparam int READ_DELAY = 4;

    bit [LANES-1:0] reads_due     [2][8];
    bit [LANES-1:0] reads_allowed [2][8];
    bit [LANES-1:0] reads_seen    [2];
    int             accesses_seen;
    bit             accesses_alike;
    bit             access_unknown;
    logic [8:0]     access_first;
    bit             reads_armed;
    int             reads_grace;
    int             reads_checked;
    int             mbist_accesses;
    int             macro_lane  [$];
    int             macro_which [$];

    initial begin
        fakeram_256x64_log::listening = 1'b1;
        clear_reads(1'b1);
        reads_armed    = 1'b0;
        reads_grace    = 0;
        reads_checked  = 0;
        mbist_accesses = 0;
    end

    function automatic void clear_reads(input bit calendar);
        for (int t = 0; t < 2; t++) begin
            reads_seen[t] = '0;
            if (calendar)
                for (int s = 0; s < 8; s++) begin
                    reads_due[t][s]     = '0;
                    reads_allowed[t][s] = '0;
                end
        end
        accesses_seen  = 0;
        accesses_alike = 1'b1;
        access_unknown = 1'b0;
    endfunction

    // Table of an operand: 0 for A, 1 for B, -1 for none. A zero, or a
    // subnormal while flush is set, takes its exponent (-127, odd) and
    // region from the encoding, as the lane does.
    function automatic int table_called(input logic [2:0] func, input logic [31:0] operand, input bit flush);
        logic [22:0] fraction;
        logic [22:0] mantissa;
        bit          odd;
        int          zeros;
        if (func > FUNC_SIN)
            return -1;
        if (func != FUNC_RSQ)
            return (func == FUNC_RCP) ? 0 : 1;
        fraction = operand[22:0];
        mantissa = fraction;
        odd      = !operand[23];
        if (operand[30:23] == 8'd0 && fraction != 23'd0 && !flush) begin
            zeros = 0;
            while (!fraction[22 - zeros])
                zeros++;
            mantissa = fraction << (zeros + 1);
            odd      = (zeros % 2 == 0);
        end
        return (odd && mantissa[22:19] == 4'd0) ? 1 : 0;
    endfunction

    function automatic void expect_reads(input int id, input int quad, input int group, input int now);
        int lane;
        int which;
        int slot;
        for (int j = 0; j < 4; j++) begin
            lane  = lane_of(group, j);
            slot  = (now + READ_DELAY + ((group == PAIR_GROUP && j >= 2) ? 1 : 0)) % 8;
            which = table_called(inst_func[id], inst_operand[id][4 * quad + j], inst_flush[id]);
            if (which < 0)
                continue;
            if (reads_due[which][slot][lane])
                fail($sformatf("bench: two reads of table %s in lane %0d due at one edge", which ? "B" : "A", lane));
            reads_due[which][slot][lane] = 1'b1;
        end
    endfunction

    // Lane and table of each enrolled macro, from its instance name with
    // every character other than letters and digits removed, so that the RTL
    // and the flattened netlists give the same text (gen_lane[3].u_lane.u_table_b
    // gives genlane3ulaneutableb). A name that does not parse gives lane -1.
    function automatic void place_macros();
        string name;
        string packed_name;
        int    place;
        int    number;
        int    digits;
        int    lane;
        int    which;
        while (macro_lane.size() < fakeram_256x64_log::macros.size()) begin
            name        = fakeram_256x64_log::macros[macro_lane.size()];
            packed_name = "";
            for (int i = 0; i < name.len(); i++)
                if ((name[i] >= "a" && name[i] <= "z") || (name[i] >= "A" && name[i] <= "Z") ||
                    (name[i] >= "0" && name[i] <= "9"))
                    packed_name = {packed_name, name.substr(i, i)};
            lane  = -1;
            which = -1;
            for (int i = 0; i + 7 <= packed_name.len(); i++) begin
                if (packed_name.substr(i, i + 6) != "genlane")
                    continue;
                place  = i + 7;
                number = 0;
                digits = 0;
                while (place < packed_name.len() && packed_name[place] >= "0" && packed_name[place] <= "9") begin
                    number = 10 * number + int'(packed_name[place] - "0");
                    place++;
                    digits++;
                end
                if (digits > 0 && place + 11 < packed_name.len() && packed_name.substr(place, place + 10) == "ulaneutable") begin
                    lane  = number;
                    which = (packed_name[place + 11] == "a") ? 0 : (packed_name[place + 11] == "b") ? 1 : -1;
                end
            end
            if (lane >= LANES || which < 0)
                lane = -1;
            macro_lane.push_back(lane);
            macro_which.push_back(which);
        end
    endfunction

    function automatic void table_access(input int lane, input int which, input logic enable, input logic write,
                                         input logic [7:0] address);
        if (lane < 0 || lane >= LANES || which < 0)
            return;
        if ($isunknown({enable, write, address})) begin
            if (enable !== 1'b0)
                access_unknown = 1'b1;
            return;
        end
        if (!enable)
            return;
        if (accesses_seen == 0)
            access_first = {write, address};
        else if (access_first !== {write, address})
            accesses_alike = 1'b0;
        accesses_seen++;
        if (!write)
            reads_seen[which][lane] = 1'b1;
    endfunction

    // Every table must be found exactly once, or the assertion cannot run
    function automatic void check_table_macros();
        int count [LANES][2];
        place_macros();
        for (int l = 0; l < LANES; l++)
            for (int t = 0; t < 2; t++)
                count[l][t] = 0;
        for (int m = 0; m < macro_lane.size(); m++)
            if (macro_lane[m] < 0)
                fail($sformatf("bench: no lane and table in the table model name %s", fakeram_256x64_log::macros[m]));
            else
                count[macro_lane[m]][macro_which[m]]++;
        for (int l = 0; l < LANES; l++)
            for (int t = 0; t < 2; t++)
                if (count[l][t] != 1)
                    fail($sformatf("bench: %0d table models found for table %s of lane %0d, expected 1",
                                   count[l][t], t ? "B" : "A", l));
    endfunction

    function automatic string lane_list(input bit [LANES-1:0] lanes_set);
        string text;
        text = "";
        for (int l = 0; l < LANES; l++)
            if (lanes_set[l])
                text = {text, (text == "") ? "" : ",", $sformatf("%0d", l)};
        return text;
    endfunction

    // Reads of the edge just past. A shader reset turns every read still
    // due into one that may or may not happen, since the lanes drop their
    // beats. The power-up reset leaves the tables' enables unknown or random
    // for its first two edges.
    function automatic void check_reads(input int now);
        int             slot;
        bit [LANES-1:0] extra;
        bit [LANES-1:0] missing;
        fakeram_256x64_log::access_t access;
        slot = now % 8;
        place_macros();
        for (int i = 0; i < fakeram_256x64_log::accesses.size(); i++) begin
            access = fakeram_256x64_log::accesses[i];
            table_access(macro_lane[access.macro], macro_which[access.macro], access.enable, access.write,
                         access.address);
        end
        fakeram_256x64_log::accesses.delete();
        if (reset_event) begin
            if (!reads_armed) begin
                reads_armed = 1'b1;
                reads_grace = now + 2;
                clear_reads(1'b1);
            end
            for (int t = 0; t < 2; t++)
                for (int s = 0; s < 8; s++) begin
                    reads_allowed[t][s] = reads_allowed[t][s] | reads_due[t][s];
                    reads_due[t][s]     = '0;
                end
        end
        if (!reads_armed || now <= reads_grace) begin
            clear_reads(1'b0);
            for (int t = 0; t < 2; t++) begin
                reads_due[t][slot]     = '0;
                reads_allowed[t][slot] = '0;
            end
            return;
        end

        if (access_unknown)
            fail("assertion: a table enable, write or address is unknown at a clock edge");
        if (accesses_seen == 2 * LANES && accesses_alike) begin
            mbist_accesses++;
            if ((reads_due[0][slot] | reads_due[1][slot]) != '0)
                fail($sformatf("assertion: beats due to read tables A in lanes {%s} and B in lanes {%s} at an edge of MBIST access",
                               lane_list(reads_due[0][slot]), lane_list(reads_due[1][slot])));
        end
        else
            for (int t = 0; t < 2; t++) begin
                extra   = reads_seen[t] & ~(reads_due[t][slot] | reads_allowed[t][slot]);
                missing = reads_due[t][slot] & ~reads_seen[t];
                if (extra != '0)
                    fail($sformatf("assertion: table %s read in lanes {%s} with no beat calling for it",
                                   t ? "B" : "A", lane_list(extra)));
                if (missing != '0)
                    fail($sformatf("assertion: table %s not read in lanes {%s}, whose beats call for it",
                                   t ? "B" : "A", lane_list(missing)));
                reads_checked += $countones(reads_seen[t] & ~extra);
            end

        clear_reads(1'b0);
        for (int t = 0; t < 2; t++) begin
            reads_due[t][slot]     = '0;
            reads_allowed[t][slot] = '0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Read-port grant
    // ------------------------------------------------------------------------
    // The rule of each cycle is computed from the sampled usage register,
    // the queue model and the pair group's grant of the cycle before, and
    // compared with every bit of rd_grant and every granted field.
    bit head_leaves;

    function automatic int waiting_position();
        for (int i = 0; i < model_queue.size(); i++)
            if (model_queue[i].is_instruction && inst_granted[model_queue[i].id] < 16)
                return i;
        return -1;
    endfunction

    function automatic void check_field(input int port, input int id, input int quad, input string group);
        if (rd_reg[10 * port +: 10] !== inst_src[id] || rd_quad[4 * port +: 4] !== 4'(quad))
            fail($sformatf("%s grant on port %0d reads register %0d quad %0d, expected register %0d quad %0d",
                           group, port, rd_reg[10 * port +: 10], rd_quad[4 * port +: 4], inst_src[id], quad));
    endfunction

    function automatic void take(input int id, input int quad, input int group, input int now);
        beat_t beat;
        if (inst_granted[id] == 0)
            inst_first_grant[id] = now;
        inst_last_grant[id] = now;
        beat.id      = id;
        beat.quad    = quad;
        beat.granted = now;
        beat.order   = grant_order;
        grant_order++;
        if (group == QUAD_GROUP)
            in_flight_quad.push_back(beat);
        else
            in_flight_pair.push_back(beat);
        inst_granted[id]++;
        expect_reads(id, quad, group, now);
        if (id == stall_id && !stall_fired && inst_granted[id] > stall_quad) begin
            mask_busy_cycles = stall_length;
            stall_fired      = 1'b1;
        end
        if (group == PAIR_GROUP && id == steer_id && quad == steer_quad + 1) begin
            steer_grant_cycle = now;
            steer_id          = -1;
        end
    endfunction

    function automatic void observe_grant(input int now);
        logic [3:0] grant;
        logic [3:0] expected;
        int         free [4];
        int         free_count;
        int         position;
        int         head;
        int         quad;
        int         second_id;
        int         second_quad;
        int         slot;
        grant       = rd_grant;
        head_leaves = 1'b0;
        if ($isunknown(grant)) begin
            fail($sformatf("rd_grant unknown: %b", grant));
            pair_previous = 1'b0;
            return;
        end
        if ($countones(grant) > 2)
            fail($sformatf("rd_grant %b has more than two bits set", grant));
        free_count = 0;
        for (int k = 0; k < 4; k++)
            if (!sampled_mask[k]) begin
                free[free_count] = k;
                free_count++;
            end

        // Register file: every granted port is answered RF_LATENCY cycles later
        slot = (now + RF_LATENCY) % 4;
        for (int k = 0; k < 4; k++) begin
            schedule_valid[slot][k] = grant[k] && !$isunknown(rd_reg[10 * k +: 10]) && !$isunknown(rd_quad[4 * k +: 4]);
            schedule_cycle[slot][k] = now + RF_LATENCY;
            schedule_reg[slot][k]   = rd_reg[10 * k +: 10];
            schedule_quad[slot][k]  = rd_quad[4 * k +: 4];
        end

        position = waiting_position();
        if (position > 0) begin
            // The packets ahead apply when the slot has drained, at a time
            // the rule leaves open
            if (grant == 4'h0) begin
                if (sampled_mask != 4'hF && flight_count() == 0 &&
                    now > flight_empty_since + 2 * position + 6 &&
                    now > model_queue[position - 1].accepted + 2 * position + 6)
                    fail($sformatf("instruction %0d behind %0d configuration packets not started after the drain",
                                   model_queue[position].id, position));
                pair_previous = 1'b0;
                return;
            end
            if (flight_count() != 0 || flight_empty_since >= now)
                fail($sformatf("instruction %0d granted before the configuration packet ahead of it could apply (%0d beats in flight)",
                               model_queue[position].id, flight_count()));
            // The packet left a full queue in the cycle before at the latest,
            // and op_ready must have shown it in that cycle
            if (config_held_full)
                fail($sformatf("instruction %0d granted, but op_ready was low in the cycle the configuration packet ahead of it left a full queue",
                               model_queue[position].id));
            for (int i = 0; i < position; i++)
                retire_head(now - 1);
            position = 0;
        end
        if (position < 0) begin
            if (grant != 4'h0)
                fail($sformatf("rd_grant %b with no instruction waiting", grant));
            pair_previous = 1'b0;
            return;
        end

        head      = model_queue[0].id;
        quad      = inst_granted[head];
        second_id = -1;
        expected  = 4'h0;
        if (free_count >= 1)
            expected[free[0]] = 1'b1;
        if (free_count >= 2) begin
            if (quad < 15)
                second_id = head;
            else if (model_queue.size() > 1 && model_queue[1].is_instruction)
                second_id = model_queue[1].id;
            else
                pair_blocked_config += (model_queue.size() > 1);
            if (second_id >= 0 && pair_previous) begin
                pair_blocked_turn++;
                second_id = -1;
            end
            if (second_id >= 0) begin
                second_quad = (second_id == head) ? quad + 1 : inst_granted[second_id];
                expected[free[1]] = 1'b1;
            end
        end
        if (grant !== expected)
            fail($sformatf("rd_grant %b, expected %b (usage %b, head instruction %0d at quad %0d, pair group %s in the cycle before)",
                           grant, expected, sampled_mask, head, quad, pair_previous ? "granted" : "idle"));

        pair_previous = 1'b0;
        if (free_count == 0)
            return;
        grants_total++;
        check_field(free[0], head, quad, "quad group");
        take(head, quad, QUAD_GROUP, now);
        if (second_id >= 0) begin
            check_field(free[1], second_id, second_quad, "pair group");
            take(second_id, second_quad, PAIR_GROUP, now);
            pair_previous = 1'b1;
            pair_grants++;
            if (second_id != head)
                pair_next_grants++;
        end
        head_leaves = (inst_granted[head] == 16);
    endfunction

    // ------------------------------------------------------------------------
    // Operation port readiness
    // ------------------------------------------------------------------------
    // A configuration packet at the head of a full queue, with op_ready low
    bit config_held_full = 1'b0;

    function automatic void observe_ready(input int now);
        bit expected;
        bit config_left;
        config_left      = 1'b0;
        config_held_full = 1'b0;
        if ($isunknown(op_ready)) begin
            fail("op_ready unknown");
            return;
        end
        if (op_ready && !previous_ready)
            ready_rise_cycle = now;
        if (!op_ready && previous_ready)
            ready_fall_cycle = now;
        ready_low_run  = op_ready ? 0 : ready_low_run + 1;
        previous_ready = op_ready;

        if (high_edges < 3) begin
            if (op_ready)
                fail($sformatf("op_ready high at edge %0d after the release of rst_n, expected from the third", high_edges));
            return;
        end
        if (!ready_exact)
            return;

        if (model_queue.size() < 2)
            expected = 1'b1;
        else if (model_queue[0].is_instruction)
            expected = head_leaves;
        else begin
            // The packet at the head is configuration: op_ready shows when it applies
            if (op_ready) begin
                if (flight_count() != 0)
                    fail($sformatf("configuration packet left the queue with %0d beats not yet written back (%0d on port 1)",
                                   flight_count(), in_flight_pair.size()));
                config_left = 1'b1;
            end
            else if (flight_count() == 0 && model_queue[0].head_since + 8 < now && flight_empty_since + 8 < now)
                fail("configuration packet not applied 8 cycles after the slot drained");
            expected = op_ready;
        end
        if (op_ready !== expected)
            fail($sformatf("op_ready %b, expected %b with %0d packets queued", op_ready, expected, model_queue.size()));
        config_held_full = model_queue.size() == 2 && !model_queue[0].is_instruction && !op_ready;
        if (config_left)
            retire_head(now);
    endfunction

    // Retires configuration packets that have had ample time after the drain
    function automatic void age_configuration(input int now);
        if (model_queue.size() == 1 && !model_queue[0].is_instruction && flight_count() == 0 &&
            model_queue[0].head_since + 16 < now && flight_empty_since + 16 < now)
            retire_head(now);
    endfunction

    // ------------------------------------------------------------------------
    // Inputs
    // ------------------------------------------------------------------------
    function automatic logic [127:0] garbage();
        if (garbage_unknown)
            return 'x;
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // A random usage mask with exactly count free ports
    function automatic logic [3:0] mask_with_free(input int count);
        logic [3:0] mask;
        int         placed;
        mask   = 4'hF;
        placed = 0;
        while (placed < count) begin
            int k;
            k = $urandom_range(0, 3);
            if (mask[k]) begin
                mask[k] = 1'b0;
                placed++;
            end
        end
        return mask;
    endfunction

    // Sends the quads of parity pair_parity to the pair group: two free
    // ports when the next quad and the one after it can go together, one
    // when the next quad must go alone, none after a pair grant
    function automatic logic [3:0] parity_mask();
        int position;
        position = waiting_position();
        if (pair_previous || position != 0)
            return 4'hF;
        if ((inst_granted[model_queue[0].id] + 1) % 2 == pair_parity)
            return mask_with_free($urandom_range(2, 4));
        return mask_with_free(1);
    endfunction

    function automatic logic [3:0] next_mask();
        logic [3:0] mask;
        if (mask_busy_cycles > 0) begin
            mask_busy_cycles--;
            return 4'hF;
        end
        if (steer_id >= 0 && inst_state[steer_id] != INST_DROPPED && inst_granted[steer_id] < 16) begin
            if (inst_granted[steer_id] < steer_quad)
                return mask_with_free(1);
            if (steer_hold > 0) begin
                steer_hold--;
                return 4'hF;
            end
            if (steer_wait_update && !(mbist_update_seen && cycle >= mbist_update_cycle + steer_delay))
                return 4'hF;
            return mask_with_free($urandom_range(2, 4));
        end
        case (mask_mode)
            MASK_FREE:      mask = 4'h0;
            MASK_SOME_FREE: mask = mask_with_free($urandom_range(1, 4));
            MASK_RANDOM:    mask = mask_with_free($urandom_range(0, 4));
            MASK_TWO_FREE:  mask = mask_with_free($urandom_range(2, 4));
            MASK_ONE_FREE:  mask = mask_with_free(1);
            MASK_PARITY:    mask = parity_mask();
            default:        mask = 4'hF;
        endcase
        return mask;
    endfunction

    function automatic void drive_inputs(input int now);
        int slot;
        usage_mask = next_mask();

        for (int k = 0; k < 4; k++)
            rd_data[128 * k +: 128] = garbage();
        slot = now % 4;
        for (int k = 0; k < 4; k++)
            if (schedule_valid[slot][k] && schedule_cycle[slot][k] == now) begin
                for (int j = 0; j < 4; j++)
                    rd_data[128 * k + 32 * j +: 32] = register_file[schedule_reg[slot][k]][4 * schedule_quad[slot][k] + j];
                schedule_valid[slot][k] = 1'b0;
            end

        if (send_queue.size() > 0 && $urandom_range(0, 99) >= gap_percent &&
            (!offer_only_ready || op_ready === 1'b1)) begin
            op_valid = 1'b1;
            op_data  = send_queue[0].data;
            if (op_ready === 1'b1 && rst_n === 1'b1) begin
                pending_packet = send_queue.pop_front();
                pending_valid  = 1'b1;
            end
        end
        else if (decoys && op_ready === 1'b0) begin
            // Offered only while op_ready is low, so it must never be taken
            op_valid = 1'b1;
            op_data  = instruction_packet(3'($urandom_range(0, 4)), 10'($urandom), 10'($urandom));
        end
        else begin
            op_valid = 1'b0;
            op_data  = 48'({$urandom, $urandom});
        end
    endfunction

    // Inputs take random values early in a cycle, after the DUT sampled
    // them, to expose outputs that depend on them combinationally.
    always @(posedge clk) begin
        if (glitch_inputs) begin
            #(period_ns * 0.3);
            op_valid   = 1'($urandom);
            op_data    = 48'({$urandom, $urandom});
            usage_mask = 4'($urandom);
            for (int k = 0; k < 4; k++)
                rd_data[128 * k +: 128] = {$urandom, $urandom, $urandom, $urandom};
        end
    end

    // ------------------------------------------------------------------------
    // Cycle
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        process_cycle(cycle);
        -> cycle_done;
    end

    // Cycle trace, from +debug_from=N to +debug_to=M
    int debug_from = 0;
    int debug_to   = -1;

    function automatic void process_cycle(input int now);
        check_reads(now);
        if (reset_event) begin
            reset_event = 1'b0;
            drop_models();
        end
        if (rst_n !== 1'b1) begin
            if (armed)
                check_quiet("while rst_n is low");
            ready_low_run++;
            previous_ready = 1'b0;
            pair_previous  = 1'b0;
            drive_inputs(now);
            return;
        end
        if (!armed) begin
            drive_inputs(now);
            return;
        end

        if (pending_valid) begin
            pending_valid = 1'b0;
            accept(pending_packet, now);
        end
        if (now >= debug_from && now <= debug_to)
            $display("DEBUG %0d usage %b grant %b reg %h quad %h wb %b %h ready %b queue %0d flight %0d %0d",
                     now, sampled_mask, rd_grant, rd_reg, rd_quad, wb_valid, wb_quad, op_ready, model_queue.size(),
                     in_flight_quad.size(), in_flight_pair.size());
        observe_writeback(now);
        observe_grant(now);
        observe_ready(now);
        if (head_leaves)
            retire_head(now);
        age_configuration(now);
        if (ready_low_run > ready_low_longest)
            ready_low_longest = ready_low_run;
        drive_inputs(now);
    endfunction

    // ------------------------------------------------------------------------
    // Test helpers
    // ------------------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(cycle_done);
    endtask

    function automatic bit traffic_idle();
        return send_queue.size() == 0 && !pending_valid && model_queue.size() == 0 && flight_count() == 0;
    endfunction

    task automatic drain_traffic(input int limit);
        int start;
        start = cycle;
        while (!traffic_idle()) begin
            @(cycle_done);
            if (cycle - start > limit) begin
                fail($sformatf("traffic not drained after %0d cycles (%0d to send, %0d queued, %0d in flight)",
                               limit, send_queue.size(), model_queue.size(), flight_count()));
                send_queue.delete();
                return;
            end
        end
        wait_cycles(2);
    endtask

    // Withdraws every packet not yet accepted
    task automatic withdraw_all();
        for (int i = 0; i < send_queue.size(); i++)
            if (send_queue[i].id >= 0)
                inst_state[send_queue[i].id] = INST_DROPPED;
        send_queue.delete();
    endtask

    task automatic load_tables_direct();
        for (int i = 0; i < config_count; i++)
            send_packet(config_file[i][47:0]);
        drain_traffic(50000);
        if (!configuration_good())
            fail($sformatf("tables not as loaded: %0d words and %0d mode registers differ",
                           table_mismatches, mode_mismatches));
    endtask

    task automatic load_image_tables();
        for (int i = 0; i < image_count; i++)
            send_packet(image_file[i][47:0]);
        drain_traffic(50000);
        if (!image_good())
            fail($sformatf("%s table image not as loaded: %0d words and %0d mode registers differ",
                           image_name, image_mismatches, mode_mismatches));
        if (configuration_good())
            fail($sformatf("bench: the %s table image equals the project's tables", image_name));
    endtask

    task automatic set_flush(input bit flush);
        intended_flush = flush;
        send_packet(mode_packet(8'd0, {31'd0, flush}));
    endtask

    function automatic int instruction_span(input int first, input int count);
        int last;
        last = (first + count - 1) % MAX_INST;
        return inst_last_grant[last] + 1 - inst_first_grant[first];
    endfunction

    // Back-to-back instructions with two or more free ports every cycle
    task automatic sustained_burst_direct(input int count, input bit use_vectors);
        int first;
        int saved_mode;
        saved_mode = mask_mode;
        mask_mode  = MASK_TWO_FREE;
        first      = next_id % MAX_INST;
        for (int i = 0; i < count; i++) begin
            logic [2:0] func;
            func = 3'(i % 5);
            if (use_vectors)
                build_vectors(func, $urandom_range(0, 4095), intended_flush);
            else
                build_random(func);
            void'(make_instruction(func));
        end
        drain_traffic(50000);
        measured_cycles += instruction_span(first, count);
        measured_count  += count;
        mask_mode = saved_mode;
    endtask

    // Every vector of a set, starting rotation vectors in. Rotations 0 to 3
    // put each vector in every word of a quad.
    function automatic void instructions_on_vectors_direct(input logic [2:0] func, input int set,
                                                           input int rotation);
        int count;
        bit flush;
        count = vector_operand[set].size();
        flush = (set >= 5 && set < 10);
        for (int first = rotation; first < count + rotation; first += 64) begin
            build_set_vectors(set, first, flush);
            void'(make_instruction(func));
        end
    endfunction

    task automatic check_completion();
        for (int id = 0; id < MAX_INST && id < next_id; id++)
            if (inst_state[id] == INST_ACCEPTED)
                fail($sformatf("instruction %0d accepted but wrote back %0d of 16 beats", id, inst_written[id]));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic power_up();
        #1;
        rst_n  = 1'b0;
        trst_n = 1'b0;
        tms    = 1'b1;
        #40;
        trst_n = 1'b1;
        tap_idle(1);
        @(cycle_done);
        #(period_ns * 0.2);
        rst_n = 1'b1;
        wait_cycles(4);

        // A second TAP reset, with the shader domain out of reset, clears an
        // MBIST status that a random power-up state may have left
        tap_reset_by_pin();
    endtask

    // rst_n falls between edges and rises low_cycles negative edges later
    task automatic shader_reset(input int low_cycles);
        @(cycle_done);
        #(period_ns * 0.2);
        rst_n = 1'b0;
        wait_cycles(low_cycles);
        #(period_ns * 0.2);
        rst_n = 1'b1;
    endtask

    // rst_n falls together with a rising edge of clk
    task automatic shader_reset_at_edge(input int low_cycles);
        @(cycle_done);
        reset_at_next_edge = 1'b1;
        wait_cycles(low_cycles);
        #(period_ns * 0.2);
        rst_n = 1'b1;
    endtask

    task automatic wait_ready(input int limit = 100);
        int start;
        start = cycle;
        while (op_ready !== 1'b1) begin
            @(cycle_done);
            if (cycle - start > limit) begin
                fail("op_ready did not return");
                return;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Services
    // ------------------------------------------------------------------------
    // Helpers that the tests call often run in two server processes, so the
    // compiled testbench holds one copy of each rather than one per call.
    localparam int SERVE_WAIT_IDLE   = 0;
    localparam int SERVE_LOAD_TABLES = 1;
    localparam int SERVE_LOAD_FILES  = 2;
    localparam int SERVE_MIXED       = 3;
    localparam int SERVE_SUBNORMAL   = 4;
    localparam int SERVE_VECTORS     = 5;
    localparam int SERVE_BURST       = 6;
    localparam int SERVE_MBIST_WAIT  = 7;

    localparam int TAP_SHIFT         = 0;
    localparam int TAP_RESET_TMS     = 1;
    localparam int TAP_RESET_PIN     = 2;
    localparam int TAP_WALK          = 3;

    int          serve_code;
    int          serve_argument [3];
    logic [63:0] serve_result;
    bit          serve_busy = 1'b0;
    event        serve_start;

    int          tap_code;
    int          tap_argument [2];
    logic [63:0] tap_in;
    logic [63:0] tap_out;
    bit          tap_busy = 1'b0;
    event        tap_start;

    task automatic serve(input int code, input int first, input int second, output logic [63:0] result,
                         input int third = 0);
        serve_code        = code;
        serve_argument[0] = first;
        serve_argument[1] = second;
        serve_argument[2] = third;
        serve_busy        = 1'b1;
        // One picosecond per call keeps long runs of calls that take no
        // time from piling up in a single time step
        #0.001;
        -> serve_start;
        wait (!serve_busy);
        result = serve_result;
    endtask

    task automatic tap_serve(input int code, input int first, input int second, input logic [63:0] data_in,
                             output logic [63:0] data_out);
        tap_code        = code;
        tap_argument[0] = first;
        tap_argument[1] = second;
        tap_in          = data_in;
        tap_busy        = 1'b1;
        -> tap_start;
        wait (!tap_busy);
        data_out = tap_out;
    endtask

    `include "tb/sfu_tb_tests.svh"

    initial forever begin
        @(serve_start);
        serve_result = '0;
        case (serve_code)
            SERVE_WAIT_IDLE:   drain_traffic(serve_argument[0]);
            SERVE_LOAD_TABLES: load_tables_direct();
            SERVE_LOAD_FILES:  load_all_files_direct();
            SERVE_MIXED:       mixed_instruction_direct(3'(serve_argument[0]));
            SERVE_SUBNORMAL:   subnormal_instruction_direct(3'(serve_argument[0]));
            SERVE_VECTORS:     instructions_on_vectors_direct(3'(serve_argument[0]), serve_argument[1],
                                                          serve_argument[2]);
            SERVE_BURST:       sustained_burst_direct(serve_argument[0], serve_argument[1][0]);
            SERVE_MBIST_WAIT:  mbist_wait_direct(serve_result[15:0], serve_argument[0]);
            default:           fail($sformatf("unknown service %0d", serve_code));
        endcase
        serve_busy = 1'b0;
    end

    initial forever begin
        @(tap_start);
        tap_out = '0;
        case (tap_code)
            TAP_SHIFT:     tap_shift_direct(tap_argument[0][0], tap_argument[1], tap_in, tap_out);
            TAP_RESET_TMS: tap_reset_by_tms_direct();
            TAP_WALK:      tap_walk_direct();
            default:       tap_reset_by_pin_direct();
        endcase
        tap_busy = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Service calls
    // ------------------------------------------------------------------------
    task automatic wait_idle(input int limit = 50000);
        logic [63:0] unused;
        serve(SERVE_WAIT_IDLE, limit, 0, unused);
    endtask

    task automatic load_tables();
        logic [63:0] unused;
        serve(SERVE_LOAD_TABLES, 0, 0, unused);
    endtask

    task automatic load_all_files();
        logic [63:0] unused;
        serve(SERVE_LOAD_FILES, 0, 0, unused);
    endtask

    task automatic mixed_instruction(input logic [2:0] func);
        logic [63:0] unused;
        serve(SERVE_MIXED, int'(func), 0, unused);
    endtask

    task automatic subnormal_instruction(input logic [2:0] func);
        logic [63:0] unused;
        serve(SERVE_SUBNORMAL, int'(func), 0, unused);
    endtask

    task automatic instructions_on_vectors(input logic [2:0] func, input bit flush, input int rotation = 0);
        logic [63:0] unused;
        serve(SERVE_VECTORS, int'(func), 5 * int'(flush) + int'(func), unused, rotation);
    endtask

    task automatic instructions_on_image(input logic [2:0] func, input int rotation);
        logic [63:0] unused;
        serve(SERVE_VECTORS, int'(func), IMAGE_SET + int'(func), unused, rotation);
    endtask

    task automatic sustained_burst(input int count, input bit use_vectors);
        logic [63:0] unused;
        serve(SERVE_BURST, count, int'(use_vectors), unused);
    endtask

    task automatic mbist_wait(output logic [15:0] status, input int reads = 400);
        logic [63:0] result;
        serve(SERVE_MBIST_WAIT, reads, 0, result);
        status = result[15:0];
    endtask

    task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out);
        tap_serve(TAP_SHIFT, int'(instruction), length, data_in, data_out);
    endtask

    task automatic tap_reset_by_tms();
        logic [63:0] unused;
        tap_serve(TAP_RESET_TMS, 0, 0, '0, unused);
    endtask

    task automatic tap_reset_by_pin();
        logic [63:0] unused;
        tap_serve(TAP_RESET_PIN, 0, 0, '0, unused);
    endtask

    task automatic tap_walk();
        logic [63:0] unused;
        tap_serve(TAP_WALK, 0, 0, '0, unused);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    real watchdog_us = 200.0;

    task automatic finish_run();
        if (beats_total > 0) begin
            if (measured_count > 0)
                $display("FIGURE instruction_cycles %0.3f", real'(measured_cycles) / real'(measured_count));
            else
                fail("no sustained burst measured in a run that moved data");
            $display("FIGURE result_latency %0d", max_latency);
        end
        if (one_port_count > 0)
            $display("FIGURE instruction_cycles_one_port %0.3f", real'(one_port_cycles) / real'(one_port_count));
        note($sformatf("%0d instructions accepted, %0d grants, %0d beats written back",
                       accepted_instructions, grants_total, beats_total));
        note($sformatf("%0d results compared with the model, %0d checked for accuracy",
                       exact_checks, accuracy_checks));
        note($sformatf("%0d pair-group grants, %0d of them quad 0 of the next instruction, %0d cycles with both ports writing back",
                       pair_grants, pair_next_grants, dual_writebacks));
        note($sformatf("%0d table reads matched to their beats, %0d edges of MBIST access", reads_checked, mbist_accesses));
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", error_count);
        $finish;
    endtask

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        void'($value$plusargs("fail_limit=%d", fail_limit));
        void'($value$plusargs("debug_from=%d", debug_from));
        void'($value$plusargs("debug_to=%d", debug_to));
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
        finish_run();
    end

    initial begin
        clear_schedule();
        for (int i = 0; i < MAX_INST; i++)
            inst_state[i] = INST_DONE;
        forget_tables();
        reset_configuration();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_folder));

        power_up();
        check_table_macros();
        case (test_name)
            "workload":     test_workload();
            "functions":    test_functions();
            "pairs":        test_pairs();
            "config":       test_config();
            "stall":        test_stall();
            "reset":        test_reset();
            "mbist":        test_mbist();
            "mbist_fault":  test_mbist_fault();
            "mbist_reset":  test_mbist_reset();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        wait_idle();
        check_completion();
        finish_run();
    end

endmodule
