// Reset synchronizer: asserts asynchronously and releases on the second clock edge.
module trk_reset_sync (
    input  logic clk,
    input  logic raw_rst_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic stage_1;
    logic stage_2;

    always_ff @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // In test mode the tester drives the reset pin directly, so the
    // synchronized reset is bypassed and stays controllable.
    assign rst_n = scan_mode ? raw_rst_n : stage_2;

endmodule
