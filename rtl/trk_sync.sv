// Two-flop synchronizer for one level signal into the destination clock.
module trk_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage_1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1  <= '0;
            sync_out <= '0;
        end else begin
            stage_1  <= async_in;
            sync_out <= stage_1;
        end
    end

endmodule
