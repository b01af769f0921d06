// Ingest testbench: model vectors through a dump RAM stand-in, taken by a sequencer with random delays.
`timescale 1ns / 1ps

module trk_ingest_tb;

    localparam int CHANNELS = 36;
    localparam int SIGNALS = 108;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             epoch_start = 1'b0;
    logic             bank_id = 1'b0;
    logic [107:0]     bank_present = '0;
    logic [7:0]       bank_expected_echo = '0;
    logic             bank_echo_check = 1'b0;
    logic [35:0]      tracked = '0;
    logic [35:0]      echo_skip = '0;
    logic [31:0]      power_threshold = '0;
    logic             ram_rd_en;
    logic [7:0]       ram_rd_addr;
    logic [31:0]      ram_rd_lo;
    logic [31:0]      ram_rd_hi;
    logic             meas_valid;
    logic             meas_take = 1'b0;
    logic [2:0][31:0] meas_code;
    logic [2:0][31:0] meas_phase;
    logic [2:0]       meas_present;
    logic             count_echo_mismatch;
    logic             count_absent;

    trk_ingest dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .epoch_start        (epoch_start),
        .bank_id            (bank_id),
        .bank_present       (bank_present),
        .bank_expected_echo (bank_expected_echo),
        .bank_echo_check    (bank_echo_check),
        .tracked            (tracked),
        .echo_skip          (echo_skip),
        .power_threshold    (power_threshold),
        .ram_rd_en          (ram_rd_en),
        .ram_rd_addr        (ram_rd_addr),
        .ram_rd_lo          (ram_rd_lo),
        .ram_rd_hi          (ram_rd_hi),
        .meas_valid         (meas_valid),
        .meas_take          (meas_take),
        .meas_code          (meas_code),
        .meas_phase         (meas_phase),
        .meas_present       (meas_present),
        .count_echo_mismatch(count_echo_mismatch),
        .count_absent       (count_absent)
    );

    always #5 clk = ~clk;

    // DUMP RAM STAND-IN
    // Read data appears two cycles after the read, as at the RAM wrapper.
    logic [31:0] ram_lo [256];
    logic [31:0] ram_hi [256];
    bit          ram_written [256];
    logic [31:0] stage_lo;
    logic [31:0] stage_hi;
    logic        stage_pending = 1'b0;

    always_ff @(posedge clk) begin
        if (ram_rd_en) begin
            stage_lo <= ram_lo[ram_rd_addr];
            stage_hi <= ram_hi[ram_rd_addr];
        end
        stage_pending <= ram_rd_en;
        if (stage_pending) begin
            ram_rd_lo <= stage_lo;
            ram_rd_hi <= stage_hi;
        end
    end

    // CHECK COUNTERS
    int values_errors = 0;
    int corner_errors = 0;
    int presence_errors = 0;
    int count_errors = 0;
    int handoff_errors = 0;
    int read_errors = 0;
    int values_checked = 0;
    int corner_checked = 0;
    int epochs_run = 0;
    int first_latency = 0;

    int mismatch_pulses = 0;
    int absent_pulses = 0;
    int current_bank = 0;
    bit corner_epoch = 1'b0;

    // Reads must target the epoch's bank and a stored word.
    always @(negedge clk) begin
        if (rst_n && ram_rd_en) begin
            if ((ram_rd_addr[7] != 1'(current_bank)) || !ram_written[ram_rd_addr]) begin
                read_errors++;
                if (read_errors < 5) $display("read of address %0d outside the epoch's words", ram_rd_addr);
            end
        end
        if (count_echo_mismatch) mismatch_pulses++;
        if (count_absent) absent_pulses++;
    end

    // Presented measurements stay unchanged between takes.
    logic [2:0][31:0] held_code;
    logic [2:0][31:0] held_phase;
    logic [2:0]       held_present;
    bit               took_last = 1'b1;

    always @(negedge clk) begin
        if (rst_n && !took_last) begin
            if (meas_code != held_code || meas_phase != held_phase || meas_present != held_present) begin
                handoff_errors++;
                $display("measurements changed without a take");
            end
        end
        took_last = meas_take;
        held_code = meas_code;
        held_phase = meas_phase;
        held_present = meas_present;
    end

    // VECTORS
    int   fd;
    int   scanned;
    string keyword;
    logic [31:0] expected_code [CHANNELS][3];
    logic [31:0] expected_phase [CHANNELS][3];
    logic [2:0]  expected_present [CHANNELS];
    int          expected_mismatches;
    int          expected_absents;

    task automatic read_epoch(output bit finished);
        int bank;
        logic [107:0] present;
        int echo;
        int check;
        logic [35:0] tracked_bits;
        logic [35:0] skip_bits;
        logic [31:0] threshold;
        int signal;
        logic [31:0] low;
        logic [31:0] high;
        int channel;
        logic [31:0] fields [6];
        int present_bits;
        finished = 1'b0;
        scanned = $fscanf(fd, "%s", keyword);
        if (keyword == "done") begin
            finished = 1'b1;
            return;
        end
        scanned = $fscanf(fd, "%h %h %h %h %h %h %h", bank, present, echo, check, tracked_bits, skip_bits,
                          threshold);
        for (int address = 0; address < 128; address++) begin
            ram_written[bank * 128 + address] = 1'b0;
            ram_lo[bank * 128 + address] = 32'hDEAD_BEEF;
            ram_hi[bank * 128 + address] = 32'hDEAD_BEEF;
        end
        forever begin
            scanned = $fscanf(fd, "%s", keyword);
            if (keyword == "word") begin
                scanned = $fscanf(fd, "%h %h %h", signal, low, high);
                ram_lo[bank * 128 + signal] = low;
                ram_hi[bank * 128 + signal] = high;
                ram_written[bank * 128 + signal] = 1'b1;
            end else if (keyword == "expect") begin
                scanned = $fscanf(fd, "%h %h %h %h %h %h %h %h", channel, fields[0], fields[1], fields[2],
                                  fields[3], fields[4], fields[5], present_bits);
                for (int band = 0; band < 3; band++) begin
                    expected_code[channel][band] = fields[2 * band];
                    expected_phase[channel][band] = fields[2 * band + 1];
                end
                expected_present[channel] = 3'(present_bits);
            end else if (keyword == "counts") begin
                scanned = $fscanf(fd, "%h %h", expected_mismatches, expected_absents);
                break;
            end
        end
        current_bank = bank;
        bank_id = 1'(bank);
        bank_present = present;
        bank_expected_echo = 8'(echo);
        bank_echo_check = 1'(check);
        tracked = tracked_bits;
        echo_skip = skip_bits;
        power_threshold = threshold;
    endtask

    task automatic check_channel(input int channel);
        for (int band = 0; band < 3; band++) begin
            if (meas_code[band] != expected_code[channel][band] || meas_phase[band] != expected_phase[channel][band]) begin
                if (corner_epoch) corner_errors++;
                else values_errors++;
                $display("channel %0d band %0d: code %h phase %h, expected %h %h", channel, band,
                         meas_code[band], meas_phase[band], expected_code[channel][band],
                         expected_phase[channel][band]);
            end
            if (corner_epoch) corner_checked++;
            else values_checked++;
        end
        if (meas_present != expected_present[channel]) begin
            presence_errors++;
            $display("channel %0d: present %b, expected %b", channel, meas_present, expected_present[channel]);
        end
    endtask

    task automatic run_epoch(input int epoch_index);
        int delay;
        int waited;
        corner_epoch = (epoch_index % 4) == 1;
        mismatch_pulses = 0;
        absent_pulses = 0;
        @(negedge clk);
        epoch_start = 1'b1;
        @(negedge clk);
        epoch_start = 1'b0;
        // The sequencer's copy of these inputs is taken at epoch_start.
        bank_present = ~bank_present;
        bank_expected_echo = ~bank_expected_echo;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            waited = 0;
            while (!meas_valid) begin
                @(negedge clk);
                waited++;
                if (waited > 2000) begin
                    handoff_errors++;
                    $display("no measurements for channel %0d", channel);
                    return;
                end
            end
            if (channel == 0 && waited + 1 > first_latency) first_latency = waited + 1;
            delay = ($urandom % 4 == 0) ? $urandom % 200 : $urandom % 8;
            repeat (delay) @(negedge clk);
            if (!meas_valid) begin
                handoff_errors++;
                $display("meas_valid dropped before the take");
            end
            meas_take = 1'b1;
            @(negedge clk);
            meas_take = 1'b0;
            check_channel(channel);
        end
        repeat (40) @(negedge clk);
        if (meas_valid) begin
            handoff_errors++;
            $display("meas_valid after the last channel");
        end
        if (mismatch_pulses != expected_mismatches || absent_pulses != expected_absents) begin
            count_errors++;
            $display("epoch %0d: %0d mismatch and %0d absent pulses, expected %0d and %0d", epoch_index,
                     mismatch_pulses, absent_pulses, expected_mismatches, expected_absents);
        end
        epochs_run++;
    endtask

    task automatic report(input string name, input int errors, input bit ran);
        if (errors == 0 && ran) $display("RESULT %s PASS", name);
        else $display("RESULT %s FAIL (%0d errors)", name, errors);
    endtask

    task automatic report_all();
        $display("ingest: %0d epochs, %0d signals checked, %0d corner signals, first channel after %0d cycles",
                 epochs_run, values_checked, corner_checked, first_latency);
        report("ingest_random_values", values_errors, values_checked > 0);
        report("ingest_corner_values", corner_errors, corner_checked > 0);
        report("ingest_presence", presence_errors, epochs_run > 0);
        report("ingest_counts", count_errors, epochs_run > 0);
        report("ingest_handoff", handoff_errors + read_errors, epochs_run > 0);
    endtask

    initial begin
        string path;
        bit finished;
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("RESULT ingest_vectors FAIL (no +vectors)");
            $finish;
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("RESULT ingest_vectors FAIL (cannot open %s)", path);
            $finish;
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        for (int epoch = 0; ; epoch++) begin
            read_epoch(finished);
            if (finished) break;
            run_epoch(epoch);
        end
        report_all();
        $finish;
    end

    initial begin
        #50_000_000;
        $display("RESULT ingest_timeout FAIL");
        report_all();
        $finish;
    end

endmodule
