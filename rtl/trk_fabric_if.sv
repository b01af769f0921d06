// Fabric-clock side of the inbound and outbound packet FIFOs and the packet ports.
module trk_fabric_if (
    input  logic          fab_clk,
    input  logic          fab_rst_n,
    input  logic          scan_en,

    input  logic          pkt_in_valid,
    output logic          pkt_in_ready,
    input  logic          pkt_in_first,
    input  logic [31:0]   pkt_in_data,
    output logic          pkt_out_valid,
    input  logic          pkt_out_ready,
    output logic          pkt_out_first,
    output logic [31:0]   pkt_out_data,

    output logic [527:0]  in_words,
    output logic [4:0]    in_write_pointer,
    input  logic [4:0]    in_read_pointer,
    input  logic [527:0]  out_words,
    input  logic [4:0]    out_write_pointer,
    output logic [4:0]    out_read_pointer,

    output logic          fab_clear_request,
    output logic          fab_clear_acknowledge,
    input  logic          core_clear_request,
    input  logic          core_clear_acknowledge,
    output logic          fab_cut
);

    logic       closed;
    logic       remote_closed;
    logic       clear_begin;
    logic       push;
    logic [4:0] in_free;
    logic [7:0] remaining;    // payload words still due at the port
    logic       remaining_clk;
    logic       remaining_load;
    logic [1:0] push_history;

    // CLEAR HANDSHAKE
    trk_fifo_clear u_clear (
        .clk               (fab_clk),
        .rst_n             (fab_rst_n),
        .remote_request    (core_clear_request),
        .remote_acknowledge(core_clear_acknowledge),
        .request           (fab_clear_request),
        .acknowledge       (fab_clear_acknowledge),
        .clear_begin       (clear_begin),
        .clear_end         (),
        .remote_closed     (remote_closed),
        .closed            (closed)
    );

    // INBOUND
    assign push = pkt_in_valid && pkt_in_ready;

    trk_fifo_write u_in_write (
        .clk               (fab_clk),
        .rst_n             (fab_rst_n),
        .scan_en           (scan_en),
        .clear             (closed),
        .pointer_clear     (remote_closed),
        .push              (push),
        .push_word         ({pkt_in_first, pkt_in_data}),
        .read_pointer_gray (in_read_pointer),
        .words             (in_words),
        .write_pointer_gray(in_write_pointer),
        .free              (in_free)
    );

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            pkt_in_ready <= 1'b0;
        end else begin
            pkt_in_ready <= !closed && in_free > {4'd0, push};
        end
    end

    // CUT DETECTION
    // A core reset empties the FIFOs behind a packet that the port may be
    // halfway through. The port's own count of due words tells the core,
    // after its reset, whether a packet was cut. A word taken in the cycles
    // between the reset and the start of the clear also counts as a cut,
    // because it is discarded with the FIFO.
    assign remaining_load = closed || push;

    trk_clock_gate u_remaining_gate (
        .clk        (fab_clk),
        .enable     (remaining_load),
        .test_enable(scan_en),
        .gated_clk  (remaining_clk)
    );

    always_ff @(posedge remaining_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            remaining <= '0;
        end else if (closed) begin
            remaining <= '0;
        end else if (pkt_in_first) begin
            remaining <= pkt_in_data[23:16];
        end else if (remaining != 8'd0) begin
            remaining <= remaining - 8'd1;
        end
    end

    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            fab_cut      <= 1'b0;
            push_history <= '0;
        end else begin
            if (clear_begin) begin
                fab_cut <= remaining != 8'd0 || push || push_history != 2'b00;
            end
            push_history <= {push_history[0], push};
        end
    end

    // OUTBOUND
    trk_fifo_read u_out_read (
        .clk               (fab_clk),
        .rst_n             (fab_rst_n),
        .scan_en           (scan_en),
        .clear             (closed),
        .pointer_clear     (remote_closed),
        .words             (out_words),
        .write_pointer_gray(out_write_pointer),
        .read_pointer_gray (out_read_pointer),
        .pop               (pkt_out_ready),
        .head_valid        (pkt_out_valid),
        .head_word         ({pkt_out_first, pkt_out_data})
    );

endmodule
