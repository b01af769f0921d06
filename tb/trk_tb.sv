`timescale 1ns/1ps

module trk_tb;

    // PROGRAM AND EXPECTED-FILE FORMATS (written by tools/gen_workload.py)
    localparam int CORE_LINES = 8192;
    localparam int FAB_LINES  = 8192;
    localparam int CTL_LINES  = 512;
    localparam int CMD_LINES  = 4096;
    localparam int REP_LINES  = 8192;
    localparam int STA_LINES  = 4096;

    localparam logic [3:0] OP_END       = 4'd0;
    localparam logic [3:0] OP_WORD      = 4'd1;
    localparam logic [3:0] OP_EOD       = 4'd2;
    localparam logic [3:0] OP_WAIT      = 4'd3;
    localparam logic [3:0] OP_DELAY     = 4'd4;
    localparam logic [3:0] OP_GAP       = 4'd5;
    localparam logic [3:0] OP_CMD_READY = 4'd6;
    localparam logic [3:0] OP_OUT_READY = 4'd7;
    localparam logic [3:0] OP_CORE_RST  = 4'd8;
    localparam logic [3:0] OP_FAB_RST   = 4'd9;
    localparam logic [3:0] OP_FIGURE    = 4'd10;
    localparam logic [3:0] OP_LIMIT     = 4'd11;

    localparam logic [3:0] KIND_END     = 4'd0;
    localparam logic [3:0] KIND_WORD    = 4'd1;
    localparam logic [3:0] KIND_MARKER  = 4'd2;
    localparam logic [3:0] KIND_SEGMENT = 4'd3;
    localparam logic [3:0] KIND_HEADER  = 4'd1;
    localparam logic [3:0] KIND_PAYLOAD = 4'd2;
    localparam logic [3:0] KIND_CHECK   = 4'd4;     // status: truncated count against untracked channels
    localparam logic [3:0] KIND_OPTION  = 4'd5;     // command word or report header of an outcome group

    localparam int READY_LOW    = 0;
    localparam int READY_HIGH   = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_COUNT  = 3;        // ready for a given number of transfers, then low

    localparam int STATUS_LENGTH = 14;
    localparam int REPORT_LENGTH = 9;
    localparam int SKIP_WINDOW   = 3000;     // fab cycles after a fab reset in which reports may be missing
    localparam int STALL_LIMIT   = 60000;    // core cycles without any transfer
    localparam int SYNC_EDGES    = 3;        // fab edges for the core reset to close the packet ports
    localparam int RACE_WINDOW   = 12;       // core cycles from an inbound word to an end-of-dump marker
    localparam int HEADER_WINDOW = 64;       // core cycles from an inbound header to a command-set marker
    localparam int GROUPS        = 256;

    localparam int OUTCOME_OPEN    = 0;
    localparam int OUTCOME_TAKEN   = 1;
    localparam int OUTCOME_SKIPPED = 2;

    logic [95:0] core_prog [CORE_LINES];
    logic [71:0] fab_prog  [FAB_LINES];
    logic [71:0] ctl_prog  [CTL_LINES];
    logic [79:0] cmd_exp   [CMD_LINES];
    logic [71:0] rep_exp   [REP_LINES];
    logic [71:0] sta_exp   [STA_LINES];

    // CLOCKS AND RESETS
    logic core_clk   = 1'b0;
    logic fab_clk    = 1'b0;
    logic core_rst_n = 1'b1;
    logic fab_rst_n  = 1'b1;
    real  core_half_ns = 3.491;
    logic started = 1'b0;

    // PORTS
    logic        dump_valid;
    logic        dump_ready;
    logic [7:0]  dump_tag  = 8'h00;
    logic [63:0] dump_data = 64'h0;
    logic        cmd_valid;
    logic        cmd_ready = 1'b0;
    logic [7:0]  cmd_tag;
    logic [63:0] cmd_data;
    logic        pkt_in_valid = 1'b0;
    logic        pkt_in_ready;
    logic        pkt_in_first = 1'b0;
    logic [31:0] pkt_in_data  = 32'h0;
    logic        pkt_out_valid;
    logic        pkt_out_ready = 1'b0;
    logic        pkt_out_first;
    logic [31:0] pkt_out_data;
    logic [7:0]  scan_out;

    trk dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .fab_clk      (fab_clk),
        .fab_rst_n    (fab_rst_n),
        .dump_valid   (dump_valid),
        .dump_ready   (dump_ready),
        .dump_tag     (dump_tag),
        .dump_data    (dump_data),
        .cmd_valid    (cmd_valid),
        .cmd_ready    (cmd_ready),
        .cmd_tag      (cmd_tag),
        .cmd_data     (cmd_data),
        .pkt_in_valid (pkt_in_valid),
        .pkt_in_ready (pkt_in_ready),
        .pkt_in_first (pkt_in_first),
        .pkt_in_data  (pkt_in_data),
        .pkt_out_valid(pkt_out_valid),
        .pkt_out_ready(pkt_out_ready),
        .pkt_out_first(pkt_out_first),
        .pkt_out_data (pkt_out_data),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'h00),
        .scan_out     (scan_out)
    );

    // COUNTERS THAT PROGRAMS WAIT ON
    int unsigned core_cycles   = 0;
    int unsigned eod_count     = 0;
    int unsigned marker_count  = 0;
    int unsigned cmd_index     = 0;
    int unsigned rep_index     = 0;
    int unsigned sta_index     = 0;
    int unsigned pkt_in_count  = 0;
    int unsigned core_resets   = 0;
    int unsigned fab_resets    = 0;
    int unsigned fab_cycles    = 0;
    int unsigned dump_count    = 0;
    int unsigned pkt_out_count = 0;

    function automatic int unsigned counter(input logic [7:0] select);
        case (select)
            8'd0:    return core_cycles;
            8'd1:    return eod_count;
            8'd2:    return marker_count;
            8'd3:    return cmd_index;
            8'd4:    return rep_index;
            8'd5:    return sta_index;
            8'd6:    return pkt_in_count;
            8'd7:    return core_resets;
            8'd8:    return fab_resets;
            8'd9:    return fab_cycles;
            8'd10:   return {31'd0, cmd_valid};
            8'd11:   return dump_count;
            8'd12:   return pkt_out_count;
            default: return 0;
        endcase
    endfunction

    // RESULT
    string       test = "workload";
    logic        verbose = 1'b0;
    logic        figure_on = 1'b0;
    int unsigned epoch_cycles_max = 0;
    int unsigned limit_cycles = 400000;
    int unsigned last_progress = 0;
    logic        finished = 1'b0;
    int          ctl_pc = 0;

    task automatic fail(input string message);
        if (!finished) begin
            finished = 1'b1;
            $display("%s", message);
            $display("BENCH FAIL test=%s time=%0t core_cycle=%0d", test, $time, core_cycles);
            $finish;
        end
    endtask

    // pseudo-random stalls, repeatable from a fixed start
    function automatic logic [31:0] xorshift(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic int next_segment_cmd(input int index);
        int position;
        position = index;
        while (position < CMD_LINES - 1 && cmd_exp[position][79:76] != KIND_SEGMENT
               && cmd_exp[position][79:76] != KIND_END)
            position++;
        if (cmd_exp[position][79:76] == KIND_SEGMENT)
            position++;
        return position;
    endfunction

    function automatic int next_segment_rep(input int index);
        int position;
        position = index;
        while (position < REP_LINES - 1 && rep_exp[position][71:68] != KIND_SEGMENT
               && rep_exp[position][71:68] != KIND_END)
            position++;
        if (rep_exp[position][71:68] == KIND_SEGMENT)
            position++;
        return position;
    endfunction

    function automatic int next_segment_sta(input int index);
        int position;
        position = index;
        while (position < STA_LINES - 1 && sta_exp[position][71:68] != KIND_SEGMENT
               && sta_exp[position][71:68] != KIND_END)
            position++;
        if (sta_exp[position][71:68] == KIND_SEGMENT)
            position++;
        return position;
    endfunction

    // OUTCOME GROUPS
    // A run of option lines in the command or report expectations is one
    // outcome that comes whole or not at all. The first word or report at the
    // group decides, by its tag or header, and the n-th group of the command
    // stream must be decided as the n-th group of the report stream. The
    // order of a packet and an end-of-dump marker is free only within the
    // race window, so a run has no more groups than such races.
    int unsigned races = 0;
    int          cmd_outcome [GROUPS];
    int          rep_outcome [GROUPS];
    int unsigned cmd_groups = 0;
    int unsigned rep_groups = 0;
    logic        cmd_in_group = 1'b0;
    logic        rep_in_group = 1'b0;

    initial begin
        for (int i = 0; i < GROUPS; i++) begin
            cmd_outcome[i] = OUTCOME_OPEN;
            rep_outcome[i] = OUTCOME_OPEN;
        end
    end

    function automatic string outcome_name(input int outcome);
        return outcome == OUTCOME_TAKEN ? "came" : "did not come";
    endfunction

    task automatic decide_cmd_group(input int outcome);
        if (cmd_groups >= GROUPS)
            fail($sformatf("cmd line %0d: more than %0d outcome groups", cmd_index, GROUPS));
        cmd_outcome[cmd_groups] = outcome;
        $display("outcome group %0d: command words %s", cmd_groups, outcome_name(outcome));
        if (rep_outcome[cmd_groups] != OUTCOME_OPEN && rep_outcome[cmd_groups] != outcome)
            fail($sformatf("outcome group %0d: command words %s, but the report %s", cmd_groups,
                           outcome_name(outcome), outcome_name(rep_outcome[cmd_groups])));
        cmd_groups = cmd_groups + 1;
    endtask

    task automatic decide_rep_group(input int outcome);
        if (rep_groups >= GROUPS)
            fail($sformatf("rep line %0d: more than %0d outcome groups", rep_index, GROUPS));
        rep_outcome[rep_groups] = outcome;
        $display("outcome group %0d: report %s", rep_groups, outcome_name(outcome));
        if (cmd_outcome[rep_groups] != OUTCOME_OPEN && cmd_outcome[rep_groups] != outcome)
            fail($sformatf("outcome group %0d: report %s, but the command words %s", rep_groups,
                           outcome_name(outcome), outcome_name(cmd_outcome[rep_groups])));
        rep_groups = rep_groups + 1;
    endtask

    // LOAD THE RUN
    initial begin
        string directory;
        real   period_ns;
        period_ns = 6.982;
        for (int i = 0; i < CORE_LINES; i++) core_prog[i] = '0;
        for (int i = 0; i < FAB_LINES; i++)  fab_prog[i]  = '0;
        for (int i = 0; i < CTL_LINES; i++)  ctl_prog[i]  = '0;
        for (int i = 0; i < CMD_LINES; i++)  cmd_exp[i]   = '0;
        for (int i = 0; i < REP_LINES; i++)  rep_exp[i]   = '0;
        for (int i = 0; i < STA_LINES; i++)  sta_exp[i]   = '0;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("period_ns=%f", period_ns))
            core_half_ns = period_ns / 2.0;
        directory = {"tests/cases/", test, "/"};
        $readmemh({directory, "core.hex"}, core_prog);
        $readmemh({directory, "fab.hex"}, fab_prog);
        $readmemh({directory, "ctl.hex"}, ctl_prog);
        $readmemh({directory, "cmd.hex"}, cmd_exp);
        $readmemh({directory, "rep.hex"}, rep_exp);
        $readmemh({directory, "sta.hex"}, sta_exp);
        if (ctl_prog[0][71:68] != OP_LIMIT)
            fail($sformatf("run %s: tests/cases/%s/ctl.hex is missing or empty", test, test));
        $display("run %s, core_clk period %0.3f ns, fab_clk period 10.000 ns", test, 2.0 * core_half_ns);
    end

    initial begin
        #0.1;
        forever #(core_half_ns) core_clk = ~core_clk;
    end

    initial begin
        #1.3;
        forever #5.0 fab_clk = ~fab_clk;
    end

    // CORE SIDE: dump driver with its correlator-bank echo, command checker
    int          core_pc = 0;
    logic        drv_valid = 1'b0;
    logic        drv_eod = 1'b0;
    logic        eod_shown = 1'b0;
    int unsigned core_delay = 0;
    logic        core_delay_active = 1'b0;
    int unsigned core_gap = 0;
    logic        core_gap_taken = 1'b0;
    logic [31:0] core_random = 32'h1234_5678;
    int          cmd_mode = READY_HIGH;
    int unsigned cmd_probability = 128;
    logic [7:0]  last_marker = 8'h00;
    logic        marker_seen = 1'b0;
    logic [7:0]  echo_base = 8'h00;
    logic        core_in_reset = 1'b1;
    logic        cmd_held = 1'b0;
    logic [7:0]  cmd_held_tag = 8'h00;
    logic [63:0] cmd_held_data = 64'h0;
    int unsigned eod_cycle [256];
    logic        eod_cycle_valid [256];
    int unsigned in_word_cycle = 0;
    int unsigned in_header_cycle = 0;
    logic        in_word_seen = 1'b0;
    logic        in_header_seen = 1'b0;

    // An end-of-dump marker is not first shown in a cycle where a command-set
    // marker is taken, because the echo rule orders the two.
    logic        drv_valid_q = 1'b0;
    logic        drv_eod_q = 1'b0;
    logic        eod_shown_q = 1'b0;
    assign dump_valid = drv_valid_q & ~(drv_eod_q & ~eod_shown_q & cmd_valid & cmd_ready & (cmd_tag == 8'hFF));

    initial begin
        for (int i = 0; i < 256; i++) begin
            eod_cycle[i] = 0;
            eod_cycle_valid[i] = 1'b0;
        end
    end

    always @(posedge core_clk) begin
        logic [95:0] line;
        logic [79:0] expect_line;
        logic        blocked;
        logic [63:0] word;
        int          steps;

        core_cycles = core_cycles + 1;

        // reset checks and the start of a new expected segment
        if (!core_rst_n) begin
            if (dump_ready === 1'b1)
                fail("dump_ready high while core_rst_n is asserted");
            if (cmd_valid === 1'b1)
                fail("cmd_valid high while core_rst_n is asserted");
            if (!core_in_reset && started) begin
                cmd_index = next_segment_cmd(cmd_index);
                marker_seen = 1'b0;
                cmd_held = 1'b0;
                for (int i = 0; i < 256; i++) eod_cycle_valid[i] = 1'b0;
            end
            core_in_reset = 1'b1;
        end else begin
            core_in_reset = 1'b0;
        end

        // dump port
        if (dump_valid && dump_ready && core_rst_n) begin
            last_progress = core_cycles;
            dump_count = dump_count + 1;
            if (drv_eod) begin
                eod_count = eod_count + 1;
                if (in_word_seen && core_cycles - in_word_cycle <= RACE_WINDOW) begin
                    races = races + 1;
                    $display("dump %0d: end-of-dump marker %0d core cycles after an inbound word",
                             dump_data[7:0], core_cycles - in_word_cycle);
                end
                eod_cycle[dump_data[7:0]] = core_cycles;
                eod_cycle_valid[dump_data[7:0]] = 1'b1;
                echo_base = marker_seen ? last_marker : 8'h00;
            end
            drv_valid = 1'b0;
            drv_eod = 1'b0;
            eod_shown = 1'b0;
            core_gap_taken = 1'b0;
            core_pc = core_pc + 1;
        end else if (dump_valid && drv_eod) begin
            eod_shown = 1'b1;
        end

        // command port
        if (core_rst_n && cmd_held && !(cmd_valid === 1'b1 && cmd_tag === cmd_held_tag
                                        && cmd_data === cmd_held_data))
            fail($sformatf("command word tag %02x data %016x withdrawn or changed before it was taken",
                           cmd_held_tag, cmd_held_data));
        if (core_rst_n && cmd_valid === 1'b1 && cmd_ready) begin
            last_progress = core_cycles;
            if (verbose)
                $display("command tag %02x data %016x at core cycle %0d", cmd_tag, cmd_data, core_cycles);
            expect_line = cmd_exp[cmd_index];
            if (expect_line[79:76] != KIND_OPTION) begin
                cmd_in_group = 1'b0;
            end else if (!cmd_in_group) begin
                if (cmd_tag === expect_line[71:64]) begin
                    cmd_in_group = 1'b1;
                    decide_cmd_group(OUTCOME_TAKEN);
                end else begin
                    while (cmd_index < CMD_LINES - 1 && cmd_exp[cmd_index][79:76] == KIND_OPTION)
                        cmd_index = cmd_index + 1;
                    expect_line = cmd_exp[cmd_index];
                    decide_cmd_group(OUTCOME_SKIPPED);
                end
            end
            if (expect_line[79:76] == KIND_END || expect_line[79:76] == KIND_SEGMENT)
                fail($sformatf("cmd line %0d: unexpected command tag %02x data %016x", cmd_index,
                               cmd_tag, cmd_data));
            else if (cmd_tag !== expect_line[71:64] || cmd_data !== expect_line[63:0])
                fail($sformatf("cmd line %0d: expected tag %02x data %016x, got tag %02x data %016x",
                               cmd_index, expect_line[71:64], expect_line[63:0], cmd_tag, cmd_data));
            if (expect_line[79:76] == KIND_MARKER) begin
                marker_count = marker_count + 1;
                last_marker = cmd_data[7:0];
                marker_seen = 1'b1;
                if (in_header_seen && core_cycles - in_header_cycle <= HEADER_WINDOW)
                    $display("set %0d: marker %0d core cycles after an inbound header", cmd_data[7:0],
                             core_cycles - in_header_cycle);
                if (eod_cycle_valid[cmd_data[7:0]]) begin
                    $display("set %0d: marker %0d cycles after its end-of-dump marker, %0d words dropped",
                             cmd_data[7:0], core_cycles - eod_cycle[cmd_data[7:0]], cmd_data[15:8]);
                    if (core_cycles - eod_cycle[cmd_data[7:0]] > epoch_cycles_max)
                        epoch_cycles_max = core_cycles - eod_cycle[cmd_data[7:0]];
                    eod_cycle_valid[cmd_data[7:0]] = 1'b0;
                end
            end
            cmd_index = cmd_index + 1;
        end
        cmd_held = core_rst_n && cmd_valid === 1'b1 && !cmd_ready;
        cmd_held_tag = cmd_tag;
        cmd_held_data = cmd_data;

        core_random = xorshift(core_random);
        case (cmd_mode)
            READY_LOW:  cmd_ready <= 1'b0;
            READY_HIGH: cmd_ready <= 1'b1;
            default:    cmd_ready <= (core_random[7:0] < cmd_probability[7:0]);
        endcase

        // dump driver
        blocked = 1'b0;
        steps = 0;
        while (started && !drv_valid && !blocked && steps < 64) begin
            steps++;
            line = core_prog[core_pc];
            case (line[95:92])
                OP_END:
                    blocked = 1'b1;
                OP_WORD, OP_EOD: begin
                    core_random = xorshift(core_random);
                    if (core_gap != 0 && !core_gap_taken && core_random[15:8] < core_gap[7:0]) begin
                        core_gap_taken = 1'b1;
                        blocked = 1'b1;
                    end else begin
                        word = line[63:0];
                        if (line[95:92] == OP_WORD)
                            word[63:56] = echo_base + line[79:72];
                        drv_valid = 1'b1;
                        drv_eod = (line[95:92] == OP_EOD);
                        eod_shown = 1'b0;
                        dump_tag <= line[87:80];
                        dump_data <= word;
                    end
                end
                OP_WAIT:
                    if (counter(line[71:64]) >= line[31:0])
                        core_pc = core_pc + 1;
                    else
                        blocked = 1'b1;
                OP_DELAY: begin
                    if (!core_delay_active) begin
                        core_delay_active = 1'b1;
                        core_delay = line[31:0];
                    end
                    if (core_delay == 0) begin
                        core_delay_active = 1'b0;
                        core_pc = core_pc + 1;
                    end else begin
                        core_delay = core_delay - 1;
                        blocked = 1'b1;
                    end
                end
                OP_GAP: begin
                    core_gap = line[31:0];
                    core_pc = core_pc + 1;
                end
                default:
                    fail($sformatf("core.hex line %0d: unknown operation %0d", core_pc, line[95:92]));
            endcase
        end
        drv_valid_q <= drv_valid;
        drv_eod_q <= drv_eod;
        eod_shown_q <= eod_shown;
    end

    // FAB SIDE: packet driver, outbound receiver and checker
    int          fab_pc = 0;
    logic        pkt_driving = 1'b0;
    int unsigned fab_delay = 0;
    logic        fab_delay_active = 1'b0;
    int unsigned fab_gap = 0;
    logic        fab_gap_taken = 1'b0;
    logic [31:0] fab_random = 32'h8765_4321;
    int          out_mode = READY_HIGH;
    int unsigned out_probability = 128;
    int unsigned out_budget = 0;
    logic        fab_saw_core_reset = 1'b1;
    int unsigned core_reset_edges = 0;
    logic        fab_in_reset = 1'b1;
    int unsigned skip_until = 0;
    logic        out_held = 1'b0;
    logic        out_held_first = 1'b0;
    logic [31:0] out_held_data = 32'h0;

    logic        rx_active = 1'b0;
    logic        rx_cut = 1'b0;
    logic [31:0] last_truncated = 32'h0;
    int unsigned rx_count = 0;
    int unsigned rx_length = 0;
    logic [31:0] rx_words [32];

    initial begin
        for (int i = 0; i < 32; i++) rx_words[i] = 32'h0;
    end

    function automatic logic status_prefix_matches(input int unsigned count);
        for (int i = 0; i < count; i++)
            if (((rx_words[i] ^ sta_exp[sta_index + i][31:0]) & sta_exp[sta_index + i][63:32]) != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    // A handover cut by a reset is counted as truncated and leaves its channel
    // untracked, so the count cannot rise by more than the channels of the
    // check that are untracked now.
    task automatic cut_check(input logic [35:0] channels);
        logic [35:0] tracked;
        int unsigned untracked;
        tracked = {rx_words[3][3:0], rx_words[2]};
        untracked = $countones(channels & ~tracked);
        $display("sta line %0d: truncated_count +%0d, %0d of %0d channels untracked", sta_index,
                 rx_words[9] - last_truncated, untracked, $countones(channels));
        if (rx_words[9] - last_truncated > untracked)
            fail($sformatf("sta line %0d: truncated_count rose from %0d to %0d, but only %0d of the handovers' channels are untracked",
                           sta_index, last_truncated, rx_words[9], untracked));
    endtask

    function automatic logic report_matches(input int index);
        if (rep_exp[index][71:68] != KIND_HEADER)
            return 1'b0;
        for (int i = 0; i < REPORT_LENGTH; i++)
            if (rep_exp[index + i][31:0] != rx_words[i])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic packet_done();
        int position;
        case (rx_words[0][31:28])
            4'd8: begin
                if (rx_length != REPORT_LENGTH - 1)
                    fail($sformatf("report header %08x has length %0d", rx_words[0], rx_length));
                if (fab_cycles <= skip_until) begin
                    // reports produced around a fab reset may be missing
                    position = rep_index;
                    while (position < REP_LINES - REPORT_LENGTH && rep_exp[position][71:68] != KIND_END
                           && rep_exp[position][71:68] != KIND_SEGMENT && !report_matches(position))
                        position++;
                    if (!report_matches(position))
                        fail($sformatf("rep line %0d: report %08x %08x not expected after a fab reset",
                                       rep_index, rx_words[0], rx_words[1]));
                    rep_index = position + REPORT_LENGTH;
                end else begin
                    if (rep_exp[rep_index][71:68] != KIND_OPTION) begin
                        rep_in_group = 1'b0;
                    end else if (!rep_in_group) begin
                        if (rx_words[0] === rep_exp[rep_index][31:0]) begin
                            rep_in_group = 1'b1;
                            decide_rep_group(OUTCOME_TAKEN);
                        end else begin
                            while (rep_index < REP_LINES - REPORT_LENGTH
                                   && rep_exp[rep_index][71:68] == KIND_OPTION)
                                rep_index = rep_index + REPORT_LENGTH;
                            decide_rep_group(OUTCOME_SKIPPED);
                        end
                    end
                    for (int i = 0; i < REPORT_LENGTH; i++)
                        if (rep_exp[rep_index + i][71:68] == KIND_END
                            || rep_exp[rep_index + i][71:68] == KIND_SEGMENT)
                            fail($sformatf("rep line %0d: unexpected report word %0d %08x", rep_index + i,
                                           i, rx_words[i]));
                        else if (rep_exp[rep_index + i][31:0] !== rx_words[i])
                            fail($sformatf("rep line %0d: report word %0d expected %08x, got %08x (header %08x)",
                                           rep_index + i, i, rep_exp[rep_index + i][31:0], rx_words[i],
                                           rx_words[0]));
                    rep_index = rep_index + REPORT_LENGTH;
                end
            end
            4'd9: begin
                if (rx_length != STATUS_LENGTH - 1)
                    fail($sformatf("status header %08x has length %0d", rx_words[0], rx_length));
                for (int i = 0; i < STATUS_LENGTH; i++)
                    if (sta_exp[sta_index + i][71:68] == KIND_END || sta_exp[sta_index + i][71:68] == KIND_SEGMENT)
                        fail($sformatf("sta line %0d: unexpected status word %0d %08x", sta_index + i, i,
                                       rx_words[i]));
                    else if (((rx_words[i] ^ sta_exp[sta_index + i][31:0]) & sta_exp[sta_index + i][63:32]) != 0)
                        fail($sformatf("sta line %0d: status register %0d expected %08x (mask %08x), got %08x",
                                       sta_index + i, i - 1, sta_exp[sta_index + i][31:0],
                                       sta_exp[sta_index + i][63:32], rx_words[i]));
                sta_index = sta_index + STATUS_LENGTH;
                if (sta_exp[sta_index][71:68] == KIND_CHECK) begin
                    cut_check(sta_exp[sta_index][67:32]);
                    sta_index = sta_index + 1;
                end
                last_truncated = rx_words[9];
            end
            default:
                fail($sformatf("outbound packet with header %08x", rx_words[0]));
        endcase
        rx_active = 1'b0;
    endtask

    always @(posedge fab_clk) begin
        logic [71:0] line;
        logic        blocked;
        int          steps;

        fab_cycles = fab_cycles + 1;

        // no packet port transfers while either side is in reset; the core
        // reset reaches the fab halves through a synchronizer
        core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
        if (!fab_rst_n || core_reset_edges > SYNC_EDGES) begin
            if (pkt_in_ready === 1'b1)
                fail($sformatf("pkt_in_ready high while a reset is asserted (fab_rst_n %b, core_rst_n low for %0d fab edges)",
                               fab_rst_n, core_reset_edges));
            if (pkt_out_valid === 1'b1)
                fail($sformatf("pkt_out_valid high while a reset is asserted (fab_rst_n %b, core_rst_n low for %0d fab edges)",
                               fab_rst_n, core_reset_edges));
        end
        if (!core_rst_n) begin
            if (!fab_saw_core_reset && started) begin
                rep_index = next_segment_rep(rep_index);
                sta_index = next_segment_sta(sta_index);
                rx_active = 1'b0;
                out_held = 1'b0;
                pkt_out_count = 0;
                last_truncated = 32'h0;
            end
            fab_saw_core_reset = 1'b1;
        end else begin
            fab_saw_core_reset = 1'b0;
        end
        if (!fab_rst_n) begin
            if (!fab_in_reset && started) begin
                rx_cut = rx_active;
                out_held = 1'b0;
            end
            fab_in_reset = 1'b1;
            skip_until = fab_cycles + SKIP_WINDOW;
        end else begin
            fab_in_reset = 1'b0;
        end

        // inbound port
        if (pkt_in_valid && pkt_in_ready === 1'b1 && fab_rst_n && core_rst_n) begin
            last_progress = core_cycles;
            pkt_in_count = pkt_in_count + 1;
            in_word_cycle = core_cycles;
            in_word_seen = 1'b1;
            if (pkt_in_first) begin
                in_header_cycle = core_cycles;
                in_header_seen = 1'b1;
                if (verbose)
                    $display("inbound header %08x at core cycle %0d", pkt_in_data, core_cycles);
            end
            pkt_driving = 1'b0;
            fab_gap_taken = 1'b0;
            fab_pc = fab_pc + 1;
        end

        // outbound port
        if (out_held && !(pkt_out_valid === 1'b1 && pkt_out_first === out_held_first
                          && pkt_out_data === out_held_data))
            fail($sformatf("outbound word %08x withdrawn or changed before it was taken", out_held_data));
        if (pkt_out_valid === 1'b1 && pkt_out_ready && fab_rst_n && core_rst_n) begin
            last_progress = core_cycles;
            pkt_out_count = pkt_out_count + 1;
            if (out_budget != 0)
                out_budget = out_budget - 1;
            if (pkt_out_first) begin
                if (rx_active) begin
                    if (!rx_cut)
                        fail($sformatf("outbound packet %08x cut after %0d words without a reset",
                                       rx_words[0], rx_count));
                    if (rx_words[0][31:28] == 4'd9) begin
                        if (!status_prefix_matches(rx_count))
                            fail($sformatf("sta line %0d: status reply cut by a reset differs", sta_index));
                        sta_index = sta_index + STATUS_LENGTH;
                        if (sta_exp[sta_index][71:68] == KIND_CHECK)
                            sta_index = sta_index + 1;
                    end
                end
                if (verbose)
                    $display("outbound header %08x at %0t, core cycle %0d", pkt_out_data, $time, core_cycles);
                rx_active = 1'b1;
                rx_cut = 1'b0;
                rx_count = 1;
                rx_length = pkt_out_data[23:16];
                rx_words[0] = pkt_out_data;
                if (rx_length > 30)
                    fail($sformatf("outbound header %08x", pkt_out_data));
            end else begin
                if (!rx_active)
                    fail($sformatf("outbound payload word %08x outside a packet", pkt_out_data));
                rx_words[rx_count] = pkt_out_data;
                rx_count = rx_count + 1;
            end
            if (rx_active && rx_count == rx_length + 1)
                packet_done();
        end
        out_held = fab_rst_n && core_rst_n && pkt_out_valid === 1'b1 && !pkt_out_ready;
        out_held_first = pkt_out_first;
        out_held_data = pkt_out_data;

        fab_random = xorshift(fab_random);
        case (out_mode)
            READY_LOW:   pkt_out_ready <= 1'b0;
            READY_HIGH:  pkt_out_ready <= 1'b1;
            READY_COUNT: pkt_out_ready <= (out_budget != 0);
            default:     pkt_out_ready <= (fab_random[7:0] < out_probability[7:0]);
        endcase

        // packet driver
        blocked = 1'b0;
        steps = 0;
        while (started && !pkt_driving && !blocked && steps < 64) begin
            steps++;
            line = fab_prog[fab_pc];
            case (line[71:68])
                OP_END:
                    blocked = 1'b1;
                OP_WORD: begin
                    fab_random = xorshift(fab_random);
                    if (fab_gap != 0 && !fab_gap_taken && fab_random[15:8] < fab_gap[7:0]) begin
                        fab_gap_taken = 1'b1;
                        blocked = 1'b1;
                    end else begin
                        pkt_driving = 1'b1;
                        pkt_in_first <= line[64];
                        pkt_in_data <= line[31:0];
                    end
                end
                OP_WAIT:
                    if (counter(line[63:56]) >= line[31:0])
                        fab_pc = fab_pc + 1;
                    else
                        blocked = 1'b1;
                OP_DELAY: begin
                    if (!fab_delay_active) begin
                        fab_delay_active = 1'b1;
                        fab_delay = line[31:0];
                    end
                    if (fab_delay == 0) begin
                        fab_delay_active = 1'b0;
                        fab_pc = fab_pc + 1;
                    end else begin
                        fab_delay = fab_delay - 1;
                        blocked = 1'b1;
                    end
                end
                OP_GAP: begin
                    fab_gap = line[31:0];
                    fab_pc = fab_pc + 1;
                end
                default:
                    fail($sformatf("fab.hex line %0d: unknown operation %0d", fab_pc, line[71:68]));
            endcase
        end
        pkt_in_valid <= pkt_driving;
    end

    // CONTROL: resets, ready modes, end of run
    task automatic reset_edge(input logic [71:0] line, output logic level);
        if (line[64])
            @(posedge fab_clk);
        else
            @(posedge core_clk);
        #(line[55:32] / 1000.0);
        level = line[0];
    endtask

    initial begin
        logic [71:0] line;
        logic        level;

        // power-on: both resets fall before the first clock edge, so that the
        // asynchronous resets act on flops of any start value; fab is released first
        #0.5;
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        repeat (8) @(posedge fab_clk);
        fab_rst_n = 1'b1;
        repeat (12) @(posedge core_clk);
        #0.7;
        core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        started = 1'b1;

        forever begin
            line = ctl_prog[ctl_pc];
            case (line[71:68])
                OP_WAIT: begin
                    while (counter(line[63:56]) < line[31:0])
                        @(posedge core_clk);
                end
                OP_DELAY:
                    repeat (line[31:0]) @(posedge core_clk);
                OP_CMD_READY: begin
                    cmd_mode = int'(line[1:0]);
                    cmd_probability = line[15:8];
                end
                OP_OUT_READY: begin
                    out_mode = int'(line[1:0]);
                    out_probability = line[15:8];
                    out_budget = (line[1:0] == 2'(READY_COUNT)) ? line[15:8] : 0;
                end
                OP_CORE_RST: begin
                    reset_edge(line, level);
                    core_rst_n = level;
                    if (level)
                        core_resets = core_resets + 1;
                end
                OP_FAB_RST: begin
                    reset_edge(line, level);
                    fab_rst_n = level;
                    if (level)
                        fab_resets = fab_resets + 1;
                end
                OP_FIGURE:
                    figure_on = 1'b1;
                OP_LIMIT:
                    limit_cycles = line[31:0];
                OP_END: begin
                    if (core_prog[core_pc][95:92] != OP_END)
                        fail($sformatf("dump program stopped at core.hex line %0d", core_pc));
                    if (fab_prog[fab_pc][71:68] != OP_END)
                        fail($sformatf("packet program stopped at fab.hex line %0d", fab_pc));
                    if (cmd_exp[cmd_index][79:76] != KIND_END)
                        fail($sformatf("cmd line %0d: expected command words did not come", cmd_index));
                    if (rep_exp[rep_index][71:68] != KIND_END)
                        fail($sformatf("rep line %0d: expected reports did not come", rep_index));
                    if (sta_exp[sta_index][71:68] != KIND_END)
                        fail($sformatf("sta line %0d: expected status replies did not come", sta_index));
                    if (rx_active)
                        fail("an outbound packet is incomplete at the end of the run");
                    if (cmd_groups != rep_groups)
                        fail($sformatf("%0d outcome groups decided in the command words, %0d in the reports",
                                       cmd_groups, rep_groups));
                    if (cmd_groups > races)
                        fail($sformatf("%0d outcome groups, but only %0d end-of-dump markers within %0d core cycles of an inbound word",
                                       cmd_groups, races, RACE_WINDOW));
                    // fail() ends the run only once this process has stopped
                    if (!finished) begin
                        $display("run %s: %0d dumps, %0d command items, %0d report lines, %0d status lines, largest epoch %0d cycles",
                                 test, eod_count, cmd_index, rep_index, sta_index, epoch_cycles_max);
                        if (figure_on)
                            $display("FIGURE epoch_cycles %0d", epoch_cycles_max);
                        finished = 1'b1;
                        $display("BENCH PASS");
                    end
                    $finish;
                end
                default:
                    fail($sformatf("ctl.hex line %0d: unknown operation %0d", ctl_pc, line[71:68]));
            endcase
            ctl_pc = ctl_pc + 1;
        end
    end

    // WATCHDOG
    always @(posedge core_clk) begin
        if (core_cycles > limit_cycles)
            fail($sformatf("watchdog: run limit of %0d core cycles reached (cmd line %0d, rep line %0d, sta line %0d, core.hex %0d, fab.hex %0d, ctl.hex %0d)",
                           limit_cycles, cmd_index, rep_index, sta_index, core_pc, fab_pc, ctl_pc));
        if (started && core_cycles - last_progress > STALL_LIMIT)
            fail($sformatf("watchdog: no transfer for %0d core cycles (cmd line %0d, rep line %0d, sta line %0d, core.hex %0d, fab.hex %0d, ctl.hex %0d)",
                           STALL_LIMIT, cmd_index, rep_index, sta_index, core_pc, fab_pc, ctl_pc));
    end

endmodule
