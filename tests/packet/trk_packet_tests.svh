// Tests of the packet engine, included into the testbench module.

localparam int ACTION_STATE   = 1;
localparam int ACTION_CONFIG  = 3;
localparam int ACTION_RELEASE = 4;

logic [31:0] no_counts [10] = '{default: 32'd0};

// Raises the boundary pulse in the cycle where the parser holds an action of
// this kind (just_before = 0), or in the cycle after it completed one (1).
task automatic boundary_at_action(input int kind, input bit last_word, input bit just_before);
    int cycles = 0;
    forever begin
        @(negedge core_clk);
        if (u_packet.u_parser.load_action && int'(u_packet.u_parser.next_kind) == kind
            && (!last_word || u_packet.u_parser.remaining == 6'd1)) begin
            break;
        end
        cycles++;
        if (cycles == 20000) begin
            fail("action for the boundary never came");
            return;
        end
    end
    if (just_before) begin
        core_step();
    end
    core_step();
    boundary = 1'b1;
    core_step();
    boundary = 1'b0;
endtask

// CONFIGURATION
task automatic test_config_commit();
    send_config(5, 32'h1111_1111);
    send_config(32, 32'h3232_3232);
    send_config(5, 32'h5555_5555);
    settle();
    expect_equal("configuration before the boundary", configuration == '0, 1);
    boundary_step();
    for (int address = 0; address < 33; address++) begin
        logic [31:0] wanted = address == 5 ? 32'h5555_5555 : address == 32 ? 32'h3232_3232 : 32'd0;
        expect_equal($sformatf("configuration %0d", address), config_value(address), wanted);
    end
    send_config(0, 32'h0000_ABCD);
    settle();
    expect_equal("configuration 0 before the boundary", config_value(0), 0);
    boundary_step();
    expect_equal("configuration 0", config_value(0), 32'h0000_ABCD);
    expect_counters(no_counts);
endtask

task automatic test_config_refused();
    logic [31:0] counts [10] = '{default: 32'd0};
    for (int address = 1; address <= 5; address++) begin
        send_config(address, 32'h100 + 32'(address));
    end
    settle();
    counts[7] = 1;
    expect_counters(counts);
    boundary_step();
    for (int address = 1; address <= 5; address++) begin
        expect_equal($sformatf("configuration %0d", address), config_value(address),
                     address == 5 ? 32'd0 : 32'h100 + 32'(address));
    end
    send_config(5, 32'h0000_0505);
    settle();
    boundary_step();
    expect_equal("configuration 5 after the table emptied", config_value(5), 32'h0000_0505);
    expect_counters(counts);
endtask

// A packet completed in the boundary cycle waits for the next boundary, one
// completed in the cycle before it does not.
task automatic test_boundary_timing();
    send_config(7, 32'h7777_7777);
    boundary_at_action(ACTION_CONFIG, 1'b0, 1'b0);
    core_cycles(10);
    expect_equal("configuration taken in the boundary cycle", config_value(7), 0);
    boundary_step();
    expect_equal("configuration at the next boundary", config_value(7), 32'h7777_7777);

    send_config(8, 32'h8888_8888);
    boundary_at_action(ACTION_CONFIG, 1'b0, 1'b1);
    core_cycles(10);
    expect_equal("configuration taken before the boundary cycle", config_value(8), 32'h8888_8888);

    send_handover(30);
    boundary_at_action(ACTION_STATE, 1'b1, 1'b0);
    settle();
    expect_equal("tracked after a handover ending in the boundary cycle", tracked[30], 0);
    boundary_step();
    expect_equal("tracked at the next boundary", tracked[30], 1);

    send_handover(31);
    boundary_at_action(ACTION_STATE, 1'b1, 1'b1);
    settle();
    expect_equal("tracked after a handover ending before the boundary cycle", tracked[31], 1);

    send_release(30);
    boundary_at_action(ACTION_RELEASE, 1'b0, 1'b0);
    settle();
    expect_equal("tracked after a release in the boundary cycle", tracked[30], 1);
    boundary_step();
    expect_equal("tracked after the next boundary", tracked[30], 0);
endtask

// HANDOVER
task automatic test_handover();
    state_grant_percent = 40;
    cov_grant_percent   = 30;
    send_handover(35);
    send_handover(0);
    expect_handover(35, 33);
    expect_handover(0, 33);
    settle();
    check_memories("after two handovers");
    expect_equal("tracked before the boundary", tracked, 0);
    boundary_step();
    expect_equal("tracked", tracked, 36'h8_0000_0001);
    expect_equal("echo skip, first epoch", echo_skip, 36'h8_0000_0001);
    send_handover(12);
    expect_handover(12, 33);
    settle();
    boundary_step();
    expect_equal("echo skip, second epoch", echo_skip, 36'h8_0000_1001);
    boundary_step();
    expect_equal("echo skip, third epoch", echo_skip, 36'h0_0000_1000);
    boundary_step();
    expect_equal("echo skip, fourth epoch", echo_skip, 36'h0);
    expect_equal("tracked at the end", tracked, 36'h8_0000_1001);
    check_memories("at the end");
    expect_counters(no_counts);
endtask

task automatic test_handover_all();
    logic [31:0] registers [13];
    for (int channel = 0; channel < 36; channel++) begin
        send_handover(channel);
        expect_handover(channel, 33);
    end
    settle();
    check_memories("after 36 handovers");
    boundary_step();
    expect_equal("tracked", tracked, {36{1'b1}});
    read_status(registers);
    expect_equal("tracked_lo", registers[1], 32'hFFFF_FFFF);
    expect_equal("tracked_hi", registers[2], 32'h0000_000F);
endtask

task automatic test_handover_refused();
    logic [31:0] counts [10] = '{default: 32'd0};
    track_channels(36'h80);
    for (int address = 42; address < 48; address++) begin
        state_mem[address]      = 64'h0123_4567_89AB_CDEF + 64'(address);
        state_expected[address] = state_mem[address];
    end
    for (int row = 0; row < 7; row++) begin
        for (int bank = 0; bank < 3; bank++) begin
            cov_mem[bank][49+row]      = 32'h5A5A_0000 + 32'(row);
            cov_expected[bank][49+row] = cov_mem[bank][49+row];
        end
    end
    state_expected[216+7] = 64'h0;
    state_mem[216+7]      = 64'h0;
    send_handover(7);
    send_config(2, 32'h0000_0222);
    settle();
    check_memories("after a handover to a tracked channel");
    counts[6] = 1;
    expect_counters(counts);
    boundary_step();
    expect_equal("configuration after the refused handover", config_value(2), 32'h0000_0222);
    expect_equal("tracked", tracked, 36'h80);
endtask

task automatic test_handover_truncated();
    logic [31:0] words [$];
    logic [31:0] counts [10] = '{default: 32'd0};
    handover_packet(12, 10, words);
    send_packet(words);
    send_config(3, 32'h0000_0333);
    expect_handover(12, 10);
    settle();
    check_memories("after a cut handover");
    counts[5] = 1;
    expect_counters(counts);
    boundary_step();
    expect_equal("tracked after a cut handover", tracked, 0);
    expect_equal("configuration of the cutting packet", config_value(3), 32'h0000_0333);
endtask

task automatic test_handover_cancel();
    logic [31:0] words [$];
    logic [31:0] counts [10] = '{default: 32'd0};
    send_handover(20);
    handover_packet(20, 3, words);
    send_packet(words);
    send_release(21);
    send_handover(22);
    send_release(22);
    send_handover(23);
    send_release(24);
    settle();
    boundary_step();
    expect_equal("tracked", tracked, 36'h80_0000);
    counts[5] = 1;
    expect_counters(counts);
endtask

task automatic test_release();
    track_channels(36'h600);
    send_release(9);
    settle();
    expect_equal("tracked before the boundary", tracked, 36'h600);
    boundary_step();
    expect_equal("tracked after the release", tracked, 36'h400);
    send_release(9);
    settle();
    boundary_step();
    expect_equal("tracked after releasing an untracked channel", tracked, 36'h400);
    expect_counters(no_counts);
endtask

// ERRORS
task automatic test_malformed();
    logic [31:0] bad [$];
    logic [31:0] counts [10] = '{default: 32'd0};
    bad.push_back(header(5, 0, 0));
    bad.push_back(header(0, 0, 0));
    bad.push_back(header(1, 2, 4));
    bad.push_back(header(2, 32, 4));
    bad.push_back(header(3, 1, 4));
    bad.push_back(header(4, 1, 0));
    bad.push_back(header(3, 0, 4) | 32'h0100_0000);
    bad.push_back(header(1, 1, 4) | 32'h0000_0100);
    bad.push_back(header(1, 1, 33));
    bad.push_back(header(2, 33, 36));
    bad.push_back(header(3, 0, 36));
    bad.push_back(header(4, 0, 1));
    track_channels(36'h10);
    foreach (bad[index]) begin
        logic [31:0] words [$];
        words.push_back(bad[index]);
        words.push_back(32'h0000_0044);
        words.push_back(32'h0000_0045);
        send_packet(words);
    end
    send_config(6, 32'h0000_0666);
    settle();
    boundary_step();
    for (int address = 0; address < 33; address++) begin
        expect_equal($sformatf("configuration %0d", address), config_value(address),
                     address == 6 ? 32'h0000_0666 : 32'd0);
    end
    expect_equal("tracked", tracked, 36'h10);
    counts[4] = 32'(bad.size());
    expect_counters(counts);
endtask

task automatic test_stray();
    logic [31:0] counts [10] = '{default: 32'd0};
    for (int index = 0; index < 3; index++) begin
        send_word(1'b0, 32'h0000_0001);
    end
    send_config(1, 32'h0000_0011);
    send_word(1'b0, 32'h0000_0002);
    send_word(1'b0, 32'h0000_0003);
    send_release(2);
    send_word(1'b0, 32'h0000_0004);
    send_handover(3);
    send_word(1'b0, 32'h0000_0005);
    send_word(1'b0, 32'h0000_0006);
    expect_handover(3, 33);
    settle();
    boundary_step();
    expect_equal("configuration 1", config_value(1), 32'h0000_0011);
    expect_equal("tracked", tracked, 36'h8);
    check_memories("after stray words");
    counts[4] = 4;
    expect_counters(counts);
endtask

// STATUS
task automatic pulse_counts(input int bad_tag, input int duplicate, input int echo_mismatch,
                            input int cmd_dropped, input int absent);
    int longest = bad_tag;
    longest = duplicate > longest ? duplicate : longest;
    longest = echo_mismatch > longest ? echo_mismatch : longest;
    longest = cmd_dropped > longest ? cmd_dropped : longest;
    longest = absent > longest ? absent : longest;
    for (int index = 0; index < longest; index++) begin
        core_step();
        count_bad_tag       = index < bad_tag;
        count_duplicate     = index < duplicate;
        count_echo_mismatch = index < echo_mismatch;
        count_cmd_dropped   = index < cmd_dropped;
        count_absent        = index < absent;
    end
    core_step();
    count_bad_tag       = 1'b0;
    count_duplicate     = 1'b0;
    count_echo_mismatch = 1'b0;
    count_cmd_dropped   = 1'b0;
    count_absent        = 1'b0;
endtask

task automatic test_status_reply();
    logic [31:0] registers [13];
    logic [31:0] wanted [13];
    track_channels(36'h2_0000_0008);
    send_handover(3);
    send_config(1, 32'h1);
    send_config(1, 32'h1);
    send_config(1, 32'h1);
    send_config(1, 32'h1);
    send_config(1, 32'h1);
    send_word(1'b0, 32'h0);
    pulse_counts(3, 5, 7, 2, 4);
    epoch_number = 8'h40;
    boundary_step();
    epoch_number = 8'h41;
    boundary_step();
    settle();
    read_status(registers);
    wanted = '{32'h0000_0341, 32'h0000_0008, 32'h0000_0002, 32'd3, 32'd5, 32'd7, 32'd2,
               32'd1, 32'd0, 32'd1, 32'd1, 32'd0, 32'd4};
    for (int index = 0; index < 13; index++) begin
        expect_equal($sformatf("status register %0d", index), registers[index], wanted[index]);
    end
endtask

task automatic test_counter_saturate();
    logic [31:0] registers [13];
    force u_packet.u_status.g_counter[0].count = 32'hFFFF_FFFD;
    force u_packet.u_status.epochs_completed = 24'hFF_FFFE;
    core_cycles(1);
    release u_packet.u_status.g_counter[0].count;
    release u_packet.u_status.epochs_completed;
    pulse_counts(4, 0, 0, 0, 0);
    epoch_number = 8'h17;
    boundary_step();
    boundary_step();
    read_status(registers);
    expect_equal("saturated bad_tag_count", registers[3], 32'hFFFF_FFFF);
    expect_equal("saturated epoch register", registers[0], 32'hFFFF_FF18);
endtask

// REPORTS
task automatic set_report_words(input int channel);
    for (int word = 0; word < 3; word++) begin
        state_mem[channel*6+word] = {8'h5E, 8'(channel), 8'(word), 8'h01, 8'h5E, 8'(channel), 8'(word), 8'h00};
    end
    state_mem[216+channel] = {32'hFFFF_FFFF, 8'hD0, 8'(channel), 16'h0000};
endtask

task automatic check_report(input logic [31:0] words [$], input int channel, input logic [2:0] present,
                            input logic [7:0] epoch);
    logic [5:0] flags = {{2{!present[2]}}, {2{!present[1]}}, {2{!present[0]}}};
    if (words.size() != 9) begin
        fail($sformatf("report of %0d words", words.size()));
        return;
    end
    expect_equal("report header", words[0], header(8, 8, channel));
    expect_equal("report word 1", words[1], {18'd0, flags, epoch});
    for (int word = 0; word < 3; word++) begin
        expect_equal($sformatf("report word %0d", 2 + 2 * word), words[2+2*word],
                     state_mem[channel*6+word][31:0]);
        expect_equal($sformatf("report word %0d", 3 + 2 * word), words[3+2*word],
                     state_mem[channel*6+word][63:32]);
    end
    expect_equal("report word 8", words[8], state_mem[216+channel][31:0]);
endtask

task automatic test_report();
    logic [31:0] words [$];
    logic [2:0]  present [6] = '{3'b101, 3'b000, 3'b111, 3'b010, 3'b110, 3'b011};
    state_grant_percent = 50;
    out_ready_percent   = 50;
    for (int index = 0; index < 6; index++) begin
        set_report_words(10 + index);
    end
    epoch_number = 8'h5A;
    for (int index = 0; index < 6; index++) begin
        pulse_sat_done(10 + index, present[index]);
        core_cycles(60);
    end
    for (int index = 0; index < 6; index++) begin
        receive_packet(words);
        check_report(words, 10 + index, present[index], 8'h5A);
    end
    expect_nothing_received("after the reports");
    expect_counters(no_counts);
endtask

task automatic test_report_drop();
    logic [31:0] words [$];
    logic [31:0] counts [10] = '{default: 32'd0};
    logic [31:0] request [$];
    for (int channel = 1; channel <= 5; channel++) begin
        set_report_words(channel);
    end

    // With the port held back, the second report and the status reply wait
    // for room and come in that order once it opens.
    out_ready_budget = 0;
    core_cycles(4);
    pulse_sat_done(1, 3'b111);
    core_cycles(60);
    pulse_sat_done(2, 3'b111);
    core_cycles(60);
    request.push_back(header(4, 0, 0));
    send_packet(request);
    wait_sent();
    core_cycles(400);
    out_ready_budget = -1;
    receive_packet(words);
    check_report(words, 1, 3'b111, epoch_number);
    receive_packet(words);
    check_report(words, 2, 3'b111, epoch_number);
    receive_packet(words);
    if (words.size() != 14) begin
        fail("status reply that waited for room missing");
    end else begin
        expect_equal("status reply header", words[0], header(9, 13, 0));
        expect_equal("report_dropped_count in the reply that waited", words[12], 0);
    end
    core_cycles(100);
    expect_nothing_received("after the packets that waited");

    // Three reports in three cycles: the second waits, the third is dropped.
    core_step();
    sat_done    = 1'b1;
    sat_channel = 6'd3;
    sat_present = 3'b111;
    core_step();
    sat_channel = 6'd4;
    core_step();
    sat_channel = 6'd5;
    core_step();
    sat_done = 1'b0;
    receive_packet(words);
    check_report(words, 3, 3'b111, epoch_number);
    receive_packet(words);
    check_report(words, 4, 3'b111, epoch_number);
    core_cycles(100);
    expect_nothing_received("after the third report");
    counts[8] = 1;
    expect_counters(counts);
endtask

// A report still waiting for room when the next epoch starts is dropped.
task automatic test_report_expire();
    logic [31:0] words [$];
    logic [31:0] counts [10] = '{default: 32'd0};
    for (int channel = 1; channel <= 3; channel++) begin
        set_report_words(channel);
    end
    out_ready_budget = 0;
    core_cycles(4);
    pulse_sat_done(1, 3'b111);
    core_cycles(60);
    pulse_sat_done(2, 3'b110);
    core_cycles(200);
    pulse_epoch_start();
    core_cycles(20);
    out_ready_budget = -1;
    receive_packet(words);
    check_report(words, 1, 3'b111, epoch_number);
    core_cycles(100);
    expect_nothing_received("after the report that expired");
    pulse_sat_done(3, 3'b101);
    receive_packet(words);
    check_report(words, 3, 3'b101, epoch_number);
    counts[8] = 1;
    expect_counters(counts);
endtask

// HANDOVER WHILE THE LAST EPOCH'S WORDS ARE STILL READ
task automatic test_handover_busy();
    logic [31:0] words [$];
    logic [31:0] counts [10] = '{default: 32'd0};

    // command words of the last set still to be sent
    track_channels(36'h80);
    send_release(7);
    settle();
    boundary_step();
    expect_equal("tracked after the release", tracked, 0);
    send_pending = 36'h80;
    send_handover(7);
    settle();
    check_memories("after a handover with command words to be sent");
    counts[6] = 1;
    expect_counters(counts);
    boundary_step();
    expect_equal("tracked after the refused handover", tracked, 0);
    send_pending = '0;
    send_handover(7);
    expect_handover(7, 33);
    settle();
    check_memories("after the handover once the words were sent");
    boundary_step();
    expect_equal("tracked after the accepted handover", tracked, 36'h80);

    // a report waiting for room
    for (int channel = 8; channel <= 9; channel++) begin
        set_report_words(channel);
        for (int word = 0; word < 3; word++) begin
            state_expected[channel*6+word] = state_mem[channel*6+word];
        end
        state_expected[216+channel] = state_mem[216+channel];
    end
    out_ready_budget = 0;
    core_cycles(4);
    pulse_sat_done(9, 3'b111);
    core_cycles(60);
    pulse_sat_done(8, 3'b111);
    core_cycles(60);
    send_handover(8);
    settle();
    check_memories("after a handover with its report waiting");
    out_ready_budget = -1;
    receive_packet(words);
    check_report(words, 9, 3'b111, epoch_number);
    receive_packet(words);
    check_report(words, 8, 3'b111, epoch_number);
    counts[6] = 2;
    expect_counters(counts);
    send_handover(8);
    expect_handover(8, 33);
    settle();
    check_memories("after the handover once the report was out");
    boundary_step();
    expect_equal("tracked at the end", tracked, 36'h180);
endtask

// RESETS
// The word held on the inbound port through a reset is taken in the first
// cycle in which pkt_in_ready is high again.
task automatic expect_first_cycle_access();
    int taken_before = words_taken;
    int cycles = 0;
    idle_ready_cycles = 0;
    while (words_taken == taken_before) begin
        @(posedge fab_clk);
        cycles++;
        if (cycles == 400) begin
            fail("no inbound word taken after the reset");
            return;
        end
    end
    expect_equal("open cycles without a word before the first access", idle_ready_cycles, 0);
endtask

// The fabric reset cuts an inbound handover while the core side is stalled
// (no state RAM grant), at several clock phases. The next status read is
// held on the port through the reset and taken in the first open cycle.
task automatic fab_reset_inbound_case(input int words_sent, input real offset, input bit stall);
    logic [31:0] words [$];
    fill_memories();
    reset_all();
    state_grant_enable = !stall;
    handover_packet(6, words_sent, words);
    send_packet(words);
    repeat (60) @(posedge fab_clk);
    #(offset);
    fab_rst_raw_n = 1'b0;
    send_queue.delete();
    #1;
    expect_equal("pkt_in_ready right after the fabric reset", pkt_in_ready, 0);
    repeat (4) @(posedge fab_clk);
    send_word(1'b1, header(4, 0, 0));
    #(offset + 13.0);
    fab_rst_raw_n = 1'b1;
    expect_first_cycle_access();
    state_grant_enable = 1'b1;
    receive_packet(words);
    if (words.size() == 14) begin
        logic [31:0] wanted = words_sent < 33 ? 32'd1 : 32'd0;
        expect_equal($sformatf("truncated_count, %0d words, offset %0.1f", words_sent, offset), words[9], wanted);
        for (int index = 4; index < 14; index++) begin
            if (index != 9) begin
                expect_equal($sformatf("status register %0d", index - 1), words[index], 0);
            end
        end
    end
    if (stall) begin
        state_expected[216+6] = 64'd0;
    end else begin
        expect_handover(6, words_sent);
    end
    settle();
    check_memories("after the fabric reset");
    boundary_step();
    expect_equal("tracked after the fabric reset", tracked[6], words_sent == 33 && !stall);
endtask

task automatic test_fab_reset_inbound();
    real offsets [5] = '{0.0, 1.7, 3.9, 6.2, 8.6};
    int  sent [4]    = '{0, 4, 14, 25};
    foreach (sent[index]) begin
        foreach (offsets[phase]) begin
            fab_reset_inbound_case(sent[index], offsets[phase], 1'b1);
        end
    end
    fab_reset_inbound_case(10, 2.3, 1'b0);
    fab_reset_inbound_case(33, 5.1, 1'b0);
endtask

// The core reset cuts an inbound handover that the sender has stalled, or
// that the port holds back with the core side stalled.
task automatic core_reset_inbound_case(input int words_sent, input real offset, input bit stall);
    logic [31:0] words [$];
    fill_memories();
    reset_all();
    state_grant_enable = !stall;
    handover_packet(6, words_sent, words);
    send_packet(words);
    repeat (60) @(posedge fab_clk);
    #(offset);
    core_rst_raw_n = 1'b0;
    core_cycles(3);
    send_word(1'b1, header(4, 0, 0));
    state_grant_enable = 1'b1;
    #(offset + 30.0);
    core_rst_raw_n = 1'b1;
    expect_first_cycle_access();
    receive_packet(words);
    if (words.size() == 14) begin
        expect_equal("epoch after the core reset", words[1], 0);
        expect_equal("tracked after the core reset", words[2], 0);
        expect_equal($sformatf("truncated_count, %0d words, offset %0.1f", words_sent, offset), words[9],
                     words_sent < 33 ? 32'd1 : 32'd0);
        expect_equal("malformed_count after the core reset", words[8], stall ? 32'd1 : 32'd0);
    end
    expect_equal("configuration after the core reset", configuration == '0, 1);
endtask

// A whole packet taken by the port just after the core reset asserts is
// discarded with the FIFO and counts as cut.
task automatic core_reset_window_case();
    logic [31:0] words [$];
    fill_memories();
    reset_all();
    @(negedge fab_clk);
    send_queue.push_back({1'b1, header(3, 0, 1)});
    core_rst_raw_n = 1'b0;
    core_cycles(3);
    send_word(1'b1, header(4, 0, 0));
    #45.0;
    core_rst_raw_n = 1'b1;
    receive_packet(words);
    if (words.size() == 14) begin
        expect_equal("truncated_count for a word taken after the core reset", words[9], 32'd1);
    end
endtask

task automatic test_core_reset_inbound();
    real offsets [4] = '{0.0, 2.1, 4.6, 6.4};
    int  sent [5]    = '{0, 3, 17, 32, 33};
    foreach (sent[index]) begin
        foreach (offsets[phase]) begin
            core_reset_inbound_case(sent[index], offsets[phase], 1'b0);
        end
    end
    core_reset_inbound_case(30, 1.2, 1'b1);
    core_reset_inbound_case(30, 5.5, 1'b1);
    core_reset_window_case();
endtask

// A reset cuts an outbound report that the receiver has stalled. The next
// report must start with a first word before the cut one's length.
task automatic reset_outbound_case(input bit core, input int words_received, input real offset);
    logic [31:0] words [$];
    logic [31:0] cut [$];
    logic [31:0] counts [10] = '{default: 32'd0};
    fill_memories();
    reset_all();
    set_report_words(5);
    set_report_words(6);
    receive_queue.delete();
    out_ready_budget = words_received;
    pulse_sat_done(5, 3'b111);
    core_cycles(80);
    #(offset);
    if (core) begin
        core_rst_raw_n = 1'b0;
    end else begin
        fab_rst_raw_n = 1'b0;
        #1;
        expect_equal("pkt_out_valid right after the fabric reset", pkt_out_valid, 0);
    end
    core_cycles(6);
    if (!core) begin
        pulse_sat_done(7, 3'b111);
    end
    #(offset + 20.0);
    core_rst_raw_n = 1'b1;
    fab_rst_raw_n  = 1'b1;
    wait_open();
    out_ready_budget = -1;
    expect_equal("words received before the reset", receive_queue.size(), words_received);
    while (receive_queue.size() != 0) begin
        cut.push_back(receive_queue.pop_front()[31:0]);
    end
    for (int index = 0; index < cut.size(); index++) begin
        logic [31:0] wanted = index == 0 ? header(8, 8, 5) : index == 1 ? {18'd0, 6'd0, epoch_number}
                            : index < 8 ? (index % 2 == 0 ? state_mem[30+(index-2)/2][31:0]
                                                          : state_mem[30+(index-2)/2][63:32])
                            : state_mem[216+5][31:0];
        expect_equal($sformatf("cut report word %0d", index), cut[index], wanted);
    end
    pulse_sat_done(6, 3'b111);
    receive_packet(words);
    check_report(words, 6, 3'b111, epoch_number);
    core_cycles(60);
    expect_nothing_received("after the reset");
    counts[8] = core ? 32'd0 : 32'd1;
    expect_counters(counts);
endtask

task automatic test_core_reset_outbound();
    real offsets [3] = '{0.0, 3.3, 7.1};
    int  received [3] = '{1, 4, 8};
    foreach (received[index]) begin
        foreach (offsets[phase]) begin
            reset_outbound_case(1'b1, received[index], offsets[phase]);
        end
    end
endtask

task automatic test_fab_reset_outbound();
    real offsets [3] = '{0.0, 3.3, 7.1};
    int  received [3] = '{1, 4, 8};
    foreach (received[index]) begin
        foreach (offsets[phase]) begin
            reset_outbound_case(1'b0, received[index], offsets[phase]);
        end
    end
endtask

// One reset arrives while the clear of the other is still in progress. The
// ports must reopen and carry packets afterwards.
task automatic test_overlapping_resets();
    real gaps [4] = '{0.0, 7.3, 21.0, 45.0};
    for (int core_first = 0; core_first < 2; core_first++) begin
        foreach (gaps[index]) begin
            logic [31:0] words [$];
            logic [31:0] registers [13];
            reset_all();
            handover_packet(8, 5, words);
            send_packet(words);
            repeat (30) @(posedge fab_clk);
            if (core_first != 0) begin
                core_rst_raw_n = 1'b0;
            end else begin
                fab_rst_raw_n = 1'b0;
            end
            #(gaps[index]);
            core_rst_raw_n = 1'b0;
            fab_rst_raw_n  = 1'b0;
            send_queue.delete();
            #(41.0 + gaps[index]);
            if (core_first != 0) begin
                core_rst_raw_n = 1'b1;
            end else begin
                fab_rst_raw_n = 1'b1;
            end
            #(gaps[index]);
            core_rst_raw_n = 1'b1;
            fab_rst_raw_n  = 1'b1;
            wait_open();
            read_status(registers);
            expect_equal("tracked after overlapping resets", registers[1], 0);
            expect_equal("malformed_count after overlapping resets", registers[7], 0);
            expect_equal("configuration after overlapping resets", configuration == '0, 1);
            send_handover(8);
            settle();
            boundary_step();
            expect_equal("tracked after a handover", tracked[8], 1);
        end
    end
endtask

// Inputs of the core side act in the first cycle after the core reset ends.
task automatic test_core_first_cycle();
    logic [31:0] registers [13];
    core_rst_raw_n = 1'b0;
    core_cycles(6);
    core_rst_raw_n = 1'b1;
    @(posedge core_rst_n);
    #0.5;
    count_bad_tag = 1'b1;
    count_absent  = 1'b1;
    epoch_done    = 1'b1;
    epoch_number  = 8'h33;
    sat_done      = 1'b1;
    sat_channel   = 6'd1;
    core_step();
    count_bad_tag = 1'b0;
    count_absent  = 1'b0;
    epoch_done    = 1'b0;
    sat_done      = 1'b0;
    wait_open();
    read_status(registers);
    expect_equal("epoch register", registers[0], 32'h0000_0133);
    expect_equal("bad_tag_count", registers[3], 32'd1);
    expect_equal("absent_count", registers[12], 32'd1);
    expect_equal("report_dropped_count", registers[11], 32'd1);
    expect_nothing_received("after the status reply");
endtask

task automatic run_test();
    case (test_name)
        "config_commit":      test_config_commit();
        "config_refused":     test_config_refused();
        "boundary_timing":    test_boundary_timing();
        "handover":           test_handover();
        "handover_all":       test_handover_all();
        "handover_refused":   test_handover_refused();
        "handover_truncated": test_handover_truncated();
        "handover_cancel":    test_handover_cancel();
        "release":            test_release();
        "malformed":          test_malformed();
        "stray":              test_stray();
        "status_reply":       test_status_reply();
        "counter_saturate":   test_counter_saturate();
        "report":             test_report();
        "report_drop":        test_report_drop();
        "report_expire":      test_report_expire();
        "handover_busy":      test_handover_busy();
        "fab_reset_inbound":  test_fab_reset_inbound();
        "core_reset_inbound": test_core_reset_inbound();
        "fab_reset_outbound": test_fab_reset_outbound();
        "core_reset_outbound": test_core_reset_outbound();
        "core_first_cycle":   test_core_first_cycle();
        "overlapping_resets": test_overlapping_resets();
        default:              fail("unknown test");
    endcase
endtask
