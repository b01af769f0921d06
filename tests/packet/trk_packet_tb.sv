// Unit testbench of the packet engine and the fabric interface, one test per run.
`timescale 1ns / 1ps

module trk_packet_tb;

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;
    real  fab_offset = 0.0;

    initial begin
        forever #3.491 core_clk = !core_clk;
    end

    initial begin
        void'($value$plusargs("fab_offset=%f", fab_offset));
        #(fab_offset);
        forever #5.0 fab_clk = !fab_clk;
    end

    logic core_rst_raw_n = 1'b0;
    logic fab_rst_raw_n  = 1'b0;
    logic core_rst_n;
    logic fab_rst_n;

    trk_reset_sync u_core_reset (
        .clk      (core_clk),
        .raw_rst_n(core_rst_raw_n),
        .scan_mode(1'b0),
        .rst_n    (core_rst_n)
    );

    trk_reset_sync u_fab_reset (
        .clk      (fab_clk),
        .raw_rst_n(fab_rst_raw_n),
        .scan_mode(1'b0),
        .rst_n    (fab_rst_n)
    );

    // DEVICE
    logic          pkt_in_valid = 1'b0;
    logic          pkt_in_ready;
    logic          pkt_in_first = 1'b0;
    logic [31:0]   pkt_in_data  = '0;
    logic          pkt_out_valid;
    logic          pkt_out_ready = 1'b0;
    logic          pkt_out_first;
    logic [31:0]   pkt_out_data;
    logic [527:0]  in_words;
    logic [4:0]    in_write_pointer;
    logic [4:0]    in_read_pointer;
    logic [527:0]  out_words;
    logic [4:0]    out_write_pointer;
    logic [4:0]    out_read_pointer;
    logic          core_clear_request;
    logic          core_clear_acknowledge;
    logic          fab_clear_request;
    logic          fab_clear_acknowledge;
    logic          fab_cut;

    logic          boundary     = 1'b0;
    logic          epoch_busy   = 1'b0;
    logic          epoch_done   = 1'b0;
    logic [7:0]    epoch_number = '0;
    logic          sat_done     = 1'b0;
    logic [5:0]    sat_channel  = '0;
    logic [2:0]    sat_present  = '0;
    logic [35:0]   send_pending = '0;
    logic          state_req;
    logic          state_we;
    logic [7:0]    state_addr;
    logic [63:0]   state_wdata;
    logic [63:0]   state_wmask;
    logic          state_gnt;
    logic [63:0]   state_rd_data;
    logic          state_rd_valid;
    logic          ho_cov_req;
    logic [1:0]    ho_cov_bank;
    logic [7:0]    ho_cov_addr;
    logic [31:0]   ho_cov_data;
    logic          ho_cov_gnt;
    logic          count_bad_tag       = 1'b0;
    logic          count_duplicate     = 1'b0;
    logic          count_echo_mismatch = 1'b0;
    logic          count_cmd_dropped   = 1'b0;
    logic          count_absent        = 1'b0;
    logic [35:0]   tracked;
    logic [35:0]   echo_skip;
    logic [1055:0] configuration;

    trk_fabric_if u_fabric_if (
        .fab_clk               (fab_clk),
        .fab_rst_n             (fab_rst_n),
        .scan_en               (1'b0),
        .pkt_in_valid          (pkt_in_valid),
        .pkt_in_ready          (pkt_in_ready),
        .pkt_in_first          (pkt_in_first),
        .pkt_in_data           (pkt_in_data),
        .pkt_out_valid         (pkt_out_valid),
        .pkt_out_ready         (pkt_out_ready),
        .pkt_out_first         (pkt_out_first),
        .pkt_out_data          (pkt_out_data),
        .in_words              (in_words),
        .in_write_pointer      (in_write_pointer),
        .in_read_pointer       (in_read_pointer),
        .out_words             (out_words),
        .out_write_pointer     (out_write_pointer),
        .out_read_pointer      (out_read_pointer),
        .fab_clear_request     (fab_clear_request),
        .fab_clear_acknowledge (fab_clear_acknowledge),
        .core_clear_request    (core_clear_request),
        .core_clear_acknowledge(core_clear_acknowledge),
        .fab_cut               (fab_cut)
    );

    trk_packet u_packet (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n),
        .scan_en               (1'b0),
        .in_words              (in_words),
        .in_write_pointer      (in_write_pointer),
        .in_read_pointer       (in_read_pointer),
        .out_words             (out_words),
        .out_write_pointer     (out_write_pointer),
        .out_read_pointer      (out_read_pointer),
        .core_clear_request    (core_clear_request),
        .core_clear_acknowledge(core_clear_acknowledge),
        .fab_clear_request     (fab_clear_request),
        .fab_clear_acknowledge (fab_clear_acknowledge),
        .fab_cut               (fab_cut),
        .boundary              (boundary),
        .epoch_busy            (epoch_busy),
        .epoch_done            (epoch_done),
        .epoch_number          (epoch_number),
        .sat_done              (sat_done),
        .sat_channel           (sat_channel),
        .sat_present           (sat_present),
        .send_pending          (send_pending),
        .state_req             (state_req),
        .state_we              (state_we),
        .state_addr            (state_addr),
        .state_wdata           (state_wdata),
        .state_wmask           (state_wmask),
        .state_gnt             (state_gnt),
        .state_rd_data         (state_rd_data),
        .state_rd_valid        (state_rd_valid),
        .ho_cov_req            (ho_cov_req),
        .ho_cov_bank           (ho_cov_bank),
        .ho_cov_addr           (ho_cov_addr),
        .ho_cov_data           (ho_cov_data),
        .ho_cov_gnt            (ho_cov_gnt),
        .count_bad_tag         (count_bad_tag),
        .count_duplicate       (count_duplicate),
        .count_echo_mismatch   (count_echo_mismatch),
        .count_cmd_dropped     (count_cmd_dropped),
        .count_absent          (count_absent),
        .tracked               (tracked),
        .tracked_next          (),
        .echo_skip             (echo_skip),
        .configuration         (configuration)
    );

    // TEST STATE
    string test_name;
    int    errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %s at %0t: %s", test_name, $time, message);
    endtask

    task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
        if (seen !== wanted) begin
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
        end
    endtask

    // STATE RAM STAND-IN
    // Client 3 of the state RAM port: combinational grant, read data in the
    // third cycle after the grant.
    logic [63:0] state_mem [256];
    logic [63:0] state_expected [256];
    int          state_grant_percent = 100;
    logic        state_grant_enable  = 1'b1;
    logic        state_grant_draw    = 1'b1;
    logic [63:0] read_stage [3];
    logic [2:0]  read_stage_valid = '0;

    assign state_gnt      = state_req && state_grant_enable && state_grant_draw;
    assign state_rd_data  = read_stage[2];
    assign state_rd_valid = read_stage_valid[2];

    // Stand-ins sample at the clock edge and drive 0.5 ns after it, as a
    // register would, so that no input changes in the edge's own time step.
    always @(posedge core_clk) begin
        state_grant_draw <= #0.5 ($urandom % 100) < state_grant_percent;
        read_stage_valid <= #0.5 {read_stage_valid[1:0], state_req && state_gnt && !state_we};
        read_stage[0]    <= #0.5 state_mem[state_addr];
        read_stage[1]    <= #0.5 read_stage[0];
        read_stage[2]    <= #0.5 read_stage[1];
        if (state_req && state_gnt && state_we) begin
            state_mem[state_addr] <= #0.5 (state_mem[state_addr] & ~state_wmask) | (state_wdata & state_wmask);
        end
    end

    // COVARIANCE HANDOVER PORT STAND-IN
    logic [31:0] cov_mem [3][256];
    logic [31:0] cov_expected [3][256];
    int          cov_grant_percent = 100;
    logic        cov_grant_enable  = 1'b1;
    logic        cov_grant_draw    = 1'b1;

    assign ho_cov_gnt = ho_cov_req && cov_grant_enable && cov_grant_draw;

    always @(posedge core_clk) begin
        cov_grant_draw <= #0.5 ($urandom % 100) < cov_grant_percent;
        if (ho_cov_req && ho_cov_gnt) begin
            cov_mem[ho_cov_bank][ho_cov_addr] <= #0.5 ho_cov_data;
        end
    end

    // Handover writes may only touch untracked channels that have no command
    // words still to be sent.
    logic [35:0] write_closed;

    assign write_closed = tracked | send_pending;

    always @(posedge core_clk) begin
        if (state_req && state_gnt && state_we) begin
            if (state_addr < 8'd216 && write_closed[state_addr / 6]) begin
                fail($sformatf("state write to tracked or pending channel at %0d", state_addr));
            end
            if (state_addr >= 8'd216 && write_closed[6'(state_addr - 8'd216)]) begin
                fail($sformatf("dp write to tracked or pending channel at %0d", state_addr));
            end
        end
        if (ho_cov_req && ho_cov_gnt && write_closed[ho_cov_addr / 7]) begin
            fail($sformatf("covariance write to tracked or pending channel at %0d", ho_cov_addr));
        end
    end

    task automatic fill_memories();
        for (int address = 0; address < 256; address++) begin
            state_mem[address]      = {16'hDEAD, 8'(address), 40'h0};
            state_expected[address] = state_mem[address];
            for (int bank = 0; bank < 3; bank++) begin
                cov_mem[bank][address]      = {8'hC0, 8'(bank), 8'(address), 8'h00};
                cov_expected[bank][address] = cov_mem[bank][address];
            end
        end
    endtask

    task automatic check_memories(input string what);
        int mismatches = 0;
        for (int address = 0; address < 256; address++) begin
            if (state_mem[address] !== state_expected[address]) begin
                if (mismatches < 4) begin
                    fail($sformatf("%s: state word %0d is 0x%0h, expected 0x%0h", what, address,
                                   state_mem[address], state_expected[address]));
                end
                mismatches++;
            end
            for (int bank = 0; bank < 3; bank++) begin
                if (cov_mem[bank][address] !== cov_expected[bank][address]) begin
                    if (mismatches < 4) begin
                        fail($sformatf("%s: covariance %0d word %0d is 0x%0h, expected 0x%0h", what,
                                       bank, address, cov_mem[bank][address],
                                       cov_expected[bank][address]));
                    end
                    mismatches++;
                end
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("%s: %0d RAM words differ", what, mismatches));
        end
    endtask

    // FABRIC SENDER
    logic [32:0] send_queue [$];
    int          words_taken = 0;
    int          idle_ready_cycles = 0;

    always @(posedge fab_clk) begin
        if (pkt_in_valid && pkt_in_ready) begin
            void'(send_queue.pop_front());
            words_taken++;
        end
        if (pkt_in_ready && !pkt_in_valid) begin
            idle_ready_cycles++;
        end
        if (send_queue.size() != 0) begin
            pkt_in_valid <= #0.5 1'b1;
            pkt_in_first <= #0.5 send_queue[0][32];
            pkt_in_data  <= #0.5 send_queue[0][31:0];
        end else begin
            pkt_in_valid <= #0.5 1'b0;
        end
    end

    function automatic logic [31:0] header(input int kind, input int length, input int index);
        return {4'(kind), 4'd0, 8'(length), 8'd0, 8'(index)};
    endfunction

    task automatic send_word(input logic first, input logic [31:0] data);
        @(negedge fab_clk);
        send_queue.push_back({first, data});
    endtask

    task automatic send_packet(input logic [31:0] words [$]);
        @(negedge fab_clk);
        foreach (words[index]) begin
            send_queue.push_back({index == 0, words[index]});
        end
    endtask

    task automatic wait_sent();
        int cycles = 0;
        while (send_queue.size() != 0 || pkt_in_valid) begin
            @(posedge fab_clk);
            cycles++;
            if (cycles == 20000) begin
                fail("inbound words not taken");
                return;
            end
        end
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    // Inputs from the testbench change 0.5 ns after a core clock edge.
    task automatic core_step();
        @(posedge core_clk);
        #0.5;
    endtask

    // Waits until every word sent has been taken and acted on.
    task automatic settle();
        int cycles = 0;
        wait_sent();
        core_cycles(12);
        while (u_packet.u_in_read.available || u_packet.u_in_read.head_valid
               || u_packet.u_parser.action_valid) begin
            @(posedge core_clk);
            cycles++;
            if (cycles == 20000) begin
                fail("packet engine never went idle");
                return;
            end
        end
        core_cycles(4);
    endtask

    // FABRIC RECEIVER
    logic [32:0] receive_queue [$];
    int          out_ready_percent = 100;
    int          out_ready_budget  = -1;

    always @(posedge fab_clk) begin
        if (pkt_out_valid && pkt_out_ready) begin
            receive_queue.push_back({pkt_out_first, pkt_out_data});
            if (out_ready_budget > 0) begin
                out_ready_budget--;
            end
        end
        pkt_out_ready <= #0.5 out_ready_budget != 0 && ($urandom % 100) < out_ready_percent;
    end

    // Takes one whole packet from the receiver and checks its framing.
    task automatic receive_packet(output logic [31:0] words [$], input int timeout = 4000);
        int cycles = 0;
        words.delete();
        while (receive_queue.size() == 0 || receive_queue.size() < receive_queue[0][23:16] + 1) begin
            @(posedge fab_clk);
            cycles++;
            if (cycles == timeout) begin
                fail($sformatf("no whole packet received, %0d words waiting", receive_queue.size()));
                return;
            end
        end
        if (!receive_queue[0][32]) begin
            fail("received packet does not start with a first word");
        end
        for (int index = 0; index <= receive_queue[0][23:16]; index++) begin
            if (index != 0 && receive_queue[index][32]) begin
                fail("first bit set inside a received packet");
            end
            words.push_back(receive_queue[index][31:0]);
        end
        repeat (words.size()) void'(receive_queue.pop_front());
    endtask

    task automatic expect_nothing_received(input string what);
        if (receive_queue.size() != 0) begin
            fail($sformatf("%s: %0d unexpected outbound words", what, receive_queue.size()));
            receive_queue.delete();
        end
    endtask

    // PORT MONITOR
    // No packet port takes or offers a word while the logic behind it is in
    // reset. The core reset reaches the fabric side through a synchronizer,
    // so three fabric clock edges of grace are allowed after it asserts.
    int core_reset_fab_cycles = 0;

    always @(posedge fab_clk) begin
        if (!core_rst_n) begin
            core_reset_fab_cycles++;
        end else begin
            core_reset_fab_cycles = 0;
        end
        if ((!fab_rst_n || core_reset_fab_cycles > 3) && pkt_in_ready) begin
            fail("pkt_in_ready high in reset");
        end
        if ((!fab_rst_n || core_reset_fab_cycles > 3) && pkt_out_valid) begin
            fail("pkt_out_valid high in reset");
        end
    end

    // GRAY POINTER MONITOR
    // A pointer moves by at most one Gray step per edge of its own clock,
    // unless the side that samples it is closed in the four cycles that its
    // synchronizer and pointer view need to settle, one more than they take.
    logic [4:0] last_in_write   = '0;
    logic [4:0] last_out_read   = '0;
    logic [4:0] last_in_read    = '0;
    logic [4:0] last_out_write  = '0;
    int         core_must_close = 0;
    int         fab_must_close  = 0;

    always @(posedge fab_clk) begin
        if (fab_must_close > 0) begin
            if (!u_fabric_if.closed && fab_rst_n) begin
                fail("a core pointer jumped while the fabric side was open");
            end
            fab_must_close--;
        end
        #0.1;
        if ($countones(in_write_pointer ^ last_in_write) > 1
            || $countones(out_read_pointer ^ last_out_read) > 1) begin
            core_must_close = 4;
        end
        last_in_write = in_write_pointer;
        last_out_read = out_read_pointer;
    end

    always @(posedge core_clk) begin
        if (core_must_close > 0) begin
            if (!u_packet.closed && core_rst_n) begin
                fail("a fabric pointer jumped while the core side was open");
            end
            core_must_close--;
        end
        #0.1;
        if ($countones(in_read_pointer ^ last_in_read) > 1
            || $countones(out_write_pointer ^ last_out_write) > 1) begin
            fab_must_close = 4;
        end
        last_in_read   = in_read_pointer;
        last_out_write = out_write_pointer;
    end

    // SEQUENCER STAND-IN
    task automatic pulse_boundary();
        core_step();
        boundary = 1'b1;
        core_step();
        boundary = 1'b0;
    endtask

    // The boundary step that ends an epoch: the boundary pulse, the commit
    // cycles, epoch_done.
    task automatic boundary_step();
        core_step();
        epoch_busy = 1'b1;
        pulse_boundary();
        epoch_busy = 1'b0;
        core_cycles(12);
        core_step();
        epoch_done = 1'b1;
        core_step();
        epoch_done   = 1'b0;
        epoch_number = epoch_number + 8'd1;
        core_cycles(2);
    endtask

    task automatic pulse_epoch_start();
        core_step();
        epoch_busy = 1'b1;
        core_step();
        epoch_busy = 1'b0;
    endtask

    task automatic pulse_sat_done(input int channel, input logic [2:0] present);
        core_step();
        sat_done    = 1'b1;
        sat_channel = 6'(channel);
        sat_present = present;
        core_step();
        sat_done = 1'b0;
    endtask

    // RESETS
    task automatic reset_all();
        core_rst_raw_n = 1'b0;
        fab_rst_raw_n  = 1'b0;
        send_queue.delete();
        #100;
        core_rst_raw_n = 1'b1;
        fab_rst_raw_n  = 1'b1;
        wait_open();
    endtask

    task automatic wait_open();
        int cycles = 0;
        while (!pkt_in_ready) begin
            @(posedge fab_clk);
            cycles++;
            if (cycles == 200) begin
                fail("pkt_in_ready never rose after reset");
                return;
            end
        end
        core_cycles(4);
    endtask

    // PACKET HELPERS
    function automatic logic [31:0] handover_word(input int channel, input int index);
        return {8'hA5, 8'(channel), 8'h00, 8'(index)};
    endfunction

    function automatic void handover_packet(input int channel, input int words_sent, ref logic [31:0] words [$]);
        words.delete();
        words.push_back(header(2, 33, channel));
        for (int index = 0; index < words_sent; index++) begin
            words.push_back(handover_word(channel, index));
        end
    endfunction

    // Expected RAM words after payload words 0 .. words_written - 1 of a handover.
    task automatic expect_handover(input int channel, input int words_written);
        state_expected[216+channel] = 64'd0;
        for (int index = 0; index < words_written; index++) begin
            logic [31:0] word = handover_word(channel, index);
            int          half;
            int          address;
            if (index < 6 || index >= 27) begin
                half    = index < 6 ? index : index - 21;
                address = channel * 6 + half / 2;
                if (half % 2 == 0) begin
                    state_expected[address][31:0] = word;
                end else begin
                    state_expected[address][63:32] = word;
                end
            end else begin
                cov_expected[(index-6)%3][channel*7+(index-6)/3] = word;
            end
        end
    endtask

    task automatic send_handover(input int channel);
        logic [31:0] words [$];
        handover_packet(channel, 33, words);
        send_packet(words);
    endtask

    task automatic send_config(input int address, input logic [31:0] value);
        logic [31:0] words [$];
        words.push_back(header(1, 1, address));
        words.push_back(value);
        send_packet(words);
    endtask

    task automatic send_release(input int channel);
        logic [31:0] words [$];
        words.push_back(header(3, 0, channel));
        send_packet(words);
    endtask

    task automatic read_status(output logic [31:0] registers [13]);
        logic [31:0] words [$];
        logic [31:0] request [$];
        request.push_back(header(4, 0, 0));
        send_packet(request);
        receive_packet(words);
        if (words.size() != 14) begin
            fail("status reply missing");
            return;
        end
        expect_equal("status reply header", words[0], header(9, 13, 0));
        for (int index = 0; index < 13; index++) begin
            registers[index] = words[index+1];
        end
    endtask

    task automatic expect_status(input int index, input logic [31:0] wanted);
        logic [31:0] registers [13];
        read_status(registers);
        expect_equal($sformatf("status register %0d", index), registers[index], wanted);
    endtask

    // Checks every event counter of a status reply, indices 3 to 12.
    task automatic expect_counters(input logic [31:0] wanted [10]);
        logic [31:0] registers [13];
        read_status(registers);
        for (int index = 0; index < 10; index++) begin
            expect_equal($sformatf("status register %0d", index + 3), registers[index+3], wanted[index]);
        end
    endtask

    function automatic logic [31:0] config_value(input int address);
        return configuration[address*32+:32];
    endfunction

    // Makes channels tracked by handover and one boundary.
    task automatic track_channels(input logic [35:0] channels);
        for (int channel = 0; channel < 36; channel++) begin
            if (channels[channel]) begin
                send_handover(channel);
                expect_handover(channel, 33);
            end
        end
        settle();
        boundary_step();
        expect_equal("tracked", tracked, channels);
    endtask

    // TESTS
    `include "trk_packet_tests.svh"

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        fill_memories();
        reset_all();
        run_test();
        if (errors == 0) begin
            $display("PASS %s", test_name);
        end else begin
            $display("FAIL %s (%0d errors)", test_name, errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        fail("time-out");
        $display("FAIL %s (time-out)", test_name);
        $finish;
    end

endmodule
