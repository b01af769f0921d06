// Cross-domain clear handshake for one side of the packet FIFOs.
module trk_fifo_clear (
    input  logic clk,
    input  logic rst_n,
    input  logic remote_request,
    input  logic remote_acknowledge,
    output logic request,
    output logic acknowledge,
    output logic clear_begin,
    output logic clear_end,
    output logic remote_closed,
    output logic closed
);

    logic       remote_request_sync;
    logic       remote_acknowledge_sync;
    logic       remote_acknowledge_last;
    logic       handshake;
    logic [1:0] closed_tail;

    trk_sync #(
        .WIDTH(2)
    ) u_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in({remote_request, remote_acknowledge}),
        .sync_out({remote_request_sync, remote_acknowledge_sync})
    );

    // The request is raised by this side's own reset and held until the
    // other side has answered, so a reset pulse of any length is seen there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request                 <= 1'b1;
            acknowledge             <= 1'b0;
            remote_acknowledge_last <= 1'b0;
            closed_tail             <= 2'b11;
        end else begin
            if (remote_acknowledge_sync) begin
                request <= 1'b0;
            end
            acknowledge             <= remote_request_sync;
            remote_acknowledge_last <= remote_acknowledge_sync;
            closed_tail             <= {closed_tail[0], handshake};
        end
    end

    // The other side ignores this side's pointers while its request or its
    // acknowledge is seen here, and stays closed for at least two of its own
    // cycles after the last of them, which covers its pointer synchronizer.
    assign remote_closed = remote_request_sync || remote_acknowledge_sync;
    assign handshake     = request || acknowledge || remote_closed;
    assign clear_begin   = remote_request_sync && !acknowledge;
    assign clear_end     = remote_acknowledge_last && !remote_acknowledge_sync;
    assign closed        = handshake || closed_tail != 2'b00;

endmodule
