// Read half of a 16-word packet FIFO with its head register in the reader's clock domain.
module trk_fifo_read (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          clear,
    input  logic          pointer_clear,
    input  logic [527:0]  words,
    input  logic [4:0]    write_pointer_gray,
    output logic [4:0]    read_pointer_gray,
    input  logic          pop,
    output logic          head_valid,
    output logic [32:0]   head_word
);

    logic [4:0]  write_pointer_sync;
    logic [4:0]  write_pointer_binary;
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [15:0] read_select;           // one-hot copy of read_pointer[3:0]
    logic [32:0] selected_word;
    logic [4:0]  read_pointer_next;
    logic        available;
    logic        load;
    logic        head_clk;
    logic        pointer_clk;
    logic        gray_clk;

    // WRITE POINTER VIEW
    trk_sync #(
        .WIDTH(5)
    ) u_write_pointer_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(write_pointer_gray),
        .sync_out(write_pointer_sync)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            write_pointer_binary[bit_index] = ^(write_pointer_sync >> bit_index);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer_binary;
        end
    end

    // READ POINTER
    assign available         = read_pointer != write_pointer;
    assign load              = !clear && available && (!head_valid || pop);
    assign read_pointer_next = clear ? 5'd0 : read_pointer + 5'd1;

    trk_clock_gate u_pointer_gate (
        .clk        (clk),
        .enable     (clear || load),
        .test_enable(scan_en),
        .gated_clk  (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_select  <= 16'd1;
        end else begin
            read_pointer <= read_pointer_next;
            read_select  <= clear ? 16'd1 : {read_select[14:0], read_select[15]};
        end
    end

    // The Gray pointer seen by the other side has no reset. It is cleared
    // only while the other side ignores it, so that no sampled value jumps.
    trk_clock_gate u_gray_gate (
        .clk        (clk),
        .enable     (pointer_clear || load),
        .test_enable(scan_en),
        .gated_clk  (gray_clk)
    );

    always_ff @(posedge gray_clk) begin
        if (pointer_clear) begin
            read_pointer_gray <= '0;
        end else begin
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // HEAD REGISTER
    always_comb begin
        selected_word = '0;
        for (int entry = 0; entry < 16; entry++) begin
            selected_word = selected_word | (words[entry*33+:33] & {33{read_select[entry]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (clear) begin
            head_valid <= 1'b0;
        end else if (load) begin
            head_valid <= 1'b1;
        end else if (pop) begin
            head_valid <= 1'b0;
        end
    end

    trk_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_word <= '0;
        end else begin
            head_word <= selected_word;
        end
    end

endmodule
