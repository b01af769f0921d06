// Tracked channels, pending handovers, releases and configuration writes, committed at the epoch boundary.
module trk_packet_commit (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic           boundary,
    input  logic           epoch_step,

    input  logic           handover_open,
    input  logic           handover_done,
    input  logic           release_request,
    input  logic [5:0]     effect_channel,
    input  logic           config_write,
    input  logic [5:0]     config_address,
    input  logic [31:0]    config_data,

    output logic [35:0]    tracked,
    output logic [35:0]    tracked_next,
    output logic [35:0]    echo_skip,
    output logic [1055:0]  configuration,
    output logic           config_refused
);

    // CHANNELS
    logic [35:0] pending_track;
    logic [35:0] pending_release;
    logic [35:0] skip_first;
    logic [35:0] skip_second;
    logic [35:0] channel_select;
    logic        channel_clk;
    logic        pending_clk;

    assign channel_select = 36'd1 << effect_channel;

    // The sequencer copies the bits that a commit in this cycle leaves, so
    // that an idle commit landing as an epoch starts is in that epoch's copy.
    assign tracked_next = boundary ? (tracked | pending_track) & ~pending_release : tracked;

    trk_clock_gate u_channel_gate (
        .clk        (clk),
        .enable     (boundary),
        .test_enable(scan_en),
        .gated_clk  (channel_clk)
    );

    always_ff @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            tracked     <= '0;
            skip_first  <= '0;
            skip_second <= '0;
        end else if (epoch_step) begin
            tracked     <= tracked_next;
            skip_first  <= pending_track;
            skip_second <= skip_first & ~pending_release;
        end else begin
            tracked     <= tracked_next;
            skip_first  <= (skip_first | pending_track) & ~pending_release;
            skip_second <= skip_second & ~pending_release;
        end
    end

    // Only the boundary step that ends an epoch ages the echo skips, so that
    // the commits made between epochs leave a channel's first two epochs
    // unchecked.

    assign echo_skip = skip_first | skip_second;

    // The boundary input is the sequencer's pulse delayed by one cycle. The
    // parser completes no packet in the pulse's cycle nor in the next, so
    // the commit and the pending updates never meet.
    trk_clock_gate u_pending_gate (
        .clk        (clk),
        .enable     (boundary || handover_open || handover_done || release_request),
        .test_enable(scan_en),
        .gated_clk  (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_track   <= '0;
            pending_release <= '0;
        end else if (boundary) begin
            pending_track   <= '0;
            pending_release <= '0;
        end else begin
            pending_track   <= (pending_track & ~(channel_select & {36{handover_open}})
                                              & ~(channel_select & ~tracked & {36{release_request}}))
                             | (channel_select & {36{handover_done}});
            pending_release <= pending_release | (channel_select & tracked & {36{release_request}});
        end
    end

    // CONFIGURATION TABLE
    logic [5:0]  entry_address [4];
    logic [31:0] entry_data    [4];
    logic [1:0]  table_head;
    logic [2:0]  table_count;
    logic [2:0]  commit_count;
    logic [1:0]  table_tail;
    logic        enqueue;
    logic        dequeue;
    logic [5:0]  commit_address;
    logic [31:0] commit_data;

    assign table_tail     = table_head + table_count[1:0];
    assign enqueue        = config_write && table_count != 3'd4;
    assign config_refused = config_write && table_count == 3'd4;
    assign dequeue        = commit_count != 3'd0;
    assign commit_address = entry_address[table_head];
    assign commit_data    = entry_data[table_head];

    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
        localparam int INDEX = entry;

        logic        entry_clk;
        logic [5:0]  address;
        logic [31:0] data;

        trk_clock_gate u_gate (
            .clk        (clk),
            .enable     (enqueue && table_tail == entry),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                address <= '0;
                data    <= '0;
            end else begin
                address <= config_address;
                data    <= config_data;
            end
        end

        assign entry_address[INDEX] = address;
        assign entry_data[INDEX]    = data;
    end

    // Writes pending at the boundary are committed one per cycle in the
    // cycles that follow it. Later writes queue behind them and wait for
    // the next boundary.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_head   <= '0;
            table_count  <= '0;
            commit_count <= '0;
        end else begin
            if (dequeue) begin
                table_head <= table_head + 2'd1;
            end
            table_count <= table_count + {2'd0, enqueue} - {2'd0, dequeue};
            if (boundary) begin
                commit_count <= table_count - {2'd0, dequeue};
            end else if (dequeue) begin
                commit_count <= commit_count - 3'd1;
            end
        end
    end

    // CONFIGURATION REGISTERS
    for (genvar register = 0; register < 33; register++) begin : g_config
        localparam int BASE = register * 32;

        logic        register_clk;
        logic [31:0] value;

        trk_clock_gate u_gate (
            .clk        (clk),
            .enable     (dequeue && commit_address == register),
            .test_enable(scan_en),
            .gated_clk  (register_clk)
        );

        always_ff @(posedge register_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= commit_data;
            end
        end

        assign configuration[BASE+:32] = value;
    end

endmodule
