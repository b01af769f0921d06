// Dump port, ping-pong banks of the dump RAMs and the expected echo of each dump.
module trk_dump_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // dump port
    input  logic         dump_valid,
    output logic         dump_ready,
    input  logic [7:0]   dump_tag,
    input  logic [63:0]  dump_data,

    // port B of the dump RAMs
    output logic         ram_wr_en,
    output logic [7:0]   ram_wr_addr,
    output logic [31:0]  ram_wr_lo,
    output logic [31:0]  ram_wr_hi,

    // waiting bank
    output logic         bank_ready,
    output logic         bank_id,
    output logic [7:0]   bank_epoch,
    output logic [107:0] bank_present,
    output logic [7:0]   bank_expected_echo,
    output logic         bank_echo_check,
    input  logic         epoch_start,
    input  logic         epoch_release,

    // command-set markers taken at the command port
    input  logic         set_marker_taken,
    input  logic [7:0]   set_marker_number,

    // status
    output logic         count_bad_tag,
    output logic         count_duplicate
);

    localparam logic [7:0] MARKER_TAG = 8'hFF;
    localparam int CHANNELS = 36;
    localparam int BANDS = 3;
    localparam int SIGNALS = BANDS * CHANNELS;

    logic               accept;
    logic               accept_marker;
    logic               input_clk;
    logic               in_valid;
    logic [7:0]         in_tag;
    logic [63:0]        in_data;
    logic [1:0]         in_band;
    logic [5:0]         in_channel;
    logic               in_marker;
    logic               in_bad;
    logic               in_word;
    logic               in_duplicate;
    logic               in_store;
    logic [6:0]         in_signal;
    logic [BANDS-1:0]   band_select;
    logic [CHANNELS-1:0] channel_select;
    logic [SIGNALS-1:0] signal_select;
    logic               write_clk;
    logic               write_bank;
    logic               read_bank;
    logic               write_bank_next;
    logic               read_bank_next;
    logic [1:0]         waiting;
    logic [1:0]         held;
    logic [1:0]         waiting_next;
    logic [1:0]         held_next;
    logic [1:0]         occupied_next;
    logic [SIGNALS-1:0] write_present;
    logic [1:0]         present_clk;
    logic [1:0]         present_clear;
    logic [1:0]         present_set;
    logic [1:0]         bank_clk;
    logic [1:0]         bank_marker;
    logic               set_clk;
    logic               marker_clk;
    logic [7:0]         last_set_taken;
    logic [7:0]         echo_at_marker;
    logic [1:0]         dumps_seen;

    // PORT REGISTERS
    // Only the marker decode sits between the port and dump_ready, because
    // the cycle after a marker must already refuse a word for a held bank.
    assign accept = dump_valid && dump_ready;
    assign accept_marker = accept && (dump_tag == MARKER_TAG);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    trk_clock_gate u_input_gate (
        .clk        (clk),
        .enable     (accept),
        .test_enable(scan_en),
        .gated_clk  (input_clk)
    );

    always_ff @(posedge input_clk) begin
        in_tag  <= dump_tag;
        in_data <= dump_data;
    end

    // TAG DECODE
    assign in_band = in_tag[7:6];
    assign in_channel = in_tag[5:0];
    assign in_marker = in_valid && (in_tag == MARKER_TAG);
    assign in_bad = in_valid && !in_marker && ((in_band == 2'd3) || (in_channel >= 6'(CHANNELS)));
    assign in_word = in_valid && !in_marker && !in_bad;
    assign in_signal = 7'(in_band) * 7'(CHANNELS) + 7'(in_channel);

    always_comb begin
        for (int band = 0; band < BANDS; band++) begin
            band_select[band] = (in_band == 2'(band));
        end
        for (int channel = 0; channel < CHANNELS; channel++) begin
            channel_select[channel] = (in_channel == 6'(channel));
        end
        for (int band = 0; band < BANDS; band++) begin
            for (int channel = 0; channel < CHANNELS; channel++) begin
                signal_select[band * CHANNELS + channel] = band_select[band] && channel_select[channel];
            end
        end
    end

    assign write_present = write_bank ? g_bank[1].present : g_bank[0].present;
    assign in_duplicate = in_word && ((write_present & signal_select) != '0);
    assign in_store = in_word && !in_duplicate;

    // RAM WRITE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_wr_en <= 1'b0;
        end else begin
            ram_wr_en <= in_store;
        end
    end

    trk_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (in_store),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
        ram_wr_addr <= {write_bank, in_signal};
        ram_wr_lo   <= in_data[31:0];
        ram_wr_hi   <= in_data[63:32];
    end

    // BANK STATE
    // A bank is waiting from its marker until the sequencer takes it, and held
    // from then until the epoch releases it.
    assign write_bank_next = write_bank ^ in_marker;
    assign read_bank_next = read_bank ^ epoch_start;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            waiting_next[bank] = (waiting[bank] && !(epoch_start && (read_bank == 1'(bank))))
                || (in_marker && (write_bank == 1'(bank)));
            held_next[bank] = (held[bank] && !epoch_release)
                || (epoch_start && (read_bank == 1'(bank)));
            occupied_next[bank] = waiting_next[bank] || held_next[bank];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            read_bank  <= 1'b0;
            waiting    <= '0;
            held       <= '0;
            dump_ready <= 1'b0;
            bank_ready <= 1'b0;
            bank_id    <= 1'b0;
        end else begin
            write_bank <= write_bank_next;
            read_bank  <= read_bank_next;
            waiting    <= waiting_next;
            held       <= held_next;
            dump_ready <= !accept_marker && !occupied_next[write_bank_next];
            bank_ready <= waiting_next[read_bank_next];
            bank_id    <= read_bank_next;
        end
    end

    // PRESENCE
    // A bank's bits clear when the sequencer takes it, in the same edge at
    // which ingest copies them.
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank++) begin : g_bank
            logic [SIGNALS-1:0] present;
            logic [7:0]         epoch_number;
            logic [7:0]         expected_echo;
            logic               echo_check;

            assign present_clear[bank] = epoch_start && (read_bank == 1'(bank));
            assign present_set[bank] = in_store && (write_bank == 1'(bank));
            assign bank_marker[bank] = in_marker && (write_bank == 1'(bank));

            trk_clock_gate u_present_gate (
                .clk        (clk),
                .enable     (present_clear[bank] || present_set[bank]),
                .test_enable(scan_en),
                .gated_clk  (present_clk[bank])
            );

            always_ff @(posedge present_clk[bank] or negedge rst_n) begin
                if (!rst_n) begin
                    present <= '0;
                end else if (present_clear[bank]) begin
                    present <= '0;
                end else begin
                    present <= present | signal_select;
                end
            end

            trk_clock_gate u_bank_gate (
                .clk        (clk),
                .enable     (bank_marker[bank]),
                .test_enable(scan_en),
                .gated_clk  (bank_clk[bank])
            );

            always_ff @(posedge bank_clk[bank] or negedge rst_n) begin
                if (!rst_n) begin
                    epoch_number  <= '0;
                    expected_echo <= '0;
                    echo_check    <= 1'b0;
                end else begin
                    epoch_number  <= in_data[7:0];
                    expected_echo <= echo_at_marker;
                    echo_check    <= dumps_seen[1];
                end
            end
        end
    endgenerate

    assign bank_present = read_bank ? g_bank[1].present : g_bank[0].present;
    assign bank_epoch = read_bank ? g_bank[1].epoch_number : g_bank[0].epoch_number;
    assign bank_expected_echo = read_bank ? g_bank[1].expected_echo : g_bank[0].expected_echo;
    assign bank_echo_check = read_bank ? g_bank[1].echo_check : g_bank[0].echo_check;

    // ECHO EXPECTATION
    // The marker is decoded one cycle after its transfer and the taken pulse
    // comes one cycle after the command transfer, so last_set_taken here holds
    // exactly the sets taken before the cycle of the dump marker's transfer.
    trk_clock_gate u_set_gate (
        .clk        (clk),
        .enable     (set_marker_taken),
        .test_enable(scan_en),
        .gated_clk  (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_set_taken <= '0;
        end else begin
            last_set_taken <= set_marker_number;
        end
    end

    trk_clock_gate u_marker_gate (
        .clk        (clk),
        .enable     (in_marker),
        .test_enable(scan_en),
        .gated_clk  (marker_clk)
    );

    always_ff @(posedge marker_clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_at_marker <= '0;
            dumps_seen     <= '0;
        end else begin
            echo_at_marker <= last_set_taken;
            dumps_seen     <= dumps_seen + 2'(!dumps_seen[1]);
        end
    end

    // STATUS PULSES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_bad_tag   <= 1'b0;
            count_duplicate <= 1'b0;
        end else begin
            count_bad_tag   <= in_bad;
            count_duplicate <= in_duplicate;
        end
    end

    // PROTOCOL
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!epoch_start || waiting[read_bank])
                else $error("trk_dump_buffer: epoch_start without a waiting bank");
        end
    end

endmodule
