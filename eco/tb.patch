--- a/tb/fakeram_256x64.v
+++ b/tb/fakeram_256x64.v
@@ -15,7 +15,8 @@
 // not set it off.
 //
 // Every instance enrolls its hierarchical name in the package below and, once
-// a bench sets listening, logs its pins at each edge of its clock.
+// a bench sets listening, logs its enable, write, address and write data pins
+// at each edge of its clock.
 
 // ----------------------------------------------------------------------------
 // Pin log
@@ -23,10 +24,11 @@
 package fakeram_256x64_log;
 
     typedef struct {
-        int         macro;
-        logic       enable;
-        logic       write;
-        logic [7:0] address;
+        int          macro;
+        logic        enable;
+        logic        write;
+        logic [7:0]  address;
+        logic [63:0] data;
     } access_t;
 
     bit      listening = 1'b0;
@@ -38,7 +40,8 @@
         return macros.size() - 1;
     endfunction
 
-    function automatic void record(input int macro, input logic enable, input logic write, input logic [7:0] address);
+    function automatic void record(input int macro, input logic enable, input logic write, input logic [7:0] address,
+                                   input logic [63:0] data);
         access_t access;
         if (!listening)
             return;
@@ -46,6 +49,7 @@
         access.enable  = enable;
         access.write   = write;
         access.address = address;
+        access.data    = data;
         accesses.push_back(access);
     endfunction
 
@@ -117,7 +121,7 @@
         log_index = fakeram_256x64_log::enroll($sformatf("%m"));
 
     always @(posedge clk)
-        fakeram_256x64_log::record(log_index, ce_in, we_in, addr_in);
+        fakeram_256x64_log::record(log_index, ce_in, we_in, addr_in, wd_in);
 
     // Write replaces the word
     always @(posedge clk) begin
--- a/tb/sfu_tb.sv
+++ b/tb/sfu_tb.sv
@@ -399,6 +399,68 @@
                 mode_mismatches++;
     endfunction
 
+    // Words that accepted table writes must still write, per lane and table,
+    // in acceptance order, and every table word as last written at the pins.
+    // The words due are kept in rings rather than in an array of queues,
+    // because the Verilator build lost entries pushed onto such queues.
+    localparam int LOAD_DEPTH = 8;
+
+    logic [7:0]  load_address [LANES][2][LOAD_DEPTH];
+    logic [63:0] load_data    [LANES][2][LOAD_DEPTH];
+    int          load_order   [LANES][2][LOAD_DEPTH];
+    int          load_first   [LANES][2];
+    int          load_count   [LANES][2];
+    logic [63:0] held_word    [LANES][2][256];
+    bit          held_known   [LANES][2][256];
+    int          accepted_order = 0;
+    int          words_checked  = 0;
+    int          loads_held     = 0;
+
+    // Two queued packets leave at most two words due in a table
+    function automatic void expect_load(input int lane, input int which, input logic [7:0] address,
+                                        input logic [63:0] word);
+        int slot;
+        if (load_count[lane][which] == LOAD_DEPTH) begin
+            fail($sformatf("assertion: table %s of lane %0d has %0d words of table loads not yet written",
+                           which ? "B" : "A", lane, LOAD_DEPTH));
+            drop_first_load(lane, which);
+        end
+        slot = (load_first[lane][which] + load_count[lane][which]) % LOAD_DEPTH;
+        load_address[lane][which][slot] = address;
+        load_data[lane][which][slot]    = word;
+        load_order[lane][which][slot]   = accepted_order;
+        load_count[lane][which]++;
+    endfunction
+
+    function automatic void drop_first_load(input int lane, input int which);
+        load_first[lane][which] = (load_first[lane][which] + 1) % LOAD_DEPTH;
+        load_count[lane][which]--;
+    endfunction
+
+    function automatic int loads_pending();
+        int count;
+        count = 0;
+        for (int l = 0; l < lanes; l++)
+            for (int t = 0; t < tables; t++)
+                count += load_count[l][t];
+        return count;
+    endfunction
+
+    function automatic void drop_loads();
+        for (int l = 0; l < lanes; l++)
+            for (int t = 0; t < tables; t++) begin
+                load_first[l][t] = 0;
+                load_count[l][t] = 0;
+            end
+    endfunction
+
+    function automatic void forget_held();
+        for (int l = 0; l < lanes; l++)
+            for (int t = 0; t < tables; t++)
+                for (int a = 0; a < 256; a++)
+                    held_known[l][t][a] = 1'b0;
+    endfunction
+
     function automatic void reset_configuration();
         for (int l = 0; l < lanes; l++)
             holding_shadow[l] = '0;
@@ -417,8 +479,10 @@
                     if (packet[45] || packet[44:42] == 3'(l)) begin
                         if (!packet[40])
                             holding_shadow[l] = packet[31:0];
-                        else
+                        else begin
                             set_table_word(l, int'(packet[41]), int'(packet[39:32]), {packet[31:0], holding_shadow[l]});
+                            expect_load(l, int'(packet[41]), packet[39:32], {packet[31:0], holding_shadow[l]});
+                        end
                     end
                 end
             end
@@ -514,6 +578,8 @@
     int          build_set   = -1;
     int          build_first = 0;
 
+    int          inst_order       [MAX_INST];
+
     int          next_id     = 0;
     int          last_instruction = -1;
     int          next_source = 0;
@@ -769,6 +835,7 @@
         model_queue.delete();
         in_flight_quad.delete();
         in_flight_pair.delete();
+        drop_loads();
         flight_empty_since = cycle;
         pair_previous      = 1'b0;
         clear_schedule();
@@ -777,6 +844,7 @@
 
     function automatic void accept(input packet_t packet, input int now);
         entry_t entry;
+        accepted_order++;
         entry.is_instruction = (packet.data[47:46] == 2'b00);
         entry.is_table       = (packet.data[47:46] == 2'b01);
         entry.id             = packet.id;
@@ -784,6 +852,7 @@
         entry.head_since     = now;
         if (entry.is_instruction) begin
             inst_state[packet.id]      = INST_ACCEPTED;
+            inst_order[packet.id]      = accepted_order;
             inst_flush[packet.id]      = flush_shadow;
             inst_check_real[packet.id] = configuration_good();
             if (inst_vector_set[packet.id] >= IMAGE_SET ? !image_good() : !configuration_good())
@@ -1015,15 +1084,20 @@
     // log is read at the next falling edge of clk. Each beat's operand must
     // read exactly the table that its function and region call for (datapath
     // document, section 3.1), in its own lane, READ_DELAY edges after the
-    // grant, or one edge later for words 2 and 3 of a pair-group beat. Any
-    // other read fails, in idle cycles too. An edge at which all twelve
-    // tables are enabled alike, with one address and one write bit, is an
-    // MBIST access, and no beat may be due to read then.
+    // grant, or one edge later for words 2 and 3 of a pair-group beat, at
+    // the word that the word map gives for its argument. Any other read
+    // fails, in idle cycles too. An edge at which all twelve tables are
+    // enabled alike, with one address and one write bit, is an MBIST access,
+    // and no beat may be due to read then.
     localparam int READ_DELAY = 4;
 
     bit [LANES-1:0] reads_due     [2][8];
     bit [LANES-1:0] reads_allowed [2][8];
     bit [LANES-1:0] reads_seen    [2];
+    int             reads_word    [2][8][LANES];
+    int             reads_thread  [2][8][LANES];
+    logic [7:0]     seen_address  [2][LANES];
+    int             addresses_checked;
     int             accesses_seen;
     bit             accesses_alike;
     bit             access_unknown;
@@ -1035,13 +1109,23 @@
     int             macro_lane  [$];
     int             macro_which [$];
 
+    typedef struct packed {
+        int          lane;
+        int          which;
+        logic [7:0]  address;
+        logic [63:0] data;
+    } write_t;
+
+    write_t         writes_seen [$];
+
     initial begin
         fakeram_256x64_log::listening = 1'b1;
         clear_reads(1'b1);
-        reads_armed    = 1'b0;
-        reads_grace    = 0;
-        reads_checked  = 0;
-        mbist_accesses = 0;
+        reads_armed       = 1'b0;
+        reads_grace       = 0;
+        reads_checked     = 0;
+        addresses_checked = 0;
+        mbist_accesses    = 0;
     end
 
     function automatic void clear_reads(input bit calendar);
@@ -1056,6 +1140,7 @@
         accesses_seen  = 0;
         accesses_alike = 1'b1;
         access_unknown = 1'b0;
+        writes_seen.delete();
     endfunction
 
     // Table of an operand: 0 for A, 1 for B, -1 for none. A zero, or a
@@ -1083,10 +1168,149 @@
         return (odd && mantissa[22:19] == 4'd0) ? 1 : 0;
     endfunction
 
+    // Word map of the datapath document (section 3.1), one row per run of
+    // regions with function, first and last region, segment width j, table
+    // and base address. A region of width j holds 2^(j-4) words.
+    localparam int MAP_RCP      = 0;
+    localparam int MAP_RSQ_EVEN = 1;
+    localparam int MAP_RSQ_ODD  = 2;
+    localparam int MAP_LOG2     = 3;
+
+    int map_table [4][16];
+    int map_base  [4][16];
+    int map_width [4][16];
+
+    function automatic void map_regions(input int map, input int first, input int last, input int width,
+                                        input int which, input int base);
+        for (int k = first; k <= last; k++) begin
+            map_table[map][k] = which;
+            map_base[map][k]  = base + (k - first) * (1 << (width - 4));
+            map_width[map][k] = width;
+        end
+    endfunction
+
+    function automatic void load_word_map();
+        map_regions(MAP_RCP,      0,  11, 7, 0, 0);
+        map_regions(MAP_RCP,      12, 15, 6, 0, 136);
+        map_regions(MAP_RSQ_EVEN, 0,  3,  7, 0, 96);
+        map_regions(MAP_RSQ_EVEN, 4,  15, 6, 0, 152);
+        map_regions(MAP_RSQ_ODD,  0,  0,  7, 1, 16);
+        map_regions(MAP_RSQ_ODD,  1,  1,  7, 0, 128);
+        map_regions(MAP_RSQ_ODD,  2,  15, 6, 0, 200);
+        map_regions(MAP_LOG2,     0,  0,  7, 1, 24);
+        map_regions(MAP_LOG2,     1,  1,  8, 1, 0);
+        map_regions(MAP_LOG2,     2,  6,  7, 1, 32);
+        map_regions(MAP_LOG2,     7,  10, 6, 1, 104);
+        map_regions(MAP_LOG2,     11, 13, 7, 1, 72);
+        map_regions(MAP_LOG2,     14, 15, 6, 1, 120);
+    endfunction
+
+    // Table and word of a 23-bit argument, as 256 * table + address
+    function automatic int region_word(input int map, input logic [22:0] argument);
+        int region;
+        int width;
+        int local_bits;
+        region     = int'(argument[22:19]);
+        width      = map_width[map][region];
+        local_bits = int'(argument >> (23 - width)) & ((1 << (width - 4)) - 1);
+        return 256 * map_table[map][region] + (map_base[map][region] | local_bits);
+    endfunction
+
+    // Fixed point of |x| with 26 fraction bits, modulo 2^34, as the EXP2 and
+    // SIN reductions take it, and whether nonzero bits fell below it
+    function automatic logic [33:0] fixed_window(input logic [23:0] significand, input int exponent, output bit below);
+        int          shift;
+        logic [63:0] wide;
+        shift = exponent + 3;
+        below = 1'b0;
+        wide  = 64'(significand);
+        if (shift >= 34)
+            return '0;
+        if (shift >= 0)
+            return 34'(wide << shift);
+        if (shift > -25) begin
+            below = (wide & ((64'd1 << -shift) - 64'd1)) != 64'd0;
+            return 34'(wide >> -shift);
+        end
+        below = 1'b1;
+        return '0;
+    endfunction
+
+    // Word that the reference model reads for an operand, as 256 * table +
+    // address, or -1 for an operand whose result needs no table word (NaN,
+    // infinities, zeros, negative RSQ and LOG2 operands, EXP2 of 256 or more
+    // in magnitude and of negative integers). The specification names the
+    // table alone for these.
+    function automatic int word_called(input logic [2:0] func, input logic [31:0] operand, input bit flush);
+        logic [22:0] fraction;
+        logic [22:0] mantissa;
+        logic [33:0] window;
+        logic [23:0] field;
+        logic [23:0] argument;
+        int          exponent;
+        int          lead;
+        bit          below;
+        fraction = operand[22:0];
+        if (func > FUNC_SIN || operand[30:23] == 8'hFF)
+            return -1;
+        if (operand[30:23] == 8'd0 && (fraction == 23'd0 || flush))
+            return -1;
+        mantissa = fraction;
+        exponent = int'(operand[30:23]) - 127;
+        if (operand[30:23] == 8'd0) begin
+            lead = 22;
+            while (!fraction[lead])
+                lead--;
+            mantissa = fraction << (23 - lead);
+            exponent = lead - 149;
+        end
+
+        case (func)
+            FUNC_RCP:
+                return region_word(MAP_RCP, mantissa);
+            FUNC_RSQ: begin
+                if (operand[31])
+                    return -1;
+                return region_word((exponent % 2 != 0) ? MAP_RSQ_ODD : MAP_RSQ_EVEN, mantissa);
+            end
+            FUNC_LOG2: begin
+                if (operand[31])
+                    return -1;
+                // Near-one band, indexed by eighths of its own range
+                if (exponent == 0 && mantissa[22:19] == 4'd0)
+                    return 256 + 96 + int'({1'b1, mantissa[18:17]});
+                if (exponent == -1 && mantissa[22:20] == 3'b111)
+                    return 256 + 96 + int'({1'b0, mantissa[19:18]});
+                return region_word(MAP_LOG2, mantissa);
+            end
+            FUNC_EXP2: begin
+                if (exponent >= 8)
+                    return -1;
+                // A negative integer gives 2^-i exactly and has no argument
+                window = fixed_window({1'b1, mantissa}, exponent, below);
+                field  = window[25:2];
+                if (!operand[31])
+                    argument = field;
+                else if (field != 24'd0 || below || window[1:0] != 2'd0)
+                    argument = ~field;
+                else
+                    return -1;
+                return 256 + 128 + int'(argument[23:18]);
+            end
+            default: begin
+                window   = fixed_window({1'b1, mantissa}, exponent, below);
+                field    = window[23:0];
+                argument = window[24] ? ~field : field;
+                return 256 + 192 + int'(argument[23:18]);
+            end
+        endcase
+    endfunction
+
     function automatic void expect_reads(input int id, input int quad, input int group, input int now);
         int lane;
         int which;
         int slot;
+        int word;
         for (int j = 0; j < 4; j++) begin
             lane  = lane_of(group, j);
             slot  = (now + READ_DELAY + ((group == PAIR_GROUP && j >= 2) ? 1 : 0)) % 8;
@@ -1095,7 +1319,13 @@
                 continue;
             if (reads_due[which][slot][lane])
                 fail($sformatf("bench: two reads of table %s in lane %0d due at one edge", which ? "B" : "A", lane));
-            reads_due[which][slot][lane] = 1'b1;
+            word = word_called(inst_func[id], inst_operand[id][4 * quad + j], inst_flush[id]);
+            if (word >= 0 && word / 256 != which)
+                fail($sformatf("bench: %s(%08h) reads table %s, but its word lies in table %s", func_name(inst_func[id]),
+                               inst_operand[id][4 * quad + j], which ? "B" : "A", (word / 256) ? "B" : "A"));
+            reads_due[which][slot][lane]    = 1'b1;
+            reads_word[which][slot][lane]   = (word < 0) ? -1 : word % 256;
+            reads_thread[which][slot][lane] = 64 * id + 4 * quad + j;
         end
     endfunction
 
@@ -1144,7 +1374,8 @@
     endfunction
 
     function automatic void table_access(input int lane, input int which, input logic enable, input logic write,
-                                         input logic [7:0] address);
+                                         input logic [7:0] address, input logic [63:0] data);
+        write_t written;
         if (lane < 0 || lane >= LANES || which < 0)
             return;
         if ($isunknown({enable, write, address})) begin
@@ -1159,8 +1390,17 @@
         else if (access_first !== {write, address})
             accesses_alike = 1'b0;
         accesses_seen++;
-        if (!write)
-            reads_seen[which][lane] = 1'b1;
+        if (!write) begin
+            reads_seen[which][lane]   = 1'b1;
+            seen_address[which][lane] = address;
+        end
+        else begin
+            written.lane    = lane;
+            written.which   = which;
+            written.address = address;
+            written.data    = data;
+            writes_seen.push_back(written);
+        end
     endfunction
 
     // Every table must be found exactly once, or the assertion cannot run
@@ -1191,6 +1431,68 @@
         return text;
     endfunction
 
+    // The word a beat reads, and no table load accepted ahead of its
+    // instruction may still be due in that table
+    function automatic void check_read_word(input int which, input int lane, input int word, input int thread);
+        int id;
+        id = thread / 64;
+        if (load_count[lane][which] > 0 && load_order[lane][which][load_first[lane][which]] < inst_order[id])
+            fail($sformatf("assertion: table %s of lane %0d read for instruction %0d before its table load ahead wrote address %0d",
+                           which ? "B" : "A", lane, id, load_address[lane][which][load_first[lane][which]]));
+        if (word < 0)
+            return;
+        addresses_checked++;
+        if (seen_address[which][lane] !== 8'(word))
+            fail($sformatf("assertion: table %s of lane %0d read at address %0d, %s(%08h) of thread %0d of instruction %0d calls for word %0d",
+                           which ? "B" : "A", lane, seen_address[which][lane], func_name(inst_func[id]),
+                           inst_operand[id][thread % 64], thread % 64, id, word));
+    endfunction
+
+    function automatic void hold_word(input write_t written);
+        held_word[written.lane][written.which][written.address]  = written.data;
+        held_known[written.lane][written.which][written.address] = 1'b1;
+    endfunction
+
+    // Each write must be the next word that the table loads call for in its
+    // lane and table, and no beat of an instruction accepted ahead of its
+    // packet may still be in flight. A beat that leaves at the edge of the
+    // write is not held against it.
+    function automatic void check_writes(input int now);
+        write_t      written;
+        int          first;
+        logic [7:0]  due_address;
+        logic [63:0] due_data;
+        int          due_order;
+        for (int i = 0; i < writes_seen.size(); i++) begin
+            written = writes_seen[i];
+            hold_word(written);
+            if (load_count[written.lane][written.which] == 0) begin
+                fail($sformatf("assertion: table %s of lane %0d written at address %0d with %016h, and no table load is due",
+                               written.which ? "B" : "A", written.lane, written.address, written.data));
+                continue;
+            end
+            first       = load_first[written.lane][written.which];
+            due_address = load_address[written.lane][written.which][first];
+            due_data    = load_data[written.lane][written.which][first];
+            due_order   = load_order[written.lane][written.which][first];
+            drop_first_load(written.lane, written.which);
+            if (written.address !== due_address || written.data !== due_data) begin
+                fail($sformatf("assertion: table %s of lane %0d written at address %0d with %016h, the table load calls for address %0d with %016h",
+                               written.which ? "B" : "A", written.lane, written.address, written.data, due_address, due_data));
+                continue;
+            end
+            words_checked++;
+            for (int b = 0; b < in_flight_quad.size(); b++)
+                if (inst_order[in_flight_quad[b].id] < due_order && in_flight_quad[b].granted + QUAD_LATENCY > now)
+                    fail($sformatf("assertion: table %s of lane %0d written while quad %0d of instruction %0d, accepted ahead of the load, is in flight",
+                                   written.which ? "B" : "A", written.lane, in_flight_quad[b].quad, in_flight_quad[b].id));
+            for (int b = 0; b < in_flight_pair.size(); b++)
+                if (inst_order[in_flight_pair[b].id] < due_order && in_flight_pair[b].granted + PAIR_LATENCY > now)
+                    fail($sformatf("assertion: table %s of lane %0d written while quad %0d of instruction %0d, accepted ahead of the load, is in flight",
+                                   written.which ? "B" : "A", written.lane, in_flight_pair[b].quad, in_flight_pair[b].id));
+        end
+    endfunction
+
     // Reads of the edge just past. A shader reset turns every read still
     // due into one that may or may not happen, since the lanes drop their
     // beats. The power-up reset leaves the tables' enables unknown or random
@@ -1205,7 +1507,7 @@
         for (int i = 0; i < fakeram_256x64_log::accesses.size(); i++) begin
             access = fakeram_256x64_log::accesses[i];
             table_access(macro_lane[access.macro], macro_which[access.macro], access.enable, access.write,
-                         access.address);
+                         access.address, access.data);
         end
         fakeram_256x64_log::accesses.delete();
         if (reset_event) begin
@@ -1236,8 +1538,13 @@
             if ((reads_due[0][slot] | reads_due[1][slot]) != '0)
                 fail($sformatf("assertion: beats due to read tables A in lanes {%s} and B in lanes {%s} at an edge of MBIST access",
                                lane_list(reads_due[0][slot]), lane_list(reads_due[1][slot])));
+            if (writes_seen.size() > 0 && loads_pending() > 0)
+                fail($sformatf("assertion: MBIST writes with %0d words of table loads not yet written", loads_pending()));
+            for (int i = 0; i < writes_seen.size(); i++)
+                hold_word(writes_seen[i]);
         end
-        else
+        else begin
+            check_writes(now);
             for (int t = 0; t < 2; t++) begin
                 extra   = reads_seen[t] & ~(reads_due[t][slot] | reads_allowed[t][slot]);
                 missing = reads_due[t][slot] & ~reads_seen[t];
@@ -1248,7 +1555,11 @@
                     fail($sformatf("assertion: table %s not read in lanes {%s}, whose beats call for it",
                                    t ? "B" : "A", lane_list(missing)));
                 reads_checked += $countones(reads_seen[t] & ~extra);
+                for (int l = 0; l < lanes; l++)
+                    if (reads_due[t][slot][l] && reads_seen[t][l])
+                        check_read_word(t, l, reads_word[t][slot][l], reads_thread[t][slot][l]);
             end
+        end
 
         clear_reads(1'b0);
         for (int t = 0; t < 2; t++) begin
@@ -1665,8 +1976,45 @@
             end
         end
         wait_cycles(2);
+        check_loads_written();
     endtask
 
+    // Once the slot has drained, every accepted table write has written
+    function automatic void check_loads_written();
+        for (int l = 0; l < lanes; l++)
+            for (int t = 0; t < tables; t++)
+                if (load_count[l][t] > 0)
+                    fail($sformatf("assertion: table %s of lane %0d has %0d words of table loads not written after the drain, first address %0d",
+                                   t ? "B" : "A", l, load_count[l][t], load_address[l][t][load_first[l][t]]));
+        drop_loads();
+    endfunction
+
+    // After a load, every word of the twelve tables as written at their pins
+    // equals the image
+    function automatic void check_tables_held(input bit image, input string what);
+        int          wrong;
+        string       example;
+        logic [63:0] expected;
+        wrong = 0;
+        for (int l = 0; l < lanes; l++)
+            for (int t = 0; t < tables; t++)
+                for (int a = 0; a < 256; a++) begin
+                    expected = image ? image_word[t][a] : golden_table[l][t][a];
+                    if (held_known[l][t][a] && held_word[l][t][a] === expected)
+                        continue;
+                    if (wrong == 0)
+                        example = $sformatf("table %s of lane %0d address %0d holds %s, image %016h", t ? "B" : "A", l, a,
+                                            held_known[l][t][a] ? $sformatf("%016h", held_word[l][t][a]) : "no write",
+                                            expected);
+                    wrong++;
+                end
+        if (wrong == 0) begin
+            loads_held++;
+            return;
+        end
+        fail($sformatf("assertion: after the %s load %0d table words differ from the image, first %s", what, wrong, example));
+    endfunction
+
     // Withdraws every packet not yet accepted
     task automatic withdraw_all();
         for (int i = 0; i < send_queue.size(); i++)
@@ -1682,6 +2030,7 @@
         if (!configuration_good())
             fail($sformatf("tables not as loaded: %0d words and %0d mode registers differ",
                            table_mismatches, mode_mismatches));
+        check_tables_held(1'b0, "fitted");
     endtask
 
     task automatic load_image_tables();
@@ -1691,6 +2040,7 @@
         if (!image_good())
             fail($sformatf("%s table image not as loaded: %0d words and %0d mode registers differ",
                            image_name, image_mismatches, mode_mismatches));
+        check_tables_held(1'b1, image_name);
         if (configuration_good())
             fail($sformatf("bench: the %s table image equals the project's tables", image_name));
     endtask
@@ -1981,7 +2331,9 @@
                        exact_checks, accuracy_checks));
         note($sformatf("%0d pair-group grants, %0d of them quad 0 of the next instruction, %0d cycles with both ports writing back",
                        pair_grants, pair_next_grants, dual_writebacks));
-        note($sformatf("%0d table reads matched to their beats, %0d edges of MBIST access", reads_checked, mbist_accesses));
+        note($sformatf("%0d table reads matched to their beats, %0d of them at a word of the word map, %0d edges of MBIST access",
+                       reads_checked, addresses_checked, mbist_accesses));
+        note($sformatf("%0d table words written as their loads call for, %0d loads held exactly", words_checked, loads_held));
         if (error_count == 0)
             $display("BENCH PASS");
         else
@@ -2006,6 +2358,9 @@
             inst_state[i] = INST_DONE;
         forget_tables();
         reset_configuration();
+        drop_loads();
+        forget_held();
+        load_word_map();
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("cases=%s", case_folder));
 
--- a/tb/sfu_tb_tap.svh
+++ b/tb/sfu_tb_tap.svh
@@ -6,7 +6,7 @@
 localparam logic [3:0]  IR_MBIST    = 4'b1000;
 localparam logic [3:0]  IR_BYPASS   = 4'b1111;
 localparam logic [3:0]  IR_CAPTURE  = 4'b0101;
-localparam logic [31:0] IDCODE      = 32'h15F7_5001;
+localparam logic [31:0] IDCODE      = 32'h25F7_5001;
 
 localparam int MBIST_PENDING = 0;
 localparam int MBIST_BUSY    = 1;
