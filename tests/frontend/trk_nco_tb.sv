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
    longint      set_first_write [MAX_SETS];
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
    int reset_errors = 0;
    int drops_seen = 0;
    int dropped_in_markers = 0;
    int dropped_pulses = 0;
    int markers_seen = 0;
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

    // COMMAND MONITOR
    int          send_set = 0;
    int          send_position = 0;
    int          send_count = 0;
    longint      marker_presented = -1;
    bit          previous_stalled = 1'b0;
    bit          reset_held = 1'b0;
    logic [7:0]  previous_tag;
    logic [63:0] previous_data;
    bit          marker_pulse_due = 1'b0;
    logic [7:0]  marker_pulse_number;
    int          expected_drops [int];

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

    always @(negedge clk) begin
        int channel;
        int band;
        int dropped;
        if (!rst_n) begin
            // Checked from the edge after the one that lowered rst_n.
            if (reset_held && cmd_valid) begin
                reset_errors++;
                $display("cmd_valid high in reset");
            end
            reset_held = 1'b1;
            previous_stalled = 1'b0;
            marker_pulse_due = 1'b0;
        end else begin
            reset_held = 1'b0;
            if (marker_pulse_due != set_marker_taken || (marker_pulse_due && set_marker_number != marker_pulse_number)) begin
                marker_errors++;
                $display("set_marker_taken %0d number %0d, expected %0d number %0d", set_marker_taken,
                         set_marker_number, marker_pulse_due, marker_pulse_number);
            end
            marker_pulse_due = 1'b0;
            if (previous_stalled) begin
                holds_seen++;
                if (!cmd_valid || cmd_tag != previous_tag || cmd_data != previous_data) begin
                    hold_errors++;
                    $display("presented word changed before it was taken");
                end
            end
            if (cmd_valid && cmd_tag == 8'hFF && marker_presented < 0) marker_presented = edges;
            if (cmd_valid && cmd_ready) begin
                if (send_set >= sets_begun) begin
                    order_errors++;
                    $display("command before any set began");
                end else if (cmd_tag == 8'hFF) begin
                    dropped = set_total[send_set] - send_count;
                    markers_seen++;
                    if (cmd_data[7:0] != 8'(send_set) || cmd_data[15:8] != 8'(dropped) || cmd_data[63:16] != '0) begin
                        marker_errors++;
                        $display("marker %h, expected set %0d with %0d dropped", cmd_data, send_set, dropped);
                    end
                    if (dropped > 0) begin
                        bit superseded;
                        drops_seen++;
                        superseded = 1'b0;
                        for (int later = send_set + 1; later < sets_begun; later++) begin
                            if (set_first_write[later] >= 0 && set_first_write[later] <= marker_presented) superseded = 1'b1;
                        end
                        if (!superseded || expect_no_drop) begin
                            drop_errors++;
                            $display("set %0d dropped %0d words without a newer set written", send_set, dropped);
                        end
                    end
                    if (expected_drops.exists(send_set) && expected_drops[send_set] != dropped) begin
                        drop_errors++;
                        $display("set %0d dropped %0d words, expected %0d", send_set, dropped, expected_drops[send_set]);
                    end
                    dropped_in_markers += dropped;
                    marker_pulse_due = 1'b1;
                    marker_pulse_number = 8'(send_set);
                    send_set++;
                    send_position = 0;
                    send_count = 0;
                    marker_presented = -1;
                end else if (!position_of(send_set, send_position, channel, band)
                             || cmd_tag != {2'(band), 6'(channel)}) begin
                    order_errors++;
                    $display("word tag %h out of order in set %0d", cmd_tag, send_set);
                end else begin
                    if (cmd_data != set_word[send_set][channel][band]) begin
                        $display("set %0d channel %0d band %0d: word %h, expected %h", send_set, channel, band,
                                 cmd_data, set_word[send_set][channel][band]);
                        rounding_errors++;
                    end
                    rounding_checked++;
                    send_position++;
                    send_count++;
                end
            end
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
    int reset_countdown = -1;

    // cmd_ready drops after a number of transfers, and the reset comes after
    // a number of cycles, while the set is being delivered.
    always @(negedge clk) begin
        if (ready_random) cmd_ready = ($urandom % 10) < 3;
        if (stall_countdown == 0) begin
            cmd_ready = 1'b0;
            stall_countdown = -1;
        end else if (stall_countdown > 0 && cmd_valid && cmd_ready) begin
            stall_countdown--;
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
        set_first_write[set] = -1;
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
        $display("nco: %0d sets, %0d words checked, %0d wrapped, %0d holds, %0d markers, %0d dropped",
                 sets_begun, rounding_checked, wraps_checked, holds_seen, markers_seen, dropped_in_markers);
        report("nco_rounding", rounding_errors, rounding_checked > 1000 && vectors_used >= vector_value.size());
        report("nco_wrap", wrap_errors, wraps_checked > 20);
        report("nco_sender_hold", hold_errors + order_errors, holds_seen > 100);
        report("nco_sender_drop", drop_errors, drops_seen >= 2);
        report("nco_marker_count", marker_errors + (markers_seen != sets_begun)
               + (dropped_pulses != dropped_in_markers), markers_seen > 10);
    endtask

    bit reset_done = 1'b0;

    task automatic report_reset();
        report("nco_reset", reset_errors + rounding_errors + order_errors + marker_errors, reset_done && send_set == 1);
    endtask

    initial begin
        string path;
        int fd;
        int scanned;
        logic [31:0] value;
        logic [31:0] result;
        int taken_before_stall;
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

        // DROP: cmd_ready LOW ACROSS TWO NEW SETS
        busy_percent = 10;
        expect_no_drop = 1'b0;
        taken_before_stall = 5 + $urandom % 20;
        stall_countdown = taken_before_stall;
        deliver_set(random_tracked(80), 30);
        expected_drops[sets_begun - 1] = set_total[sets_begun - 1] - taken_before_stall - 1;
        repeat (200) @(negedge clk);
        deliver_set(random_tracked(80), 30);
        expected_drops[sets_begun - 1] = set_total[sets_begun - 1];
        repeat (200) @(negedge clk);
        deliver_set(random_tracked(80), 30);
        expected_drops[sets_begun - 1] = 0;
        repeat (500) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        check_ram();

        // EMPTY SETS AND A STALL ACROSS ONE
        expect_no_drop = 1'b1;
        deliver_set('0, 10);
        deliver_set(random_tracked(50), 20);
        cmd_ready = 1'b0;
        repeat (100) @(negedge clk);
        deliver_set('0, 10);
        repeat (300) @(negedge clk);
        cmd_ready = 1'b1;
        wait_idle(20000);
        deliver_set('0, 10);
        wait_idle(20000);
        check_ram();
        repeat (200) @(negedge clk);

        report_traffic();

        // RESET IN MID-TRAFFIC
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
        send_count = 0;
        marker_presented = -1;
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
