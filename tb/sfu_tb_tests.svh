// ============================================================================
// sfu_tb_tests.svh : test sequences of the transcendental slot testbench
// ============================================================================

// ----------------------------------------------------------------------------
// Shared steps
// ----------------------------------------------------------------------------
task automatic load_all_files_direct();
    load_config_file();
    for (int f = 0; f < functions; f++) begin
        load_vector_file(3'(f), 1'b0);
        load_vector_file(3'(f), 1'b1);
    end
    clear_reach();
endtask

// Mixes vectors and random operands in one instruction, every second thread random
function automatic void mixed_instruction_direct(input logic [2:0] func);
    build_vectors(func, $urandom_range(0, 4095), intended_flush);
    for (int t = 1; t < threads; t += 2) begin
        build_operand[t]    = random_operand(func);
        build_has_expect[t] = 1'b0;
    end
    void'(make_instruction(func));
endfunction

function automatic void subnormal_instruction_direct(input logic [2:0] func);
    build_has_expect = '0;
    build_flush      = intended_flush;
    for (int t = 0; t < threads; t++) begin
        build_operand[t] = {1'($urandom), 8'd0, 23'($urandom) | 23'd1};
        build_expect[t]  = 'x;
    end
    void'(make_instruction(func));
endfunction

// Known worst cases and operands near 1.0, for every function
task automatic review_instructions();
    logic [31:0] review [4];
    review = '{32'h3F83_FFF5, 32'h3F82_603D, 32'h3F82_8F5C, 32'h3F84_7AE1};
    for (int f = 0; f < functions; f++) begin
        build_has_expect = '0;
        build_flush      = intended_flush;
        for (int t = 0; t < threads; t++) begin
            if (t < 4)
                build_operand[t] = review[t];
            else if (t < 8)
                build_operand[t] = review[t - 4] ^ 32'h0000_0001;
            else
                build_operand[t] = f32_from_real(0.98 + 0.09 * real'(t - 8) / 55.0);
            build_expect[t] = 'x;
        end
        void'(make_instruction(3'(f)));
        band_instructions(3'(f));
    end
endtask

// Operands across the LOG2 near-one band, each given to a whole quad. For
// every position of the leading one of |x - 1|, from 2^-24 to 1/16, the
// bits below it are all zeros, all ones and random.
function automatic void band_instructions(input logic [2:0] func);
    logic [31:0] band [128];
    for (int i = 0; i < 128; i++) begin
        int     position;
        int     pattern;
        logic [63:0] distance;
        if (i < 57) begin
            position = i % 19;
            pattern  = i / 19;
        end
        else if (i < 117) begin
            position = (i - 57) % 20;
            pattern  = (i - 57) / 20;
        end
        distance = 64'd1 << position;
        if (pattern == 1)
            distance = (distance << 1) - 1;
        else if (pattern == 2)
            distance = distance | (64'($urandom) & (distance - 1));
        if (i < 57)
            band[i] = {9'h07F, 23'(distance)};
        else if (i < 117)
            band[i] = {9'h07E, 23'(64'h80_0000 - distance)};
        else
            band[i] = ($urandom_range(0, 1) == 1) ? {9'h07F, 4'd0, 19'($urandom)} : {9'h07E, 3'b111, 20'($urandom)};
    end
    for (int group = 0; group < 8; group++) begin
        build_has_expect = '0;
        build_flush      = intended_flush;
        for (int t = 0; t < threads; t++) begin
            build_operand[t] = band[16 * group + t / 4];
            build_expect[t]  = 'x;
        end
        void'(make_instruction(func));
    end
endfunction

function automatic logic [7:0] unlisted_mode_index();
    for (int i = 255; i > 0; i--)
        if (!golden_mode_set[i])
            return 8'(i);
    return 8'd0;
endfunction


task automatic wait_until_cycle(input int target);
    while (cycle < target)
        @(cycle_done);
endtask

// Waits for the pair group to take the steered quad, and returns its cycle
task automatic wait_steered(output int granted, input string what);
    int start;
    start = cycle;
    while (steer_grant_cycle < 0 && cycle - start < 400)
        @(cycle_done);
    granted = steer_grant_cycle;
    if (granted < 0) begin
        fail($sformatf("bench: %s: the pair group never took the steered quad", what));
        steer_id = -1;
    end
endtask

// Holds instruction id after quad steer_quad - 1, then frees the ports so
// that the quad group takes quad 14 and the pair group quad 15
function automatic void steer_last_quad(input int id, input int hold);
    steer_id          = id;
    steer_quad        = 14;
    steer_hold        = hold;
    steer_grant_cycle = -1;
endfunction

// ----------------------------------------------------------------------------
// test=workload
// ----------------------------------------------------------------------------
task automatic test_workload();
    int first;
    int count;
    load_all_files();
    load_tables();

    mask_mode = MASK_TWO_FREE;
    count     = 96;
    first     = next_id % MAX_INST;
    for (int i = 0; i < count; i++) begin
        logic [2:0] func;
        func = 3'($urandom_range(0, 4));
        if (i % 4 == 3)
            mixed_instruction(func);
        else begin
            build_random(func);
            void'(make_instruction(func));
        end
    end
    wait_idle();
    measured_cycles += instruction_span(first, count);
    measured_count  += count;
endtask

// ----------------------------------------------------------------------------
// test=functions
// ----------------------------------------------------------------------------
// Each set runs with the pair group on odd quads and on even quads, each
// time at rotations 0 to 3, so that every vector is computed in all six
// lanes. A leading instruction lets quad 0 of the first set instruction go
// to the pair group together with quad 15.
task automatic test_functions();
    int missing;
    int total;
    load_all_files();
    load_tables();
    mask_mode = MASK_PARITY;

    for (int flush = 0; flush <= 1; flush++) begin
        set_flush(flush[0]);
        wait_idle();
        for (int f = 0; f < functions; f++)
            for (int parity = 0; parity <= 1; parity++) begin
                pair_parity = parity;
                build_random(3'(f));
                void'(make_instruction(3'(f)));
                for (int rotation = 0; rotation < 4; rotation++)
                    instructions_on_vectors(3'(f), flush[0], rotation);
                wait_idle();
            end
        review_instructions();
        for (int f = 0; f < functions; f++)
            subnormal_instruction(3'(f));
        wait_idle();
    end
    set_flush(1'b0);

    missing = 0;
    total   = 0;
    for (int set = 0; set < IMAGE_SET; set++)
        for (int i = 0; i < vector_operand[set].size(); i++) begin
            total++;
            if (vector_reach[set][i] != 6'h3F)
                missing++;
        end
    note($sformatf("%0d of %0d vectors computed in all six lanes", total - missing, total));
    if (missing > 0)
        fail($sformatf("%0d vectors were not computed in every lane", missing));

    mask_mode = MASK_FREE;

    // Reserved function codes return the default NaN
    for (int f = 5; f <= 7; f++) begin
        build_random(FUNC_RCP);
        void'(make_instruction(3'(f)));
    end
    wait_idle();
    sustained_burst(10, 1'b1);

    // The fitted tables are smooth, so some datapath bits never change a
    // result. An all-zero image, written lane by lane, and a pseudo-random
    // image, written by broadcast, expose them. Their vectors come from the
    // model evaluated on the same image.
    for (int image = 0; image < 2; image++) begin
        load_image_files(image == 0 ? "zero" : "random");
        load_image_tables();
        mask_mode = MASK_PARITY;
        for (int f = 0; f < functions; f++)
            for (int parity = 0; parity <= 1; parity++) begin
                pair_parity = parity;
                build_random(3'(f));
                void'(make_instruction(3'(f)));
                for (int rotation = 0; rotation < 4; rotation++)
                    instructions_on_image(3'(f), rotation);
                wait_idle();
            end

        missing = 0;
        total   = 0;
        for (int set = IMAGE_SET; set < IMAGE_SET + 5; set++)
            for (int i = 0; i < vector_operand[set].size(); i++) begin
                total++;
                if (vector_reach[set][i] != 6'h3F)
                    missing++;
            end
        note($sformatf("%0d of %0d vectors of the %s image computed in all six lanes",
                       total - missing, total, image_name));
        if (missing > 0 || total == 0)
            fail($sformatf("%0d of %0d vectors of the %s image were not computed in every lane",
                           missing, total, image_name));
    end

    // The fitted tables again, with accuracy checks
    mask_mode = MASK_FREE;
    load_tables();
    for (int f = 0; f < functions; f++)
        mixed_instruction(3'(f));
    wait_idle();
endtask

// ----------------------------------------------------------------------------
// test=pairs
// ----------------------------------------------------------------------------
// A de Bruijn sequence of order two over the five functions: its 26
// instructions hold every ordered pair of functions back to back.
task automatic pair_sequence();
    int order [26];
    order = '{0, 0, 1, 0, 2, 0, 3, 0, 4, 1, 1, 2, 1, 3, 1, 4, 2, 2, 3, 2, 4, 3, 3, 4, 4, 0};
    for (int i = 0; i < 26; i++)
        mixed_instruction(3'(order[i]));
endtask

// Quad 0 of each instruction follows quad 15 of the one before within gap cycles
task automatic check_back_to_back(input int first, input int count, input int gap);
    for (int i = 0; i + 1 < count; i++) begin
        int a;
        int b;
        a = (first + i) % MAX_INST;
        b = (first + i + 1) % MAX_INST;
        if (inst_first_grant[b] > inst_last_grant[a] + gap)
            fail($sformatf("%s then %s not back to back: quad 15 granted in cycle %0d, quad 0 in %0d",
                           func_name(inst_func[a]), func_name(inst_func[b]), inst_last_grant[a], inst_first_grant[b]));
    end
endtask

task automatic test_pairs();
    int first;
    load_all_files();
    load_tables();

    note("every port free");
    mask_mode = MASK_FREE;
    first     = next_id % MAX_INST;
    pair_sequence();
    wait_idle();
    measured_cycles += instruction_span(first, 26);
    measured_count  += 26;
    check_back_to_back(first, 26, 1);

    note("one free port every cycle");
    mask_mode = MASK_ONE_FREE;
    first     = next_id % MAX_INST;
    pair_sequence();
    wait_idle();
    one_port_cycles += instruction_span(first, 26);
    one_port_count  += 26;
    check_back_to_back(first, 26, 1);

    note("random free ports with flush set");
    set_flush(1'b1);
    mask_mode = MASK_RANDOM;
    pair_sequence();
    wait_idle();
    set_flush(1'b0);
    mask_mode = MASK_FREE;
    wait_idle();
endtask

// ----------------------------------------------------------------------------
// test=config
// ----------------------------------------------------------------------------
task automatic test_config();
    int          id;
    int          differential [3][5];
    logic [7:0]  spare_index;
    int          granted;
    load_all_files();
    load_tables();
    mask_mode = MASK_FREE;

    // Mode writes between instructions take effect beat-exactly
    note("mode writes behind instructions");
    subnormal_instruction(FUNC_RSQ);
    set_flush(1'b1);
    subnormal_instruction(FUNC_RSQ);
    set_flush(1'b0);
    subnormal_instruction(FUNC_RCP);
    set_flush(1'b1);
    subnormal_instruction(FUNC_LOG2);
    send_packet(reserved_packet());
    set_flush(1'b0);
    subnormal_instruction(FUNC_SIN);
    wait_idle();

    // A mode write arrives while quads 8 to 15 wait for ports
    note("mode write behind an instruction stalled after quad 7");
    subnormal_instruction(FUNC_RSQ);
    stall_id     = last_instruction;
    stall_quad   = 7;
    stall_length = 14;
    stall_fired  = 1'b0;
    set_flush(1'b1);
    subnormal_instruction(FUNC_RSQ);
    set_flush(1'b0);
    subnormal_instruction(FUNC_EXP2);
    wait_idle();
    stall_id = -1;

    // Table writes arrive while quads 8 to 15 wait for ports. Every operand
    // has a fraction below 2^-7, so every RCP reads word 0 of table A, which
    // the first packets behind the instruction overwrite.
    note("table writes behind an instruction stalled after quad 7");
    build_has_expect = '0;
    build_flush      = intended_flush;
    build_set        = -1;
    for (int t = 0; t < threads; t++)
        build_operand[t] = {1'($urandom), 8'($urandom_range(64, 190)), 7'd0, 16'($urandom)};
    id           = make_instruction(FUNC_RCP);
    stall_id     = id;
    stall_quad   = 7;
    stall_length = 20;
    stall_fired  = 1'b0;
    for (int a = 0; a < 8; a++) begin
        send_packet(table_packet(1'b1, 3'd0, 1'b0, 1'b0, 8'(a), ~golden_table[0][0][a][31:0]));
        send_packet(table_packet(1'b1, 3'd0, 1'b0, 1'b1, 8'(a), ~golden_table[0][0][a][63:32]));
    end
    wait_idle();
    stall_id = -1;
    load_tables();

    // The pair group holds quad 15 after the quad group's last beat has
    // left. Table writes to word 0 of lanes 4 and 5, which the held half
    // reads, must wait for port 1.
    note("table writes behind a pair-group quad with its second half held");
    for (int round = 0; round < 3; round++) begin
        build_has_expect = '0;
        build_flush      = intended_flush;
        build_set        = -1;
        for (int t = 0; t < threads; t++)
            build_operand[t] = {1'($urandom), 8'($urandom_range(64, 190)), 7'd0, 16'($urandom)};
        id = make_instruction(FUNC_RCP);
        steer_last_quad(id, 4 + 3 * round);
        for (int l = 4; l < 6; l++) begin
            send_packet(table_packet(1'b0, 3'(l), 1'b0, 1'b0, 8'd0, ~golden_table[l][0][0][31:0]));
            send_packet(table_packet(1'b0, 3'(l), 1'b0, 1'b1, 8'd0, ~golden_table[l][0][0][63:32]));
        end
        if (round == 1)
            set_flush(1'b1);
        mixed_instruction(FUNC_RCP);
        wait_steered(granted, "table writes behind a held half");
        wait_idle();
        set_flush(1'b0);
        load_tables();
    end

    // The last beat alone in flight holds back the packets behind it
    note("configuration behind a lone last beat");
    subnormal_instruction(FUNC_RSQ);
    stall_id     = last_instruction;
    stall_quad   = 14;
    stall_length = 12;
    stall_fired  = 1'b0;
    set_flush(1'b1);
    subnormal_instruction(FUNC_RCP);
    set_flush(1'b0);
    subnormal_instruction(FUNC_RSQ);
    wait_idle();
    stall_id = -1;

    // Low halves of both tables meet one high half, and lanes 6 and 7 write
    // nothing. Lane 2 is in the quad group and lane 5 in the pair group.
    for (int pick = 0; pick < 2; pick++) begin
        int lane;
        lane = (pick == 0) ? 2 : 5;
        note($sformatf("interleaved half words in lane %0d", lane));
        for (int t = 0; t < tables; t++)
            for (int a = 0; a < 256; a++) begin
                logic [63:0] word;
                word = golden_table[lane][t][a];
                send_packet(table_packet(1'b0, 3'(lane), t[0], 1'b0, 8'(a), ~word[31:0]));
                send_packet(table_packet(1'b1, 3'd0, !t[0], 1'b0, 8'($urandom), word[31:0]));
                send_packet(table_packet(1'b0, 3'd6 + 3'(a % 2), t[0], 1'b0, 8'(a), $urandom));
                if (a > 0)
                    send_packet(table_packet(1'b0, 3'(6 + $urandom_range(0, 1)), t[0], 1'b1, 8'(a - 1), $urandom));
                send_packet(table_packet(1'b0, 3'(lane), t[0], 1'b1, 8'(a), word[63:32]));
            end
        wait_idle();
        if (!configuration_good())
            fail("bench model: interleaved writes should restore the tables");
        for (int f = 0; f < functions; f++)
            instructions_on_vectors(3'(f), 1'b0);
        wait_idle();
    end

    // Two full writes to one word: the later one stays
    note("repeated writes to one word");
    for (int a = 0; a < 256; a += 17)
        for (int t = 0; t < tables; t++) begin
            send_packet(table_packet(1'b1, 3'd0, t[0], 1'b0, 8'(a), $urandom));
            send_packet(table_packet(1'b1, 3'd0, t[0], 1'b1, 8'(a), $urandom));
            send_packet(table_packet(1'b0, 3'd1, t[0], 1'b0, 8'(a), golden_table[1][t][a][31:0]));
            send_packet(table_packet(1'b0, 3'd1, t[0], 1'b1, 8'(a), golden_table[1][t][a][63:32]));
            for (int l = 0; l < lanes; l++) begin
                if (l == 1)
                    continue;
                send_packet(table_packet(1'b0, 3'(l), t[0], 1'b0, 8'(a), golden_table[l][t][a][31:0]));
                send_packet(table_packet(1'b0, 3'(l), t[0], 1'b1, 8'(a), golden_table[l][t][a][63:32]));
            end
        end

    // Reserved packets and a mode write to an unlisted index change nothing
    note("reserved packets and an unlisted mode index");
    spare_index = unlisted_mode_index();
    for (int i = 0; i < 5; i++) begin
        send_packet(reserved_packet());
        send_packet(mode_packet(spare_index, 32'hFFFF_FFFF));
        mixed_instruction(3'(i));
        subnormal_instruction(3'(i));
    end
    wait_idle();
    for (int f = 0; f < functions; f++)
        instructions_on_vectors(3'(f), 1'b0);
    wait_idle();

    // A high half with no low half since reset writes zeros below it. Three
    // passes run the same instructions: after a reset with high halves only,
    // with an explicit zero low half, and with an all-ones low half. The
    // first two must agree and the third must differ, or the test is blind.
    note("high halves with no low half since reset");
    for (int pass = 0; pass < 3; pass++) begin
        if (pass == 0) begin
            send_packet(table_packet(1'b1, 3'd0, 1'b0, 1'b0, 8'd0, 32'hFFFF_FFFF));
            wait_idle();
            shader_reset(6);
            wait_ready();
        end
        else
            send_packet(table_packet(1'b1, 3'd0, 1'b0, 1'b0, 8'd0, (pass == 2) ? 32'hFFFF_FFFF : 32'd0));
        for (int t = 0; t < tables; t++)
            for (int a = 0; a < 256; a++)
                send_packet(table_packet(1'b1, 3'd0, t[0], 1'b1, 8'(a), golden_table[0][t][a][63:32]));
        for (int f = 0; f < functions; f++) begin
            build_vectors(3'(f), 0, 1'b0);
            for (int t = 0; t < threads; t += 4)
                build_operand[t] = random_operand(3'(f));
            if (pass > 0)
                for (int t = 0; t < threads; t++)
                    build_operand[t] = inst_operand[differential[0][f]][t];
            differential[pass][f] = make_instruction(3'(f));
        end
        wait_idle();
    end
    begin
        int differences;
        differences = 0;
        for (int f = 0; f < functions; f++)
            for (int t = 0; t < threads; t++) begin
                if (inst_result[differential[0][f]][t] !== inst_result[differential[1][f]][t])
                    fail($sformatf("%s thread %0d: high half after reset gave %08h, with a zero low half %08h",
                                   func_name(3'(f)), t, inst_result[differential[0][f]][t],
                                   inst_result[differential[1][f]][t]));
                if (inst_result[differential[0][f]][t] !== inst_result[differential[2][f]][t])
                    differences++;
            end
        if (differences == 0)
            fail("low halves of zeros and ones gave equal results, so the reset check sees nothing");
    end
    load_tables();
    sustained_burst(10, 1'b1);
endtask

// ----------------------------------------------------------------------------
// test=stall
// ----------------------------------------------------------------------------
// Also holds the grant rule's own sequences: every pattern of zero to four
// free ports, and quad 15 of the head with an instruction or a
// configuration packet behind it.
task automatic test_stall();
    logic [7:0] spare_index;
    load_all_files();
    load_tables();
    spare_index = unlisted_mode_index();

    note("grant rule: quad 15 with an instruction or a configuration packet behind it");
    mask_mode = MASK_FREE;
    for (int i = 0; i < 12; i++) begin
        mixed_instruction(3'(i % 5));
        if (i % 3 == 1)
            send_packet(reserved_packet());
        else if (i % 3 == 2)
            send_packet(mode_packet(spare_index, $urandom));
    end
    wait_idle();

    note("grant rule: zero to four free ports, gaps and configuration packets");
    mask_mode   = MASK_RANDOM;
    gap_percent = 10;
    for (int i = 0; i < 60; i++) begin
        mixed_instruction(3'($urandom_range(0, 4)));
        case ($urandom_range(0, 5))
            0: send_packet(reserved_packet());
            1: send_packet(mode_packet(spare_index, $urandom));
            default: ;
        endcase
    end
    wait_idle();
    if (pair_next_grants == 0 || pair_blocked_config == 0 || pair_blocked_turn == 0)
        fail($sformatf("bench: grant cases not reached (quad 0 with quad 15 %0d, blocked by configuration %0d, by the turn %0d)",
                       pair_next_grants, pair_blocked_config, pair_blocked_turn));
    note($sformatf("quad 0 taken with quad 15 %0d times, pair held back by configuration %0d times, by its turn %0d times",
                   pair_next_grants, pair_blocked_config, pair_blocked_turn));

    glitch_inputs   = 1'b1;
    decoys          = 1'b1;
    garbage_unknown = 1'b1;
    gap_percent     = 0;

    note("every port busy");
    begin
        int grants_before;
        grants_before = grants_total;
        mask_mode = MASK_BUSY;
        for (int i = 0; i < 3; i++)
            mixed_instruction(3'(i));
        wait_cycles(60);
        if (grants_total != grants_before)
            fail("grants while every port was busy");
    end
    mask_mode = MASK_FREE;
    wait_idle();

    note("random masks, gaps and withdrawn packets");
    gap_percent = 25;
    mask_mode   = MASK_RANDOM;
    for (int i = 0; i < 30; i++)
        mixed_instruction(3'($urandom_range(0, 4)));
    wait_idle();

    note("held bundles and busy stretches");
    gap_percent = 0;
    for (int i = 0; i < 30; i++)
        mixed_instruction(3'($urandom_range(0, 4)));
    while (!traffic_idle()) begin
        case ($urandom_range(0, 4))
            0: mask_mode = MASK_FREE;
            1: mask_mode = MASK_RANDOM;
            2: mask_mode = MASK_SOME_FREE;
            3: mask_mode = MASK_ONE_FREE;
            default: mask_busy_cycles = $urandom_range(10, 40);
        endcase
        wait_cycles($urandom_range(5, 30));
    end
    wait_idle();

    mask_mode     = MASK_FREE;
    glitch_inputs = 1'b0;
    sustained_burst(10, 1'b1);
endtask

// ----------------------------------------------------------------------------
// test=reset
// ----------------------------------------------------------------------------
task automatic test_reset();
    int granted;
    load_all_files();
    load_tables();
    glitch_inputs = 1'b1;
    mask_mode     = MASK_SOME_FREE;

    // Flush set, then reset in mid-traffic: the mode returns to its reset value
    note("reset between edges in mid-traffic");
    set_flush(1'b1);
    for (int i = 0; i < 12; i++)
        mixed_instruction(3'(i % 5));
    wait_cycles(60);
    if (flush_shadow !== 1'b1 || flight_count() == 0)
        fail("bench: traffic not under way at the reset");
    shader_reset(6);
    wait_idle();
    if (mode_shadow[0] !== 32'd0)
        fail("bench model: control register not reset");

    // Subnormals now evaluate without flush, on the tables loaded before
    for (int f = 0; f < functions; f++) begin
        subnormal_instruction(3'(f));
        instructions_on_vectors(3'(f), 1'b0);
    end
    wait_idle();

    note("reset at a clock edge in mid-traffic");
    for (int i = 0; i < 10; i++)
        mixed_instruction(3'(i % 5));
    wait_cycles(45);
    shader_reset_at_edge(5);
    wait_idle();

    // A decoy is offered until op_ready rises, the real packet from then on
    note("packets offered around the release");
    decoys           = 1'b1;
    offer_only_ready = 1'b1;
    for (int i = 0; i < 3; i++)
        mixed_instruction(3'(i));
    shader_reset(4);
    wait_idle();
    offer_only_ready = 1'b0;
    decoys           = 1'b0;

    // The same packet held from before the fall until op_ready rises
    note("one packet held through reset");
    mixed_instruction(FUNC_EXP2);
    mixed_instruction(FUNC_SIN);
    mixed_instruction(FUNC_RCP);
    wait_cycles(3);
    shader_reset(7);
    wait_idle();

    // rst_n falls offset cycles after the pair group took quad 15, from
    // before its operands arrive to the cycle its beat is due. The first
    // packet behind the reset is offered from the cycle op_ready rises.
    note("reset while the pair group holds a quad");
    glitch_inputs = 1'b0;
    mask_mode     = MASK_FREE;
    for (int offset = 1; offset <= 10; offset++) begin
        mixed_instruction(3'(offset % 5));
        steer_last_quad(last_instruction, 2);
        wait_steered(granted, "reset with a held quad");
        if (granted < 0)
            break;
        wait_until_cycle(granted + offset - 1);
        offer_only_ready = 1'b1;
        mixed_instruction(3'((offset + 2) % 5));
        mixed_instruction(3'((offset + 3) % 5));
        shader_reset(4);
        wait_idle();
        offer_only_ready = 1'b0;
    end
    if (pair_grants == 0)
        fail("bench: no pair-group grant in the reset run");

    mask_mode = MASK_FREE;
    sustained_burst(10, 1'b1);
endtask

// ----------------------------------------------------------------------------
// MBIST helpers
// ----------------------------------------------------------------------------
// Polls until the request is answered. While busy is set the status must
// not show done or aborted from an earlier request.
task automatic mbist_wait_direct(output logic [15:0] status, input int reads);
    for (int i = 0; i < reads; i++) begin
        mbist_read(status);
        if (status[MBIST_BUSY] && (status[MBIST_DONE] || status[MBIST_ABORTED]))
            fail($sformatf("MBIST status mixes a run with an earlier result: %s", mbist_text(status)));
        if (!status[MBIST_PENDING] && !status[MBIST_BUSY])
            return;
    end
    fail($sformatf("MBIST request not answered: %s", mbist_text(status)));
endtask

task automatic mbist_expect(input logic [15:0] status, input bit aborted, input logic [11:0] fails, input string what);
    if (status[MBIST_PENDING] || status[MBIST_BUSY] || !status[MBIST_DONE] ||
        status[MBIST_ABORTED] != aborted || status[15:4] !== fails)
        fail($sformatf("%s: MBIST status %s, expected done, aborted %b, fail %012b",
                       what, mbist_text(status), aborted, fails));
endtask

// A whole run on an idle slot: op_ready stays low for the March. Returns
// the cycles from the request's Update-DR to the fall of op_ready.
task automatic mbist_run(input logic [11:0] fails, input string what, output int arrival);
    logic [15:0] status;
    ready_exact       = 1'b0;
    ready_low_longest = 0;
    ready_fall_cycle  = -1;
    mbist_request(status);
    mbist_read(status);
    if (!status[MBIST_PENDING] && !status[MBIST_BUSY])
        fail($sformatf("%s: request not pending right after it was made: %s", what, mbist_text(status)));
    mbist_wait(status);
    mbist_expect(status, 1'b0, fails, what);
    arrival = ready_fall_cycle - mbist_update_cycle;
    if (ready_fall_cycle < 0 || !mbist_update_seen)
        fail($sformatf("%s: op_ready never fell after the request", what));
    if (ready_low_longest < 2560)
        fail($sformatf("%s: op_ready low for only %0d cycles during the run", what, ready_low_longest));
    if (op_ready !== 1'b1)
        fail($sformatf("%s: op_ready not back after the run", what));
    forget_tables();
    ready_exact = 1'b1;
endtask

// A request made while rst_n is low, which stays low for 40 tck periods after
// it. The clk side may answer during the reset or after the release, and
// either way the request must end as done and aborted without a run.
task automatic refused_request();
    logic [15:0] status;
    @(cycle_done);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    mbist_request(status);
    tap_idle(40);
    @(cycle_done);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    mbist_wait(status);
    mbist_expect(status, 1'b1, 12'd0, "request during reset");
    wait_ready();
endtask

// trst_n is low across exactly one rising edge of clk, and clk then stops
// while the TAP reads the status. The clk side sees the TAP reset from the
// first edge after trst_n falls, so done, aborted and fail must read zero
// already. Pending and busy pass through synchronizers that need clk, so
// they are checked only after clk runs again.
task automatic tap_reset_single_edge(input logic [15:0] previous);
    logic [15:0] status;
    if (previous[15:2] == 14'd0)
        fail("bench: the status is already clear before the TAP reset");
    @(negedge tck);
    tms = 1'b1;
    @(cycle_done);
    #(period_ns * 0.2);
    trst_n   = 1'b0;
    clk_hold = 1'b1;
    @(cycle_done);
    trst_n = 1'b1;
    tap_idle(2);
    tap_ir_code = IR_IDCODE;
    mbist_read(status);
    if (status[15:2] !== 14'd0)
        fail($sformatf("status %s after one clk edge with trst_n low, expected done, aborted and fail cleared",
                       mbist_text(status)));
    clk_hold = 1'b0;
    wait_cycles(8);
    mbist_read(status);
    if (status !== 16'd0)
        fail($sformatf("status %s after the TAP reset, expected cleared", mbist_text(status)));
endtask

// ----------------------------------------------------------------------------
// test=mbist
// ----------------------------------------------------------------------------
task automatic test_mbist();
    logic [63:0] captured;
    logic [15:0] status;
    logic [7:0]  pattern;
    logic [3:0]  bypass_codes [4];
    int          last_wb;
    int          arrival;
    int          granted;
    logic [11:0] coupled;
    bypass_codes = '{IR_BYPASS, 4'b0000, 4'b0111, 4'b1010};
    coupled      = 12'd0;
    void'($value$plusargs("coupling_tables=%h", coupled));
    load_all_files();

    note("IDCODE and BYPASS");
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
        fail($sformatf("IDCODE after power-up reads %08h", captured[31:0]));
    // BYPASS and three unlisted codes
    for (int i = 0; i < 4; i++) begin
        pattern = 8'($urandom);
        tap_instruction(bypass_codes[i]);
        tap_data(9, {55'd0, 1'b1, pattern}, captured);
        if (captured[8:0] !== {pattern, 1'b0})
            fail($sformatf("instruction %b: bypass shifted %b out for %b in", bypass_codes[i], captured[8:0], pattern));
    end
    tap_instruction(IR_IDCODE);
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
        fail($sformatf("IDCODE instruction reads %08h", captured[31:0]));
    tap_walk();
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_data(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE)
        fail($sformatf("IDCODE after a reset by tms reads %08h", captured[31:0]));

    note("MBIST on an idle slot");
    mbist_read(status);
    if (status !== 16'd0)
        fail($sformatf("MBIST status after the TAP reset: %s", mbist_text(status)));
    note($sformatf("coupling faults in tables %012b", coupled));
    mbist_run(coupled, "idle run", arrival);
    note($sformatf("request seen by the clk side %0d cycles after Update-DR", arrival));

    note("MBIST requested under traffic");
    load_tables();
    mask_mode = MASK_SOME_FREE;
    for (int i = 0; i < 120; i++)
        mixed_instruction(3'(i % 5));
    wait_cycles(40);
    ready_exact       = 1'b0;
    ready_low_longest = 0;
    mbist_request(status);
    begin
        int start;
        start = cycle;
        while (ready_low_run < 48 && cycle - start < 400)
            @(cycle_done);
        if (ready_low_run < 48)
            fail("op_ready did not stay low after the MBIST request");
    end
    withdraw_all();
    wait_idle();
    last_wb = last_writeback_cycle;
    mbist_read(status);
    if (!status[MBIST_PENDING] || !status[MBIST_BUSY] || status[MBIST_DONE])
        fail($sformatf("status while the run waits or runs: %s", mbist_text(status)));
    // A second request while the first is pending is ignored
    mbist_request(status);
    mbist_wait(status);
    mbist_expect(status, 1'b0, coupled, "run under traffic");
    if (ready_rise_cycle - last_wb < 2560)
        fail($sformatf("op_ready back %0d cycles after the last write-back, under the length of a March",
                       ready_rise_cycle - last_wb));
    forget_tables();
    ready_exact = 1'b1;

    // The ports are freed so that the pair group takes quad 15 about five
    // cycles before the request reaches the clk side, as timed by the idle
    // run. The run must wait until that quad has left on port 1.
    note("MBIST request while the pair group holds a quad");
    load_tables();
    mask_mode = MASK_FREE;
    mbist_update_seen = 1'b0;
    mixed_instruction(FUNC_LOG2);
    steer_last_quad(last_instruction, 0);
    steer_wait_update = 1'b1;
    steer_delay       = (arrival > 6) ? arrival - 6 : 0;
    while (inst_granted[last_instruction] < 14)
        @(cycle_done);
    wait_cycles(4);
    ready_exact       = 1'b0;
    ready_low_longest = 0;
    ready_fall_cycle  = -1;
    mbist_request(status);
    wait_steered(granted, "MBIST request with a held quad");
    steer_wait_update = 1'b0;
    mbist_wait(status);
    mbist_expect(status, 1'b0, coupled, "run behind a held quad");
    if (granted >= 0) begin
        note($sformatf("quad 15 granted in cycle %0d, op_ready fell in cycle %0d, last write-back in cycle %0d",
                       granted, ready_fall_cycle, last_writeback_cycle));
        if (ready_fall_cycle <= granted + 1 || ready_fall_cycle > granted + 10)
            fail("bench: the request did not reach the clk side while quad 15 was in flight");
        if (last_writeback_cycle != granted + PAIR_LATENCY)
            fail($sformatf("last write-back in cycle %0d, expected the pair-group beat in cycle %0d",
                           last_writeback_cycle, granted + PAIR_LATENCY));
        if (ready_rise_cycle - last_writeback_cycle < 2560)
            fail($sformatf("op_ready back %0d cycles after the held quad left, under the length of a March",
                           ready_rise_cycle - last_writeback_cycle));
    end
    forget_tables();
    ready_exact = 1'b1;

    note("tables reloaded after the runs");
    ready_low_longest = 0;
    load_tables();
    for (int f = 0; f < functions; f++)
        instructions_on_vectors(3'(f), 1'b0);
    wait_idle();
    sustained_burst(10, 1'b1);
    if (ready_low_longest > 40)
        fail($sformatf("op_ready low for %0d cycles after the run: a second run started", ready_low_longest));
endtask

// ----------------------------------------------------------------------------
// test=mbist_fault
// ----------------------------------------------------------------------------
task automatic test_mbist_fault();
    logic [15:0] status;
    logic [15:0] kept;
    logic [11:0] tables_failing;
    string       text;
    int          arrival;
    if (!$value$plusargs("sram_fault=%s", text) || !$value$plusargs("fault_tables=%h", tables_failing)) begin
        fail("test=mbist_fault needs +sram_fault=TEXT and +fault_tables=HEX");
        return;
    end

    note($sformatf("faults in '%s', tables %012b", text, tables_failing));
    mbist_run(tables_failing, "run with faulty tables", arrival);

    // The status survives a shader reset
    mbist_read(kept);
    shader_reset(6);
    wait_ready();
    mbist_read(status);
    if (status !== kept)
        fail($sformatf("status changed across a shader reset: %s, before %s", mbist_text(status), mbist_text(kept)));

    note("TAP reset across one clk edge");
    tap_reset_single_edge(status);

    // A request that meets a shader reset is refused and shows no old failure
    note("request refused under reset");
    mbist_run(tables_failing, "second run with faulty tables", arrival);
    refused_request();

    // A reset by tms stays in the TAP
    note("TAP reset by tms keeps the status");
    mbist_read(kept);
    tap_reset_by_tms();
    wait_cycles(20);
    mbist_read(status);
    if (status !== kept)
        fail($sformatf("reset by tms changed the status to %s, before %s", mbist_text(status), mbist_text(kept)));

    // A TAP reset with no run pending clears the status
    tap_reset_by_pin();
    mbist_read(status);
    if (status !== 16'd0)
        fail($sformatf("TAP reset with no run pending left status %s", mbist_text(status)));
    wait_cycles(100);
    if (op_ready !== 1'b1)
        fail("op_ready low after a TAP reset");
endtask

// ----------------------------------------------------------------------------
// test=mbist_reset
// ----------------------------------------------------------------------------
task automatic test_mbist_reset();
    logic [15:0] status;
    load_all_files();

    note("shader reset during a run");
    ready_exact = 1'b0;
    mbist_request(status);
    for (int i = 0; i < 20; i++) begin
        mbist_read(status);
        if (status[MBIST_BUSY] || !status[MBIST_PENDING])
            break;
    end
    if (!status[MBIST_BUSY])
        fail($sformatf("run never showed busy: %s", mbist_text(status)));
    wait_cycles(200);
    shader_reset(8);
    ready_exact = 1'b1;
    mbist_wait(status);
    mbist_expect(status, 1'b1, 12'd0, "run ended by a shader reset");
    forget_tables();
    load_tables();
    sustained_burst(5, 1'b1);

    note("TAP reset by pin during a run");
    ready_exact       = 1'b0;
    ready_low_longest = 0;
    mbist_request(status);
    mbist_read(status);
    tap_reset_by_pin();
    mbist_wait(status);
    mbist_expect(status, 1'b0, 12'd0, "run through a TAP reset by pin");
    if (ready_low_longest < 2560)
        fail($sformatf("op_ready low for only %0d cycles during the run", ready_low_longest));
    ready_exact = 1'b1;
    forget_tables();

    note("TAP reset by tms during a run");
    ready_exact       = 1'b0;
    ready_low_longest = 0;
    mbist_request(status);
    tap_reset_by_tms();
    mbist_wait(status);
    mbist_expect(status, 1'b0, 12'd0, "run through a TAP reset by tms");
    if (ready_low_longest < 2560)
        fail($sformatf("op_ready low for only %0d cycles during the run", ready_low_longest));
    ready_exact = 1'b1;
    forget_tables();

    // After a completed run neither reset alone starts another
    note("resets after a completed run");
    load_tables();
    ready_low_longest = 0;
    shader_reset(6);
    wait_ready();
    mbist_read(status);
    mbist_expect(status, 1'b0, 12'd0, "status kept through a shader reset");
    for (int f = 0; f < functions; f++)
        instructions_on_vectors(3'(f), 1'b0);
    wait_idle();
    tap_reset_by_pin();
    wait_cycles(50);
    mbist_read(status);
    if (status !== 16'd0)
        fail($sformatf("TAP reset with no run pending left status %s", mbist_text(status)));
    tap_reset_by_tms();
    for (int f = 0; f < functions; f++)
        instructions_on_vectors(3'(f), 1'b0);
    wait_idle();
    if (ready_low_longest > 20)
        fail($sformatf("op_ready low for %0d cycles after a reset alone", ready_low_longest));

    // A TAP reset leaves traffic untouched
    note("TAP reset under traffic");
    mask_mode = MASK_TWO_FREE;
    for (int i = 0; i < 20; i++)
        mixed_instruction(3'(i % 5));
    wait_cycles(100);
    tap_reset_by_pin();
    wait_idle();
    mask_mode = MASK_FREE;

    // A request under shader reset is refused and the tables are kept
    note("request refused by a shader reset");
    refused_request();
    ready_low_longest = 0;
    wait_cycles(3000);
    if (ready_low_longest > 4)
        fail("op_ready dropped after the release: the refused request ran");
    for (int f = 0; f < functions; f++)
        instructions_on_vectors(3'(f), 1'b0);
    wait_idle();
    sustained_burst(10, 1'b1);
endtask
