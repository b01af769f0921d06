// Fixed-priority arbiter and input register of the single-port state RAM.
module trk_state_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // client 0, sequencer
    input  logic        req_0,
    input  logic        we_0,
    input  logic [7:0]  addr_0,
    input  logic [63:0] wdata_0,
    input  logic [63:0] wmask_0,
    output logic        gnt_0,
    output logic        state_rd_valid_0,

    // client 1, NCO unit
    input  logic        req_1,
    input  logic        we_1,
    input  logic [7:0]  addr_1,
    input  logic [63:0] wdata_1,
    input  logic [63:0] wmask_1,
    output logic        gnt_1,
    output logic        state_rd_valid_1,

    // client 2, command sender
    input  logic        req_2,
    input  logic        we_2,
    input  logic [7:0]  addr_2,
    input  logic [63:0] wdata_2,
    input  logic [63:0] wmask_2,
    output logic        gnt_2,
    output logic        state_rd_valid_2,

    // client 3, packet engine
    input  logic        req_3,
    input  logic        we_3,
    input  logic [7:0]  addr_3,
    input  logic [63:0] wdata_3,
    input  logic [63:0] wmask_3,
    output logic        gnt_3,
    output logic        state_rd_valid_3,

    // shared read data
    output logic [63:0] state_rd_data,

    // RAM wrapper
    output logic        ram_enable,
    output logic        ram_write,
    output logic [7:0]  ram_addr,
    output logic [63:0] ram_wr_data,
    output logic [63:0] ram_wr_mask,
    input  logic [63:0] ram_rd_data
);

    logic        granted;
    logic        next_write;
    logic [7:0]  next_addr;
    logic [63:0] next_wr_data;
    logic [63:0] next_wr_mask;
    logic        request_clk;
    logic [3:0]  read_grant;
    logic [3:0]  read_stage_1;
    logic [3:0]  read_stage_2;
    logic [3:0]  read_stage_3;

    // GRANT
    assign gnt_0 = req_0;
    assign gnt_1 = req_1 && !req_0;
    assign gnt_2 = req_2 && !req_0 && !req_1;
    assign gnt_3 = req_3 && !req_0 && !req_1 && !req_2;
    assign granted = req_0 || req_1 || req_2 || req_3;

    // REQUEST SELECT
    always_comb begin
        if (req_0) begin
            next_write   = we_0;
            next_addr    = addr_0;
            next_wr_data = wdata_0;
            next_wr_mask = wmask_0;
        end else if (req_1) begin
            next_write   = we_1;
            next_addr    = addr_1;
            next_wr_data = wdata_1;
            next_wr_mask = wmask_1;
        end else if (req_2) begin
            next_write   = we_2;
            next_addr    = addr_2;
            next_wr_data = wdata_2;
            next_wr_mask = wmask_2;
        end else begin
            next_write   = we_3;
            next_addr    = addr_3;
            next_wr_data = wdata_3;
            next_wr_mask = wmask_3;
        end
    end

    // MACRO INPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write  <= 1'b0;
        end else begin
            ram_enable <= granted;
            ram_write  <= granted && next_write;
        end
    end

    trk_clock_gate u_request_gate (
        .clk        (clk),
        .enable     (granted),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        ram_addr    <= next_addr;
        ram_wr_data <= next_wr_data;
        ram_wr_mask <= next_wr_mask;
    end

    // READ RETURN
    // The wrapper's read data is valid two cycles after the macro cycle, so
    // three cycles after the grant.
    assign read_grant[0] = gnt_0 && !we_0;
    assign read_grant[1] = gnt_1 && !we_1;
    assign read_grant[2] = gnt_2 && !we_2;
    assign read_grant[3] = gnt_3 && !we_3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_1 <= '0;
            read_stage_2 <= '0;
            read_stage_3 <= '0;
        end else begin
            read_stage_1 <= read_grant;
            read_stage_2 <= read_stage_1;
            read_stage_3 <= read_stage_2;
        end
    end

    assign state_rd_valid_0 = read_stage_3[0];
    assign state_rd_valid_1 = read_stage_3[1];
    assign state_rd_valid_2 = read_stage_3[2];
    assign state_rd_valid_3 = read_stage_3[3];
    assign state_rd_data    = ram_rd_data;

endmodule
