// Sequencer and datapath testbench against the reference model's results.
`timescale 1ns / 1ps

module trk_sequencer_tb;

    parameter int LANES = 3;

    localparam int CHANNELS = 36;
    localparam int CHANNEL_WORDS = 6 + 21 + 1 + 6;     // x, P, dp, NCO
    localparam int STIMULUS_WORDS = 3 + 3 + 2;         // code, phase, present, delay
    localparam longint TIME_LIMIT = 400000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // STIMULUS AND EXPECTED RESULTS
    logic [31:0] word_list[$];
    int          epochs;
    logic [35:0] tracked_mask;
    logic [32:0][31:0] config_words;

    function automatic int config_base();
        return 3;
    endfunction

    function automatic int initial_base(int channel);
        return 3 + 33 + channel * CHANNEL_WORDS;
    endfunction

    function automatic int stimulus_base(int epoch, int channel);
        return 3 + 33 + CHANNELS * CHANNEL_WORDS
               + epoch * CHANNELS * (STIMULUS_WORDS + CHANNEL_WORDS)
               + channel * STIMULUS_WORDS;
    endfunction

    function automatic int expected_base(int epoch, int channel);
        return 3 + 33 + CHANNELS * CHANNEL_WORDS
               + epoch * CHANNELS * (STIMULUS_WORDS + CHANNEL_WORDS)
               + CHANNELS * STIMULUS_WORDS + channel * CHANNEL_WORDS;
    endfunction

    // DEVICE UNDER TEST AND ITS RAMS
    logic              bank_ready = 1'b0;
    logic [7:0]        bank_epoch = '0;
    logic              epoch_start;
    logic              epoch_release;
    logic              meas_valid;
    logic              meas_take;
    logic [2:0][31:0]  meas_code;
    logic [2:0][31:0]  meas_phase;
    logic [2:0]        meas_present;
    logic              epoch_busy;
    logic              boundary;
    logic [7:0]        epoch_number;
    logic              epoch_done;
    logic              sat_done;
    logic [5:0]        sat_channel;
    logic [2:0]        sat_present;
    logic              ho_cov_req = 1'b0;
    logic [1:0]        ho_cov_bank = '0;
    logic [7:0]        ho_cov_addr = '0;
    logic [31:0]       ho_cov_data = '0;
    logic              ho_cov_gnt;
    logic              nco_valid;
    logic [5:0]        nco_channel;
    logic [2:0]        nco_index;
    logic [31:0]       nco_value;
    logic              set_begin;
    logic              set_end;
    logic [7:0]        set_number;
    logic [35:0]       epoch_tracked;
    logic              state_req;
    logic              state_we;
    logic [7:0]        state_addr;
    logic [63:0]       state_wdata;
    logic [63:0]       state_wmask;
    logic              state_gnt;
    logic [63:0]       state_rd_data;
    logic [2:0]        cov_rd_en;
    logic [2:0][7:0]   cov_rd_addr;
    logic [2:0][31:0]  cov_rd_data;
    logic [2:0]        cov_wr_en;
    logic [2:0][7:0]   cov_wr_addr;
    logic [2:0][31:0]  cov_wr_data;

    trk_sequencer #(
        .LANES(LANES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .bank_ready   (bank_ready),
        .bank_epoch   (bank_epoch),
        .epoch_start  (epoch_start),
        .epoch_release(epoch_release),
        .meas_valid   (meas_valid),
        .meas_take    (meas_take),
        .meas_code    (meas_code),
        .meas_phase   (meas_phase),
        .meas_present (meas_present),
        .config_values(config_words),
        .tracked      (tracked_mask),
        .epoch_busy   (epoch_busy),
        .boundary     (boundary),
        .epoch_number (epoch_number),
        .epoch_done   (epoch_done),
        .sat_done     (sat_done),
        .sat_channel  (sat_channel),
        .sat_present  (sat_present),
        .ho_cov_req   (ho_cov_req),
        .ho_cov_bank  (ho_cov_bank),
        .ho_cov_addr  (ho_cov_addr),
        .ho_cov_data  (ho_cov_data),
        .ho_cov_gnt   (ho_cov_gnt),
        .nco_valid    (nco_valid),
        .nco_channel  (nco_channel),
        .nco_index    (nco_index),
        .nco_value    (nco_value),
        .set_begin    (set_begin),
        .set_end      (set_end),
        .set_number   (set_number),
        .epoch_tracked(epoch_tracked),
        .state_req    (state_req),
        .state_we     (state_we),
        .state_addr   (state_addr),
        .state_wdata  (state_wdata),
        .state_wmask  (state_wmask),
        .state_gnt    (state_gnt),
        .state_rd_data(state_rd_data),
        .cov_rd_en    (cov_rd_en),
        .cov_rd_addr  (cov_rd_addr),
        .cov_rd_data  (cov_rd_data),
        .cov_wr_en    (cov_wr_en),
        .cov_wr_addr  (cov_wr_addr),
        .cov_wr_data  (cov_wr_data)
    );

    trk_sram_2p u_cov_ram_0 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .rd_en(cov_rd_en[0]), .rd_addr(cov_rd_addr[0]), .rd_data(cov_rd_data[0]),
        .wr_en(cov_wr_en[0]), .wr_addr(cov_wr_addr[0]), .wr_data(cov_wr_data[0])
    );

    trk_sram_2p u_cov_ram_1 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .rd_en(cov_rd_en[1]), .rd_addr(cov_rd_addr[1]), .rd_data(cov_rd_data[1]),
        .wr_en(cov_wr_en[1]), .wr_addr(cov_wr_addr[1]), .wr_data(cov_wr_data[1])
    );

    trk_sram_2p u_cov_ram_2 (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .rd_en(cov_rd_en[2]), .rd_addr(cov_rd_addr[2]), .rd_data(cov_rd_data[2]),
        .wr_en(cov_wr_en[2]), .wr_addr(cov_wr_addr[2]), .wr_data(cov_wr_data[2])
    );

    // State RAM arbiter: client 1 and 2 stand for the NCO unit and the sender
    // with random reads, client 3 for the packet engine's writes.
    logic        other_req = 1'b0;
    logic        other_client = 1'b0;
    logic [7:0]  other_addr = '0;
    logic        packet_req = 1'b0;
    logic [7:0]  packet_addr = '0;
    logic [63:0] packet_wdata = '0;
    logic        gnt_1;
    logic        gnt_2;
    logic        gnt_3;
    logic [3:0]  unused_valid;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wr_data;
    logic [63:0] ram_wr_mask;
    logic [63:0] ram_rd_data;

    trk_state_port u_state_port (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .req_0(state_req), .we_0(state_we), .addr_0(state_addr), .wdata_0(state_wdata),
        .wmask_0(state_wmask), .gnt_0(state_gnt), .state_rd_valid_0(unused_valid[0]),
        .req_1(other_req && !other_client), .we_1(1'b0), .addr_1(other_addr), .wdata_1('0),
        .wmask_1('0), .gnt_1(gnt_1), .state_rd_valid_1(unused_valid[1]),
        .req_2(other_req && other_client), .we_2(1'b0), .addr_2(other_addr), .wdata_2('0),
        .wmask_2('0), .gnt_2(gnt_2), .state_rd_valid_2(unused_valid[2]),
        .req_3(packet_req), .we_3(1'b1), .addr_3(packet_addr), .wdata_3(packet_wdata),
        .wmask_3('1), .gnt_3(gnt_3), .state_rd_valid_3(unused_valid[3]),
        .state_rd_data(state_rd_data),
        .ram_enable(ram_enable), .ram_write(ram_write), .ram_addr(ram_addr),
        .ram_wr_data(ram_wr_data), .ram_wr_mask(ram_wr_mask), .ram_rd_data(ram_rd_data)
    );

    trk_sram_1p u_state_ram (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .enable(ram_enable), .write(ram_write), .addr(ram_addr),
        .wr_data(ram_wr_data), .wr_mask(ram_wr_mask), .rd_data(ram_rd_data)
    );

    function automatic logic [31:0] cov_word(int bank, int address);
        case (bank)
            0: return u_cov_ram_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            1: return u_cov_ram_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
            default: return u_cov_ram_2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
        endcase
    endfunction

    function automatic logic [63:0] state_word(int address);
        return u_state_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    // CHECKS
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 30) begin
                $display("FAIL %s", what);
            end
        end
    endtask

    // Covariance of untracked channels as written through the handover port.
    logic [31:0] shadow_cov[CHANNELS][21];

    // INGEST
    int          epoch_index = -1;
    int          ingest_channel = CHANNELS;
    int          ingest_wait = 0;
    logic        back_full = 1'b0;
    logic [2:0][31:0] back_code;
    logic [2:0][31:0] back_phase;
    logic [2:0]  back_present;

    assign meas_valid = back_full;

    always @(posedge clk) begin
        if (epoch_start) begin
            ingest_channel <= 0;
            ingest_wait    <= 60;
            back_full      <= 1'b0;
        end else if (epoch_index >= 0) begin
            if (meas_take) begin
                check(back_full, "meas_take with no measurements waiting");
                meas_code    <= back_code;
                meas_phase   <= back_phase;
                meas_present <= back_present;
                back_full    <= 1'b0;
            end
            if ((!back_full || meas_take) && ingest_channel < CHANNELS) begin
                if (ingest_wait > 0) begin
                    ingest_wait <= ingest_wait - 1;
                end else begin
                    int base;
                    base = stimulus_base(epoch_index, ingest_channel);
                    for (int k = 0; k < 3; k++) begin
                        back_code[k]  <= word_list[base + k];
                        back_phase[k] <= word_list[base + 3 + k];
                    end
                    back_present   <= word_list[base + 6][2:0];
                    back_full      <= 1'b1;
                    ingest_channel <= ingest_channel + 1;
                    if (ingest_channel + 1 < CHANNELS) begin
                        ingest_wait <= int'(word_list[stimulus_base(epoch_index, ingest_channel + 1) + 7]);
                    end
                end
            end
        end
    end

    // NCO, SATELLITE AND EPOCH MONITORS
    int nco_count = 0;
    int done_count = 0;
    int last_done_channel = -1;
    int boundary_count = 0;
    int set_end_count = 0;
    int release_count = 0;
    int nco_expected_channel = 0;
    int nco_expected_index = 0;

    function automatic int next_tracked(int channel);
        for (int c = channel; c < CHANNELS; c++) begin
            if (tracked_mask[c]) begin
                return c;
            end
        end
        return CHANNELS;
    endfunction

    always @(posedge clk) begin
        if (epoch_index >= 0 && nco_valid) begin
            int base;
            base = expected_base(epoch_index, nco_expected_channel) + 28 + nco_expected_index;
            check(nco_channel == 6'(nco_expected_channel) && nco_index == 3'(nco_expected_index),
                  $sformatf("NCO strobe channel %0d index %0d, expected %0d %0d",
                            nco_channel, nco_index, nco_expected_channel, nco_expected_index));
            check(nco_value == word_list[base],
                  $sformatf("epoch %0d channel %0d NCO %0d: %08x, model %08x", epoch_index,
                            nco_channel, nco_index, nco_value, word_list[base]));
            nco_count <= nco_count + 1;
            if (nco_expected_index == 5) begin
                nco_expected_index   <= 0;
                nco_expected_channel <= next_tracked(nco_expected_channel + 1);
            end else begin
                nco_expected_index <= nco_expected_index + 1;
            end
        end
        if (epoch_index >= 0 && sat_done) begin
            int base;
            int stimulus;
            base = expected_base(epoch_index, int'(sat_channel));
            stimulus = stimulus_base(epoch_index, int'(sat_channel));
            check(tracked_mask[sat_channel] && int'(sat_channel) > last_done_channel,
                  $sformatf("sat_done for channel %0d out of order", sat_channel));
            check(sat_present == word_list[stimulus + 6][2:0],
                  $sformatf("sat_present %b of channel %0d", sat_present, sat_channel));
            for (int w = 0; w < 3; w++) begin
                logic [63:0] want;
                want = {word_list[base + 2 * w + 1], word_list[base + 2 * w]};
                check(state_word(6 * int'(sat_channel) + w) == want,
                      $sformatf("epoch %0d channel %0d state word %0d: %016x, model %016x",
                                epoch_index, sat_channel, w,
                                state_word(6 * int'(sat_channel) + w), want));
            end
            check(state_word(216 + int'(sat_channel)) == {32'd0, word_list[base + 27]},
                  $sformatf("epoch %0d channel %0d dp: %016x, model %08x", epoch_index,
                            sat_channel, state_word(216 + int'(sat_channel)), word_list[base + 27]));
            last_done_channel <= int'(sat_channel);
            done_count <= done_count + 1;
        end
        if (boundary && epoch_busy) begin
            boundary_count <= boundary_count + 1;
        end
        if (rst_n && !epoch_busy && !bank_ready && !boundary) begin
            check(1'b0, "boundary low with no epoch in progress");
        end
        if (set_end) begin
            set_end_count <= set_end_count + 1;
        end
        if (epoch_release) begin
            release_count <= release_count + 1;
        end
    end

    // Background traffic: lower-priority state RAM reads and handover writes
    // into untracked channels while the filter runs.
    int handover_channel;
    int handover_element;
    bit traffic = 1'b0;
    bit handover_owned = 1'b0;
    int handover_writes = 0;

    always @(posedge clk) begin
        other_req    <= traffic && $urandom_range(0, 3) == 0;
        other_client <= 1'($urandom_range(0, 1));
        other_addr   <= 8'($urandom_range(0, 255));
        if (handover_owned && ho_cov_req && ho_cov_gnt) begin
            shadow_cov[handover_channel][handover_element] = ho_cov_data;
            handover_writes++;
        end
        if (handover_owned && (!ho_cov_req || ho_cov_gnt)) begin
            if (traffic && tracked_mask != {36{1'b1}} && $urandom_range(0, 2) == 0) begin
                int c;
                int e;
                c = $urandom_range(0, CHANNELS - 1);
                while (tracked_mask[c]) begin
                    c = $urandom_range(0, CHANNELS - 1);
                end
                e = $urandom_range(0, 20);
                handover_channel = c;
                handover_element = e;
                ho_cov_req  <= 1'b1;
                ho_cov_bank <= 2'(e % 3);
                ho_cov_addr <= 8'(7 * c + e / 3);
                ho_cov_data <= $urandom();
            end else begin
                ho_cov_req <= 1'b0;
            end
        end
    end

    // The sequence below drives on the falling edge and reads the
    // combinational grants there, so it never races the rising edge.
    task automatic write_state(input int address, input logic [63:0] data);
        packet_req   = 1'b1;
        packet_addr  = 8'(address);
        packet_wdata = data;
        #1;
        while (!gnt_3) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        packet_req = 1'b0;
    endtask

    task automatic write_cov(input int channel, input int element, input logic [31:0] data);
        ho_cov_req  = 1'b1;
        ho_cov_bank = 2'(element % 3);
        ho_cov_addr = 8'(7 * channel + element / 3);
        ho_cov_data = data;
        #1;
        while (!ho_cov_gnt) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        ho_cov_req = 1'b0;
    endtask

    task automatic check_epoch_end(input int epoch);
        for (int c = 0; c < CHANNELS; c++) begin
            int base;
            int initial_words;
            base = expected_base(epoch, c);
            initial_words = initial_base(c);
            for (int e = 0; e < 21; e++) begin
                logic [31:0] want;
                want = tracked_mask[c] ? word_list[base + 6 + e] : shadow_cov[c][e];
                check(cov_word(e % 3, 7 * c + e / 3) == want,
                      $sformatf("epoch %0d channel %0d P%0d: %08x, expected %08x", epoch, c, e,
                                cov_word(e % 3, 7 * c + e / 3), want));
            end
            for (int w = 0; w < 3; w++) begin
                logic [63:0] want;
                want = {word_list[base + 2 * w + 1], word_list[base + 2 * w]};
                check(state_word(6 * c + w) == want,
                      $sformatf("epoch %0d channel %0d state word %0d at the epoch end", epoch, c, w));
                want = {word_list[initial_words + 28 + 2 * w + 1], word_list[initial_words + 28 + 2 * w]};
                check(state_word(6 * c + 3 + w) == want,
                      $sformatf("channel %0d NCO word %0d changed", c, w));
            end
            check(state_word(216 + c) == {32'd0, word_list[base + 27]},
                  $sformatf("epoch %0d channel %0d dp at the epoch end", epoch, c));
        end
    endtask

    longint cycle = 0;
    longint epoch_cycles;
    longint epoch_first;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        string path;
        int    file;
        logic [31:0] value;
        int    tracked_count;

        if (!$value$plusargs("vectors=%s", path)) begin
            $display("FAIL no +vectors file");
            $display("0 passed, 1 failed");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $display("0 passed, 1 failed");
            $finish;
        end
        while ($fscanf(file, "%h", value) == 1) begin
            word_list.push_back(value);
        end
        $fclose(file);
        epochs = int'(word_list[0]);
        tracked_mask = {word_list[2][3:0], word_list[1]};
        for (int a = 0; a < 33; a++) begin
            config_words[a] = word_list[config_base() + a];
        end
        tracked_count = $countones(tracked_mask);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // preload through the packet engine's ports
        for (int c = 0; c < CHANNELS; c++) begin
            int base;
            base = initial_base(c);
            for (int w = 0; w < 3; w++) begin
                write_state(6 * c + w, {word_list[base + 2 * w + 1], word_list[base + 2 * w]});
                write_state(6 * c + 3 + w, {word_list[base + 28 + 2 * w + 1], word_list[base + 28 + 2 * w]});
            end
            write_state(216 + c, {32'd0, word_list[base + 27]});
            for (int e = 0; e < 21; e++) begin
                write_cov(c, e, word_list[base + 6 + e]);
                shadow_cov[c][e] = word_list[base + 6 + e];
            end
        end
        repeat (4) @(negedge clk);

        for (int epoch = 0; epoch < epochs; epoch++) begin
            nco_count = 0;
            done_count = 0;
            last_done_channel = -1;
            boundary_count = 0;
            set_end_count = 0;
            release_count = 0;
            nco_expected_channel = next_tracked(0);
            nco_expected_index = 0;
            epoch_index = epoch;
            bank_epoch = 8'(8'h40 + epoch);
            bank_ready = 1'b1;
            traffic = 1'b1;
            handover_owned = 1'b1;
            do begin
                @(negedge clk);
            end while (!epoch_start);
            epoch_first = cycle;
            bank_ready = 1'b0;
            check(epoch_number == 8'(8'h40 + epoch) && set_number == epoch_number,
                  "epoch and set number taken with the bank");
            check(epoch_tracked == tracked_mask, "tracked channels of the epoch");
            do begin
                @(negedge clk);
                if (cycle - epoch_first > TIME_LIMIT) begin
                    $display("FAIL epoch %0d did not end", epoch);
                    $display("%0d passed, %0d failed", passed, failed + 1);
                    $finish;
                end
            end while (!epoch_done);
            epoch_cycles = cycle - epoch_first + 1;
            traffic = 1'b0;
            check(epoch_release, "epoch_release with epoch_done");
            repeat (4) @(negedge clk);
            handover_owned = 1'b0;
            check(!epoch_busy, "idle after the epoch");
            check(nco_count == 6 * tracked_count,
                  $sformatf("epoch %0d: %0d NCO strobes for %0d tracked channels", epoch,
                            nco_count, tracked_count));
            check(done_count == tracked_count,
                  $sformatf("epoch %0d: %0d sat_done pulses", epoch, done_count));
            check(boundary_count == 1 && set_end_count == 1 && release_count == 1,
                  "one boundary, set_end and release per epoch");
            check_epoch_end(epoch);
            $display("epoch %0d: %0d tracked channels, %0d cycles from epoch_start to epoch_done, %0d handover writes",
                     epoch, tracked_count, epoch_cycles, handover_writes);
            handover_writes = 0;
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
