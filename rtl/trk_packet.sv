// Core side of the packet engine: FIFO halves, parser, commit, status and report builder.
module trk_packet (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    input  logic [527:0]   in_words,
    input  logic [4:0]     in_write_pointer,
    output logic [4:0]     in_read_pointer,
    output logic [527:0]   out_words,
    output logic [4:0]     out_write_pointer,
    input  logic [4:0]     out_read_pointer,

    output logic           core_clear_request,
    output logic           core_clear_acknowledge,
    input  logic           fab_clear_request,
    input  logic           fab_clear_acknowledge,
    input  logic           fab_cut,

    input  logic           boundary,
    input  logic           epoch_busy,
    input  logic           epoch_done,
    input  logic [7:0]     epoch_number,
    input  logic           sat_done,
    input  logic [5:0]     sat_channel,
    input  logic [2:0]     sat_present,
    input  logic [35:0]    send_pending,

    output logic           state_req,
    output logic           state_we,
    output logic [7:0]     state_addr,
    output logic [63:0]    state_wdata,
    output logic [63:0]    state_wmask,
    input  logic           state_gnt,
    input  logic [63:0]    state_rd_data,
    input  logic           state_rd_valid,

    output logic           ho_cov_req,
    output logic [1:0]     ho_cov_bank,
    output logic [7:0]     ho_cov_addr,
    output logic [31:0]    ho_cov_data,
    input  logic           ho_cov_gnt,

    input  logic           count_bad_tag,
    input  logic           count_duplicate,
    input  logic           count_echo_mismatch,
    input  logic           count_cmd_dropped,
    input  logic           count_absent,

    output logic [35:0]    tracked,
    output logic [35:0]    tracked_next,
    output logic [35:0]    echo_skip,
    output logic [1055:0]  configuration
);

    // CLEAR HANDSHAKE
    logic closed;
    logic remote_closed;
    logic clear_end;
    logic fab_cut_sync;
    logic cut_by_reset;

    trk_fifo_clear u_clear (
        .clk               (clk),
        .rst_n             (rst_n),
        .remote_request    (fab_clear_request),
        .remote_acknowledge(fab_clear_acknowledge),
        .request           (core_clear_request),
        .acknowledge       (core_clear_acknowledge),
        .clear_begin       (),
        .clear_end         (clear_end),
        .remote_closed     (remote_closed),
        .closed            (closed)
    );

    // The fabric side holds its cut flag from the start of its clear, so it
    // is stable here when the handshake ends.
    trk_sync #(
        .WIDTH(1)
    ) u_cut_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(fab_cut),
        .sync_out(fab_cut_sync)
    );

    assign cut_by_reset = clear_end && fab_cut_sync;

    // BOUNDARY
    logic boundary_late;
    logic epoch_step_late;
    logic epoch_busy_late;
    logic epoch_begin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_late   <= 1'b0;
            epoch_step_late <= 1'b0;
            epoch_busy_late <= 1'b0;
        end else begin
            boundary_late   <= boundary;
            epoch_step_late <= boundary && epoch_busy;
            epoch_busy_late <= epoch_busy;
        end
    end

    assign epoch_begin = epoch_busy && !epoch_busy_late;

    // INBOUND
    logic        head_valid;
    logic [32:0] head_word;
    logic        head_pop;

    trk_fifo_read u_in_read (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .clear             (closed),
        .pointer_clear     (remote_closed),
        .words             (in_words),
        .write_pointer_gray(in_write_pointer),
        .read_pointer_gray (in_read_pointer),
        .pop               (head_pop),
        .head_valid        (head_valid),
        .head_word         (head_word)
    );

    // PARSER
    logic [35:0] report_pending;
    logic        status_done;
    logic        parser_write_req;
    logic [7:0]  parser_write_addr;
    logic [31:0] parser_write_data;
    logic [1:0]  parser_write_halves;
    logic        parser_write_gnt;
    logic        handover_open;
    logic        handover_done;
    logic        release_request;
    logic [5:0]  effect_channel;
    logic        config_write;
    logic [5:0]  config_address;
    logic [31:0] config_data;
    logic        status_request;
    logic        count_malformed;
    logic        count_truncated;
    logic        count_handover_refused;

    trk_packet_parser u_parser (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .clear                 (closed),
        .head_valid            (head_valid),
        .head_word             (head_word),
        .head_pop              (head_pop),
        .hold                  (boundary || boundary_late),
        .tracked               (tracked),
        .busy                  (report_pending | send_pending),
        .status_done           (status_done),
        .state_write_req       (parser_write_req),
        .state_write_addr      (parser_write_addr),
        .state_write_data      (parser_write_data),
        .state_write_halves    (parser_write_halves),
        .state_write_gnt       (parser_write_gnt),
        .ho_cov_req            (ho_cov_req),
        .ho_cov_bank           (ho_cov_bank),
        .ho_cov_addr           (ho_cov_addr),
        .ho_cov_data           (ho_cov_data),
        .ho_cov_gnt            (ho_cov_gnt),
        .handover_open         (handover_open),
        .handover_done         (handover_done),
        .release_request       (release_request),
        .effect_channel        (effect_channel),
        .config_write          (config_write),
        .config_address        (config_address),
        .config_data           (config_data),
        .status_request        (status_request),
        .count_malformed       (count_malformed),
        .count_truncated       (count_truncated),
        .count_handover_refused(count_handover_refused)
    );

    // COMMIT
    logic config_refused;

    trk_packet_commit u_commit (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .boundary       (boundary_late),
        .epoch_step     (epoch_step_late),
        .handover_open  (handover_open),
        .handover_done  (handover_done),
        .release_request(release_request),
        .effect_channel (effect_channel),
        .config_write   (config_write),
        .config_address (config_address),
        .config_data    (config_data),
        .tracked        (tracked),
        .tracked_next   (tracked_next),
        .echo_skip      (echo_skip),
        .configuration         (configuration),
        .config_refused (config_refused)
    );

    // BUILDER
    logic [4:0]  out_free;
    logic        push;
    logic [32:0] push_word;
    logic        builder_read_req;
    logic [7:0]  builder_read_addr;
    logic [3:0]  status_index;
    logic [31:0] status_data;
    logic [1:0]  count_report_dropped;

    trk_packet_builder u_builder (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .closed        (closed),
        .epoch_begin   (epoch_begin),
        .sat_done      (sat_done),
        .sat_channel   (sat_channel),
        .sat_present   (sat_present),
        .epoch_number  (epoch_number),
        .status_request(status_request),
        .status_done   (status_done),
        .fifo_free     (out_free),
        .push          (push),
        .push_word     (push_word),
        .read_req      (builder_read_req),
        .read_addr     (builder_read_addr),
        .read_gnt      (state_gnt && builder_read_req),
        .read_data     (state_rd_data),
        .read_valid    (state_rd_valid),
        .status_index  (status_index),
        .status_data   (status_data),
        .count_dropped (count_report_dropped),
        .report_pending(report_pending)
    );

    // STATE RAM CLIENT
    // Report reads go ahead of handover writes.
    assign state_req        = builder_read_req || parser_write_req;
    assign state_we         = !builder_read_req;
    assign state_addr       = builder_read_req ? builder_read_addr : parser_write_addr;
    assign state_wdata      = {parser_write_data, parser_write_data};
    assign state_wmask      = {{32{parser_write_halves[1]}}, {32{parser_write_halves[0]}}};
    assign parser_write_gnt = state_gnt && !builder_read_req;

    // OUTBOUND
    trk_fifo_write u_out_write (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .clear             (closed),
        .pointer_clear     (remote_closed),
        .push              (push),
        .push_word         (push_word),
        .read_pointer_gray (out_read_pointer),
        .words             (out_words),
        .write_pointer_gray(out_write_pointer),
        .free              (out_free)
    );

    // STATUS
    trk_packet_status u_status (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .epoch_done            (epoch_done),
        .epoch_number          (epoch_number),
        .tracked               (tracked),
        .count_bad_tag         (count_bad_tag),
        .count_duplicate       (count_duplicate),
        .count_echo_mismatch   (count_echo_mismatch),
        .count_cmd_dropped     (count_cmd_dropped),
        .count_malformed       (count_malformed),
        .count_truncated       ({1'b0, count_truncated} + {1'b0, cut_by_reset}),
        .count_handover_refused(count_handover_refused),
        .count_config_refused  (config_refused),
        .count_report_dropped  (count_report_dropped),
        .count_absent          (count_absent),
        .read_index            (status_index),
        .read_data             (status_data)
    );

endmodule
