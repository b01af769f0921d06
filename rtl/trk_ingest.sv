// Code and carrier discriminators, prompt power and presence of each channel's signals.
module trk_ingest (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // bank of the epoch
    input  logic            epoch_start,
    input  logic            bank_id,
    input  logic [107:0]    bank_present,
    input  logic [7:0]      bank_expected_echo,
    input  logic            bank_echo_check,

    // channel state and configuration
    input  logic [35:0]     tracked,
    input  logic [35:0]     echo_skip,
    input  logic [31:0]     power_threshold,

    // port A of the dump RAMs
    output logic            ram_rd_en,
    output logic [7:0]      ram_rd_addr,
    input  logic [31:0]     ram_rd_lo,
    input  logic [31:0]     ram_rd_hi,

    // hand-off to the sequencer
    output logic            meas_valid,
    input  logic            meas_take,
    output logic [2:0][31:0] meas_code,
    output logic [2:0][31:0] meas_phase,
    output logic [2:0]      meas_present,

    // status
    output logic            count_echo_mismatch,
    output logic            count_absent
);

    localparam int CHANNELS = 36;
    localparam int BANDS = 3;
    localparam int CORDIC_ITERATIONS = 14;
    localparam int DIVIDER_STEPS = 16;
    localparam int ITERATE_CYCLES = 2 * CORDIC_ITERATIONS;

    typedef enum logic [3:0] {
        IDLE,
        SELECT,
        READ,
        WAIT,
        CAPTURE,
        SQUARE,
        SUM,
        PREPARE,
        ITERATE,
        NORMALIZE,
        PACK,
        DECIDE,
        HOLD
    } state_t;

    state_t         state;
    logic [5:0]     channel;
    logic [35:0]    channel_select;     // one-hot copy of channel
    logic           channel_step;
    logic [1:0]     band;
    logic [6:0]     signal;
    logic           signal_present;
    logic           channel_tracked;
    logic           signal_used;
    logic           skip_signal;
    logic           last_band;
    logic           slot_write;
    logic           channel_done;
    logic           slot_present;
    logic [4:0]     iteration;
    logic [3:0]     cordic_step;
    logic           cordic_add;
    logic           divider_active;

    logic           epoch_clk;
    logic           epoch_bank;
    logic           mask_clk;
    logic [107:0]   epoch_present;      // band b of the current channel at bit 36 * b
    logic [7:0]     epoch_expected_echo;
    logic           epoch_echo_check;

    logic           read_clk;
    logic           word_clk;
    logic [31:0]    word_lo;
    logic [15:0]    word_late;
    logic [3:0]     word_scale;
    logic [7:0]     word_echo;

    logic           square_clk;
    logic signed [7:0] early_i;
    logic signed [7:0] early_q;
    logic signed [7:0] prompt_i;
    logic signed [7:0] prompt_q;
    logic signed [7:0] late_i;
    logic signed [7:0] late_q;
    logic [7:0]     early_i_size;
    logic [7:0]     early_q_size;
    logic [7:0]     prompt_i_size;
    logic [7:0]     prompt_q_size;
    logic [7:0]     late_i_size;
    logic [7:0]     late_q_size;
    logic [14:0]    early_q_square;
    logic [14:0]    late_q_square;
    logic [14:0]    prompt_q_square;
    logic           rotate_half;
    logic signed [8:0] start_x;
    logic signed [8:0] start_y;
    logic [15:0]    early_power;
    logic [15:0]    late_power;
    logic [15:0]    prompt_power;
    logic [3:0]     scale;
    logic           echo_mismatch;
    logic           phase_zero;

    logic           power_clk;
    logic           prepare_clk;
    logic           divide_clk;
    logic           cordic_clk;
    logic [16:0]    power_sum;
    logic signed [16:0] power_difference;
    logic [17:0]    remainder;
    logic [17:0]    remainder_trial;
    logic [16:0]    divisor;
    logic [15:0]    quotient;
    logic           code_negative;
    logic           code_zero;
    logic           quotient_bit;

    logic signed [17:0] cordic_x;
    logic signed [17:0] cordic_y;
    logic signed [17:0] cordic_z;
    logic signed [17:0] shifted_x;
    logic signed [17:0] shifted_y;
    logic [17:0]    angle;
    logic           shift_clk;
    logic           cordic_down;

    logic           normalize_clk;
    logic           magnitude_clk;
    logic [15:0]    code_magnitude;
    logic           code_sign;
    logic [15:0]    phase_magnitude;
    logic           phase_sign;
    logic [15:0]    power_magnitude;
    logic [7:0]     power_bias;

    logic           pack_clk;
    logic [31:0]    code_value;
    logic [31:0]    phase_value;
    logic [31:0]    power_pattern;
    logic [30:0]    power_value;

    logic           back_full;
    logic           take;
    logic           front_clk;

    // FP32 OF A 16-BIT MAGNITUDE
    // The value is magnitude * 2^(bias - 127), which is exact for 16 bits.
    function automatic logic [31:0] to_fp32(input logic sign, input logic [15:0] magnitude,
                                            input logic [7:0] bias);
        logic [3:0]  leading;
        logic [14:0] normalized;
        leading = '0;
        for (int position = 0; position < 16; position++) begin
            if (magnitude[position]) begin
                leading = 4'(position);
            end
        end
        normalized = 15'(magnitude << (4'd15 - leading));
        if (magnitude == '0) begin
            to_fp32 = '0;
        end else begin
            to_fp32 = {sign, bias + 8'(leading), normalized, 8'b0};
        end
    endfunction

    // P >= PTH FOR A NON-NEGATIVE FINITE P
    function automatic logic at_least(input logic [30:0] power, input logic [31:0] threshold);
        logic threshold_nan;
        threshold_nan = (threshold[30:23] == 8'hFF) && (threshold[22:0] != '0);
        if (threshold_nan) begin
            at_least = 1'b0;
        end else if (threshold[31]) begin
            at_least = 1'b1;
        end else begin
            at_least = power >= threshold[30:0];
        end
    endfunction

    function automatic logic [17:0] atan_step(input logic [3:0] index);
        case (index)
            4'd0:    atan_step = 18'd8192;
            4'd1:    atan_step = 18'd4836;
            4'd2:    atan_step = 18'd2555;
            4'd3:    atan_step = 18'd1297;
            4'd4:    atan_step = 18'd651;
            4'd5:    atan_step = 18'd326;
            4'd6:    atan_step = 18'd163;
            4'd7:    atan_step = 18'd81;
            4'd8:    atan_step = 18'd41;
            4'd9:    atan_step = 18'd20;
            4'd10:   atan_step = 18'd10;
            4'd11:   atan_step = 18'd5;
            4'd12:   atan_step = 18'd3;
            4'd13:   atan_step = 18'd1;
            default: atan_step = 18'd0;
        endcase
    endfunction

    // EPOCH REGISTERS
    trk_clock_gate u_epoch_gate (
        .clk        (clk),
        .enable     (epoch_start),
        .test_enable(scan_en),
        .gated_clk  (epoch_clk)
    );

    always_ff @(posedge epoch_clk) begin
        epoch_bank          <= bank_id;
        epoch_expected_echo <= bank_expected_echo;
        epoch_echo_check    <= bank_echo_check;
    end

    // The present mask moves down one bit per channel, so the current
    // channel's bits sit at fixed positions and no wide index mux is needed.
    trk_clock_gate u_mask_gate (
        .clk        (clk),
        .enable     (epoch_start || channel_step),
        .test_enable(scan_en),
        .gated_clk  (mask_clk)
    );

    // The channel step selects the shift, to keep epoch_start off the 108
    // data selects. The two never coincide because epoch_start comes in IDLE.
    always_ff @(posedge mask_clk) begin
        if (channel_step) begin
            for (int field = 0; field < BANDS; field++) begin
                epoch_present[field*CHANNELS+:CHANNELS] <= epoch_present[field*CHANNELS+:CHANNELS] >> 1;
            end
        end else begin
            epoch_present <= bank_present;
        end
    end

    // SIGNAL SELECT
    // The tracked bits are the sequencer's copy taken with the bank, read
    // through the one-hot channel and an OR tree.
    assign signal = 7'(band) * 7'(CHANNELS) + 7'(channel);
    assign channel_tracked = |(tracked & channel_select);
    assign signal_present = epoch_present[band == 2'd0 ? 0 : (band == 2'd1 ? CHANNELS : 2 * CHANNELS)];
    assign signal_used = channel_tracked && signal_present;
    assign channel_step = (state == HOLD) && !back_full && (channel != 6'(CHANNELS - 1));
    assign skip_signal = (state == SELECT) && !signal_used;
    assign last_band = (band == 2'(BANDS - 1));
    assign slot_write = skip_signal || (state == DECIDE);
    assign channel_done = slot_write && last_band;
    assign slot_present = (state == DECIDE) && !echo_mismatch && at_least(power_value, power_threshold);
    assign take = meas_take && back_full;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            channel        <= '0;
            channel_select <= 36'd1;
            band           <= '0;
            iteration      <= '0;
            ram_rd_en      <= 1'b0;
        end else begin
            ram_rd_en <= 1'b0;
            case (state)
                IDLE: begin
                    if (epoch_start) begin
                        channel <= '0;
                        band    <= '0;
                        state   <= SELECT;
                    end
                end
                SELECT: begin
                    if (signal_used) begin
                        ram_rd_en <= 1'b1;
                        state     <= READ;
                    end else if (!last_band) begin
                        band <= band + 2'd1;
                    end else begin
                        state <= HOLD;
                    end
                end
                READ: begin
                    state <= WAIT;
                end
                WAIT: begin
                    state <= CAPTURE;
                end
                CAPTURE: begin
                    state <= SQUARE;
                end
                SQUARE: begin
                    state <= SUM;
                end
                SUM: begin
                    state <= PREPARE;
                end
                PREPARE: begin
                    iteration <= '0;
                    state     <= ITERATE;
                end
                ITERATE: begin
                    iteration <= iteration + 5'd1;
                    if (iteration == 5'(ITERATE_CYCLES - 1)) begin
                        state <= NORMALIZE;
                    end
                end
                NORMALIZE: begin
                    state <= PACK;
                end
                PACK: begin
                    state <= DECIDE;
                end
                DECIDE: begin
                    if (!last_band) begin
                        band  <= band + 2'd1;
                        state <= SELECT;
                    end else begin
                        state <= HOLD;
                    end
                end
                HOLD: begin
                    // The finished channel waits in the back buffer until the
                    // sequencer takes it, because the next one overwrites it.
                    // The one-hot channel rotates back to channel 0 after the
                    // last one, so the epoch start need not reload it.
                    if (!back_full) begin
                        band           <= '0;
                        channel_select <= {channel_select[34:0], channel_select[35]};
                        if (channel == 6'(CHANNELS - 1)) begin
                            state <= IDLE;
                        end else begin
                            channel <= channel + 6'd1;
                            state   <= SELECT;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // DUMP RAM READ
    trk_clock_gate u_read_gate (
        .clk        (clk),
        .enable     ((state == SELECT) && signal_used),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        ram_rd_addr <= {epoch_bank, signal};
    end

    trk_clock_gate u_word_gate (
        .clk        (clk),
        .enable     (state == CAPTURE),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_lo    <= ram_rd_lo;
        word_late  <= ram_rd_hi[15:0];
        word_scale <= ram_rd_hi[19:16];
        word_echo  <= ram_rd_hi[31:24];
    end

    // SQUARES
    assign early_i = word_lo[7:0];
    assign early_q = word_lo[15:8];
    assign prompt_i = word_lo[23:16];
    assign prompt_q = word_lo[31:24];
    assign late_i = word_late[7:0];
    assign late_q = word_late[15:8];

    // The phase rotates by half a cycle when ip < 0, or ip = 0 and qp < 0.
    assign rotate_half = (prompt_i < 0) || ((prompt_i == 0) && (prompt_q < 0));
    assign start_x = rotate_half ? -9'(prompt_i) : 9'(prompt_i);
    assign start_y = rotate_half ? -9'(prompt_q) : 9'(prompt_q);

    // Squares of magnitudes up to 128, then the sums in the next cycle.
    assign early_i_size = early_i[7] ? 8'(-early_i) : 8'(early_i);
    assign early_q_size = early_q[7] ? 8'(-early_q) : 8'(early_q);
    assign prompt_i_size = prompt_i[7] ? 8'(-prompt_i) : 8'(prompt_i);
    assign prompt_q_size = prompt_q[7] ? 8'(-prompt_q) : 8'(prompt_q);
    assign late_i_size = late_i[7] ? 8'(-late_i) : 8'(late_i);
    assign late_q_size = late_q[7] ? 8'(-late_q) : 8'(late_q);

    trk_clock_gate u_square_gate (
        .clk        (clk),
        .enable     (state == SQUARE),
        .test_enable(scan_en),
        .gated_clk  (square_clk)
    );

    always_ff @(posedge square_clk) begin
        early_q_square  <= 15'(early_q_size * early_q_size);
        late_q_square   <= 15'(late_q_size * late_q_size);
        prompt_q_square <= 15'(prompt_q_size * prompt_q_size);
        scale           <= word_scale;
        echo_mismatch   <= epoch_echo_check && !(|(echo_skip & channel_select)) && (word_echo != epoch_expected_echo);
        phase_zero      <= (prompt_i == 0) && (prompt_q == 0);
    end

    trk_clock_gate u_power_gate (
        .clk        (clk),
        .enable     ((state == SQUARE) || (state == SUM)),
        .test_enable(scan_en),
        .gated_clk  (power_clk)
    );

    always_ff @(posedge power_clk) begin
        if (state == SQUARE) begin
            early_power  <= 16'(early_i_size * early_i_size);
            late_power   <= 16'(late_i_size * late_i_size);
            prompt_power <= 16'(prompt_i_size * prompt_i_size);
        end else begin
            early_power  <= early_power + 16'(early_q_square);
            late_power   <= late_power + 16'(late_q_square);
            prompt_power <= prompt_power + 16'(prompt_q_square);
        end
    end

    // DIVIDER AND CORDIC
    // The restoring divider produces quotient bits 15 down to 0 of
    // |E - L| * 2^15 / (E + L), so the remainder starts at |E - L| itself.
    // A CORDIC step takes two cycles, the shift and then the add, to keep the
    // barrel shifter and the 18-bit adder out of one cycle.
    assign power_sum = 17'(early_power) + 17'(late_power);
    assign power_difference = 17'(early_power) - 17'(late_power);
    assign remainder_trial = remainder - 18'(divisor);
    assign quotient_bit = !remainder_trial[17];
    assign divider_active = (iteration < 5'(DIVIDER_STEPS));
    assign cordic_step = iteration[4:1];
    assign cordic_add = iteration[0];

    trk_clock_gate u_shift_gate (
        .clk        (clk),
        .enable     ((state == ITERATE) && !cordic_add),
        .test_enable(scan_en),
        .gated_clk  (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        shifted_x   <= cordic_x >>> cordic_step;
        shifted_y   <= cordic_y >>> cordic_step;
        angle       <= atan_step(cordic_step);
        cordic_down <= cordic_y[17];
    end

    trk_clock_gate u_prepare_gate (
        .clk        (clk),
        .enable     (state == PREPARE),
        .test_enable(scan_en),
        .gated_clk  (prepare_clk)
    );

    always_ff @(posedge prepare_clk) begin
        divisor       <= power_sum;
        code_negative <= power_difference[16];
        code_zero     <= (power_sum == '0);
    end

    trk_clock_gate u_divide_gate (
        .clk        (clk),
        .enable     ((state == PREPARE) || ((state == ITERATE) && divider_active)),
        .test_enable(scan_en),
        .gated_clk  (divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (state == PREPARE) begin
            remainder <= 18'(power_difference[16] ? -power_difference : power_difference);
            quotient  <= '0;
        end else begin
            remainder <= (quotient_bit ? remainder_trial : remainder) << 1;
            quotient  <= {quotient[14:0], quotient_bit};
        end
    end

    trk_clock_gate u_cordic_gate (
        .clk        (clk),
        .enable     ((state == SQUARE) || ((state == ITERATE) && cordic_add)),
        .test_enable(scan_en),
        .gated_clk  (cordic_clk)
    );

    always_ff @(posedge cordic_clk) begin
        if (state == SQUARE) begin
            cordic_x <= 18'(start_x) <<< 6;
            cordic_y <= 18'(start_y) <<< 6;
            cordic_z <= '0;
        end else if (!cordic_down) begin
            cordic_x <= cordic_x + shifted_y;
            cordic_y <= cordic_y - shifted_x;
            cordic_z <= cordic_z + angle;
        end else begin
            cordic_x <= cordic_x - shifted_y;
            cordic_y <= cordic_y + shifted_x;
            cordic_z <= cordic_z - angle;
        end
    end

    // FP32 CONVERSION
    trk_clock_gate u_normalize_gate (
        .clk        (clk),
        .enable     (state == NORMALIZE),
        .test_enable(scan_en),
        .gated_clk  (normalize_clk)
    );

    always_ff @(posedge normalize_clk) begin
        code_sign       <= code_negative;
        phase_sign      <= cordic_z[17];
        power_magnitude <= prompt_power;
        power_bias      <= 8'd127 + {3'b0, scale, 1'b0};
    end

    // The magnitudes are cleared after PACK and at the epoch start, so that a
    // skipped signal writes zeros through the same path and the back buffer
    // needs no data select.
    trk_clock_gate u_magnitude_gate (
        .clk        (clk),
        .enable     ((state == NORMALIZE) || (state == PACK) || ((state == IDLE) && epoch_start)),
        .test_enable(scan_en),
        .gated_clk  (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        if (state == NORMALIZE) begin
            code_magnitude  <= code_zero ? '0 : quotient;
            phase_magnitude <= phase_zero ? '0 : 16'(cordic_z[17] ? -cordic_z : cordic_z);
        end else begin
            code_magnitude  <= '0;
            phase_magnitude <= '0;
        end
    end

    // Code is q * 2^-15 and phase z * 2^-16. Both go straight into the back
    // buffer, and the power waits one cycle for the threshold compare.
    assign code_value = to_fp32(code_sign, code_magnitude, 8'd112);
    assign phase_value = to_fp32(phase_sign, phase_magnitude, 8'd111);
    assign power_pattern = to_fp32(1'b0, power_magnitude, power_bias);

    trk_clock_gate u_pack_gate (
        .clk        (clk),
        .enable     (state == PACK),
        .test_enable(scan_en),
        .gated_clk  (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
        power_value <= power_pattern[30:0];
    end

    // BACK BUFFER
    genvar slot;
    generate
        for (slot = 0; slot < BANDS; slot++) begin : g_slot
            logic [31:0] code;
            logic [31:0] phase;
            logic        present;
            logic        value_clk;
            logic        present_clk;

            trk_clock_gate u_value_gate (
                .clk        (clk),
                .enable     ((skip_signal || (state == PACK)) && (band == 2'(slot))),
                .test_enable(scan_en),
                .gated_clk  (value_clk)
            );

            always_ff @(posedge value_clk) begin
                code  <= code_value;
                phase <= phase_value;
            end

            trk_clock_gate u_present_gate (
                .clk        (clk),
                .enable     (slot_write && (band == 2'(slot))),
                .test_enable(scan_en),
                .gated_clk  (present_clk)
            );

            always_ff @(posedge present_clk or negedge rst_n) begin
                if (!rst_n) begin
                    present <= 1'b0;
                end else begin
                    present <= slot_present;
                end
            end
        end
    endgenerate

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_full           <= 1'b0;
            count_echo_mismatch <= 1'b0;
            count_absent        <= 1'b0;
        end else begin
            if (channel_done) begin
                back_full <= 1'b1;
            end else if (take) begin
                back_full <= 1'b0;
            end
            count_echo_mismatch <= (state == DECIDE) && echo_mismatch;
            count_absent        <= (skip_signal && channel_tracked) || ((state == DECIDE) && !slot_present);
        end
    end

    assign meas_valid = back_full;

    // PROTOCOL
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!epoch_start || (state == IDLE))
                else $error("trk_ingest: epoch_start before the last channel was taken");
            assert (!meas_take || back_full)
                else $error("trk_ingest: meas_take without measurements");
        end
    end

    // FRONT BUFFER
    trk_clock_gate u_front_gate (
        .clk        (clk),
        .enable     (take),
        .test_enable(scan_en),
        .gated_clk  (front_clk)
    );

    always_ff @(posedge front_clk) begin
        meas_code  <= {g_slot[2].code, g_slot[1].code, g_slot[0].code};
        meas_phase <= {g_slot[2].phase, g_slot[1].phase, g_slot[0].phase};
    end

    always_ff @(posedge front_clk or negedge rst_n) begin
        if (!rst_n) begin
            meas_present <= '0;
        end else begin
            meas_present <= {g_slot[2].present, g_slot[1].present, g_slot[0].present};
        end
    end

endmodule
