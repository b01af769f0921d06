// Two-port 256x32 SRAM with port A reading and port B writing, and its read-capture register.
module trk_sram_2p (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data
);

    logic [31:0] macro_dout;
    logic [31:0] unused_b_dout;
    logic        capture_pending;
    logic        capture_clk;

    // MACRO
    // The delay selects are tied to 1 and the BIST inputs inactive, as the
    // datasheet requires.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (rd_en),
        .A_WEN      (1'b0),
        .A_REN      (rd_en),
        .A_ADDR     (rd_addr),
        .A_DIN      (32'b0),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       (32'b0),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'b0),
        .A_BIST_DIN (32'b0),
        .A_BIST_BM  (32'b0),
        .B_CLK      (clk),
        .B_MEN      (wr_en),
        .B_WEN      (wr_en),
        .B_REN      (1'b0),
        .B_ADDR     (wr_addr),
        .B_DIN      (wr_data),
        .B_DLY      (1'b1),
        .B_DOUT     (unused_b_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'b0),
        .B_BIST_DIN (32'b0),
        .B_BIST_BM  (32'b0)
    );

    // READ CAPTURE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_pending <= 1'b0;
        end else begin
            capture_pending <= rd_en;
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

    // The macro has no conflict handling, so the schedule never reads and
    // writes one word in the same cycle.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(rd_en && wr_en && rd_addr == wr_addr))
                else $error("trk_sram_2p: read and write of word %0d in one cycle", rd_addr);
        end
    end

endmodule
