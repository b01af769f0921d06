// NCO word update from the filter's corrections, and the command sender that reads the words back.
module trk_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // corrections from the sequencer
    input  logic        nco_valid,
    input  logic [5:0]  nco_channel,
    input  logic [2:0]  nco_index,
    input  logic [31:0] nco_value,
    input  logic        set_begin,
    input  logic [7:0]  set_number,
    input  logic        set_end,
    input  logic [35:0] epoch_tracked,
    output logic        nco_busy,
    output logic [35:0] send_pending,

    // state RAM client 1, word update
    output logic        update_req,
    output logic        update_we,
    output logic [7:0]  update_addr,
    output logic [63:0] update_wdata,
    output logic [63:0] update_wmask,
    input  logic        update_gnt,

    // state RAM client 2, command sender, reads only
    output logic        sender_req,
    output logic [7:0]  sender_addr,
    input  logic        sender_gnt,

    input  logic [63:0] state_rd_data,

    // command port
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [7:0]  cmd_tag,
    output logic [63:0] cmd_data,

    output logic        set_marker_taken,
    output logic [7:0]  set_marker_number,
    output logic        count_cmd_dropped
);

    localparam int CHANNELS = 36;
    localparam int SETS = 4;
    localparam int QUEUE = 2;
    localparam logic [7:0] MARKER_TAG = 8'hFF;
    localparam logic [1:0] SPECIAL_NONE = 2'd0;
    localparam logic [1:0] SPECIAL_MAX = 2'd1;
    localparam logic [1:0] SPECIAL_MIN = 2'd2;
    localparam logic [1:0] SPECIAL_ZERO = 2'd3;

    typedef enum logic [2:0] {
        UPDATE_IDLE,
        UPDATE_READ,
        UPDATE_WAIT_1,
        UPDATE_WAIT_2,
        UPDATE_CAPTURE,
        UPDATE_ADD_LOW,
        UPDATE_ADD_HIGH,
        UPDATE_WRITE
    } update_state_t;

    // input registers
    logic        value_clk;
    logic        in_valid;
    logic [5:0]  in_channel;
    logic [2:0]  in_index;
    logic [31:0] in_value;
    logic        begin_clk;
    logic        begin_pending;
    logic        begin_ready;
    logic        end_pending;
    logic        end_ready;
    logic        total_clk;
    logic [7:0]  begin_number;
    logic [35:0] begin_tracked;

    // rounding
    logic [7:0]  exponent;
    logic [4:0]  align_shift;
    logic [62:0] aligned;
    logic        align_clk;
    logic        align_valid;
    logic [5:0]  align_channel;
    logic [2:0]  align_index;
    logic        align_sign;
    logic [30:0] align_magnitude;
    logic        align_round;
    logic        align_sticky;
    logic        align_nan;
    logic        align_large;
    logic        align_small;
    logic        round_up;
    logic [31:0] signed_magnitude;
    logic [16:0] rounded_low;
    logic [1:0]  special;
    logic        low_clk;
    logic        low_valid;
    logic [5:0]  low_channel;
    logic [2:0]  low_index;
    logic [1:0]  low_special;
    logic        low_carry;
    logic [15:0] low_value;
    logic [15:0] low_high;
    logic [15:0] high_next;
    logic [31:0] rounded;
    logic [31:0] round_result;
    logic        result_clk;
    logic        result_valid;
    logic [5:0]  result_channel;
    logic [2:0]  result_index;
    logic [31:0] result_value;

    // band pairs and queue
    logic        carrier_clk;
    logic        carrier_pending;
    logic [31:0] carrier_value;
    logic        push;
    logic        pop;
    logic        queue_write;
    logic        queue_read;
    logic [1:0]  queue_count;
    logic [QUEUE-1:0] entry_clk;

    // word update
    update_state_t update_state;
    logic        work_clk;
    logic [1:0]  work_slot;
    logic        work_slot_ok;
    logic [5:0]  work_channel;
    logic [1:0]  work_band;
    logic [31:0] work_carrier;
    logic [31:0] work_code;
    logic        low_word_clk;
    logic        high_word_clk;
    logic        carrier_carry;
    logic        code_carry;
    logic [15:0] carrier_low;
    logic [15:0] carrier_high;
    logic [15:0] code_low;
    logic [15:0] code_high;
    logic        word_written;

    // sets
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  set_count;
    logic [1:0]  newest_slot;
    logic        newest_ok;
    logic        set_push;
    logic        set_refused;
    logic        set_pop;
    logic [6:0]  begin_total;
    logic [SETS-1:0] set_clk;
    logic [SETS-1:0] set_ended;
    logic [SETS-1:0] set_written;
    logic [SETS-1:0] set_superseded;
    logic [SETS-1:0] supersede;
    logic [SETS-1:0] ended_next;
    logic [SETS-1:0] written_next;
    logic [SETS-1:0] superseded_next;
    logic [SETS-1:0] set_empty;
    logic [1:0]  written_age;
    logic [1:0]  newest_age;
    logic        empty_end;
    logic        written_clk;
    logic        last_write_valid;
    logic [1:0]  last_write_slot;
    logic [7:0]  last_write_position;

    // sender
    logic        head_valid;
    logic [SETS-1:0] head_select;       // one-hot copy of head
    logic [35:0] head_tracked;
    logic        loaded_clk;
    logic [7:0]  loaded_number;
    logic [6:0]  loaded_total;
    logic        head_ended;
    logic        head_superseded;
    logic        loaded;
    logic        marker_loaded;
    logic        remaining_clk;
    logic        band_clk;
    logic [35:0] remaining;
    logic [5:0]  next_channel;
    logic [1:0]  send_band;
    logic [6:0]  presented;
    logic        word_ready;
    logic        sender_idle;
    logic        read_granted;
    logic [2:0]  read_stage;
    logic        read_arrives;
    logic        tag_clk;
    logic [7:0]  read_tag;
    logic        load_word;
    logic        load_marker;
    logic [6:0]  dropped;
    logic [7:0]  marker_dropped;
    logic [7:0]  carried;
    logic        marker_taken;
    logic        skip_marker;
    logic [1:0]  next_slot;
    logic        next_due;
    logic        cmd_clk;
    logic        cmd_marker;
    logic        cmd_taken;
    logic        number_clk;
    logic [6:0]  drop_new;
    logic [8:0]  drop_pending;
    logic [8:0]  drop_added;

    function automatic logic [7:0] nco_address(input logic [5:0] channel, input logic [1:0] band);
        nco_address = 8'(channel) * 8'd6 + 8'd3 + 8'(band);
    endfunction

    // Popcount as a tree of six-channel groups.
    function automatic logic [6:0] word_total(input logic [35:0] channels);
        logic [2:0] group [6];
        logic [5:0] count;
        for (int index = 0; index < 6; index++) begin
            group[index] = 3'(channels[6 * index]) + 3'(channels[6 * index + 1]) + 3'(channels[6 * index + 2])
                + 3'(channels[6 * index + 3]) + 3'(channels[6 * index + 4]) + 3'(channels[6 * index + 5]);
        end
        count = (6'(group[0]) + 6'(group[1])) + (6'(group[2]) + 6'(group[3])) + (6'(group[4]) + 6'(group[5]));
        word_total = 7'(count) * 7'd3;
    endfunction

    function automatic logic [5:0] first_channel(input logic [35:0] channels);
        first_channel = '0;
        for (int channel = CHANNELS - 1; channel >= 0; channel--) begin
            if (channels[channel]) begin
                first_channel = 6'(channel);
            end
        end
    endfunction

    // INPUT REGISTERS
    trk_clock_gate u_value_gate (
        .clk        (clk),
        .enable     (nco_valid),
        .test_enable(scan_en),
        .gated_clk  (value_clk)
    );

    always_ff @(posedge value_clk) begin
        in_channel <= nco_channel;
        in_index   <= nco_index;
        in_value   <= nco_value;
    end

    trk_clock_gate u_begin_gate (
        .clk        (clk),
        .enable     (set_begin),
        .test_enable(scan_en),
        .gated_clk  (begin_clk)
    );

    always_ff @(posedge begin_clk) begin
        begin_number  <= set_number;
        begin_tracked <= epoch_tracked;
    end

    // The word total of the set is counted one cycle before the push.
    trk_clock_gate u_total_gate (
        .clk        (clk),
        .enable     (begin_pending),
        .test_enable(scan_en),
        .gated_clk  (total_clk)
    );

    always_ff @(posedge total_clk) begin
        begin_total <= word_total(begin_tracked);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid      <= 1'b0;
            begin_pending <= 1'b0;
            begin_ready   <= 1'b0;
            end_pending   <= 1'b0;
            end_ready     <= 1'b0;
        end else begin
            in_valid      <= nco_valid;
            begin_pending <= set_begin;
            begin_ready   <= begin_pending;
            end_pending   <= set_end;
            end_ready     <= end_pending;
        end
    end

    // ROUNDING, ALIGN STEP
    // The significand is placed so that a right shift of 157 - exponent leaves
    // the integer part on top and the rounding bits below it.
    assign exponent = in_value[30:23];
    assign align_shift = 5'(8'd157 - exponent);
    assign aligned = {1'b1, in_value[22:0], 39'b0} >> align_shift;

    trk_clock_gate u_align_gate (
        .clk        (clk),
        .enable     (in_valid),
        .test_enable(scan_en),
        .gated_clk  (align_clk)
    );

    always_ff @(posedge align_clk) begin
        align_channel   <= in_channel;
        align_index     <= in_index;
        align_sign      <= in_value[31];
        align_magnitude <= aligned[62:32];
        align_round     <= aligned[31];
        align_sticky    <= aligned[30:0] != '0;
        align_nan       <= (exponent == 8'hFF) && (in_value[22:0] != '0);
        align_large     <= exponent >= 8'd158;
        align_small     <= exponent < 8'd126;
    end

    // ROUNDING, LOW HALF STEP
    // Nearest with ties to even. A negative value is ~m + (1 - up), which is
    // -(m + up) with a single incrementer. Its low half is added here and its
    // high half takes the carry in the next step.
    assign round_up = align_round && (align_sticky || align_magnitude[0]);
    assign signed_magnitude = align_sign ? ~32'(align_magnitude) : 32'(align_magnitude);
    assign rounded_low = 17'(signed_magnitude[15:0]) + 17'(align_sign ^ round_up);

    // Magnitudes of 2^31 and above saturate, and a NaN of either sign gives
    // 2^31 - 1.
    always_comb begin
        if (align_nan) begin
            special = SPECIAL_MAX;
        end else if (align_large) begin
            special = align_sign ? SPECIAL_MIN : SPECIAL_MAX;
        end else if (align_small) begin
            special = SPECIAL_ZERO;
        end else begin
            special = SPECIAL_NONE;
        end
    end

    trk_clock_gate u_low_gate (
        .clk        (clk),
        .enable     (align_valid),
        .test_enable(scan_en),
        .gated_clk  (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_channel <= align_channel;
        low_index   <= align_index;
        low_special <= special;
        low_carry   <= rounded_low[16];
        low_value   <= rounded_low[15:0];
        low_high    <= signed_magnitude[31:16];
    end

    // ROUNDING, RESULT STEP
    assign high_next = low_high + 16'd1;
    assign rounded = {low_carry ? high_next : low_high, low_value};

    always_comb begin
        case (low_special)
            SPECIAL_MAX:  round_result = 32'h7FFF_FFFF;
            SPECIAL_MIN:  round_result = 32'h8000_0000;
            SPECIAL_ZERO: round_result = '0;
            default:      round_result = rounded;
        endcase
    end

    trk_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (low_valid),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_channel <= low_channel;
        result_index   <= low_index;
        result_value   <= round_result;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid  <= 1'b0;
            low_valid    <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            align_valid  <= in_valid;
            low_valid    <= align_valid;
            result_valid <= low_valid;
        end
    end

    // BAND PAIRS
    // The carrier value of a band waits here for the code value behind it.
    trk_clock_gate u_carrier_gate (
        .clk        (clk),
        .enable     (result_valid && !result_index[0]),
        .test_enable(scan_en),
        .gated_clk  (carrier_clk)
    );

    always_ff @(posedge carrier_clk) begin
        carrier_value <= result_value;
    end

    assign push = result_valid && result_index[0];

    // UPDATE QUEUE
    genvar entry;
    generate
        for (entry = 0; entry < QUEUE; entry++) begin : g_entry
            logic [1:0]  slot;
            logic        slot_ok;
            logic [5:0]  channel;
            logic [1:0]  band;
            logic [31:0] carrier;
            logic [31:0] code;

            trk_clock_gate u_entry_gate (
                .clk        (clk),
                .enable     (push && (queue_write == 1'(entry))),
                .test_enable(scan_en),
                .gated_clk  (entry_clk[entry])
            );

            always_ff @(posedge entry_clk[entry]) begin
                slot    <= newest_slot;
                slot_ok <= newest_ok;
                channel <= result_channel;
                band    <= result_index[2:1];
                carrier <= carrier_value;
                code    <= result_value;
            end
        end
    endgenerate

    assign pop = (update_state == UPDATE_IDLE) && (queue_count != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write     <= '0;
            queue_read      <= '0;
            queue_count     <= '0;
            carrier_pending <= 1'b0;
        end else begin
            if (push) begin
                queue_write <= !queue_write;
            end
            if (pop) begin
                queue_read <= !queue_read;
            end
            queue_count <= queue_count + 2'(push) - 2'(pop);
            if (result_valid) begin
                carrier_pending <= !result_index[0];
            end
        end
    end

    // WORD UPDATE
    trk_clock_gate u_work_gate (
        .clk        (clk),
        .enable     (pop),
        .test_enable(scan_en),
        .gated_clk  (work_clk)
    );

    // The queue holds the second and third band of a channel while the first
    // is updated, which the sequencer's pace between satellites allows.
    always_ff @(posedge work_clk) begin
        if (!queue_read) begin
            work_slot    <= g_entry[0].slot;
            work_slot_ok <= g_entry[0].slot_ok;
            work_channel <= g_entry[0].channel;
            work_band    <= g_entry[0].band;
            work_carrier <= g_entry[0].carrier;
            work_code    <= g_entry[0].code;
            update_addr  <= nco_address(g_entry[0].channel, g_entry[0].band);
        end else begin
            work_slot    <= g_entry[1].slot;
            work_slot_ok <= g_entry[1].slot_ok;
            work_channel <= g_entry[1].channel;
            work_band    <= g_entry[1].band;
            work_carrier <= g_entry[1].carrier;
            work_code    <= g_entry[1].code;
            update_addr  <= nco_address(g_entry[1].channel, g_entry[1].band);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_state <= UPDATE_IDLE;
            update_req   <= 1'b0;
            update_we    <= 1'b0;
        end else begin
            case (update_state)
                UPDATE_IDLE: begin
                    if (pop) begin
                        update_req   <= 1'b1;
                        update_we    <= 1'b0;
                        update_state <= UPDATE_READ;
                    end
                end
                UPDATE_READ: begin
                    if (update_gnt) begin
                        update_req   <= 1'b0;
                        update_state <= UPDATE_WAIT_1;
                    end
                end
                UPDATE_WAIT_1: begin
                    update_state <= UPDATE_WAIT_2;
                end
                UPDATE_WAIT_2: begin
                    update_state <= UPDATE_CAPTURE;
                end
                UPDATE_CAPTURE: begin
                    update_state <= UPDATE_ADD_LOW;
                end
                UPDATE_ADD_LOW: begin
                    update_state <= UPDATE_ADD_HIGH;
                end
                UPDATE_ADD_HIGH: begin
                    update_req   <= 1'b1;
                    update_we    <= 1'b1;
                    update_state <= UPDATE_WRITE;
                end
                UPDATE_WRITE: begin
                    if (update_gnt) begin
                        update_req   <= 1'b0;
                        update_we    <= 1'b0;
                        update_state <= UPDATE_IDLE;
                    end
                end
                default: begin
                    update_state <= UPDATE_IDLE;
                end
            endcase
        end
    end

    // The old word is captured and then summed in place, and that register
    // drives the write data. Each half adds its low 16 bits first and its high
    // 16 bits with the carry one cycle later, to keep a 32-bit carry chain out
    // of one cycle. Both halves wrap modulo 2^32.
    trk_clock_gate u_low_word_gate (
        .clk        (clk),
        .enable     ((update_state == UPDATE_CAPTURE) || (update_state == UPDATE_ADD_LOW)),
        .test_enable(scan_en),
        .gated_clk  (low_word_clk)
    );

    always_ff @(posedge low_word_clk) begin
        if (update_state == UPDATE_CAPTURE) begin
            {carrier_carry, carrier_low} <= {1'b0, state_rd_data[15:0]};
            {code_carry, code_low}       <= {1'b0, state_rd_data[47:32]};
        end else begin
            {carrier_carry, carrier_low} <= 17'(carrier_low) + 17'(work_carrier[15:0]);
            {code_carry, code_low}       <= 17'(code_low) + 17'(work_code[15:0]);
        end
    end

    trk_clock_gate u_high_word_gate (
        .clk        (clk),
        .enable     ((update_state == UPDATE_CAPTURE) || (update_state == UPDATE_ADD_HIGH)),
        .test_enable(scan_en),
        .gated_clk  (high_word_clk)
    );

    always_ff @(posedge high_word_clk) begin
        if (update_state == UPDATE_CAPTURE) begin
            carrier_high <= state_rd_data[31:16];
            code_high    <= state_rd_data[63:48];
        end else begin
            carrier_high <= carrier_high + work_carrier[31:16] + 16'(carrier_carry);
            code_high    <= code_high + work_code[31:16] + 16'(code_carry);
        end
    end

    assign update_wdata = {code_high, code_low, carrier_high, carrier_low};

    assign update_wmask = '1;
    assign word_written = (update_state == UPDATE_WRITE) && update_gnt;

    // SETS
    // A set holds a slot from set_begin until its marker is loaded, which
    // then carries the set's number. The first word written for a set, or
    // the end of a set without a tracked channel, supersedes every older set,
    // whose unsent words the RAM no longer holds.
    assign set_push = begin_ready && (set_count != 3'(SETS));
    assign set_refused = begin_ready && (set_count == 3'(SETS));
    assign marker_taken = cmd_taken && cmd_marker;
    assign set_pop = load_marker || skip_marker;
    assign written_age = work_slot - head;

    always_comb begin
        for (int slot = 0; slot < SETS; slot++) begin
            if (!word_written || (work_slot_ok && set_written[work_slot])) begin
                supersede[slot] = 1'b0;
            end else if (!work_slot_ok) begin
                supersede[slot] = 1'b1;
            end else begin
                supersede[slot] = (2'(slot) - head) < written_age;
            end
            supersede[slot] = supersede[slot] || (empty_end && ((2'(slot) - head) < newest_age));
        end
    end

    generate
        for (genvar slot = 0; slot < SETS; slot++) begin : g_set
            logic [7:0]  number;
            logic [35:0] tracked;
            logic [6:0]  total;

            trk_clock_gate u_set_gate (
                .clk        (clk),
                .enable     (set_push && (tail == 2'(slot))),
                .test_enable(scan_en),
                .gated_clk  (set_clk[slot])
            );

            always_ff @(posedge set_clk[slot]) begin
                number  <= begin_number;
                tracked <= begin_tracked;
                total   <= begin_total;
            end
        end
    endgenerate

    assign set_empty = {g_set[3].total == '0, g_set[2].total == '0, g_set[1].total == '0, g_set[0].total == '0};
    assign empty_end = end_ready && newest_ok && set_empty[newest_slot];
    assign newest_age = newest_slot - head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head           <= '0;
            head_select    <= 4'd1;
            tail           <= '0;
            set_count      <= '0;
            newest_slot    <= '0;
            newest_ok      <= 1'b0;
            set_ended      <= '0;
            set_written    <= '0;
            set_superseded <= '0;
        end else begin
            if (set_push) begin
                tail        <= tail + 2'd1;
                newest_slot <= tail;
                newest_ok   <= 1'b1;
            end else if (set_refused) begin
                newest_ok <= 1'b0;
            end
            if (set_pop) begin
                head        <= head + 2'd1;
                head_select <= {head_select[2:0], head_select[3]};
            end
            set_count      <= set_count + 3'(set_push) - 3'(set_pop);
            set_ended      <= ended_next;
            set_written    <= written_next;
            set_superseded <= superseded_next;
        end
    end

    // A pushed slot starts clear; no write or end can name it in that cycle.
    always_comb begin
        for (int slot = 0; slot < SETS; slot++) begin
            if (set_push && (tail == 2'(slot))) begin
                ended_next[slot]      = 1'b0;
                written_next[slot]    = 1'b0;
                superseded_next[slot] = 1'b0;
            end else begin
                ended_next[slot] = set_ended[slot] || (end_ready && newest_ok && (newest_slot == 2'(slot)));
                written_next[slot] = set_written[slot] || (word_written && work_slot_ok && (work_slot == 2'(slot)));
                superseded_next[slot] = set_superseded[slot] || supersede[slot];
            end
        end
    end

    // A slot taken by a new set forgets the writes of the set that held it
    // before, so those words never look written for the new one.
    trk_clock_gate u_written_gate (
        .clk        (clk),
        .enable     (word_written),
        .test_enable(scan_en),
        .gated_clk  (written_clk)
    );

    always_ff @(posedge written_clk) begin
        last_write_slot     <= work_slot;
        last_write_position <= {work_channel, work_band};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_write_valid <= 1'b0;
        end else if (word_written) begin
            last_write_valid <= work_slot_ok;
        end else if (set_push && (tail == last_write_slot)) begin
            last_write_valid <= 1'b0;
        end
    end

    // SENDER HEAD
    assign head_valid = set_count != '0;

    // The tracked mask is selected by a one-hot copy of head, to keep its 36
    // bits off the head register that drives the marker decision.
    assign head_tracked = (g_set[0].tracked & {36{head_select[0]}}) | (g_set[1].tracked & {36{head_select[1]}})
        | (g_set[2].tracked & {36{head_select[2]}}) | (g_set[3].tracked & {36{head_select[3]}});

    // The head slot is never written while it is loaded, so its number and
    // total are copied at the load and the marker uses the copies.
    trk_clock_gate u_loaded_gate (
        .clk        (clk),
        .enable     (!loaded && head_valid),
        .test_enable(scan_en),
        .gated_clk  (loaded_clk)
    );

    always_ff @(posedge loaded_clk) begin
        case (head)
            2'd0: begin
                loaded_number <= g_set[0].number;
                loaded_total  <= g_set[0].total;
            end
            2'd1: begin
                loaded_number <= g_set[1].number;
                loaded_total  <= g_set[1].total;
            end
            2'd2: begin
                loaded_number <= g_set[2].number;
                loaded_total  <= g_set[2].total;
            end
            default: begin
                loaded_number <= g_set[3].number;
                loaded_total  <= g_set[3].total;
            end
        endcase
    end

    assign head_ended = set_ended[head];

    // PENDING CHANNELS
    // Channels with words of a queued set still to be read. The packet parser
    // refuses a handover of such a channel, whose words the RAM must keep
    // until they are sent.
    logic [SETS-1:0][35:0] set_pending;
    logic [SETS-1:0]       set_queued;

    for (genvar slot = 0; slot < SETS; slot++) begin : g_pending
        assign set_queued[slot] = (3'(2'(slot) - head) < set_count) && !set_superseded[slot];
        assign set_pending[slot] = (loaded && head_select[slot]) ? remaining : g_set[slot].tracked;
    end

    always_comb begin
        send_pending = '0;
        for (int slot = 0; slot < SETS; slot++) begin
            send_pending = send_pending | (set_pending[slot] & {36{set_queued[slot]}});
        end
    end

    // MARKER REPLACEMENT
    // A marker that still waits is replaced when the next set's marker is
    // due too. The waiting set leaves without a marker and its dropped words
    // are carried into the next one, so at most one marker ever waits.
    assign next_slot = head + 2'd1;
    assign next_due = set_superseded[next_slot] || (set_ended[next_slot] && set_empty[next_slot]);
    assign skip_marker = loaded && !marker_loaded && (set_count > 3'd1) && next_due
        && !sender_req && (read_stage == '0)
        && (head_superseded || ((remaining == '0) && head_ended));
    assign head_superseded = set_superseded[head];
    assign next_channel = first_channel(remaining);

    // SENDER READS
    // One read is in flight at a time and only while the command register is
    // empty, so the returning word always has a place to go.
    assign sender_idle = !cmd_valid && !sender_req && (read_stage == '0);
    assign word_ready = loaded && !head_superseded && (remaining != '0) && last_write_valid
        && (last_write_slot == head) && ({next_channel, send_band} <= last_write_position);
    assign read_granted = sender_req && sender_gnt;
    assign read_arrives = read_stage[2];

    trk_clock_gate u_remaining_gate (
        .clk        (clk),
        .enable     ((!loaded && head_valid) || (read_granted && (send_band == 2'd2))),
        .test_enable(scan_en),
        .gated_clk  (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
        if (!loaded) begin
            remaining <= head_tracked;
        end else begin
            remaining <= remaining & ~(36'b1 << next_channel);
        end
    end

    trk_clock_gate u_band_gate (
        .clk        (clk),
        .enable     ((!loaded && head_valid) || read_granted),
        .test_enable(scan_en),
        .gated_clk  (band_clk)
    );

    always_ff @(posedge band_clk) begin
        if (!loaded || (send_band == 2'd2)) begin
            send_band <= '0;
        end else begin
            send_band <= send_band + 2'd1;
        end
    end

    trk_clock_gate u_tag_gate (
        .clk        (clk),
        .enable     (sender_idle && word_ready),
        .test_enable(scan_en),
        .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        sender_addr <= nco_address(next_channel, send_band);
        read_tag    <= {send_band, next_channel};
    end

    // A superseded set withdraws its request. A read granted meanwhile still
    // returns, and its word is discarded.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sender_req <= 1'b0;
            read_stage <= '0;
        end else begin
            if (sender_idle && word_ready) begin
                sender_req <= 1'b1;
            end else if (read_granted || head_superseded) begin
                sender_req <= 1'b0;
            end
            read_stage <= {read_stage[1:0], read_granted};
        end
    end

    // COMMAND REGISTER
    assign load_word = read_arrives && !head_superseded;
    assign load_marker = loaded && !marker_loaded && sender_idle && !skip_marker
        && (head_superseded || ((remaining == '0) && head_ended));
    assign dropped = loaded_total - presented;
    assign marker_dropped = (9'(dropped) + 9'(carried) > 9'd255) ? 8'd255 : 8'(dropped) + carried;
    assign cmd_taken = cmd_valid && cmd_ready;

    // A marker loads only with no read in flight, so read_arrives alone
    // tells a word from a marker and load_marker stays off the 73 data bits.
    trk_clock_gate u_cmd_gate (
        .clk        (clk),
        .enable     (load_word || load_marker),
        .test_enable(scan_en),
        .gated_clk  (cmd_clk)
    );

    always_ff @(posedge cmd_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_tag    <= '0;
            cmd_data   <= '0;
            cmd_marker <= 1'b0;
        end else if (read_arrives) begin
            cmd_tag    <= read_tag;
            cmd_data   <= state_rd_data;
            cmd_marker <= 1'b0;
        end else begin
            cmd_tag    <= MARKER_TAG;
            cmd_data   <= {48'b0, marker_dropped, loaded_number};
            cmd_marker <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid        <= 1'b0;
            loaded           <= 1'b0;
            marker_loaded    <= 1'b0;
            presented        <= '0;
            set_marker_taken <= 1'b0;
        end else begin
            if (load_word || load_marker) begin
                cmd_valid <= 1'b1;
            end else if (cmd_taken) begin
                cmd_valid <= 1'b0;
            end
            if (set_pop) begin
                loaded        <= 1'b0;
                marker_loaded <= 1'b0;
            end else if (!loaded && head_valid) begin
                loaded    <= 1'b1;
                presented <= '0;
            end else begin
                if (load_marker) begin
                    marker_loaded <= 1'b1;
                end
                if (load_word) begin
                    presented <= presented + 7'd1;
                end
            end
            set_marker_taken <= marker_taken;
        end
    end

    trk_clock_gate u_number_gate (
        .clk        (clk),
        .enable     (marker_taken),
        .test_enable(scan_en),
        .gated_clk  (number_clk)
    );

    always_ff @(posedge number_clk or negedge rst_n) begin
        if (!rst_n) begin
            set_marker_number <= '0;
        end else begin
            set_marker_number <= cmd_data[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carried <= '0;
        end else if (skip_marker) begin
            carried <= marker_dropped;
        end else if (load_marker) begin
            carried <= '0;
        end
    end

    // DROP COUNT
    // Dropped words leave as one pulse each, after the fact. The count of a
    // marker is taken from the command register in the cycle after its load.
    assign drop_added = 9'(drop_new) + (set_refused ? 9'(begin_total) : '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_new          <= '0;
            drop_pending      <= '0;
            count_cmd_dropped <= 1'b0;
        end else begin
            drop_new          <= (load_marker || skip_marker) ? dropped : '0;
            drop_pending      <= drop_pending + drop_added - 9'(drop_pending != '0);
            count_cmd_dropped <= drop_pending != '0;
        end
    end

    assign nco_busy = in_valid || align_valid || low_valid || result_valid || carrier_pending
        || (queue_count != '0) || (update_state != UPDATE_IDLE);

    // PROTOCOL
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!push || (queue_count != 2'(QUEUE)))
                else $error("trk_nco: update queue overflow");
            assert (!push || carrier_pending)
                else $error("trk_nco: code value without its carrier value");
        end
    end

endmodule
