// Status registers: epoch, tracked channels and the saturating event counters.
module trk_packet_status (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         epoch_done,
    input  logic [7:0]   epoch_number,
    input  logic [35:0]  tracked,

    input  logic         count_bad_tag,
    input  logic         count_duplicate,
    input  logic         count_echo_mismatch,
    input  logic         count_cmd_dropped,
    input  logic         count_malformed,
    input  logic [1:0]   count_truncated,
    input  logic         count_handover_refused,
    input  logic         count_config_refused,
    input  logic [1:0]   count_report_dropped,
    input  logic         count_absent,

    input  logic [3:0]   read_index,
    output logic [31:0]  read_data
);

    // EPOCH REGISTER
    logic [7:0]  last_epoch;
    logic [23:0] epochs_completed;
    logic        epoch_clk;

    trk_clock_gate u_epoch_gate (
        .clk        (clk),
        .enable     (epoch_done),
        .test_enable(scan_en),
        .gated_clk  (epoch_clk)
    );

    always_ff @(posedge epoch_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_epoch       <= '0;
            epochs_completed <= '0;
        end else begin
            last_epoch       <= epoch_number;
            epochs_completed <= epochs_completed + {23'd0, epochs_completed != 24'hFF_FFFF};
        end
    end

    // COUNTERS
    // Index 3 to 12 of the status registers, in that order.
    // The event pulses are registered first, so a counter moves one cycle
    // after its event.
    logic [1:0]  increment [10];
    logic [31:0] counter   [10];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 10; index++) begin
                increment[index] <= '0;
            end
        end else begin
            increment[0] <= {1'b0, count_bad_tag};
            increment[1] <= {1'b0, count_duplicate};
            increment[2] <= {1'b0, count_echo_mismatch};
            increment[3] <= {1'b0, count_cmd_dropped};
            increment[4] <= {1'b0, count_malformed};
            increment[5] <= count_truncated;
            increment[6] <= {1'b0, count_handover_refused};
            increment[7] <= {1'b0, count_config_refused};
            increment[8] <= count_report_dropped;
            increment[9] <= {1'b0, count_absent};
        end
    end

    for (genvar index = 0; index < 10; index++) begin : g_counter
        logic        counter_clk;
        logic [32:0] sum;
        logic [31:0] count;

        assign sum = {1'b0, counter[index]} + {31'd0, increment[index]};

        trk_clock_gate u_gate (
            .clk        (clk),
            .enable     (increment[index] != 2'd0 && counter[index] != 32'hFFFF_FFFF),
            .test_enable(scan_en),
            .gated_clk  (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (sum[32]) begin
                count <= 32'hFFFF_FFFF;
            end else begin
                count <= sum[31:0];
            end
        end

        assign counter[index] = count;
    end

    // READ
    always_comb begin
        case (read_index)
            4'd0:    read_data = {epochs_completed, last_epoch};
            4'd1:    read_data = tracked[31:0];
            4'd2:    read_data = {28'd0, tracked[35:32]};
            4'd3:    read_data = counter[0];
            4'd4:    read_data = counter[1];
            4'd5:    read_data = counter[2];
            4'd6:    read_data = counter[3];
            4'd7:    read_data = counter[4];
            4'd8:    read_data = counter[5];
            4'd9:    read_data = counter[6];
            4'd10:   read_data = counter[7];
            4'd11:   read_data = counter[8];
            4'd12:   read_data = counter[9];
            default: read_data = 32'd0;
        endcase
    end

endmodule
