// Write half of a 16-word packet FIFO, holding the storage in the writer's clock domain.
module trk_fifo_write (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          clear,
    input  logic          pointer_clear,
    input  logic          push,
    input  logic [32:0]   push_word,
    input  logic [4:0]    read_pointer_gray,
    output logic [527:0]  words,
    output logic [4:0]    write_pointer_gray,
    output logic [4:0]    free
);

    logic [4:0] write_pointer;
    logic [4:0] write_pointer_next;
    logic [4:0] read_pointer_sync;
    logic [4:0] read_pointer_binary;
    logic [4:0] read_pointer;
    logic [4:0] used;
    logic       pointer_clk;
    logic       gray_clk;

    // POINTERS
    assign write_pointer_next = clear ? 5'd0 : write_pointer + 5'd1;

    trk_clock_gate u_pointer_gate (
        .clk        (clk),
        .enable     (clear || push),
        .test_enable(scan_en),
        .gated_clk  (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer_next;
        end
    end

    // The Gray pointer seen by the other side has no reset. It is cleared
    // only while the other side ignores it, so that no sampled value jumps.
    trk_clock_gate u_gray_gate (
        .clk        (clk),
        .enable     (pointer_clear || (push && !clear)),
        .test_enable(scan_en),
        .gated_clk  (gray_clk)
    );

    always_ff @(posedge gray_clk) begin
        if (pointer_clear) begin
            write_pointer_gray <= '0;
        end else begin
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    trk_sync #(
        .WIDTH(5)
    ) u_read_pointer_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(read_pointer_gray),
        .sync_out(read_pointer_sync)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            read_pointer_binary[bit_index] = ^(read_pointer_sync >> bit_index);
        end
    end

    // The view of the read pointer is one cycle late, which only
    // understates the free room.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_pointer_binary;
        end
    end

    assign used = write_pointer - read_pointer;
    assign free = 5'd16 - used;

    // STORAGE
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
        localparam int BASE = entry * 33;

        logic        entry_clk;
        logic [32:0] entry_word;

        trk_clock_gate u_gate (
            .clk        (clk),
            .enable     (push && write_pointer[3:0] == entry),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= push_word;
        end

        assign words[BASE+:33] = entry_word;
    end

endmodule
