// Triple-band joint satellite tracking filter, one flat block.
module trk #(
    parameter int LANES = 2
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_clk,
    input  logic        fab_rst_n,

    input  logic        dump_valid,
    output logic        dump_ready,
    input  logic [7:0]  dump_tag,
    input  logic [63:0] dump_data,

    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [7:0]  cmd_tag,
    output logic [63:0] cmd_data,

    input  logic        pkt_in_valid,
    output logic        pkt_in_ready,
    input  logic        pkt_in_first,
    input  logic [31:0] pkt_in_data,

    output logic        pkt_out_valid,
    input  logic        pkt_out_ready,
    output logic        pkt_out_first,
    output logic [31:0] pkt_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Scan insertion rewires these ports after synthesis.
    assign scan_out = 8'b0;

    // RESETS
    logic core_rst_sync_n;
    logic fab_rst_sync_n;

    trk_reset_sync u_core_reset (
        .clk      (core_clk),
        .raw_rst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_n    (core_rst_sync_n)
    );

    trk_reset_sync u_fab_reset (
        .clk      (fab_clk),
        .raw_rst_n(fab_rst_n),
        .scan_mode(scan_mode),
        .rst_n    (fab_rst_sync_n)
    );

    // CORE UNITS
    logic         bank_ready;
    logic         bank_id;
    logic [7:0]   bank_epoch;
    logic [107:0] bank_present;
    logic [7:0]   bank_expected_echo;
    logic         bank_echo_check;
    logic         epoch_start;
    logic         epoch_release;
    logic         set_marker_taken;
    logic [7:0]   set_marker_number;
    logic         count_bad_tag;
    logic         count_duplicate;
    logic         count_echo_mismatch;
    logic         count_absent;
    logic         count_cmd_dropped;

    logic         dump_wr_en;
    logic [7:0]   dump_wr_addr;
    logic [31:0]  dump_wr_lo;
    logic [31:0]  dump_wr_hi;
    logic         dump_rd_en;
    logic [7:0]   dump_rd_addr;
    logic [31:0]  dump_rd_lo;
    logic [31:0]  dump_rd_hi;

    logic             meas_valid;
    logic             meas_take;
    logic [2:0][31:0] meas_code;
    logic [2:0][31:0] meas_phase;
    logic [2:0]       meas_present;

    logic [35:0]   tracked;
    logic [35:0]   tracked_next;
    logic [35:0]   echo_skip;
    logic [1055:0] configuration;

    logic        epoch_busy;
    logic        boundary;
    logic [7:0]  epoch_number;
    logic        epoch_done;
    logic        sat_done;
    logic [5:0]  sat_channel;
    logic [2:0]  sat_present;

    logic        ho_cov_req;
    logic [1:0]  ho_cov_bank;
    logic [7:0]  ho_cov_addr;
    logic [31:0] ho_cov_data;
    logic        ho_cov_gnt;

    logic        nco_valid;
    logic [5:0]  nco_channel;
    logic [2:0]  nco_index;
    logic [31:0] nco_value;
    logic        set_begin;
    logic        set_end;
    logic [7:0]  set_number;
    logic [35:0] epoch_tracked;
    logic        nco_busy;
    logic [35:0] send_pending;

    logic [2:0]       cov_rd_en;
    logic [2:0][7:0]  cov_rd_addr;
    logic [2:0][31:0] cov_rd_data;
    logic [2:0]       cov_wr_en;
    logic [2:0][7:0]  cov_wr_addr;
    logic [2:0][31:0] cov_wr_data;

    // STATE RAM CLIENTS
    logic        seq_state_req;
    logic        seq_state_we;
    logic [7:0]  seq_state_addr;
    logic [63:0] seq_state_wdata;
    logic [63:0] seq_state_wmask;
    logic        seq_state_gnt;
    logic        update_req;
    logic        update_we;
    logic [7:0]  update_addr;
    logic [63:0] update_wdata;
    logic [63:0] update_wmask;
    logic        update_gnt;
    logic        sender_req;
    logic [7:0]  sender_addr;
    logic        sender_gnt;
    logic        packet_state_req;
    logic        packet_state_we;
    logic [7:0]  packet_state_addr;
    logic [63:0] packet_state_wdata;
    logic [63:0] packet_state_wmask;
    logic        packet_state_gnt;
    logic        packet_state_rd_valid;
    logic [63:0] state_rd_data;
    logic        state_ram_enable;
    logic        state_ram_write;
    logic [7:0]  state_ram_addr;
    logic [63:0] state_ram_wr_data;
    logic [63:0] state_ram_wr_mask;
    logic [63:0] state_ram_rd_data;

    // PACKET FIFO CROSSING
    logic [527:0] in_words;
    logic [4:0]   in_write_pointer;
    logic [4:0]   in_read_pointer;
    logic [527:0] out_words;
    logic [4:0]   out_write_pointer;
    logic [4:0]   out_read_pointer;
    logic         core_clear_request;
    logic         core_clear_acknowledge;
    logic         fab_clear_request;
    logic         fab_clear_acknowledge;
    logic         fab_cut;

    // IDLE COMMITS
    // With no epoch in progress the sequencer holds boundary high. The packet
    // engine holds its parser for two cycles around each commit, so it gets a
    // commit strobe every eighth idle cycle instead of a level.
    logic [2:0] idle_count;
    logic       packet_boundary;

    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            idle_count <= '0;
        end else if (epoch_busy) begin
            idle_count <= '0;
        end else begin
            idle_count <= idle_count + 3'd1;
        end
    end

    assign packet_boundary = boundary && (epoch_busy || idle_count == 3'd7);

    // DUMP PATH
    trk_dump_buffer u_dump_buffer (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .scan_en           (scan_en),
        .dump_valid        (dump_valid),
        .dump_ready        (dump_ready),
        .dump_tag          (dump_tag),
        .dump_data         (dump_data),
        .ram_wr_en         (dump_wr_en),
        .ram_wr_addr       (dump_wr_addr),
        .ram_wr_lo         (dump_wr_lo),
        .ram_wr_hi         (dump_wr_hi),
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

    trk_sram_2p u_dump_ram_lo (
        .clk    (core_clk),
        .rst_n  (core_rst_sync_n),
        .scan_en(scan_en),
        .rd_en  (dump_rd_en),
        .rd_addr(dump_rd_addr),
        .rd_data(dump_rd_lo),
        .wr_en  (dump_wr_en),
        .wr_addr(dump_wr_addr),
        .wr_data(dump_wr_lo)
    );

    trk_sram_2p u_dump_ram_hi (
        .clk    (core_clk),
        .rst_n  (core_rst_sync_n),
        .scan_en(scan_en),
        .rd_en  (dump_rd_en),
        .rd_addr(dump_rd_addr),
        .rd_data(dump_rd_hi),
        .wr_en  (dump_wr_en),
        .wr_addr(dump_wr_addr),
        .wr_data(dump_wr_hi)
    );

    trk_ingest u_ingest (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .epoch_start        (epoch_start),
        .bank_id            (bank_id),
        .bank_present       (bank_present),
        .bank_expected_echo (bank_expected_echo),
        .bank_echo_check    (bank_echo_check),
        .tracked            (epoch_tracked),
        .echo_skip          (echo_skip),
        .power_threshold    (configuration[32*32 +: 32]),
        .ram_rd_en          (dump_rd_en),
        .ram_rd_addr        (dump_rd_addr),
        .ram_rd_lo          (dump_rd_lo),
        .ram_rd_hi          (dump_rd_hi),
        .meas_valid         (meas_valid),
        .meas_take          (meas_take),
        .meas_code          (meas_code),
        .meas_phase         (meas_phase),
        .meas_present       (meas_present),
        .count_echo_mismatch(count_echo_mismatch),
        .count_absent       (count_absent)
    );

    // FILTER
    trk_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .bank_ready   (bank_ready),
        .bank_epoch   (bank_epoch),
        .epoch_start  (epoch_start),
        .epoch_release(epoch_release),
        .meas_valid   (meas_valid),
        .meas_take    (meas_take),
        .meas_code    (meas_code),
        .meas_phase   (meas_phase),
        .meas_present (meas_present),
        .config_values(configuration),
        .tracked      (tracked_next),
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
        .state_req    (seq_state_req),
        .state_we     (seq_state_we),
        .state_addr   (seq_state_addr),
        .state_wdata  (seq_state_wdata),
        .state_wmask  (seq_state_wmask),
        .state_gnt    (seq_state_gnt),
        .state_rd_data(state_rd_data),
        .cov_rd_en    (cov_rd_en),
        .cov_rd_addr  (cov_rd_addr),
        .cov_rd_data  (cov_rd_data),
        .cov_wr_en    (cov_wr_en),
        .cov_wr_addr  (cov_wr_addr),
        .cov_wr_data  (cov_wr_data)
    );

    trk_sram_2p u_cov_ram_0 (
        .clk    (core_clk),
        .rst_n  (core_rst_sync_n),
        .scan_en(scan_en),
        .rd_en  (cov_rd_en[0]),
        .rd_addr(cov_rd_addr[0]),
        .rd_data(cov_rd_data[0]),
        .wr_en  (cov_wr_en[0]),
        .wr_addr(cov_wr_addr[0]),
        .wr_data(cov_wr_data[0])
    );

    trk_sram_2p u_cov_ram_1 (
        .clk    (core_clk),
        .rst_n  (core_rst_sync_n),
        .scan_en(scan_en),
        .rd_en  (cov_rd_en[1]),
        .rd_addr(cov_rd_addr[1]),
        .rd_data(cov_rd_data[1]),
        .wr_en  (cov_wr_en[1]),
        .wr_addr(cov_wr_addr[1]),
        .wr_data(cov_wr_data[1])
    );

    trk_sram_2p u_cov_ram_2 (
        .clk    (core_clk),
        .rst_n  (core_rst_sync_n),
        .scan_en(scan_en),
        .rd_en  (cov_rd_en[2]),
        .rd_addr(cov_rd_addr[2]),
        .rd_data(cov_rd_data[2]),
        .wr_en  (cov_wr_en[2]),
        .wr_addr(cov_wr_addr[2]),
        .wr_data(cov_wr_data[2])
    );

    // COMMANDS
    trk_nco u_nco (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .nco_valid        (nco_valid),
        .nco_channel      (nco_channel),
        .nco_index        (nco_index),
        .nco_value        (nco_value),
        .set_begin        (set_begin),
        .set_number       (set_number),
        .set_end          (set_end),
        .epoch_tracked    (epoch_tracked),
        .nco_busy         (nco_busy),
        .send_pending     (send_pending),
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

    // STATE RAM
    trk_state_port u_state_port (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .req_0           (seq_state_req),
        .we_0            (seq_state_we),
        .addr_0          (seq_state_addr),
        .wdata_0         (seq_state_wdata),
        .wmask_0         (seq_state_wmask),
        .gnt_0           (seq_state_gnt),
        .state_rd_valid_0(),
        .req_1           (update_req),
        .we_1            (update_we),
        .addr_1          (update_addr),
        .wdata_1         (update_wdata),
        .wmask_1         (update_wmask),
        .gnt_1           (update_gnt),
        .state_rd_valid_1(),
        .req_2           (sender_req),
        .we_2            (1'b0),
        .addr_2          (sender_addr),
        .wdata_2         (64'b0),
        .wmask_2         (64'b0),
        .gnt_2           (sender_gnt),
        .state_rd_valid_2(),
        .req_3           (packet_state_req),
        .we_3            (packet_state_we),
        .addr_3          (packet_state_addr),
        .wdata_3         (packet_state_wdata),
        .wmask_3         (packet_state_wmask),
        .gnt_3           (packet_state_gnt),
        .state_rd_valid_3(packet_state_rd_valid),
        .state_rd_data   (state_rd_data),
        .ram_enable      (state_ram_enable),
        .ram_write       (state_ram_write),
        .ram_addr        (state_ram_addr),
        .ram_wr_data     (state_ram_wr_data),
        .ram_wr_mask     (state_ram_wr_mask),
        .ram_rd_data     (state_ram_rd_data)
    );

    trk_sram_1p u_state_ram (
        .clk    (core_clk),
        .rst_n  (core_rst_sync_n),
        .scan_en(scan_en),
        .enable (state_ram_enable),
        .write  (state_ram_write),
        .addr   (state_ram_addr),
        .wr_data(state_ram_wr_data),
        .wr_mask(state_ram_wr_mask),
        .rd_data(state_ram_rd_data)
    );

    // PACKETS
    trk_packet u_packet (
        .clk                   (core_clk),
        .rst_n                 (core_rst_sync_n),
        .scan_en               (scan_en),
        .in_words              (in_words),
        .in_write_pointer      (in_write_pointer),
        .in_read_pointer       (in_read_pointer),
        .out_words             (out_words),
        .out_write_pointer     (out_write_pointer),
        .out_read_pointer      (out_read_pointer),
        .core_clear_request    (core_clear_request),
        .core_clear_acknowledge(core_clear_acknowledge),
        .fab_clear_request     (fab_clear_request),
        .fab_clear_acknowledge (fab_clear_acknowledge),
        .fab_cut               (fab_cut),
        .boundary              (packet_boundary),
        .epoch_busy            (epoch_busy),
        .epoch_done            (epoch_done),
        .epoch_number          (epoch_number),
        .sat_done              (sat_done),
        .sat_channel           (sat_channel),
        .sat_present           (sat_present),
        .send_pending          (send_pending),
        .state_req             (packet_state_req),
        .state_we              (packet_state_we),
        .state_addr            (packet_state_addr),
        .state_wdata           (packet_state_wdata),
        .state_wmask           (packet_state_wmask),
        .state_gnt             (packet_state_gnt),
        .state_rd_data         (state_rd_data),
        .state_rd_valid        (packet_state_rd_valid),
        .ho_cov_req            (ho_cov_req),
        .ho_cov_bank           (ho_cov_bank),
        .ho_cov_addr           (ho_cov_addr),
        .ho_cov_data           (ho_cov_data),
        .ho_cov_gnt            (ho_cov_gnt),
        .count_bad_tag         (count_bad_tag),
        .count_duplicate       (count_duplicate),
        .count_echo_mismatch   (count_echo_mismatch),
        .count_cmd_dropped     (count_cmd_dropped),
        .count_absent          (count_absent),
        .tracked               (tracked),
        .tracked_next          (tracked_next),
        .echo_skip             (echo_skip),
        .configuration         (configuration)
    );

    trk_fabric_if u_fabric_if (
        .fab_clk               (fab_clk),
        .fab_rst_n             (fab_rst_sync_n),
        .scan_en               (scan_en),
        .pkt_in_valid          (pkt_in_valid),
        .pkt_in_ready          (pkt_in_ready),
        .pkt_in_first          (pkt_in_first),
        .pkt_in_data           (pkt_in_data),
        .pkt_out_valid         (pkt_out_valid),
        .pkt_out_ready         (pkt_out_ready),
        .pkt_out_first         (pkt_out_first),
        .pkt_out_data          (pkt_out_data),
        .in_words              (in_words),
        .in_write_pointer      (in_write_pointer),
        .in_read_pointer       (in_read_pointer),
        .out_words             (out_words),
        .out_write_pointer     (out_write_pointer),
        .out_read_pointer      (out_read_pointer),
        .fab_clear_request     (fab_clear_request),
        .fab_clear_acknowledge (fab_clear_acknowledge),
        .core_clear_request    (core_clear_request),
        .core_clear_acknowledge(core_clear_acknowledge),
        .fab_cut               (fab_cut)
    );

endmodule
