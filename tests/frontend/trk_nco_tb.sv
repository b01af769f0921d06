// NCO unit testbench: rounding vectors, state RAM behind the real port, and the command stream.
`timescale 1ns / 1ps

module trk_nco_tb;

    localparam int CHANNELS = 36;
    localparam int MAX_SETS = 256;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        nco_valid = 1'b0;
    logic [5:0]  nco_channel = '0;
    logic [2:0]  nco_index = '0;
    logic [31:0] nco_value = '0;
    logic        set_begin = 1'b0;
    logic [7:0]  set_number = '0;
    logic        set_end = 1'b0;
    logic [35:0] epoch_tracked = '0;
    logic        nco_busy;
    logic        update_req;
    logic        update_we;
    logic [7:0]  update_addr;
    logic [63:0] update_wdata;
    logic [63:0] update_wmask;
    logic        update_gnt;
    logic        sender_req;
    logic [7:0]  sender_addr;
    logic        sender_gnt;
    logic [63:0] state_rd_data;
    logic        cmd_valid;
    logic        cmd_ready = 1'b0;
    logic [7:0]  cmd_tag;
    logic [63:0] cmd_data;
    logic        set_marker_taken;
    logic [7:0]  set_marker_number;
    logic        count_cmd_dropped;

    logic        req_0 = 1'b0;
    logic        gnt_0;
    logic        gnt_3;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wr_data;
    logic [63:0] ram_wr_mask;
    logic [63:0] ram_rd_data;
    logic [3:0]  unused_valid;

    trk_nco dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .nco_valid        (nco_valid),
        .nco_channel      (nco_channel),
        .nco_index        (nco_index),
        .nco_value        (nco_value),
        .set_begin        (set_begin),
        .set_number       (set_number),
        .set_end          (set_end),
        .epoch_tracked    (epoch_tracked),
        .nco_busy         (nco_busy),
        .update_req       (update_req),
        .update_we        (update_we),
        .update_addr      (update_addr),
        .update_wdata     (update_wdata),
        .update_wmask     (update_wmask),
        .update_gnt       (update_gnt),
        .sender_req       (sender_req),
        .sender_addr      (sender_addr),
        .sender_gnt       (sender_gnt),
        .state_rd_data    (state_rd_data),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_tag          (cmd_tag),
        .cmd_data         (cmd_data),
        .set_marker_taken (set_marker_taken),
        .set_marker_number(set_marker_number),
        .count_cmd_dropped(count_cmd_dropped)
    );

    trk_state_port u_port (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .req_0           (req_0),
        .we_0            (1'b0),
        .addr_0          (8'd252),
        .wdata_0         (64'b0),
        .wmask_0         (64'b0),
        .gnt_0           (gnt_0),
        .state_rd_valid_0(unused_valid[0]),
        .req_1           (update_req),
        .we_1            (update_we),
        .addr_1          (update_addr),
        .wdata_1         (update_wdata),
        .wmask_1         (update_wmask),
        .gnt_1           (update_gnt),
        .state_rd_valid_1(unused_valid[1]),
        .req_2           (sender_req),
        .we_2            (1'b0),
        .addr_2          (sender_addr),
        .wdata_2         (64'b0),
        .wmask_2         (64'b0),
        .gnt_2           (sender_gnt),
        .state_rd_valid_2(unused_valid[2]),
        .req_3           (1'b0),
        .we_3            (1'b0),
        .addr_3          (8'd0),
        .wdata_3         (64'b0),
        .wmask_3         (64'b0),
        .gnt_3           (gnt_3),
        .state_rd_valid_3(unused_valid[3]),
        .state_rd_data   (state_rd_data),
        .ram_enable      (ram_enable),
        .ram_write       (ram_write),
        .ram_addr        (ram_addr),
        .ram_wr_data     (ram_wr_data),
        .ram_wr_mask     (ram_wr_mask),
        .ram_rd_data     (ram_rd_data)
    );

    always #5 clk = ~clk;

    longint edges = 0;
    always @(posedge clk) edges <= edges + 1;

    // STATE RAM STAND-IN
    // Read data is valid two cycles after the macro cycle, as at the wrapper.
    logic [63:0] ram [256];
    logic [63:0] macro_out;
    logic        capture_pending = 1'b0;

    always @(posedge clk) begin
        if (ram_enable && ram_write) begin
            ram[ram_addr] <= (ram[ram_addr] & ~ram_wr_mask) | (ram_wr_data & ram_wr_mask);
        end
        if (ram_enable && !ram_write) begin
            macro_out <= ram[ram_addr];
        end
        capture_pending <= ram_enable && !ram_write;
        if (capture_pending) begin
            ram_rd_data <= macro_out;
        end
    end

    // ROUNDING VECTORS
    logic [31:0] vector_value [$];
    logic [31:0] vector_result [$];
    int          vector_next = 0;
    int          vectors_used = 0;

    // MODEL
    logic [63:0] model_word [CHANNELS][3];
    logic [63:0] set_word [MAX_SETS][CHANNELS][3];
    logic [35:0] set_tracked [MAX_SETS];
    int          set_total [MAX_SETS];
    int          set_sent [MAX_SETS];
    longint      set_first_write [MAX_SETS];
    longint      set_end_time [MAX_SETS];
    int          sets_begun = 0;
    int          writes_total = 0;
    int          write_set = 0;
    int          write_count_in_set = 0;

    int rounding_errors = 0;
    int rounding_checked = 0;
    int wrap_errors = 0;
    int wraps_checked = 0;
    int hold_errors = 0;
    int holds_seen = 0;
    int order_errors = 0;
    int drop_errors = 0;
    int marker_errors = 0;
    int replace_errors = 0;
    int reset_errors = 0;
    int drops_seen = 0;
    int empty_drops_seen = 0;
    int dropped_in_markers = 0;
    int dropped_pulses = 0;
    int markers_seen = 0;
    int replaced_seen = 0;
    bit expect_no_drop = 1'b1;
    bit in_reset = 1'b1;
    logic [31:0] word_rounded [CHANNELS][3][2];
    bit          word_wraps [CHANNELS][3];

    // Map each client-1 write to its set: the unit writes sets in order.
    always @(negedge clk) begin
        if (rst_n && update_gnt && update_we) begin
            while (write_set < sets_begun && write_count_in_set >= set_total[write_set]) begin
                write_set++;
                write_count_in_set = 0;
            end
            if (write_count_in_set == 0) set_first_write[write_set] = edges + 1;
            write_count_in_set++;
        end
        if (count_cmd_dropped) dropped_pulses++;
    end

    // Cycle from which the marker of a set is due although words of it may be
    // unsent: the first write of a later set, or the end of the set after it
    // when that one is empty. An empty set is due at its own end.
    function automatic longint due_at(input int set);
        longint due;
        due = -1;
        if (set >= sets_begun) return -1;
        if (set_total[set] == 0) return set_end_time[set];
        for (int later = set + 1; later < sets_begun; later++) begin
            longint event_time;
            event_time = -1;
            if (set_total[later] != 0) event_time = set_first_write[later];
            else if (later == set + 1) event_time = set_end_time[later];
            if (event_time >= 0 && (due < 0 || event_time < due)) due = event_time;
        end
        return due;
    endfunction

    // COMMAND MONITOR
    // Sampled at the rising edge, so that it sees the cmd_ready that the unit
    // samples. Cycle numbers are those of the state after edge number edges.
    localparam int LAG = 6;

    int          send_set = 0;
    int          send_position = 0;
    longint      item_start = -1;
    bit          previous_valid = 1'b0;
    bit          previous_taken = 1'b0;
    bit          previous_stalled = 1'b0;
    bit          reset_held = 1'b0;
    logic [7:0]  previous_tag;
    logic [63:0] previous_data;
    bit          marker_pulse_due = 1'b0;
    logic [7:0]  marker_pulse_number;
    bit          port_valid [longint];
    bit          port_taken [longint];

    // Outcome that a directed case expects for a set: -1 for a replaced
    // marker, else the dropped count of its marker.
    int          expected_fate [int];
    int          fates_checked = 0;

    function automatic int position_of(input int set, input int position, output int channel, output int band);
        int count;
        count = 0;
        for (channel = 0; channel < CHANNELS; channel++) begin
            if (set_tracked[set][channel]) begin
                for (band = 0; band < 3; band++) begin
                    if (count == position) return 1;
                    count++;
                end
            end
        end
        return 0;
    endfunction

    // An item was presented and not taken in every cycle from first to last.
    function automatic bit port_blocked(input longint first, input longint last);
        for (longint cycle = first; cycle <= last; cycle++) begin
            if (!port_valid.exists(cycle) || !port_valid[cycle] || port_taken[cycle]) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic bit port_busy_at(input longint cycle);
        return (port_valid.exists(cycle) && port_valid[cycle]) || (port_valid.exists(cycle + 1) && port_valid[cycle + 1]);
    endfunction

    task automatic check_fate(input int set, input int fate);
        if (!expected_fate.exists(set)) return;
        fates_checked++;
        if (expected_fate[set] != fate) begin
            replace_errors++;
            if (fate < 0) $display("marker of set %0d replaced, expected it sent with %0d dropped", set, expected_fate[set]);
            else if (expected_fate[set] < 0) $display("marker of set %0d sent with %0d dropped, expected it replaced", set, fate);
            else $display("marker of set %0d sent with %0d dropped, expected %0d", set, fate, expected_fate[set]);
        end
    endtask

    task automatic take_marker();
        int marker_set;
        int sum;
        longint next_due;
        marker_set = -1;
        for (int set = send_set; set < sets_begun; set++) begin
            if (8'(set) == cmd_data[7:0]) begin
                marker_set = set;
                break;
            end
        end
        if (marker_set < 0) begin
            marker_errors++;
            $display("cycle %0d: marker %h names no set from %0d on", edges, cmd_data, send_set);
            return;
        end

        // sets skipped before this marker, and their drops
        sum = 0;
        for (int set = send_set; set <= marker_set; set++) begin
            int dropped;
            longint due;
            dropped = set_total[set] - set_sent[set];
            due = due_at(set);
            sum += dropped;
            if (dropped > 0) begin
                drops_seen++;
                if (due < 0 || due >= item_start || expect_no_drop) begin
                    drop_errors++;
                    $display("cycle %0d: set %0d dropped %0d words without a newer set due", edges, set, dropped);
                end else if (set + 1 < sets_begun && set_total[set + 1] == 0 && due == set_end_time[set + 1]) begin
                    empty_drops_seen++;
                end
            end
            if (set < marker_set) begin
                replaced_seen++;
                next_due = due_at(set + 1);
                if (next_due < 0 || next_due >= item_start || !port_busy_at(next_due)) begin
                    replace_errors++;
                    $display("cycle %0d: marker of set %0d replaced, but set %0d was not due while it waited", edges,
                             set, set + 1);
                end
                check_fate(set, -1);
            end
        end
        dropped_in_markers += sum;
        if (sum > 255) sum = 255;
        if (cmd_data[15:8] != 8'(sum) || cmd_data[63:16] != '0) begin
            marker_errors++;
            $display("cycle %0d: marker %h, expected set %0d with %0d dropped", edges, cmd_data, marker_set, sum);
        end
        check_fate(marker_set, int'(cmd_data[15:8]));

        // A marker that waited while the next one became due must have been replaced.
        next_due = due_at(marker_set + 1);
        if (next_due >= 0 && next_due + LAG < item_start && port_blocked(next_due, next_due + LAG)) begin
            replace_errors++;
            $display("cycle %0d: marker of set %0d sent, but it waited while set %0d became due in cycle %0d", edges,
                     marker_set, marker_set + 1, next_due);
        end

        markers_seen++;
        marker_pulse_due = 1'b1;
        marker_pulse_number = 8'(marker_set);
        send_set = marker_set + 1;
        send_position = 0;
    endtask

    task automatic take_word();
        int channel;
        int band;
        longint due;
        if (send_set >= sets_begun || !position_of(send_set, send_position, channel, band)
            || cmd_tag != {2'(band), 6'(channel)}) begin
            order_errors++;
            $display("cycle %0d: word tag %h out of order in set %0d", edges, cmd_tag, send_set);
            return;
        end
        if (cmd_data != set_word[send_set][channel][band]) begin
            $display("cycle %0d: set %0d channel %0d band %0d: word %h, expected %h", edges, send_set, channel, band,
                     cmd_data, set_word[send_set][channel][band]);
            rounding_errors++;
        end
        due = due_at(send_set);
        if (due >= 0 && item_start > due + LAG) begin
            drop_errors++;
            $display("cycle %0d: word %0d of set %0d presented in cycle %0d, after the set was due in cycle %0d",
                     edges, send_position, send_set, item_start, due);
        end
        rounding_checked++;
        send_position++;
        set_sent[send_set]++;
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            // Checked from the edge after the one that lowered rst_n.
            if (reset_held && cmd_valid) begin
                reset_errors++;
                $display("cmd_valid high in reset");
            end
            reset_held = 1'b1;
            previous_stalled = 1'b0;
            previous_valid = 1'b0;
            previous_taken = 1'b0;
            marker_pulse_due = 1'b0;
        end else begin
            reset_held = 1'b0;
            port_valid[edges] = cmd_valid;
            port_taken[edges] = cmd_valid && cmd_ready;
            if (cmd_valid && (!previous_valid || previous_taken)) item_start = edges;
            if (marker_pulse_due != set_marker_taken || (marker_pulse_due && set_marker_number != marker_pulse_number)) begin
                marker_errors++;
                $display("cycle %0d: set_marker_taken %0d number %0d, expected %0d number %0d", edges, set_marker_taken,
                         set_marker_number, marker_pulse_due, marker_pulse_number);
            end
            marker_pulse_due = 1'b0;
            if (previous_stalled) begin
                holds_seen++;
                if (!cmd_valid || cmd_tag != previous_tag || cmd_data != previous_data) begin
                    hold_errors++;
                    $display("cycle %0d: presented word changed before it was taken", edges);
                end
            end
            if (cmd_valid && cmd_ready) begin
                if (send_set >= sets_begun && cmd_tag != 8'hFF) begin
                    order_errors++;
                    $display("cycle %0d: command before any set began", edges);
                end else if (cmd_tag == 8'hFF) begin
                    take_marker();
                end else begin
                    take_word();
                end
            end
            previous_valid = cmd_valid;
            previous_taken = cmd_valid && cmd_ready;
            previous_stalled = cmd_valid && !cmd_ready;
            previous_tag = cmd_tag;
            previous_data = cmd_data;
        end
    end

    // SEQUENCER STAND-IN
    int busy_percent = 10;
    bit ready_random = 1'b0;
    bit abort_delivery = 1'b0;

    int stall_countdown = -1;
    int stall_marker = -1;
    int reset_countdown = -1;

    // cmd_ready drops after a number of transfers or when the marker of a
    // given set is presented, and the reset comes after a number of cycles,
    // while the set is being delivered.
    always @(negedge clk) begin
        if (ready_random) cmd_ready = ($urandom % 10) < 3;
        if (stall_countdown == 0) begin
            cmd_ready = 1'b0;
            stall_countdown = -1;
        end else if (stall_countdown > 0 && cmd_valid && cmd_ready) begin
            stall_countdown--;
        end
        if (stall_marker >= 0 && cmd_valid && cmd_tag == 8'hFF && cmd_data[7:0] == 8'(stall_marker)) begin
            cmd_ready = 1'b0;
            stall_marker = -1;
        end
        if (reset_countdown == 0) begin
            rst_n = 1'b0;
            abort_delivery = 1'b1;
            reset_countdown = -1;
        end else if (reset_countdown > 0) begin
            reset_countdown--;
        end
    end

    always @(negedge clk) begin
        req_0 = rst_n && (($urandom % 100) < busy_percent);
    end

    task automatic deliver_set(input logic [35:0] tracked, input int channel_gap);
        int set;
        set = sets_begun;
        set_tracked[set] = tracked;
        set_total[set] = 3 * $countones(tracked);
        set_sent[set] = 0;
        set_first_write[set] = -1;
        set_end_time[set] = -1;
        sets_begun++;
        epoch_tracked = tracked;
        set_begin = 1'b1;
        set_number = 8'(set);
        @(negedge clk);
        set_begin = 1'b0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            if (abort_delivery) return;
            if (!tracked[channel]) continue;
            // The sequencer spends far longer than this on each satellite.
            repeat (40 + $urandom % (channel_gap + 1)) @(negedge clk);
            for (int index = 0; index < 6; index++) begin
                logic [31:0] result;
                logic [32:0] sum;
                int band;
                int half;
                band = index / 2;
                half = index % 2;
                result = vector_result[vector_next];
                nco_valid = 1'b1;
                nco_channel = 6'(channel);
                nco_index = 3'(index);
                nco_value = vector_value[vector_next];
                vector_next = (vector_next + 1) % vector_value.size();
                vectors_used++;
                sum = 33'(model_word[channel][band][32 * half +: 32]) + 33'(result);
                word_wraps[channel][band] = half == 0 ? sum[32] : (word_wraps[channel][band] || sum[32]);
                model_word[channel][band][32 * half +: 32] = sum[31:0];
                word_rounded[channel][band][half] = result;
                @(negedge clk);
                nco_valid = 1'b0;
                if ($urandom % 3 == 0) repeat ($urandom % 3) @(negedge clk);
            end
            for (int band = 0; band < 3; band++) begin
                set_word[set][channel][band] = model_word[channel][band];
            end
        end
        set_end = 1'b1;
        set_end_time[set] = edges + 1;
        @(negedge clk);
        set_end = 1'b0;
    endtask

    task automatic wait_idle(input int limit);
        int cycles;
        cycles = 0;
        while ((nco_busy || send_set < sets_begun) && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        // The port writes the last word into the RAM after nco_busy falls.
        repeat (4) @(negedge clk);
    endtask

    // Every NCO word in the RAM matches the model once the unit is idle.
    task automatic check_ram();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int band = 0; band < 3; band++) begin
                if (ram[channel * 6 + 3 + band] != model_word[channel][band]) begin
                    $display("RAM word of channel %0d band %0d: %h, expected %h", channel, band,
                             ram[channel * 6 + 3 + band], model_word[channel][band]);
                    if (word_wraps[channel][band]) wrap_errors++;
                    else rounding_errors++;
                end
                if (word_wraps[channel][band]) wraps_checked++;
                rounding_checked++;
            end
        end
    endtask

    task automatic fill_ram();
        for (int channel = 0; channel < CHANNELS; channel++) begin
            for (int band = 0; band < 3; band++) begin
                logic [63:0] word;
                case ($urandom % 4)
                    0: word = {32'hFFFF_FFFF - 32'($urandom % 4096), 32'h7FFF_FFFF - 32'($urandom % 4096)};
                    1: word = {32'h8000_0000 + 32'($urandom % 4096), 32'($urandom % 4096)};
                    default: word = {$urandom, $urandom};
                endcase
                ram[channel * 6 + 3 + band] = word;
                model_word[channel][band] = word;
            end
        end
    endtask

    function automatic logic [35:0] random_tracked(input int percent);
        logic [35:0] tracked;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            tracked[channel] = ($urandom % 100) < percent;
        end
        return tracked;
    endfunction

    task automatic report(input string name, input int errors, input bit ran);
        if (errors == 0 && ran) $display("RESULT %s PASS", name);
        else $display("RESULT %s FAIL (%0d errors)", name, errors);
    endtask

    task automatic report_traffic();
        int unresolved;
        unresolved = 0;
        foreach (expected_fate[set]) begin
            if (set >= send_set) begin
                unresolved++;
                $display("set %0d never resolved by a marker", set);
            end
        end
        if (dropped_pulses != dropped_in_markers) begin
            $display("%0d count_cmd_dropped pulses for %0d dropped words", dropped_pulses, dropped_in_markers);
        end
        if (markers_seen + replaced_seen != sets_begun) begin
            $display("%0d markers sent and %0d replaced for %0d sets", markers_seen, replaced_seen, sets_begun);
        end
        $display("nco: %0d sets, %0d words checked, %0d wrapped, %0d holds, %0d markers, %0d replaced, %0d dropped",
                 sets_begun, rounding_checked, wraps_checked, holds_seen, markers_seen, replaced_seen,
                 dropped_in_markers);
        report("nco_rounding", rounding_errors, rounding_checked > 1000 && vectors_used >= vector_value.size());
        report("nco_wrap", wrap_errors, wraps_checked > 20);
        report("nco_sender_hold", hold_errors + order_errors, holds_seen > 100);
        report("nco_sender_drop", drop_errors, drops_seen >= 6 && empty_drops_seen >= 1);
        report("nco_marker_count", marker_errors + (markers_seen + replaced_seen != sets_begun)
               + (dropped_pulses != dropped_in_markers), markers_seen > 10);
        report("nco_marker_replace", replace_errors + unresolved, replaced_seen >= 6 && fates_checked >= 20);
    endtask

    bit reset_done = 1'b0;
    int errors_before_reset = 0;

    function automatic int stream_errors();
        return reset_errors + rounding_errors + order_errors + marker_errors + replace_errors + drop_errors;
    endfunction

    task automatic report_reset();
        report("nco_reset", stream_errors() - errors_before_reset, reset_done && send_set == 1);
    endtask

    // cmd_ready drops when the marker of the next set is presented.
    task automatic stall_at_marker(input logic [35:0] tracked, input int channel_gap);
        int cycles;
        stall_marker = sets_begun;
        deliver_set(tracked, channel_gap);
        cycles = 0;
        while (stall_marker >= 0 && cycles < 2000) begin
            @(negedge clk);
            cycles++;
        end
        if (stall_marker >= 0) begin
            replace_errors++;
            $display("marker of set %0d never presented", stall_marker);
            stall_marker = -1;
        end
    endtask

    function automatic int saturated(input int count);
        return count > 255 ? 255 : count;
    endfunction

    initial begin
        string path;
        int fd;
        int scanned;
        logic [31:0] value;
        logic [31:0] result;
        int taken_before_stall;
        int first;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("RESULT nco_vectors FAIL (no +vectors)");
            $finish;
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("RESULT nco_vectors FAIL (cannot open %s)", path);
            $finish;
        end
        while ($fscanf(fd, "%h %h", value, result) == 2) begin
            vector_value.push_back(value);
            vector_result.push_back(result);
        end
        fill_ram();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
        cmd_ready = 1'b1;

        // ROUNDING AND WRAP, EVERY VECTOR ONCE
        busy_percent = 10;
        while (vectors_used < vector_value.size()) begin
            deliver_set('1, 40);
            repeat (100) @(negedge clk);
        end
        wait_idle(20000);
        check_ram();

        // HOLD WHILE cmd_ready IS LOW
        busy_percent = 30;
        ready_random = 1'b1;
        for (int set = 0; set < 5; set++) begin
            deliver_set(random_tracked(70), 60);
            repeat (400) @(negedge clk);
        end
        wait_idle(40000);
        ready_random = 1'b0;
        cmd_ready = 1'b1;
        wait_idle(20000);
        check_ram();

        // DROP: A WORD STUCK ACROSS TWO NEW SETS
        // The first set's marker waits behind its presented word and is
        // replaced by the second set's, which carries both drops.
        busy_percent = 10;
        expect_no_drop = 1'b0;
        taken_before_stall = 5 + $urandom % 20;
        stall_countdown = taken_before_stall;
        first = sets_begun;
        deliver_set(random_tracked(80), 30);
        repeat (200) @(negedge clk);
        deliver_set(random_tracked(80), 30);
        repeat (200) @(negedge clk);
        deliver_set(random_tracked(80), 30);
        expected_fate[first] = -1;
        expected_fate[first + 1] = saturated(set_total[first] - taken_before_stall - 1 + set_total[first + 1]);
        expected_fate[first + 2] = 0;
        repeat (500) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        check_ram();

        // SATURATION: A WORD STUCK ACROSS THREE FULL SETS
        taken_before_stall = 2 + $urandom % 4;
        stall_countdown = taken_before_stall;
        first = sets_begun;
        deliver_set('1, 10);
        for (int set = 0; set < 3; set++) begin
            repeat (100) @(negedge clk);
            deliver_set('1, 10);
        end
        expected_fate[first] = -1;
        expected_fate[first + 1] = -1;
        expected_fate[first + 2] = 255;
        expected_fate[first + 3] = 0;
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        check_ram();

        // A MARKER STUCK ACROSS THREE NEW SETS
        // The second set's marker waits behind the presented marker and is
        // replaced when the third set writes.
        first = sets_begun;
        stall_at_marker(random_tracked(50), 20);
        for (int set = 0; set < 3; set++) begin
            repeat (100) @(negedge clk);
            deliver_set(random_tracked(50), 20);
        end
        expected_fate[first] = 0;
        expected_fate[first + 1] = -1;
        expected_fate[first + 2] = saturated(set_total[first + 1] + set_total[first + 2]);
        expected_fate[first + 3] = 0;
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        check_ram();

        // A MARKER STUCK ACROSS FOUR NEW SETS
        first = sets_begun;
        stall_at_marker(random_tracked(30), 20);
        for (int set = 0; set < 4; set++) begin
            repeat (100) @(negedge clk);
            deliver_set(random_tracked(30), 20);
        end
        expected_fate[first] = 0;
        expected_fate[first + 1] = -1;
        expected_fate[first + 2] = -1;
        expected_fate[first + 3] = saturated(set_total[first + 1] + set_total[first + 2] + set_total[first + 3]);
        expected_fate[first + 4] = 0;
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        check_ram();

        // EMPTY SET DROP
        // An empty set that ends behind a presented word drops the other
        // unsent words, and its marker replaces the waiting one.
        taken_before_stall = 5 + $urandom % 20;
        stall_countdown = taken_before_stall;
        first = sets_begun;
        deliver_set(random_tracked(80), 30);
        repeat (200) @(negedge clk);
        deliver_set('0, 10);
        expected_fate[first] = -1;
        expected_fate[first + 1] = set_total[first] - taken_before_stall - 1;
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        deliver_set(random_tracked(50), 20);
        expected_fate[first + 2] = 0;
        wait_idle(20000);
        check_ram();

        // EMPTY SETS AND A STALL ACROSS THEM
        // One empty set waits behind a presented marker, and a second one
        // replaces it.
        expect_no_drop = 1'b1;
        first = sets_begun;
        deliver_set('0, 10);
        stall_at_marker(random_tracked(50), 20);
        repeat (100) @(negedge clk);
        deliver_set('0, 10);
        expected_fate[first] = 0;
        expected_fate[first + 1] = 0;
        expected_fate[first + 2] = 0;
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        first = sets_begun;
        stall_at_marker(random_tracked(50), 20);
        repeat (100) @(negedge clk);
        deliver_set('0, 10);
        repeat (100) @(negedge clk);
        deliver_set('0, 10);
        expected_fate[first] = 0;
        expected_fate[first + 1] = -1;
        expected_fate[first + 2] = 0;
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        deliver_set('0, 10);
        expected_fate[first + 3] = 0;
        wait_idle(20000);
        check_ram();
        repeat (200) @(negedge clk);

        report_traffic();

        // RESET IN MID-TRAFFIC
        errors_before_reset = stream_errors();
        expected_fate.delete();
        reset_countdown = 300 + $urandom % 100;
        deliver_set('1, 10);
        abort_delivery = 1'b0;
        nco_valid = 1'b0;
        set_begin = 1'b0;
        set_end = 1'b0;
        repeat (5) @(negedge clk);
        fill_ram();
        sets_begun = 0;
        write_set = 0;
        write_count_in_set = 0;
        send_set = 0;
        send_position = 0;
        item_start = -1;
        rst_n = 1'b1;
        @(negedge clk);
        if (cmd_valid || nco_busy) begin
            reset_errors++;
            $display("unit not idle after reset");
        end
        deliver_set(random_tracked(60), 20);
        wait_idle(20000);
        check_ram();
        reset_done = 1'b1;
        report_reset();
        $finish;
    end

    initial begin
        #50_000_000;
        $display("RESULT nco_timeout FAIL");
        report_traffic();
        report_reset();
        $finish;
    end

endmodule
