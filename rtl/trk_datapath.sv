// Filter datapath: lanes, operand selection, register file, seed and RAM data paths.
module trk_datapath #(
    parameter int LANES = 3,
    localparam int SLOTS = 3 * LANES,
    localparam int COPIES = 4,
    localparam int PORT_COPIES = 2,
    localparam int OPERAND_SOURCES = LANES + 10,
    localparam int EXTRA = LANES + 8,
    localparam int PORT_SOURCES = 16 + EXTRA,
    localparam int READ_SOURCES = 16 + LANES
) (
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   scan_en,

    // lane control, valid in the issue cycle
    input  logic [LANES-1:0]                       issue,
    input  logic [LANES-1:0]                       negate_product,
    input  logic [LANES-1:0]                       negate_addend,
    input  logic [SLOTS-1:0][COPIES-1:0][OPERAND_SOURCES-1:0] operand_select,

    // read ports and configuration ports, valid the cycle before issue
    input  logic [SLOTS-1:0][PORT_COPIES-1:0][PORT_SOURCES-1:0] port_select,
    input  logic [1:0][COPIES-1:0][32:0]                       config_select,

    // register writes, seed, store and NCO selects
    input  logic [15:0][LANES+1:0]                 write_select,
    input  logic [READ_SOURCES-1:0]                seed_select,
    input  logic [1:0][READ_SOURCES-1:0]           store_select,
    input  logic [LANES-1:0]                       nco_select,

    // covariance RAMs
    input  logic [2:0]                             cov_read_enable,
    input  logic [2:0][31:0]                       cov_rd_data,
    input  logic [2:0][LANES:0]                    cov_write_select,
    input  logic                                   handover_load,
    input  logic [31:0]                            handover_data,
    output logic [2:0][31:0]                       cov_wr_data,

    // other units
    input  logic [33*32-1:0]                       config_values,
    input  logic [2:0][31:0]                       meas_code,
    input  logic [2:0][31:0]                       meas_phase,
    input  logic [63:0]                            state_rd_data,
    output logic [63:0]                            state_wdata,
    output logic [31:0]                            nco_value
);

    localparam logic [31:0] ONE = 32'h3F80_0000;
    localparam logic [31:0] ONE_PLUS = 32'h3F80_0020;   // 1 + 2^-18
    localparam logic [31:0] MAGIC = 32'h4B40_0000;      // 1.5 * 2^23

    localparam int SELECT_PORT = 0;
    localparam int SELECT_LANE = 1;
    localparam int SELECT_RAM = LANES + 1;
    localparam int SELECT_CONFIG = LANES + 4;
    localparam int SELECT_SEED = LANES + 6;
    localparam int SELECT_ONE = LANES + 7;
    localparam int SELECT_ONE_PLUS = LANES + 8;
    localparam int SELECT_MAGIC = LANES + 9;

    logic [LANES-1:0][31:0]      lane_result;
    logic [LANES-1:0][31:0]      lane_bypass;
    logic [SLOTS-1:0][31:0]      port_data;
    logic [EXTRA-1:0][31:0]      port_extra;
    logic [LANES-1:0][2:0][31:0] ram_operand;     // a copy for each lane
    logic [LANES-1:0][1:0][31:0] config_port;     // a copy for each lane
    logic [LANES-1:0][31:0]      seed_register;   // a copy for each lane
    logic [1:0][31:0]            store_register_data;
    logic [31:0]                 seed_register_data;

    // REGISTER FILE
    for (genvar l = 0; l < LANES; l++) begin : g_extra_lane
        assign port_extra[l] = lane_result[l];
    end
    assign port_extra[LANES]     = state_rd_data[63:32];
    assign port_extra[LANES + 1] = state_rd_data[31:0];
    assign port_extra[LANES + 2] = meas_code[0];
    assign port_extra[LANES + 3] = meas_code[1];
    assign port_extra[LANES + 4] = meas_code[2];
    assign port_extra[LANES + 5] = meas_phase[0];
    assign port_extra[LANES + 6] = meas_phase[1];
    assign port_extra[LANES + 7] = meas_phase[2];

    trk_regfile #(
        .LANES      (LANES),
        .EXTRA      (EXTRA),
        .PORT_COPIES(PORT_COPIES)
    ) u_regfile (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_select(write_select),
        .lane_result (lane_result),
        .load_data   (state_rd_data),
        .port_select (port_select),
        .port_extra  (port_extra),
        .port_data   (port_data),
        .store_select({store_select[1][15:0], store_select[0][15:0]}),
        .store_data  (store_register_data),
        .seed_select (seed_select[15:0]),
        .seed_data   (seed_register_data)
    );

    // CONFIGURATION PORTS
    // Every bit is a reduction over its sources, which synthesis builds as a
    // tree. An OR chain over the 33 registers was mapped as one long chain.
    for (genvar k = 0; k < 2; k++) begin : g_config_port
        logic [31:0] selected;

        for (genvar i = 0; i < 32; i++) begin : g_bit
            logic [32:0] column;

            for (genvar a = 0; a < 33; a++) begin : g_address
                assign column[a] = config_values[32 * a + i];
            end

            assign selected[i] = |(column & config_select[k][i / 8]);
        end

        // The configuration ports, RAM operand registers and seed register
        // feed only the operand multiplexers, so each lane has its own copy
        // near it. A copy has its own clock gate, which stops synthesis from
        // merging it with the others.
        for (genvar l = 0; l < LANES; l++) begin : g_copy
            logic        port_clk;
            logic [31:0] value;

            trk_clock_gate u_gate (
                .clk        (clk),
                .enable     (|config_select[k][0]),
                .test_enable(scan_en),
                .gated_clk  (port_clk)
            );

            always_ff @(posedge port_clk) begin
                value <= selected;
            end

            assign config_port[l][k] = value;
        end
    end

    // RAM OPERAND REGISTERS
    // The wrapper's capture register holds the word two cycles after the
    // read; this second register sits in the lane cluster.
    logic [2:0] read_pending_1;
    logic [2:0] read_pending_2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_1 <= '0;
            read_pending_2 <= '0;
        end else begin
            read_pending_1 <= cov_read_enable;
            read_pending_2 <= read_pending_1;
        end
    end

    for (genvar b = 0; b < 3; b++) begin : g_ram_operand
        for (genvar l = 0; l < LANES; l++) begin : g_copy
            logic        operand_clk;
            logic [31:0] value;

            trk_clock_gate u_gate (
                .clk        (clk),
                .enable     (read_pending_2[b]),
                .test_enable(scan_en),
                .gated_clk  (operand_clk)
            );

            always_ff @(posedge operand_clk) begin
                value <= cov_rd_data[b];
            end

            assign ram_operand[l][b] = value;
        end
    end

    // RECIPROCAL SEED
    logic [31:0] seed_input_data;
    logic [31:0] seed_input;
    logic [31:0] seed_value;
    logic        seed_load;
    logic        seed_pending;
    logic        seed_input_clk;

    always_comb begin
        seed_input_data = seed_register_data;
        for (int l = 0; l < LANES; l++) begin
            seed_input_data = seed_input_data | (lane_result[l] & {32{seed_select[16 + l]}});
        end
    end

    assign seed_load = |seed_select;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_pending <= 1'b0;
        end else begin
            seed_pending <= seed_load;
        end
    end

    trk_clock_gate u_seed_input_gate (
        .clk        (clk),
        .enable     (seed_load),
        .test_enable(scan_en),
        .gated_clk  (seed_input_clk)
    );

    always_ff @(posedge seed_input_clk) begin
        seed_input <= seed_input_data;
    end

    trk_recip_seed u_recip_seed (
        .value(seed_input),
        .seed (seed_value)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_seed_register
        logic        seed_output_clk;
        logic [31:0] value;

        trk_clock_gate u_seed_output_gate (
            .clk        (clk),
            .enable     (seed_pending),
            .test_enable(scan_en),
            .gated_clk  (seed_output_clk)
        );

        always_ff @(posedge seed_output_clk) begin
            value <= seed_value;
        end

        assign seed_register[l] = value;
    end

    // LANES
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [2:0][31:0] operand;
        logic             unused_result_valid;

        // Stage-1 operand multiplexers, one-hot AND-OR with registered
        // selects. Select copy c drives bits 8c to 8c+7.
        for (genvar k = 0; k < 3; k++) begin : g_operand
            localparam int SLOT = 3 * l + k;

            logic [OPERAND_SOURCES-1:0][31:0] source;

            assign source[SELECT_PORT] = port_data[SLOT];
            for (genvar s = 0; s < LANES; s++) begin : g_bypass
                assign source[SELECT_LANE + s] = lane_bypass[s];
            end
            for (genvar b = 0; b < 3; b++) begin : g_ram
                assign source[SELECT_RAM + b] = ram_operand[l][b];
            end
            for (genvar c = 0; c < 2; c++) begin : g_config
                assign source[SELECT_CONFIG + c] = config_port[l][c];
            end
            assign source[SELECT_SEED]      = seed_register[l];
            assign source[SELECT_ONE]       = ONE;
            assign source[SELECT_ONE_PLUS]  = ONE_PLUS;
            assign source[SELECT_MAGIC]     = MAGIC;

            for (genvar i = 0; i < 32; i++) begin : g_bit
                logic [OPERAND_SOURCES-1:0] column;

                for (genvar s = 0; s < OPERAND_SOURCES; s++) begin : g_source
                    assign column[s] = source[s][i];
                end

                assign operand[k][i] = |(column & operand_select[SLOT][i / 8]);
            end
        end

        trk_lane u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .issue_valid   (issue[l]),
            .operand_a     (operand[0]),
            .operand_b     (operand[1]),
            .operand_c     (operand[2]),
            .negate_product(negate_product[l]),
            .negate_addend (negate_addend[l]),
            .result        (lane_result[l]),
            .bypass        (lane_bypass[l]),
            .result_valid  (unused_result_valid)
        );
    end

    // STATE RAM STORE DATA
    always_comb begin
        state_wdata = {store_register_data[1], store_register_data[0]};
        for (int l = 0; l < LANES; l++) begin
            state_wdata[63:32] = state_wdata[63:32] | (lane_result[l] & {32{store_select[1][16 + l]}});
            state_wdata[31:0]  = state_wdata[31:0] | (lane_result[l] & {32{store_select[0][16 + l]}});
        end
    end

    // COVARIANCE WRITE DATA
    logic [31:0] handover_register;
    logic        handover_clk;

    trk_clock_gate u_handover_gate (
        .clk        (clk),
        .enable     (handover_load),
        .test_enable(scan_en),
        .gated_clk  (handover_clk)
    );

    always_ff @(posedge handover_clk) begin
        handover_register <= handover_data;
    end

    for (genvar b = 0; b < 3; b++) begin : g_write_data
        always_comb begin
            cov_wr_data[b] = handover_register & {32{cov_write_select[b][LANES]}};
            for (int l = 0; l < LANES; l++) begin
                cov_wr_data[b] = cov_wr_data[b] | (lane_result[l] & {32{cov_write_select[b][l]}});
            end
        end
    end

    // NCO VALUE
    logic [31:0] nco_data;
    logic        nco_clk;

    always_comb begin
        nco_data = '0;
        for (int l = 0; l < LANES; l++) begin
            nco_data = nco_data | (lane_result[l] & {32{nco_select[l]}});
        end
    end

    trk_clock_gate u_nco_gate (
        .clk        (clk),
        .enable     (|nco_select),
        .test_enable(scan_en),
        .gated_clk  (nco_clk)
    );

    always_ff @(posedge nco_clk) begin
        nco_value <= nco_data;
    end

endmodule
