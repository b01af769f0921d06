// Inbound packet parser with the handover writes into the state and covariance RAMs.
module trk_packet_parser (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          clear,

    input  logic          head_valid,
    input  logic [32:0]   head_word,
    output logic          head_pop,

    input  logic          hold,
    input  logic [35:0]   tracked,
    input  logic [35:0]   busy,
    input  logic          status_done,

    output logic          state_write_req,
    output logic [7:0]    state_write_addr,
    output logic [31:0]   state_write_data,
    output logic [1:0]    state_write_halves,
    input  logic          state_write_gnt,

    output logic          ho_cov_req,
    output logic [1:0]    ho_cov_bank,
    output logic [7:0]    ho_cov_addr,
    output logic [31:0]   ho_cov_data,
    input  logic          ho_cov_gnt,

    output logic          handover_open,
    output logic          handover_done,
    output logic          release_request,
    output logic [5:0]    effect_channel,
    output logic          config_write,
    output logic [5:0]    config_address,
    output logic [31:0]   config_data,
    output logic          status_request,

    output logic          count_malformed,
    output logic          count_truncated,
    output logic          count_handover_refused
);

    typedef enum logic [2:0] {
        ACTION_HEADER,
        ACTION_STATE,
        ACTION_COV,
        ACTION_CONFIG,
        ACTION_RELEASE,
        ACTION_STATUS
    } action_kind_t;

    // HEADER FIELDS
    logic        word_first;
    logic [31:0] word;
    logic [3:0]  header_type;
    logic [7:0]  header_length;
    logic [7:0]  header_index;
    logic        reserved_clear;
    logic        header_good;

    assign word_first     = head_word[32];
    assign word           = head_word[31:0];
    assign header_type    = word[31:28];
    assign header_length  = word[23:16];
    assign header_index   = word[7:0];
    assign reserved_clear = word[27:24] == 4'd0 && word[15:8] == 8'd0;

    always_comb begin
        case (header_type)
            4'd1:    header_good = header_length == 8'd1 && header_index < 8'd33;
            4'd2:    header_good = header_length == 8'd33 && header_index < 8'd36;
            4'd3:    header_good = header_length == 8'd0 && header_index < 8'd36;
            4'd4:    header_good = header_length == 8'd0 && header_index == 8'd0;
            default: header_good = 1'b0;
        endcase
        if (!reserved_clear) begin
            header_good = 1'b0;
        end
    end

    // PACKET REGISTERS
    logic        is_config;
    logic        is_handover;
    logic [5:0]  packet_index;    // channel or configuration address
    logic [7:0]  state_base;      // channel * 6
    logic [7:0]  cov_base;        // channel * 7
    logic [5:0]  remaining;
    logic [5:0]  payload_count;
    logic [3:0]  state_index;     // state and NCO halves, 0 to 11
    logic [1:0]  cov_bank;
    logic [2:0]  cov_row;
    logic        dropping;
    logic        stray_run;
    logic        accepted;

    // ACTION REGISTER
    logic         action_valid;
    action_kind_t action_kind;
    logic [5:0]   action_channel;
    logic [7:0]   action_addr;
    logic [31:0]  action_data;
    logic [1:0]   action_halves;
    logic [1:0]   action_bank;
    logic         action_last;
    logic         action_done;
    logic         header_refused;

    // DECODE
    logic         decode;
    logic         decode_header;
    logic         decode_payload;
    logic         in_packet;
    logic         cov_region;
    logic         load_action;
    action_kind_t next_kind;
    logic [7:0]   next_addr;
    logic [1:0]   next_halves;
    logic         packet_clk;
    logic         progress_clk;
    logic         action_clk;

    assign in_packet  = remaining != 6'd0;
    assign cov_region = payload_count >= 6'd6 && payload_count < 6'd27;

    // A word is decoded only once the action before it has completed. The
    // handover header then decides acceptance before its payload is decoded,
    // and the grants of the RAM ports stay off the decode path.
    assign decode = head_valid && !clear && !action_valid;
    assign head_pop       = decode;
    assign decode_header  = decode && word_first;
    assign decode_payload = decode && !word_first;

    always_comb begin
        load_action = 1'b0;
        next_kind   = ACTION_STATUS;
        next_addr   = 8'd216 + {2'd0, header_index[5:0]};
        next_halves = 2'b11;
        if (decode_header && header_good) begin
            case (header_type)
                4'd2: begin
                    load_action = 1'b1;
                    next_kind   = ACTION_HEADER;
                end
                4'd3: begin
                    load_action = 1'b1;
                    next_kind   = ACTION_RELEASE;
                end
                4'd4: begin
                    load_action = 1'b1;
                    next_kind   = ACTION_STATUS;
                end
                default: begin
                    load_action = 1'b0;
                end
            endcase
        end else if (decode_payload && in_packet && is_config) begin
            load_action = 1'b1;
            next_kind   = ACTION_CONFIG;
            next_addr   = {2'd0, packet_index};
        end else if (decode_payload && in_packet && is_handover && accepted) begin
            load_action = 1'b1;
            if (cov_region) begin
                next_kind = ACTION_COV;
                next_addr = cov_base + {5'd0, cov_row};
            end else begin
                next_kind   = ACTION_STATE;
                next_addr   = state_base + {5'd0, state_index[3:1]};
                next_halves = state_index[0] ? 2'b10 : 2'b01;
            end
        end
    end

    // FRAMING
    trk_clock_gate u_packet_gate (
        .clk        (clk),
        .enable     (decode_header && header_good),
        .test_enable(scan_en),
        .gated_clk  (packet_clk)
    );

    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            is_config    <= 1'b0;
            is_handover  <= 1'b0;
            packet_index <= '0;
            state_base   <= '0;
            cov_base     <= '0;
        end else begin
            is_config    <= header_type == 4'd1;
            is_handover  <= header_type == 4'd2;
            packet_index <= header_index[5:0];
            state_base   <= {1'b0, header_index[5:0], 1'b0} + {header_index[5:0], 2'b00};
            cov_base     <= {header_index[4:0], 3'b000} - {2'b00, header_index[5:0]};
        end
    end

    trk_clock_gate u_progress_gate (
        .clk        (clk),
        .enable     (decode || clear),
        .test_enable(scan_en),
        .gated_clk  (progress_clk)
    );

    always_ff @(posedge progress_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining     <= '0;
            payload_count <= '0;
            state_index   <= '0;
            cov_bank      <= '0;
            cov_row       <= '0;
        end else if (clear) begin
            remaining <= '0;
        end else if (word_first) begin
            remaining     <= header_good ? header_length[5:0] : 6'd0;
            payload_count <= '0;
            state_index   <= '0;
            cov_bank      <= '0;
            cov_row       <= '0;
        end else if (in_packet) begin
            remaining     <= remaining - 6'd1;
            payload_count <= payload_count + 6'd1;
            if (!cov_region) begin
                state_index <= state_index + 4'd1;
            end else if (cov_bank == 2'd2) begin
                cov_bank <= 2'd0;
                cov_row  <= cov_row + 3'd1;
            end else begin
                cov_bank <= cov_bank + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropping  <= 1'b0;
            stray_run <= 1'b0;
        end else if (clear) begin
            dropping  <= 1'b0;
            stray_run <= 1'b0;
        end else if (decode_header) begin
            dropping  <= !header_good;
            stray_run <= 1'b0;
        end else if (decode_payload && !in_packet && !dropping) begin
            stray_run <= 1'b1;
        end
    end

    assign count_malformed = (decode_header && !header_good)
                          || (decode_payload && !in_packet && !dropping && !stray_run);
    assign count_truncated = (decode_header || clear) && in_packet;

    // ACTION
    // A handover is refused while its channel is tracked, and also while the
    // channel's report or command words of the last epoch are still to be
    // read from the RAMs that the handover writes.
    assign header_refused = tracked[action_channel] || busy[action_channel];

    // A status read completes whenever its reply is done, also under hold,
    // because the builder answers it only once and a lost completion would
    // start a second reply.
    always_comb begin
        action_done = 1'b0;
        if (action_valid && action_kind == ACTION_STATUS) begin
            action_done = status_done;
        end else if (action_valid && !hold) begin
            case (action_kind)
                ACTION_HEADER: action_done = header_refused || state_write_gnt;
                ACTION_STATE:  action_done = state_write_gnt;
                ACTION_COV:    action_done = ho_cov_gnt;
                default:       action_done = 1'b1;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            action_valid <= 1'b0;
        end else if (action_done) begin
            action_valid <= 1'b0;
        end else if (load_action) begin
            action_valid <= 1'b1;
        end
    end

    trk_clock_gate u_action_gate (
        .clk        (clk),
        .enable     (load_action),
        .test_enable(scan_en),
        .gated_clk  (action_clk)
    );

    always_ff @(posedge action_clk or negedge rst_n) begin
        if (!rst_n) begin
            action_kind    <= ACTION_STATUS;
            action_channel <= '0;
            action_addr    <= '0;
            action_data    <= '0;
            action_halves  <= '0;
            action_bank    <= '0;
            action_last    <= 1'b0;
        end else begin
            action_kind    <= next_kind;
            action_channel <= decode_header ? header_index[5:0] : packet_index;
            action_addr    <= next_addr;
            action_data    <= decode_header ? 32'd0 : word;
            action_halves  <= next_halves;
            action_bank    <= cov_bank;
            action_last    <= remaining == 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted <= 1'b0;
        end else if (action_done && action_kind == ACTION_HEADER) begin
            accepted <= !header_refused;
        end
    end

    // REQUESTS AND EFFECTS
    assign state_write_req    = action_valid && !hold
                             && (action_kind == ACTION_STATE
                                 || (action_kind == ACTION_HEADER && !header_refused));
    assign state_write_addr   = action_addr;
    assign state_write_data   = action_data;
    assign state_write_halves = action_halves;

    assign ho_cov_req  = action_valid && !hold && action_kind == ACTION_COV;
    assign ho_cov_bank = action_bank;
    assign ho_cov_addr = action_addr;
    assign ho_cov_data = action_data;

    assign count_handover_refused = action_done && action_kind == ACTION_HEADER && header_refused;
    assign status_request         = action_valid && action_kind == ACTION_STATUS;

    // Effects act one cycle after the completion, which keeps the RAM grants
    // off the pending-state logic. The action register still holds the
    // channel and data then, because the next word is decoded only in that
    // cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handover_open   <= 1'b0;
            handover_done   <= 1'b0;
            release_request <= 1'b0;
            config_write    <= 1'b0;
        end else begin
            handover_open   <= action_done && action_kind == ACTION_HEADER && !header_refused;
            handover_done   <= action_done && action_last
                            && (action_kind == ACTION_STATE || action_kind == ACTION_COV);
            release_request <= action_done && action_kind == ACTION_RELEASE;
            config_write    <= action_done && action_kind == ACTION_CONFIG;
        end
    end

    assign effect_channel = action_channel;
    assign config_address = action_addr[5:0];
    assign config_data    = action_data;

endmodule
