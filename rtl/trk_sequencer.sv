// Epoch and satellite sequencer playing the schedule table on the filter datapath.
module trk_sequencer #(
    parameter int LANES = 3,
    parameter int BOUNDARY_CYCLES = 100
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // dump buffer
    input  logic                 bank_ready,
    input  logic [7:0]           bank_epoch,
    output logic                 epoch_start,
    output logic                 epoch_release,

    // ingest
    input  logic                 meas_valid,
    output logic                 meas_take,
    input  logic [2:0][31:0]     meas_code,
    input  logic [2:0][31:0]     meas_phase,
    input  logic [2:0]           meas_present,

    // packet engine
    input  logic [33*32-1:0]     config_values,
    input  logic [35:0]          tracked,
    output logic                 epoch_busy,
    output logic                 boundary,
    output logic [7:0]           epoch_number,
    output logic                 epoch_done,
    output logic                 sat_done,
    output logic [5:0]           sat_channel,
    output logic [2:0]           sat_present,
    input  logic                 ho_cov_req,
    input  logic [1:0]           ho_cov_bank,
    input  logic [7:0]           ho_cov_addr,
    input  logic [31:0]          ho_cov_data,
    output logic                 ho_cov_gnt,

    // NCO unit
    output logic                 nco_valid,
    output logic [5:0]           nco_channel,
    output logic [2:0]           nco_index,
    output logic [31:0]          nco_value,
    output logic                 set_begin,
    output logic                 set_end,
    output logic [7:0]           set_number,
    output logic [35:0]          epoch_tracked,

    // state RAM port, client 0
    output logic                 state_req,
    output logic                 state_we,
    output logic [7:0]           state_addr,
    output logic [63:0]          state_wdata,
    output logic [63:0]          state_wmask,
    input  logic                 state_gnt,
    input  logic [63:0]          state_rd_data,

    // covariance RAMs
    output logic [2:0]           cov_rd_en,
    output logic [2:0][7:0]      cov_rd_addr,
    input  logic [2:0][31:0]     cov_rd_data,
    output logic [2:0]           cov_wr_en,
    output logic [2:0][7:0]      cov_wr_addr,
    output logic [2:0][31:0]     cov_wr_data
);

    localparam int SLOTS = 3 * LANES;
    localparam int COPIES = 4;                 // operand and configuration select copies, 8 bits each
    localparam int PORT_COPIES = 2;            // read-port select copies, 16 bits each
    localparam int OPERAND_SOURCES = LANES + 10;
    localparam int PORT_SOURCES = 16 + LANES + 8;
    localparam int READ_SOURCES = 16 + LANES;
    localparam int LAST_CHANNEL = 35;
    localparam int DRAIN_CYCLES = 3;
    localparam logic [7:0] DP_BASE = 8'd216;
    localparam logic [8:0] IDLE_ROW = '1;      // beyond every table, an empty word

    // The sequencer never waits for the state RAM.
    logic unused_state_gnt;
    assign unused_state_gnt = state_gnt;
    assign state_wmask = '1;

    // EPOCH AND SATELLITE CONTROL
    typedef enum logic [2:0] {
        IDLE,
        WAIT_MEAS,
        PLAY,
        DRAIN,
        BOUNDARY
    } phase_t;

    phase_t     phase;
    logic [6:0] step_count;
    logic [8:0] fetch_row;
    logic       last_row;
    logic       more_channels;
    logic       start;
    logic       take;
    logic       advance;
    logic       drain_end;
    logic       boundary_end;
    logic       boundary_first;

    logic [5:0] fetch_channel;
    logic [7:0] fetch_cov_base;
    logic [7:0] fetch_state_base;
    logic       fetch_context_clk;
    logic       epoch_clk;

    assign more_channels = fetch_channel != LAST_CHANNEL[5:0];
    assign start = phase == IDLE && bank_ready;
    assign take = meas_valid && (phase == WAIT_MEAS || (phase == PLAY && last_row && more_channels));
    assign advance = phase == PLAY && last_row && more_channels;
    assign drain_end = phase == DRAIN && step_count == 7'(DRAIN_CYCLES - 1);
    assign boundary_end = phase == BOUNDARY && step_count == 7'(BOUNDARY_CYCLES - 1);
    assign meas_take = take;
    assign epoch_busy = phase != IDLE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= IDLE;
            step_count <= '0;
            fetch_row  <= IDLE_ROW;
        end else begin
            case (phase)
                IDLE: begin
                    if (bank_ready) begin
                        phase <= WAIT_MEAS;
                    end
                end
                WAIT_MEAS: begin
                    if (meas_valid) begin
                        phase     <= PLAY;
                        fetch_row <= '0;
                    end
                end
                PLAY: begin
                    if (!last_row) begin
                        fetch_row <= fetch_row + 9'd1;
                    end else if (!more_channels) begin
                        phase      <= DRAIN;
                        step_count <= '0;
                        fetch_row  <= IDLE_ROW;
                    end else if (meas_valid) begin
                        fetch_row <= '0;
                    end else begin
                        phase     <= WAIT_MEAS;
                        fetch_row <= IDLE_ROW;
                    end
                end
                DRAIN: begin
                    if (drain_end) begin
                        phase      <= BOUNDARY;
                        step_count <= '0;
                    end else begin
                        step_count <= step_count + 7'd1;
                    end
                end
                default: begin
                    if (boundary_end) begin
                        phase <= IDLE;
                    end else begin
                        step_count <= step_count + 7'd1;
                    end
                end
            endcase
        end
    end

    // Channel and RAM base addresses of the satellite being fetched.
    trk_clock_gate u_fetch_context_gate (
        .clk        (clk),
        .enable     (start || advance),
        .test_enable(scan_en),
        .gated_clk  (fetch_context_clk)
    );

    always_ff @(posedge fetch_context_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_channel    <= '0;
            fetch_cov_base   <= '0;
            fetch_state_base <= '0;
        end else if (start) begin
            fetch_channel    <= '0;
            fetch_cov_base   <= '0;
            fetch_state_base <= '0;
        end else begin
            fetch_channel    <= fetch_channel + 6'd1;
            fetch_cov_base   <= fetch_cov_base + 8'd7;
            fetch_state_base <= fetch_state_base + 8'd6;
        end
    end

    // Epoch number and tracked channels, taken with the bank.
    trk_clock_gate u_epoch_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(scan_en),
        .gated_clk  (epoch_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_number  <= '0;
            epoch_tracked <= '0;
        end else begin
            epoch_number  <= bank_epoch;
            epoch_tracked <= tracked;
        end
    end

    assign set_number = epoch_number;

    // Pending packet work also commits whenever no epoch is in progress. The
    // packet engine commits one cycle after the strobe, so a strobe in the
    // last idle cycle lands as the epoch starts. The tracked input carries
    // the bits that commit leaves, which keeps the copy and the live bits
    // equal for the whole epoch.
    assign boundary = boundary_first || (phase == IDLE && !bank_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_start    <= 1'b0;
            set_begin      <= 1'b0;
            boundary_first <= 1'b0;
            set_end        <= 1'b0;
            epoch_done     <= 1'b0;
            epoch_release  <= 1'b0;
        end else begin
            epoch_start    <= start;
            set_begin      <= start;
            boundary_first <= drain_end;
            set_end        <= drain_end;
            epoch_done     <= phase == BOUNDARY && step_count == 7'(BOUNDARY_CYCLES - 2);
            epoch_release  <= phase == BOUNDARY && step_count == 7'(BOUNDARY_CYCLES - 2);
        end
    end

    // SCHEDULE ROM
    // Outside a satellite the fetch row rests on the idle row, whose word is
    // empty, so the ROM needs no valid input.
    // The word of row n is fetched in cycle n-2 and held in the ROM's code
    // register in cycle n-1, from which the selects are decoded and
    // registered once more for cycle n. Read-port and configuration selects
    // are stored in the word of row n-1 instead. They are registered here as
    // one-hot selects for cycle n-1 and load the port registers at its end.
    logic [LANES-1:0]                      rom_issue;
    logic [LANES-1:0]                      rom_negate_product;
    logic [LANES-1:0]                      rom_negate_addend;
    logic [SLOTS-1:0][OPERAND_SOURCES-1:0] rom_operand_select;
    logic [SLOTS-1:0][PORT_SOURCES-1:0]    rom_port_select_next;
    logic [SLOTS-1:0][15:0]                rom_port_fallback_select_next;
    logic [SLOTS-1:0][1:0]                 rom_port_band_next;
    logic [15:0][LANES+1:0]                rom_write_select;
    logic [LANES-1:0][1:0]                 rom_write_band;
    logic [1:0][32:0]                      rom_config_select_next;
    logic [2:0]                            rom_cov_read;
    logic [2:0][2:0]                       rom_cov_read_offset;
    logic [2:0]                            rom_cov_write;
    logic [2:0][2:0]                       rom_cov_write_offset;
    logic [2:0][LANES-1:0]                 rom_cov_write_select;
    logic [2:0][1:0]                       rom_cov_write_band;
    logic [READ_SOURCES-1:0]               rom_seed_select;
    logic                                  rom_state_read;
    logic                                  rom_state_write;
    logic [1:0]                            rom_state_word;
    logic [1:0][READ_SOURCES-1:0]          rom_store_select;
    logic                                  rom_nco;
    logic [LANES-1:0]                      rom_nco_select;
    logic [2:0]                            rom_nco_index;
    logic                                  rom_done;

    trk_schedule_rom #(
        .LANES(LANES)
    ) u_rom (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .fetch_row                (fetch_row),
        .last_row                 (last_row),
        .issue                    (rom_issue),
        .negate_product           (rom_negate_product),
        .negate_addend            (rom_negate_addend),
        .operand_select           (rom_operand_select),
        .port_select_next         (rom_port_select_next),
        .port_fallback_select_next(rom_port_fallback_select_next),
        .port_band_next           (rom_port_band_next),
        .write_select             (rom_write_select),
        .write_band               (rom_write_band),
        .config_select_next       (rom_config_select_next),
        .cov_read                 (rom_cov_read),
        .cov_read_offset          (rom_cov_read_offset),
        .cov_write                (rom_cov_write),
        .cov_write_offset         (rom_cov_write_offset),
        .cov_write_select         (rom_cov_write_select),
        .cov_write_band           (rom_cov_write_band),
        .seed_select              (rom_seed_select),
        .state_read               (rom_state_read),
        .state_write              (rom_state_write),
        .state_word               (rom_state_word),
        .store_select             (rom_store_select),
        .nco                      (rom_nco),
        .nco_select               (rom_nco_select),
        .nco_index                (rom_nco_index),
        .done                     (rom_done)
    );

    // Satellite context of the ROM word.
    logic [5:0] word_channel;
    logic [7:0] word_cov_base;
    logic [7:0] word_state_base;
    logic       word_tracked;
    logic [2:0] word_present;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_channel    <= '0;
            word_cov_base   <= '0;
            word_state_base <= '0;
            word_tracked    <= 1'b0;
            word_present    <= '0;
        end else begin
            word_channel    <= fetch_channel;
            word_cov_base   <= fetch_cov_base;
            word_state_base <= fetch_state_base;
            word_tracked    <= epoch_tracked[fetch_channel];
            word_present    <= meas_present;
        end
    end

    // The covariance write enables get their own copy of the tracked and
    // present bits, placed near the write port logic. Both this copy and
    // the word context are kept, or synthesis merges them into one.
    logic       write_tracked;
    logic [2:0] write_present;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_tracked <= 1'b0;
            write_present <= '0;
        end else begin
            write_tracked <= epoch_tracked[fetch_channel];
            write_present <= meas_present;
        end
    end

    // DECODE
    function automatic logic band_kept(input logic [1:0] band, input logic [2:0] present);
        return band == 2'd0 || present[band - 2'd1];
    endfunction

    logic [SLOTS-1:0][PORT_SOURCES-1:0] port_select_next;
    logic [15:0][LANES+1:0]             write_select_next;
    logic [LANES-1:0]                   nco_select_next;
    logic [2:0]                         cov_read_next;
    logic [2:0][7:0]                    cov_read_addr_next;
    logic [2:0]                         scheduled_write;
    logic [2:0]                         cov_write_next;
    logic [2:0][7:0]                    cov_write_addr_next;
    logic [2:0][LANES:0]                cov_write_select_next;
    logic                               handover_grant;
    logic                               state_req_next;
    logic [7:0]                         state_addr_next;

    // A read that a conditional write forwards falls back to the register
    // when the write is suppressed. The read-port select is registered a
    // cycle ahead of the other selects, so its band is checked against
    // meas_present, the value that word_present holds in the next cycle.
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (band_kept(rom_port_band_next[slot], meas_present)) begin
                port_select_next[slot] = rom_port_select_next[slot];
            end else begin
                port_select_next[slot] = {{(PORT_SOURCES - 16){1'b0}}, rom_port_fallback_select_next[slot]};
            end
        end
    end

    for (genvar n = 0; n < 16; n++) begin : g_write_select
        for (genvar l = 0; l < LANES; l++) begin : g_lane
            assign write_select_next[n][l] = rom_write_select[n][l]
                                             && band_kept(rom_write_band[l], word_present);
        end
        assign write_select_next[n][LANES+1:LANES] = rom_write_select[n][LANES+1:LANES];
    end

    assign nco_select_next = rom_nco_select & {LANES{word_tracked}};

    // Covariance addresses; every RAM access of an untracked channel is
    // suppressed, and the writes of an absent band as well.
    always_comb begin
        for (int b = 0; b < 3; b++) begin
            cov_read_next[b]      = rom_cov_read[b] && word_tracked;
            cov_read_addr_next[b] = word_cov_base + {5'd0, rom_cov_read_offset[b]};
            scheduled_write[b]    = rom_cov_write[b] && write_tracked
                                    && band_kept(rom_cov_write_band[b], write_present);
        end
    end

    // HANDOVER WRITES
    // A granted handover word waits in a holding register until the schedule
    // leaves its bank's write port free, so the grant depends on no schedule
    // decode. The schedule never blocks a bank for more than a few cycles.
    logic       holding_valid;
    logic       holding_drain;
    logic [1:0] holding_bank;
    logic [7:0] holding_addr;
    logic       holding_clk;

    assign handover_grant = ho_cov_req && !holding_valid;
    assign ho_cov_gnt = handover_grant;
    assign holding_drain = holding_valid && (holding_bank == 2'd3 || !scheduled_write[holding_bank]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_valid <= 1'b0;
        end else if (handover_grant) begin
            holding_valid <= 1'b1;
        end else if (holding_drain) begin
            holding_valid <= 1'b0;
        end
    end

    trk_clock_gate u_holding_gate (
        .clk        (clk),
        .enable     (handover_grant),
        .test_enable(scan_en),
        .gated_clk  (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding_bank <= ho_cov_bank;
        holding_addr <= ho_cov_addr;
    end

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            logic handover_here;
            handover_here = holding_drain && holding_bank == 2'(b);
            cov_write_next[b] = scheduled_write[b] || handover_here;
            if (scheduled_write[b]) begin
                cov_write_addr_next[b] = word_cov_base + {5'd0, rom_cov_write_offset[b]};
            end else begin
                cov_write_addr_next[b] = holding_addr;
            end
            cov_write_select_next[b] = {handover_here, rom_cov_write_select[b] & {LANES{scheduled_write[b]}}};
        end
    end

    assign state_req_next = (rom_state_read || rom_state_write) && word_tracked;

    always_comb begin
        if (rom_state_word == 2'd3) begin
            state_addr_next = DP_BASE + {2'd0, word_channel};
        end else begin
            state_addr_next = word_state_base + {6'd0, rom_state_word};
        end
    end

    // SELECT COPIES
    // A select that drives a 32-bit multiplexer is copied, each copy feeding
    // a group of 8 or 16 data bits. The copies have equal inputs, so they are
    // kept to stop synthesis from merging them.
    logic [SLOTS-1:0][COPIES-1:0][OPERAND_SOURCES-1:0]  operand_select;
    logic [SLOTS-1:0][PORT_COPIES-1:0][PORT_SOURCES-1:0] port_select;
    logic [1:0][COPIES-1:0][32:0]                       config_select;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_copy
        for (genvar copy = 0; copy < COPIES; copy++) begin : g_operand_copy
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    operand_select[slot][copy] <= '0;
                end else begin
                    operand_select[slot][copy] <= rom_operand_select[slot];
                end
            end
        end

        for (genvar copy = 0; copy < PORT_COPIES; copy++) begin : g_port_copy
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    port_select[slot][copy] <= '0;
                end else begin
                    port_select[slot][copy] <= port_select_next[slot];
                end
            end
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_config_copy
        for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    config_select[k][copy] <= '0;
                end else begin
                    config_select[k][copy] <= rom_config_select_next[k];
                end
            end
        end
    end

    // SELECT REGISTERS
    logic [LANES-1:0]                      issue;
    logic [LANES-1:0]                      negate_product;
    logic [LANES-1:0]                      negate_addend;
    logic [15:0][LANES+1:0]                write_select;
    logic [READ_SOURCES-1:0]               seed_select;
    logic [1:0][READ_SOURCES-1:0]          store_select;
    logic [LANES-1:0]                      nco_select;
    logic [2:0][LANES:0]                   cov_write_select;
    logic                                  nco_strobe;
    logic [2:0]                            nco_strobe_index;
    logic [5:0]                            nco_strobe_channel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue              <= '0;
            negate_product     <= '0;
            negate_addend      <= '0;
            write_select       <= '0;
            seed_select        <= '0;
            store_select       <= '0;
            nco_select         <= '0;
            cov_write_select   <= '0;
            cov_rd_en          <= '0;
            cov_rd_addr        <= '0;
            cov_wr_en          <= '0;
            cov_wr_addr        <= '0;
            state_req          <= 1'b0;
            state_we           <= 1'b0;
            state_addr         <= '0;
            nco_strobe         <= 1'b0;
            nco_strobe_index   <= '0;
            nco_strobe_channel <= '0;
            sat_done           <= 1'b0;
            sat_channel        <= '0;
            sat_present        <= '0;
        end else begin
            issue              <= rom_issue;
            negate_product     <= rom_negate_product;
            negate_addend      <= rom_negate_addend;
            write_select       <= write_select_next;
            seed_select        <= rom_seed_select;
            store_select       <= rom_store_select;
            nco_select         <= nco_select_next;
            cov_write_select   <= cov_write_select_next;
            cov_rd_en          <= cov_read_next;
            cov_rd_addr        <= cov_read_addr_next;
            cov_wr_en          <= cov_write_next;
            cov_wr_addr        <= cov_write_addr_next;
            state_req          <= state_req_next;
            state_we           <= rom_state_write;
            state_addr         <= state_addr_next;
            nco_strobe         <= rom_nco && word_tracked;
            nco_strobe_index   <= rom_nco_index;
            nco_strobe_channel <= word_channel;
            sat_done           <= rom_done && word_tracked;
            sat_channel        <= word_channel;
            sat_present        <= word_present;
        end
    end

    // NCO STROBE
    // The value register in the datapath loads at the end of the strobe row,
    // so the strobe leaves one cycle later with it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_valid   <= 1'b0;
            nco_index   <= '0;
            nco_channel <= '0;
        end else begin
            nco_valid   <= nco_strobe;
            nco_index   <= nco_strobe_index;
            nco_channel <= nco_strobe_channel;
        end
    end

    // DATAPATH
    trk_datapath #(
        .LANES(LANES)
    ) u_datapath (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .issue           (issue),
        .negate_product  (negate_product),
        .negate_addend   (negate_addend),
        .operand_select  (operand_select),
        .port_select     (port_select),
        .config_select   (config_select),
        .write_select    (write_select),
        .seed_select     (seed_select),
        .store_select    (store_select),
        .nco_select      (nco_select),
        .cov_read_enable (cov_rd_en),
        .cov_rd_data     (cov_rd_data),
        .cov_write_select(cov_write_select),
        .handover_load   (handover_grant),
        .handover_data   (ho_cov_data),
        .cov_wr_data     (cov_wr_data),
        .config_values   (config_values),
        .meas_code       (meas_code),
        .meas_phase      (meas_phase),
        .state_rd_data   (state_rd_data),
        .state_wdata     (state_wdata),
        .nco_value       (nco_value)
    );

endmodule
