// FP32 fused multiply-add lane in four register stages.
module trk_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue_valid,
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [31:0] operand_c,
    input  logic        negate_product,
    input  logic        negate_addend,
    output logic [31:0] result,
    output logic [31:0] bypass,
    output logic        result_valid
);

    // The sum is formed in a window of 74 bits. The product occupies bits 47:0
    // and an addend that is not smaller than the product is placed with its
    // leading bit at 73, so the sum in the window is exact.
    localparam int WIDE = 75;                   // window plus sign
    localparam int WINDOW = 74;

    function automatic logic [WIDE-1:0] carries(
        input logic [WIDE-1:0] x,
        input logic [WIDE-1:0] y,
        input logic [WIDE-1:0] z
    );
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // CLOCK GATES
    logic stage1_valid;
    logic stage2_valid;
    logic stage3_valid;
    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;
    logic result_clk;
    logic bypass_clk;

    trk_clock_gate u_stage1_gate (
        .clk        (clk),
        .enable     (issue_valid),
        .test_enable(scan_en),
        .gated_clk  (stage1_clk)
    );

    trk_clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     (stage1_valid),
        .test_enable(scan_en),
        .gated_clk  (stage2_clk)
    );

    trk_clock_gate u_stage3_gate (
        .clk        (clk),
        .enable     (stage2_valid),
        .test_enable(scan_en),
        .gated_clk  (stage3_clk)
    );

    trk_clock_gate u_result_gate (
        .clk        (clk),
        .enable     (stage3_valid),
        .test_enable(scan_en),
        .gated_clk  (result_clk)
    );

    trk_clock_gate u_bypass_gate (
        .clk        (clk),
        .enable     (stage3_valid),
        .test_enable(scan_en),
        .gated_clk  (bypass_clk)
    );

    // VALID PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            stage1_valid <= issue_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            result_valid <= stage3_valid;
        end
    end

    // ---------------------------------------------------------------- STAGE 1

    // UNPACK
    logic [7:0]  exponent_a;
    logic [7:0]  exponent_b;
    logic [7:0]  exponent_c;
    logic        zero_a;
    logic        zero_b;
    logic        zero_c;
    logic        infinite_a;
    logic        infinite_b;
    logic        infinite_c;
    logic        nan_a;
    logic        nan_b;
    logic        nan_c;
    logic [23:0] significand_a;
    logic [23:0] significand_b;
    logic [23:0] significand_c;

    assign exponent_a = operand_a[30:23];
    assign exponent_b = operand_b[30:23];
    assign exponent_c = operand_c[30:23];
    assign zero_a = exponent_a == 8'd0;
    assign zero_b = exponent_b == 8'd0;
    assign zero_c = exponent_c == 8'd0;
    assign infinite_a = exponent_a == 8'd255 && operand_a[22:0] == 23'd0;
    assign infinite_b = exponent_b == 8'd255 && operand_b[22:0] == 23'd0;
    assign infinite_c = exponent_c == 8'd255 && operand_c[22:0] == 23'd0;
    assign nan_a = exponent_a == 8'd255 && operand_a[22:0] != 23'd0;
    assign nan_b = exponent_b == 8'd255 && operand_b[22:0] != 23'd0;
    assign nan_c = exponent_c == 8'd255 && operand_c[22:0] != 23'd0;

    // Subnormal inputs read as zeros. The multiplier operands keep their
    // fraction, and a zero product is cleared in stage 2 instead, to keep the
    // zero test out of the Booth select path.
    assign significand_a = {1'b1, operand_a[22:0]};
    assign significand_b = {1'b1, operand_b[22:0]};
    assign significand_c = zero_c ? 24'd0 : {1'b1, operand_c[22:0]};

    // SIGNS AND SPECIAL OPERANDS
    logic product_sign;
    logic addend_sign;
    logic effective_subtract;
    logic product_infinite;
    logic invalid;
    logic infinite;
    logic infinite_sign;

    assign product_sign = operand_a[31] ^ operand_b[31] ^ negate_product;
    assign addend_sign = operand_c[31] ^ negate_addend;
    assign effective_subtract = product_sign ^ addend_sign;
    assign product_infinite = infinite_a | infinite_b;
    assign invalid = nan_a | nan_b | nan_c
                   | (infinite_a & zero_b)
                   | (infinite_b & zero_a)
                   | (product_infinite & infinite_c & effective_subtract);
    assign infinite = product_infinite | infinite_c;
    assign infinite_sign = product_infinite ? product_sign : addend_sign;

    // EXPONENTS AND ALIGNMENT
    // The addend is shifted right from the top of the window by
    // exponent_a + exponent_b - exponent_c - 100. A negative amount means the
    // addend dominates, so it stays at the top and the exponent is taken from it.
    logic [10:0] product_exponent;              // two's complement
    logic [10:0] exponent_difference;
    logic        addend_on_top;
    logic [10:0] top_exponent;
    logic [6:0]  alignment_shift;

    assign product_exponent = {3'd0, exponent_a} + {3'd0, exponent_b} - 11'd100;
    assign exponent_difference = product_exponent - {3'd0, exponent_c};
    assign addend_on_top = zero_a | zero_b | exponent_difference[10];
    assign top_exponent = (addend_on_top && !zero_c) ? {3'd0, exponent_c} : product_exponent;
    assign alignment_shift = addend_on_top ? 7'd0
                           : (exponent_difference[9:7] != 3'd0) ? 7'd127
                           : exponent_difference[6:0];

    // BOOTH PARTIAL PRODUCTS
    // Radix-4 digits of significand_b select 0, 1 or 2 times significand_a. A
    // negative row is inverted and its +1 is carried in the next row. The
    // sign extensions are replaced by the inverted sign and constant ones,
    // which makes the row sum exact modulo 2^75.
    logic [26:0]     multiplier_bits;
    logic [12:0]     booth_negative;
    logic [24:0]     booth_magnitude [13];
    logic [24:0]     booth_row [13];
    logic [WIDE-1:0] partial [13];

    assign multiplier_bits = {2'b0, significand_b, 1'b0};

    for (genvar i = 0; i < 13; i++) begin : g_booth
        logic high;
        logic middle;
        logic low;
        logic select_one;
        logic select_two;

        assign high = multiplier_bits[2 * i + 2];
        assign middle = multiplier_bits[2 * i + 1];
        assign low = multiplier_bits[2 * i];
        assign select_one = middle ^ low;
        assign select_two = (high & !middle & !low) | (!high & middle & low);
        assign booth_negative[i] = high & !(middle & low);
        assign booth_magnitude[i] = ({25{select_one}} & {1'b0, significand_a})
                                  | ({25{select_two}} & {significand_a, 1'b0});
        assign booth_row[i] = booth_magnitude[i] ^ {25{booth_negative[i]}};
    end

    assign partial[0] = WIDE'({!booth_negative[0], booth_negative[0], booth_negative[0], booth_row[0]});
    for (genvar i = 1; i < 12; i++) begin : g_row
        assign partial[i] = (WIDE'({1'b1, !booth_negative[i], booth_row[i], 1'b0, booth_negative[i - 1]}) << (2 * i - 2));
    end
    assign partial[12] = {{(WIDE - 50){1'b1}}, !booth_negative[12], booth_row[12], 1'b0, booth_negative[11], 22'd0};

    // CARRY-SAVE TREE
    // Stage 1 takes the thirteen rows down to four. The last two 3:2 levels
    // run in stage 2, beside the addend's alignment shift, so that the
    // operand multiplexers and the Booth selects have the time they need in
    // stage 1.
    logic [WIDE-1:0] level1 [9];
    logic [WIDE-1:0] level2 [6];
    logic [WIDE-1:0] level3 [4];

    for (genvar g = 0; g < 4; g++) begin : g_level1
        assign level1[2 * g] = partial[3 * g] ^ partial[3 * g + 1] ^ partial[3 * g + 2];
        assign level1[2 * g + 1] = carries(partial[3 * g], partial[3 * g + 1], partial[3 * g + 2]);
    end
    assign level1[8] = partial[12];

    for (genvar g = 0; g < 3; g++) begin : g_level2
        assign level2[2 * g] = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
        assign level2[2 * g + 1] = carries(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_level3
        assign level3[2 * g] = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
        assign level3[2 * g + 1] = carries(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    // STAGE 1 REGISTERS
    logic [WIDE-1:0] stage1_sum0;
    logic [WIDE-1:0] stage1_carry0;
    logic [WIDE-1:0] stage1_sum1;
    logic [WIDE-1:0] stage1_carry1;
    logic [23:0]     stage1_addend;
    logic [6:0]      stage1_shift;
    logic [10:0]     stage1_exponent;
    logic            stage1_subtract;
    logic            stage1_product_sign;
    logic            stage1_addend_sign;
    logic            stage1_product_zero;
    logic            stage1_both_zero;
    logic            stage1_invalid;
    logic            stage1_infinite;
    logic            stage1_infinite_sign;

    always_ff @(posedge stage1_clk) begin
        stage1_sum0 <= level3[0];
        stage1_carry0 <= level3[1];
        stage1_sum1 <= level3[2];
        stage1_carry1 <= level3[3];
        stage1_addend <= significand_c;
        stage1_shift <= alignment_shift;
        stage1_exponent <= top_exponent;
        stage1_subtract <= effective_subtract;
        stage1_product_sign <= product_sign;
        stage1_addend_sign <= addend_sign;
        stage1_product_zero <= zero_a | zero_b;
        stage1_both_zero <= (zero_a | zero_b) & zero_c;
        stage1_invalid <= invalid;
        stage1_infinite <= infinite;
        stage1_infinite_sign <= infinite_sign;
    end

    // ---------------------------------------------------------------- STAGE 2

    // ADDEND ALIGNMENT
    // Addend bits that fall below the window only set the sticky bit. For an
    // effective subtraction the addend is inverted without the +1, so the
    // window sum is one less than the difference and is corrected in stage 3.
    logic [WINDOW-1:0] aligned_addend;
    logic [WIDE-1:0]   addend_term;
    logic [4:0]        addend_trailing_zeros;
    logic              addend_sticky;

    assign aligned_addend = {stage1_addend, 50'd0} >> stage1_shift;
    assign addend_term = {1'b0, aligned_addend} ^ {WIDE{stage1_subtract}};

    always_comb begin
        addend_trailing_zeros = 5'd23;
        for (int i = 22; i >= 0; i--) begin
            if (stage1_addend[i]) begin
                addend_trailing_zeros = 5'(i);
            end
        end
    end

    assign addend_sticky = stage1_addend != 24'd0 && {1'b0, stage1_shift} > 8'd50 + {3'd0, addend_trailing_zeros};

    // PRODUCT ROWS
    // The four registered rows are reduced to two by the last two 3:2
    // levels of the product tree, in parallel with the alignment shift.
    logic [WIDE-1:0] level4 [3];
    logic [WIDE-1:0] product_sum;
    logic [WIDE-1:0] product_carry;

    assign level4[0] = stage1_sum0 ^ stage1_carry0 ^ stage1_sum1;
    assign level4[1] = carries(stage1_sum0, stage1_carry0, stage1_sum1);
    assign level4[2] = stage1_carry1;
    assign product_sum = level4[0] ^ level4[1] ^ level4[2];
    assign product_carry = carries(level4[0], level4[1], level4[2]);

    // PRODUCT AND ADDEND MERGE
    logic [WIDE-1:0] kept_sum;
    logic [WIDE-1:0] kept_carry;
    logic [WIDE-1:0] merged_sum;
    logic [WIDE-1:0] merged_carry;

    assign kept_sum = product_sum & {WIDE{!stage1_product_zero}};
    assign kept_carry = product_carry & {WIDE{!stage1_product_zero}};
    assign merged_sum = kept_sum ^ kept_carry ^ addend_term;
    assign merged_carry = carries(kept_sum, kept_carry, addend_term);

    // CONDITIONAL BLOCK SUMS
    // Each block of the window adds with carry-in 0 and 1 through its own
    // Kogge-Stone prefix.
    localparam int BLOCK = 15;
    localparam int BLOCKS = WIDE / BLOCK;
    localparam int BLOCK_LEVELS = 4;

    logic [WIDE-1:0]   half_sum;
    logic [WIDE-1:0]   group_generate [BLOCK_LEVELS + 1];
    logic [WIDE-1:0]   group_propagate [BLOCK_LEVELS + 1];
    logic [WIDE-1:0]   carry_in_zero;
    logic [WIDE-1:0]   carry_in_one;

    assign half_sum = merged_sum ^ merged_carry;
    assign group_generate[0] = merged_sum & merged_carry;
    assign group_propagate[0] = half_sum;

    for (genvar level = 1; level <= BLOCK_LEVELS; level++) begin : g_prefix
        localparam int SPAN = 1 << (level - 1);
        for (genvar i = 0; i < WIDE; i++) begin : g_bit
            if (i % BLOCK >= SPAN) begin : g_merge
                assign group_generate[level][i] = group_generate[level - 1][i] | (group_propagate[level - 1][i] & group_generate[level - 1][i - SPAN]);
                assign group_propagate[level][i] = group_propagate[level - 1][i] & group_propagate[level - 1][i - SPAN];
            end else begin : g_keep
                assign group_generate[level][i] = group_generate[level - 1][i];
                assign group_propagate[level][i] = group_propagate[level - 1][i];
            end
        end
    end

    for (genvar i = 0; i < WIDE; i++) begin : g_block_carry
        if (i % BLOCK == 0) begin : g_first
            assign carry_in_zero[i] = 1'b0;
            assign carry_in_one[i] = 1'b1;
        end else begin : g_next
            assign carry_in_zero[i] = group_generate[BLOCK_LEVELS][i - 1];
            assign carry_in_one[i] = group_generate[BLOCK_LEVELS][i - 1] | group_propagate[BLOCK_LEVELS][i - 1];
        end
    end

    // BLOCK CARRIES
    // The carries into every block come from a prefix over the block
    // generates and propagates, so that each block enters stage 3 with its own
    // registered carries instead of a carry select that spans the window.
    logic [BLOCKS-1:0] block_generate;
    logic [BLOCKS-1:0] block_propagate;
    logic [BLOCKS-1:0] lower_generate [3];
    logic [BLOCKS-1:0] lower_propagate [3];
    logic [BLOCKS-1:0] block_carry_zero;
    logic [BLOCKS-1:0] block_carry_one;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
        assign block_generate[k] = group_generate[BLOCK_LEVELS][BLOCK * k + BLOCK - 1];
        assign block_propagate[k] = group_propagate[BLOCK_LEVELS][BLOCK * k + BLOCK - 1];
    end

    assign lower_generate[0] = block_generate;
    assign lower_propagate[0] = block_propagate;
    for (genvar level = 1; level <= 2; level++) begin : g_lower
        localparam int SPAN = 1 << (level - 1);
        for (genvar k = 0; k < BLOCKS; k++) begin : g_block
            if (k >= SPAN) begin : g_merge
                assign lower_generate[level][k] = lower_generate[level - 1][k] | (lower_propagate[level - 1][k] & lower_generate[level - 1][k - SPAN]);
                assign lower_propagate[level][k] = lower_propagate[level - 1][k] & lower_propagate[level - 1][k - SPAN];
            end else begin : g_keep
                assign lower_generate[level][k] = lower_generate[level - 1][k];
                assign lower_propagate[level][k] = lower_propagate[level - 1][k];
            end
        end
    end

    assign block_carry_zero = {lower_generate[2][BLOCKS-2:0], 1'b0};
    assign block_carry_one = {lower_generate[2][BLOCKS-2:0] | lower_propagate[2][BLOCKS-2:0], 1'b1};

    // MAGNITUDE SELECTS
    // The window sum is one less than the difference. A non-negative sum takes
    // the +1, and a negative sum is complemented. With addend sticky bits the
    // sum itself is the floor of the exact difference. The sign of the sum
    // comes from the top block's prefix and its block carry, at the end of
    // the stage, so it is registered as it is: each block registers its carry
    // for a non-negative sum (carry_if_positive) beside its plain carry, and
    // stage 3 selects between them with the registered sign.
    logic              complement;
    logic              sum_negative;
    logic [BLOCKS-1:0] carry_if_positive;

    assign complement = stage1_subtract && !addend_sticky;
    assign sum_negative = half_sum[WIDE-1] ^ (group_generate[BLOCK_LEVELS][WIDE-2]
                        | (group_propagate[BLOCK_LEVELS][WIDE-2] & block_carry_zero[BLOCKS-1]));
    assign carry_if_positive = complement ? block_carry_one : block_carry_zero;

    // STAGE 2 REGISTERS
    logic [WIDE-1:0]   stage2_sum_zero;
    logic [WIDE-1:0]   stage2_sum_one;
    logic [BLOCKS-1:0] stage2_carry_zero;
    logic [BLOCKS-1:0] stage2_carry_positive;
    logic [10:0]       stage2_exponent;
    logic              stage2_sticky;
    logic              stage2_addend_sign;
    logic              stage2_product_sign;
    logic              stage2_zero_sign;
    logic              stage2_invalid;
    logic              stage2_infinite;
    logic              stage2_infinite_sign;

    always_ff @(posedge stage2_clk) begin
        stage2_sum_zero <= half_sum ^ carry_in_zero;
        stage2_sum_one <= half_sum ^ carry_in_one;
        stage2_carry_zero <= block_carry_zero;
        stage2_carry_positive <= carry_if_positive;
        stage2_exponent <= stage1_exponent;
        stage2_sticky <= addend_sticky;
        stage2_addend_sign <= stage1_addend_sign;
        stage2_product_sign <= stage1_product_sign;
        stage2_zero_sign <= stage1_both_zero & stage1_product_sign & stage1_addend_sign;
        stage2_invalid <= stage1_invalid;
        stage2_infinite <= stage1_infinite;
        stage2_infinite_sign <= stage1_infinite_sign;
    end

    // One copy of the sum's sign and of the complement flag for each block,
    // each behind its own clock gate so that synthesis keeps the copies
    // apart. A single register would drive all 74 magnitude bits through a
    // chain of buffers.
    logic [BLOCKS-1:0] stage2_negative;
    logic [BLOCKS-1:0] stage2_complement;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_negate
        logic negate_clk;

        trk_clock_gate u_negate_gate (
            .clk        (clk),
            .enable     (stage1_valid),
            .test_enable(scan_en),
            .gated_clk  (negate_clk)
        );

        always_ff @(posedge negate_clk) begin
            stage2_negative[k] <= sum_negative;
            stage2_complement[k] <= complement;
        end
    end

    // ---------------------------------------------------------------- STAGE 3

    // MAGNITUDE
    // A negative sum takes its plain carries and is inverted when
    // complemented; a non-negative one takes the carries that include the +1
    // of a complemented sum.
    logic [BLOCKS-1:0] take_one;
    logic [BLOCKS-1:0] negate;
    logic              stage2_sign;
    logic [WINDOW-1:0] magnitude;

    assign take_one = (stage2_negative & stage2_carry_zero) | (~stage2_negative & stage2_carry_positive);
    assign negate = stage2_complement & stage2_negative;
    assign stage2_sign = negate[BLOCKS-1] ? stage2_addend_sign : stage2_product_sign;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_magnitude
        localparam int WIDTH = (k == BLOCKS - 1) ? BLOCK - 1 : BLOCK;
        assign magnitude[BLOCK * k +: WIDTH] = (take_one[k] ? stage2_sum_one[BLOCK * k +: WIDTH] : stage2_sum_zero[BLOCK * k +: WIDTH]) ^ {WIDTH{negate[k]}};
    end

    // LEADING-ZERO COUNT
    // A one is appended below the window so that a zero magnitude counts 74.
    logic [127:0] count_input;
    logic [63:0]  count_any1;
    logic [63:0]  count_value1;
    logic [31:0]  count_any2;
    logic [1:0]   count_value2 [32];
    logic [15:0]  count_any3;
    logic [2:0]   count_value3 [16];
    logic [7:0]   count_any4;
    logic [3:0]   count_value4 [8];
    logic [3:0]   count_any5;
    logic [4:0]   count_value5 [4];
    logic [1:0]   count_any6;
    logic [5:0]   count_value6 [2];
    logic [6:0]   leading_zeros;

    assign count_input = {magnitude, 1'b1, 53'd0};

    for (genvar g = 0; g < 64; g++) begin : g_count1
        assign count_any1[g] = count_input[2 * g + 1] | count_input[2 * g];
        assign count_value1[g] = !count_input[2 * g + 1];
    end
    for (genvar g = 0; g < 32; g++) begin : g_count2
        assign count_any2[g] = count_any1[2 * g + 1] | count_any1[2 * g];
        assign count_value2[g] = count_any1[2 * g + 1] ? {1'b0, count_value1[2 * g + 1]} : {1'b1, count_value1[2 * g]};
    end
    for (genvar g = 0; g < 16; g++) begin : g_count3
        assign count_any3[g] = count_any2[2 * g + 1] | count_any2[2 * g];
        assign count_value3[g] = count_any2[2 * g + 1] ? {1'b0, count_value2[2 * g + 1]} : {1'b1, count_value2[2 * g]};
    end
    for (genvar g = 0; g < 8; g++) begin : g_count4
        assign count_any4[g] = count_any3[2 * g + 1] | count_any3[2 * g];
        assign count_value4[g] = count_any3[2 * g + 1] ? {1'b0, count_value3[2 * g + 1]} : {1'b1, count_value3[2 * g]};
    end
    for (genvar g = 0; g < 4; g++) begin : g_count5
        assign count_any5[g] = count_any4[2 * g + 1] | count_any4[2 * g];
        assign count_value5[g] = count_any4[2 * g + 1] ? {1'b0, count_value4[2 * g + 1]} : {1'b1, count_value4[2 * g]};
    end
    for (genvar g = 0; g < 2; g++) begin : g_count6
        assign count_any6[g] = count_any5[2 * g + 1] | count_any5[2 * g];
        assign count_value6[g] = count_any5[2 * g + 1] ? {1'b0, count_value5[2 * g + 1]} : {1'b1, count_value5[2 * g]};
    end
    assign leading_zeros = count_any6[1] ? {1'b0, count_value6[1]} : {1'b1, count_value6[0]};

    // COARSE NORMALIZE
    // Stage 3 shifts by the multiples of 4 in the count and stage 4 by the
    // rest. Bits that stay below the round position for every fine shift are
    // reduced to one sticky bit, taken from the unshifted magnitude in parallel
    // with the count.
    localparam int FINE_BITS = 2;
    localparam int FINE = 1 << FINE_BITS;
    localparam int KEEP = 24 + 1 + FINE;    // significand, round bit, fine range
    localparam int LOW = WINDOW - KEEP;     // bits below the kept range

    logic [WINDOW-1:0]     coarse_level [8];
    logic [WINDOW-1:0]     coarse;
    logic [(128/FINE)-1:0] low_part_any;
    logic                  coarse_sticky;

    // The largest step goes first, because the high count bits settle first
    // and the last step only feeds the kept bits.
    assign coarse_level[7] = magnitude;
    for (genvar level = 6; level >= FINE_BITS; level--) begin : g_coarse
        assign coarse_level[level] = leading_zeros[level] ? coarse_level[level + 1] << (1 << level) : coarse_level[level + 1];
    end
    assign coarse = coarse_level[FINE_BITS];

    for (genvar k = 0; k < 128 / FINE; k++) begin : g_low_part
        if (FINE * k < LOW) begin : g_bits
            assign low_part_any[k] = magnitude[LOW-1-FINE*k:0] != '0;
        end else begin : g_none
            assign low_part_any[k] = 1'b0;
        end
    end
    assign coarse_sticky = stage2_sticky | low_part_any[leading_zeros[6:FINE_BITS]];

    // EXPONENT RANGE LIMITS
    // The rounded exponent is exponent - count (+1 on a rounding carry). It is
    // tiny when at most 0 and huge when above 254, so both checks become
    // compares of the count against limits taken from the exponent. The
    // exponent is known before the count, which keeps the 11-bit subtraction
    // out of the stage 4 select. A limit is clipped to 0..128, and the count
    // never exceeds 127.
    function automatic logic [7:0] count_limit(input logic [10:0] value);
        if (value[10]) begin
            return 8'd0;
        end else if (value > 11'd128) begin
            return 8'd128;
        end else begin
            return value[7:0];
        end
    endfunction

    // STAGE 3 REGISTERS
    logic [KEEP-1:0] stage3_coarse;
    logic [6:0]      stage3_leading_zeros;
    logic [10:0]     stage3_exponent;
    logic [7:0]      stage3_tiny_base_limit;
    logic [7:0]      stage3_tiny_next_limit;
    logic [7:0]      stage3_huge_base_limit;
    logic [7:0]      stage3_huge_next_limit;
    logic            stage3_sticky;
    logic            stage3_sign;
    logic            stage3_zero_sign;
    logic            stage3_invalid;
    logic            stage3_infinite;
    logic            stage3_infinite_sign;

    always_ff @(posedge stage3_clk) begin
        stage3_coarse <= coarse[WINDOW-1 -: KEEP];
        stage3_leading_zeros <= leading_zeros;
        stage3_exponent <= stage2_exponent;
        stage3_tiny_base_limit <= count_limit(stage2_exponent);
        stage3_tiny_next_limit <= count_limit(stage2_exponent + 11'd1);
        stage3_huge_base_limit <= count_limit(stage2_exponent - 11'd254);
        stage3_huge_next_limit <= count_limit(stage2_exponent - 11'd253);
        stage3_sticky <= coarse_sticky;
        stage3_sign <= stage2_sign;
        stage3_zero_sign <= stage2_zero_sign;
        stage3_invalid <= stage2_invalid;
        stage3_infinite <= stage2_infinite;
        stage3_infinite_sign <= stage2_infinite_sign;
    end

    // ---------------------------------------------------------------- STAGE 4

    // FINE NORMALIZE
    // The sticky bit is taken from a prefix OR of the low bits, selected by
    // the same shift amount, so it is ready together with the round bit.
    logic [KEEP-1:0] normalized;
    logic [23:0]     kept;
    logic            round_bit;
    logic [FINE-1:0] low_any;
    logic            sticky;

    assign normalized = stage3_coarse << stage3_leading_zeros[FINE_BITS-1:0];
    assign kept = normalized[KEEP-1 -: 24];
    assign round_bit = normalized[KEEP-25];

    for (genvar i = 0; i < FINE; i++) begin : g_low_any
        assign low_any[i] = stage3_coarse[FINE-1-i:0] != '0;
    end
    assign sticky = stage3_sticky | low_any[stage3_leading_zeros[FINE_BITS-1:0]];

    // ROUND TO NEAREST EVEN
    // Both exponent candidates are formed while the significand is shifted.
    // The exponent is rounded as if unbounded, then checked against both ends
    // of the FP32 range.
    logic        round_up;
    logic [22:0] kept_plus_one;
    logic        kept_all_ones;
    logic [FINE-1:0] coarse_all_ones;
    logic        carry_out;
    logic [22:0] fraction;
    logic [7:0]  exponent_base;
    logic [7:0]  exponent_next;
    logic [7:0]  exponent;
    logic        tiny_base;
    logic        tiny_next;
    logic        huge_base;
    logic        huge_next;
    logic        tiny;
    logic        huge;
    logic        exact_zero;
    logic [31:0] packed_result;

    assign round_up = round_bit & (sticky | kept[0]);

    // Kogge-Stone prefix AND for the increment
    logic [23:0] ones_below [6];

    assign ones_below[0] = kept;
    for (genvar level = 1; level <= 5; level++) begin : g_ones
        localparam int SPAN = 1 << (level - 1);
        for (genvar i = 0; i < 24; i++) begin : g_bit
            if (i >= SPAN) begin : g_merge
                assign ones_below[level][i] = ones_below[level - 1][i] & ones_below[level - 1][i - SPAN];
            end else begin : g_keep
                assign ones_below[level][i] = ones_below[level - 1][i];
            end
        end
    end

    assign kept_plus_one = kept[22:0] ^ {ones_below[5][21:0], 1'b1};
    // The all-ones test is taken for every fine shift straight from the
    // register, so the rounding carry does not wait for the increment prefix.
    for (genvar i = 0; i < FINE; i++) begin : g_all_ones
        assign coarse_all_ones[i] = &stage3_coarse[KEEP-1-i -: 24];
    end
    assign kept_all_ones = coarse_all_ones[stage3_leading_zeros[FINE_BITS-1:0]];
    assign fraction = round_up ? kept_plus_one : kept[22:0];
    assign carry_out = round_up & kept_all_ones;

    assign exponent_base = stage3_exponent[7:0] - {1'b0, stage3_leading_zeros};
    assign exponent_next = stage3_exponent[7:0] - {1'b0, stage3_leading_zeros} + 8'd1;
    assign tiny_base = {1'b0, stage3_leading_zeros} >= stage3_tiny_base_limit;
    assign tiny_next = {1'b0, stage3_leading_zeros} >= stage3_tiny_next_limit;
    assign huge_base = {1'b0, stage3_leading_zeros} < stage3_huge_base_limit;
    assign huge_next = {1'b0, stage3_leading_zeros} < stage3_huge_next_limit;

    assign exponent = carry_out ? exponent_next : exponent_base;
    assign tiny = carry_out ? tiny_next : tiny_base;
    assign huge = carry_out ? huge_next : huge_base;
    assign exact_zero = stage3_leading_zeros == 7'd74;

    always_comb begin
        if (stage3_invalid) begin
            packed_result = 32'h7FC0_0000;
        end else if (stage3_infinite) begin
            packed_result = {stage3_infinite_sign, 31'h7F80_0000};
        end else if (exact_zero) begin
            packed_result = {stage3_zero_sign, 31'd0};
        end else if (tiny) begin
            packed_result = {stage3_sign, 31'd0};
        end else if (huge) begin
            packed_result = {stage3_sign, 31'h7F80_0000};
        end else begin
            packed_result = {stage3_sign, exponent, fraction};
        end
    end

    // RESULT REGISTERS
    // The operand bypass takes its own copy of the result. The copy has its
    // own clock gate, which keeps synthesis from merging the two registers,
    // so the bypass does not share the buffer tree of the register file loads.
    always_ff @(posedge result_clk) begin
        result <= packed_result;
    end

    always_ff @(posedge bypass_clk) begin
        bypass <= packed_result;
    end

endmodule
