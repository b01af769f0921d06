// Report and status reply builder writing whole packets into the outbound FIFO.
module trk_packet_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         closed,
    input  logic         epoch_begin,

    input  logic         sat_done,
    input  logic [5:0]   sat_channel,
    input  logic [2:0]   sat_present,
    input  logic [7:0]   epoch_number,
    input  logic         status_request,
    output logic         status_done,

    input  logic [4:0]   fifo_free,
    output logic         push,
    output logic [32:0]  push_word,

    output logic         read_req,
    output logic [7:0]   read_addr,
    input  logic         read_gnt,
    input  logic [63:0]  read_data,
    input  logic         read_valid,

    output logic [3:0]   status_index,
    input  logic [31:0]  status_data,

    output logic [1:0]   count_dropped,
    output logic [35:0]  report_pending
);

    typedef enum logic [3:0] {
        IDLE,
        REPORT_HEADER,
        REPORT_INFO,
        READ,
        WAIT,
        PUSH_LOW,
        PUSH_HIGH,
        STATUS_HEADER,
        STATUS_WORD
    } build_state_t;

    build_state_t state;
    build_state_t state_next;
    logic [1:0]   read_number;
    logic [3:0]   step;

    // REQUESTS
    logic        report_waiting;
    logic [5:0]  waiting_channel;
    logic [2:0]  waiting_present;
    logic [7:0]  waiting_epoch;
    logic        take_report;
    logic        take_status;
    logic        start_report;
    logic        start_status;
    logic        accept_report;
    logic        waiting_clk;

    // A report or status reply waits in IDLE until the FIFO has room for all
    // of it. A report still waiting when the next epoch starts is dropped,
    // because that epoch's filter update overwrites its channel's words.
    logic expire_report;

    assign take_report   = state == IDLE && report_waiting && (closed || fifo_free >= 5'd9);
    assign take_status   = state == IDLE && !report_waiting && status_request && (closed || fifo_free >= 5'd14);
    assign start_report  = take_report && !closed;
    assign start_status  = take_status && !closed;
    assign expire_report = report_waiting && !take_report && epoch_begin;
    assign accept_report = sat_done && (!report_waiting || take_report);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_waiting <= 1'b0;
        end else if (accept_report) begin
            report_waiting <= 1'b1;
        end else if (take_report || expire_report) begin
            report_waiting <= 1'b0;
        end
    end

    trk_clock_gate u_waiting_gate (
        .clk        (clk),
        .enable     (accept_report),
        .test_enable(scan_en),
        .gated_clk  (waiting_clk)
    );

    always_ff @(posedge waiting_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_channel <= '0;
            waiting_present <= '0;
            waiting_epoch   <= '0;
        end else begin
            waiting_channel <= sat_channel;
            waiting_present <= sat_present;
            waiting_epoch   <= epoch_number;
        end
    end

    // DROPS
    logic drop_waiting;
    logic drop_active;
    logic drop_new;

    assign drop_waiting  = (take_report && closed) || (take_status && closed) || expire_report;
    assign drop_active   = state != IDLE && closed;
    assign drop_new      = sat_done && !accept_report;
    assign count_dropped = {1'b0, drop_waiting} + {1'b0, drop_active} + {1'b0, drop_new};

    // The status read stays pending in the parser until its reply is written
    // or dropped, so that no later packet changes the registers it returns.
    assign status_done = (take_status && closed)
                      || ((state == STATUS_HEADER || state == STATUS_WORD) && closed)
                      || (state == STATUS_WORD && step == 4'd12);

    // REPORT FIELDS
    logic [5:0]  channel;
    logic [2:0]  present;
    logic [7:0]  epoch;
    logic        active_clk;

    trk_clock_gate u_active_gate (
        .clk        (clk),
        .enable     (start_report),
        .test_enable(scan_en),
        .gated_clk  (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= '0;
            present <= '0;
            epoch   <= '0;
        end else begin
            channel <= waiting_channel;
            present <= waiting_present;
            epoch   <= waiting_epoch;
        end
    end

    // PENDING CHANNELS
    // The channel of a waiting or active report, whose state words and dp a
    // handover must not overwrite before they are read.
    logic report_active;

    assign report_active  = state == REPORT_HEADER || state == REPORT_INFO || state == READ
                         || state == WAIT || state == PUSH_LOW || state == PUSH_HIGH;
    assign report_pending = ({36{report_waiting}} & (36'd1 << waiting_channel))
                          | ({36{report_active}} & (36'd1 << channel));

    // SEQUENCE
    logic       progress_clk;
    logic       progress;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start_report) begin
                    state_next = REPORT_HEADER;
                end else if (start_status) begin
                    state_next = STATUS_HEADER;
                end
            end
            REPORT_HEADER: state_next = REPORT_INFO;
            REPORT_INFO:   state_next = READ;
            READ: begin
                if (read_gnt) begin
                    state_next = WAIT;
                end
            end
            WAIT: begin
                if (read_valid) begin
                    state_next = PUSH_LOW;
                end
            end
            PUSH_LOW: begin
                if (read_number == 2'd3) begin
                    state_next = IDLE;
                end else begin
                    state_next = PUSH_HIGH;
                end
            end
            PUSH_HIGH:     state_next = READ;
            STATUS_HEADER: state_next = STATUS_WORD;
            STATUS_WORD: begin
                if (step == 4'd12) begin
                    state_next = IDLE;
                end
            end
            default:       state_next = IDLE;
        endcase
        if (closed) begin
            state_next = IDLE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    assign progress = start_report || start_status || state == PUSH_HIGH || state == STATUS_WORD;

    trk_clock_gate u_progress_gate (
        .clk        (clk),
        .enable     (progress),
        .test_enable(scan_en),
        .gated_clk  (progress_clk)
    );

    always_ff @(posedge progress_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_number <= '0;
            read_addr   <= '0;
            step        <= '0;
        end else if (state == IDLE) begin
            read_number <= '0;
            read_addr   <= {1'b0, waiting_channel, 1'b0} + {waiting_channel, 2'b00};
            step        <= '0;
        end else if (state == PUSH_HIGH) begin
            read_number <= read_number + 2'd1;
            read_addr   <= read_number == 2'd2 ? 8'd216 + {2'd0, channel} : read_addr + 8'd1;
        end else begin
            step <= step + 4'd1;
        end
    end

    assign read_req     = state == READ;
    assign status_index = step;

    // READ CAPTURE
    logic [63:0] capture;
    logic        capture_clk;

    trk_clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (state == WAIT && read_valid),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture <= read_data;
    end

    // OUTBOUND WORDS
    always_comb begin
        push      = !closed;
        push_word = {1'b0, status_data};
        case (state)
            REPORT_HEADER: push_word = {1'b1, 4'd8, 4'd0, 8'd8, 10'd0, channel};
            REPORT_INFO:   push_word = {1'b0, 18'd0, {2{!present[2]}}, {2{!present[1]}},
                                        {2{!present[0]}}, epoch};
            PUSH_LOW:      push_word = {1'b0, capture[31:0]};
            PUSH_HIGH:     push_word = {1'b0, capture[63:32]};
            STATUS_HEADER: push_word = {1'b1, 4'd9, 4'd0, 8'd13, 16'd0};
            STATUS_WORD:   push_word = {1'b0, status_data};
            default:       push = 1'b0;
        endcase
    end

endmodule
