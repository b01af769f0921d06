// Scalar register file of the filter with registered lane read ports.
module trk_regfile #(
    parameter int LANES = 3,
    parameter int EXTRA = LANES + 8,
    parameter int PORT_COPIES = 2
) (
    input  logic                                 clk,
    input  logic                                 scan_en,

    // writes: lane results, then the high and low load halves
    input  logic [15:0][LANES+1:0]               write_select,
    input  logic [LANES-1:0][31:0]               lane_result,
    input  logic [63:0]                          load_data,

    // lane read ports, loaded one cycle before issue, a select copy for
    // every 32 / PORT_COPIES bits
    input  logic [3*LANES-1:0][PORT_COPIES-1:0][16+EXTRA-1:0] port_select,
    input  logic [EXTRA-1:0][31:0]               port_extra,
    output logic [3*LANES-1:0][31:0]             port_data,

    // combinational ports for the store data and the seed input
    input  logic [1:0][15:0]                     store_select,
    output logic [1:0][31:0]                     store_data,
    input  logic [15:0]                          seed_select,
    output logic [31:0]                          seed_data
);

    localparam int SOURCES = LANES + 2;
    localparam int PORTS = 3 * LANES;
    localparam int COPY_BITS = 32 / PORT_COPIES;

    logic [15:0][31:0] entry;

    // ENTRIES
    for (genvar i = 0; i < 16; i++) begin : g_entry
        logic [SOURCES-1:0][31:0] source;
        logic [31:0]              write_data;
        logic                     write_enable;
        logic                     entry_clk;
        logic [31:0]              value;

        for (genvar s = 0; s < LANES; s++) begin : g_lane_source
            assign source[s] = lane_result[s];
        end
        assign source[LANES]     = load_data[63:32];
        assign source[LANES + 1] = load_data[31:0];

        always_comb begin
            write_data = '0;
            for (int s = 0; s < SOURCES; s++) begin
                write_data = write_data | (source[s] & {32{write_select[i][s]}});
            end
        end

        assign write_enable = |write_select[i];

        trk_clock_gate u_gate (
            .clk        (clk),
            .enable     (write_enable),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= write_data;
        end

        assign entry[i] = value;
    end

    // LANE READ PORTS
    for (genvar p = 0; p < PORTS; p++) begin : g_port
        logic [31:0] read_data;
        logic        port_enable;
        logic        port_clk;
        logic [31:0] value;

        for (genvar i = 0; i < 32; i++) begin : g_bit
            logic [16+EXTRA-1:0] column;

            for (genvar n = 0; n < 16; n++) begin : g_entry_source
                assign column[n] = entry[n][i];
            end
            for (genvar x = 0; x < EXTRA; x++) begin : g_extra_source
                assign column[16 + x] = port_extra[x][i];
            end

            assign read_data[i] = |(column & port_select[p][i / COPY_BITS]);
        end

        assign port_enable = |port_select[p][0];

        trk_clock_gate u_gate (
            .clk        (clk),
            .enable     (port_enable),
            .test_enable(scan_en),
            .gated_clk  (port_clk)
        );

        always_ff @(posedge port_clk) begin
            value <= read_data;
        end

        assign port_data[p] = value;
    end

    // STORE AND SEED PORTS
    always_comb begin
        store_data = '0;
        seed_data  = '0;
        for (int n = 0; n < 16; n++) begin
            store_data[0] = store_data[0] | (entry[n] & {32{store_select[0][n]}});
            store_data[1] = store_data[1] | (entry[n] & {32{store_select[1][n]}});
            seed_data     = seed_data | (entry[n] & {32{seed_select[n]}});
        end
    end

endmodule
