// Dump buffer testbench: random dumps with bad tags and duplicates against a banked model.
`timescale 1ns / 1ps

module trk_dump_buffer_tb;

    localparam int CHANNELS = 36;
    localparam int SIGNALS = 108;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         dump_valid = 1'b0;
    logic         dump_ready;
    logic [7:0]   dump_tag = '0;
    logic [63:0]  dump_data = '0;
    logic         ram_wr_en;
    logic [7:0]   ram_wr_addr;
    logic [31:0]  ram_wr_lo;
    logic [31:0]  ram_wr_hi;
    logic         bank_ready;
    logic         bank_id;
    logic [7:0]   bank_epoch;
    logic [107:0] bank_present;
    logic [7:0]   bank_expected_echo;
    logic         bank_echo_check;
    logic         epoch_start = 1'b0;
    logic         epoch_release = 1'b0;
    logic         set_marker_taken = 1'b0;
    logic [7:0]   set_marker_number = '0;
    logic         count_bad_tag;
    logic         count_duplicate;

    trk_dump_buffer dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .dump_valid        (dump_valid),
        .dump_ready        (dump_ready),
        .dump_tag          (dump_tag),
        .dump_data         (dump_data),
        .ram_wr_en         (ram_wr_en),
        .ram_wr_addr       (ram_wr_addr),
        .ram_wr_lo         (ram_wr_lo),
        .ram_wr_hi         (ram_wr_hi),
        .bank_ready        (bank_ready),
        .bank_id           (bank_id),
        .bank_epoch        (bank_epoch),
        .bank_present      (bank_present),
        .bank_expected_echo(bank_expected_echo),
        .bank_echo_check   (bank_echo_check),
        .epoch_start       (epoch_start),
        .epoch_release     (epoch_release),
        .set_marker_taken  (set_marker_taken),
        .set_marker_number (set_marker_number),
        .count_bad_tag     (count_bad_tag),
        .count_duplicate   (count_duplicate)
    );

    always #5 clk = ~clk;

    longint edges = 0;
    always @(posedge clk) edges <= edges + 1;

    // MODEL
    typedef enum int {FREE, WAITING, HELD} bank_state_t;

    bank_state_t  model_state [2];
    logic [107:0] model_present [2];
    logic [63:0]  model_word [2][SIGNALS];
    logic [7:0]   model_epoch [2];
    longint       model_echo_edge [2];
    bit           model_check [2];
    int           model_write_bank;
    int           model_read_bank;
    int           model_dumps;
    longint       model_previous_marker;
    longint       take_edges [$];
    logic [7:0]   take_numbers [$];
    logic [63:0]  ram [256];

    typedef struct {
        logic [7:0]  addr;
        logic [63:0] data;
    } write_t;

    write_t expected_writes [$];

    int bad_expected = 0;
    int bad_seen = 0;
    int duplicate_expected = 0;
    int duplicate_seen = 0;
    int bad_errors = 0;
    int duplicate_errors = 0;
    int flip_errors = 0;
    int ready_errors = 0;
    int echo_errors = 0;
    int reset_errors = 0;
    int write_errors = 0;
    int epochs_taken = 0;
    int stall_cycles = 0;
    int echo_checked_epochs = 0;
    int free_offered_cycles = 0;
    bit in_reset = 1'b1;
    bit reset_held = 1'b0;

    task automatic model_reset();
        for (int bank = 0; bank < 2; bank++) begin
            model_state[bank] = FREE;
            model_present[bank] = '0;
        end
        model_write_bank = 0;
        model_read_bank = 0;
        model_dumps = 0;
        model_previous_marker = -1;
        take_edges.delete();
        take_numbers.delete();
        expected_writes.delete();
    endtask

    // A transfer decided at a falling edge happens at the next rising edge.
    task automatic model_transfer(input logic [7:0] tag, input logic [63:0] data);
        int band;
        int channel;
        int signal;
        band = tag[7:6];
        channel = tag[5:0];
        if (tag == 8'hFF) begin
            model_state[model_write_bank] = WAITING;
            model_epoch[model_write_bank] = data[7:0];
            model_echo_edge[model_write_bank] = model_previous_marker;
            model_check[model_write_bank] = model_dumps >= 2;
            model_previous_marker = edges + 1;
            model_dumps++;
            model_write_bank ^= 1;
        end else if (band == 3 || channel >= CHANNELS) begin
            bad_expected++;
        end else begin
            signal = band * CHANNELS + channel;
            if (model_present[model_write_bank][signal]) begin
                duplicate_expected++;
            end else begin
                write_t write;
                model_present[model_write_bank][signal] = 1'b1;
                model_word[model_write_bank][signal] = data;
                write.addr = 8'(model_write_bank * 128 + signal);
                write.data = data;
                expected_writes.push_back(write);
            end
        end
    endtask

    // RAM STAND-IN AND WRITE CHECK
    always @(posedge clk) begin
        if (ram_wr_en) begin
            ram[ram_wr_addr] <= {ram_wr_hi, ram_wr_lo};
        end
    end

    always @(negedge clk) begin
        if (rst_n && ram_wr_en) begin
            if (expected_writes.size() == 0) begin
                write_errors++;
                $display("unexpected RAM write at %0d", ram_wr_addr);
            end else begin
                write_t write;
                write = expected_writes.pop_front();
                if (write.addr != ram_wr_addr || write.data != {ram_wr_hi, ram_wr_lo}) begin
                    write_errors++;
                    $display("RAM write %0d %h, expected %0d %h", ram_wr_addr, {ram_wr_hi, ram_wr_lo},
                             write.addr, write.data);
                end
            end
            if (model_state[ram_wr_addr[7]] == HELD) begin
                write_errors++;
                $display("write into the held bank %0d", ram_wr_addr[7]);
            end
        end
        if (count_bad_tag) bad_seen++;
        if (count_duplicate) duplicate_seen++;
        // Checked from the edge after the one that lowered rst_n, so the
        // asynchronous clear has settled.
        if (!rst_n && reset_held && dump_ready) begin
            reset_errors++;
            $display("dump_ready high in reset");
        end
        reset_held = !rst_n;
    end

    // DUMP PORT DRIVER
    bit drive_enable = 1'b1;

    task automatic send(input logic [7:0] tag, input logic [63:0] data);
        bit accepted;
        dump_valid = 1'b1;
        dump_tag = tag;
        dump_data = data;
        do begin
            accepted = dump_ready;
            if (!accepted && !in_reset) begin
                stall_cycles++;
                if (model_state[model_write_bank] == FREE) begin
                    free_offered_cycles++;
                    if (free_offered_cycles > 3) begin
                        ready_errors++;
                        $display("dump_ready low with a free bank");
                    end
                end
            end else begin
                free_offered_cycles = 0;
            end
            if (accepted && model_state[model_write_bank] != FREE) begin
                ready_errors++;
                $display("word taken while bank %0d is still held", model_write_bank);
            end
            if (accepted) model_transfer(tag, data);
            @(negedge clk);
        end while (!accepted && drive_enable);
        dump_valid = 1'b0;
    endtask

    task automatic send_dump(input logic [7:0] number, input int bad_words, input int duplicate_words);
        int order [$];
        logic [7:0] tag;
        for (int signal = 0; signal < SIGNALS; signal++) begin
            if ($urandom % 10 != 0) order.push_back(signal);
        end
        order.shuffle();
        foreach (order[index]) begin
            int signal;
            signal = order[index];
            if (!drive_enable) return;
            tag = {2'(signal / CHANNELS), 6'(signal % CHANNELS)};
            send(tag, {$urandom, $urandom});
            if (duplicate_words > 0 && $urandom % 8 == 0) begin
                send(tag, {$urandom, $urandom});
                duplicate_words--;
            end
            if (bad_words > 0 && $urandom % 8 == 0) begin
                // Channel 36 and band 3 sit next to good tags.
                case ($urandom % 5)
                    0: tag = {2'd3, 6'($urandom % 63)};
                    1: tag = {2'($urandom % 3), 6'(36 + $urandom % 28)};
                    2: tag = {2'($urandom % 3), 6'd36};
                    3: tag = {2'd3, 6'(($urandom % 2) * 35)};
                    default: tag = 8'hFE;
                endcase
                send(tag, {$urandom, $urandom});
                bad_words--;
            end
            if ($urandom % 4 == 0) repeat ($urandom % 3) @(negedge clk);
        end
        if (drive_enable) send(8'hFF, {56'($urandom), number});
    endtask

    // SEQUENCER STAND-IN
    // It takes a waiting bank, checks what the buffer reports for it, holds it
    // for a random time and releases it.
    bit sequencer_enable = 1'b1;

    // E(M) is the last set whose taken pulse was sampled no later than the
    // edge at which the previous dump's marker was taken.
    function automatic logic [7:0] expected_echo(input longint marker_edge);
        expected_echo = '0;
        foreach (take_edges[index]) begin
            if (take_edges[index] <= marker_edge) expected_echo = take_numbers[index];
        end
    endfunction

    task automatic check_bank();
        int bank;
        logic [7:0] echo;
        bank = model_read_bank;
        echo = expected_echo(model_echo_edge[bank]);
        if (bank_id != 1'(bank) || bank_present != model_present[bank] || bank_epoch != model_epoch[bank]) begin
            flip_errors++;
            $display("bank %0d (epoch %0d) reported as bank %0d epoch %0d", bank, model_epoch[bank], bank_id,
                     bank_epoch);
        end
        for (int signal = 0; signal < SIGNALS; signal++) begin
            if (model_present[bank][signal] && ram[bank * 128 + signal] != model_word[bank][signal]) begin
                flip_errors++;
                $display("bank %0d signal %0d holds %h, expected %h", bank, signal, ram[bank * 128 + signal],
                         model_word[bank][signal]);
            end
        end
        if (bank_echo_check != model_check[bank] || (model_check[bank] && bank_expected_echo != echo)) begin
            echo_errors++;
            $display("expected echo %0d check %0d, model %0d check %0d", bank_expected_echo, bank_echo_check,
                     echo, model_check[bank]);
        end
        if (model_check[bank]) echo_checked_epochs++;
    endtask

    initial begin
        int hold;
        forever begin
            @(negedge clk);
            if (!sequencer_enable || in_reset) continue;
            if (model_state[model_read_bank] == WAITING && $urandom % 4 == 0) begin
                if (!bank_ready) continue;
                check_bank();
                epoch_start = 1'b1;
                model_state[model_read_bank] = HELD;
                model_present[model_read_bank] = '0;
                @(negedge clk);
                epoch_start = 1'b0;
                if (bank_ready && model_state[model_read_bank ^ 1] != WAITING) begin
                    flip_errors++;
                    $display("bank_ready stayed high after the take");
                end
                hold = ($urandom % 3 == 0) ? 300 + $urandom % 400 : $urandom % 60;
                for (int cycle = 0; cycle < hold && sequencer_enable && !in_reset; cycle++) @(negedge clk);
                if (in_reset) continue;
                epoch_release = 1'b1;
                model_state[model_read_bank] = FREE;
                model_read_bank ^= 1;
                epochs_taken++;
                @(negedge clk);
                epoch_release = 1'b0;
            end
        end
    end

    // COMMAND-SET MARKERS
    // The pulses land next to the dump markers often enough to hit the
    // boundary of "taken before".
    bit markers_enable = 1'b1;
    logic [7:0] next_set = 8'd200;

    initial begin
        forever begin
            @(negedge clk);
            set_marker_taken = 1'b0;
            if (markers_enable && !in_reset && ($urandom % 40 == 0 || (dump_valid && dump_tag == 8'hFF && $urandom % 2 == 0))) begin
                set_marker_taken = 1'b1;
                set_marker_number = next_set;
                next_set = next_set + 8'd1;
                take_edges.push_back(edges + 1);
                take_numbers.push_back(set_marker_number);
            end
        end
    end

    task automatic report(input string name, input int errors, input bit ran);
        if (errors == 0 && ran) $display("RESULT %s PASS", name);
        else $display("RESULT %s FAIL (%0d errors)", name, errors);
    endtask

    task automatic report_all();
        $display("dump_buffer: %0d epochs taken, %0d stalled cycles, %0d bad and %0d duplicate words, %0d echo checks",
                 epochs_taken, stall_cycles, bad_expected, duplicate_expected, echo_checked_epochs);
        report("dump_bad_tags", bad_errors + (bad_seen != bad_expected), bad_expected > 0);
        report("dump_duplicates", duplicate_errors + (duplicate_seen != duplicate_expected), duplicate_expected > 0);
        report("dump_bank_flip", flip_errors + write_errors + (expected_writes.size() != 0), epochs_taken > 30);
        report("dump_ready_held", ready_errors, stall_cycles > 100);
        report("dump_echo_expectation", echo_errors, echo_checked_epochs > 10);
        report("dump_reset", reset_errors, 1'b1);
    endtask

    initial begin
        model_reset();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
        for (int dump = 0; dump < 24; dump++) begin
            send_dump(8'(dump + 10), 6, 6);
        end

        // RESET IN MID-DUMP
        fork
            send_dump(8'd99, 2, 2);
            begin
                repeat (40 + $urandom % 40) @(negedge clk);
                drive_enable = 1'b0;
            end
        join
        in_reset = 1'b1;
        rst_n = 1'b0;
        epoch_start = 1'b0;
        epoch_release = 1'b0;
        repeat (4) @(negedge clk);
        model_reset();
        drive_enable = 1'b1;
        rst_n = 1'b1;
        @(negedge clk);
        in_reset = 1'b0;
        if (bank_ready || bank_present != '0) begin
            reset_errors++;
            $display("bank state survived the reset");
        end
        for (int dump = 0; dump < 12; dump++) begin
            send_dump(8'(dump + 40), 4, 4);
        end
        repeat (2000) @(negedge clk);

        report_all();
        $finish;
    end

    initial begin
        #20_000_000;
        $display("RESULT dump_buffer_timeout FAIL");
        report_all();
        $finish;
    end

endmodule
