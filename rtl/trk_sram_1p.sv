// Single-port 256x64 SRAM with a bit-masked write and its read-capture register.
module trk_sram_1p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [63:0] wr_data,
    input  logic [63:0] wr_mask,
    output logic [63:0] rd_data
);

    logic [63:0] macro_dout;
    logic        read;
    logic        capture_pending;
    logic        capture_clk;

    assign read = enable && !write;

    // MACRO
    // The delay select is tied to 1 and the BIST inputs inactive, as the
    // datasheet requires.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable),
        .A_WEN      (write),
        .A_REN      (read),
        .A_ADDR     (addr),
        .A_DIN      (wr_data),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       (wr_mask),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'b0),
        .A_BIST_DIN (64'b0),
        .A_BIST_BM  (64'b0)
    );

    // READ CAPTURE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 1'b0;
        end else begin
            capture_pending <= read;
        end
    end

    trk_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (capture_pending),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rd_data <= macro_dout;
    end

endmodule
