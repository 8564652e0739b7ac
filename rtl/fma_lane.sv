// FP32 fused multiply-add lane

module fma_lane #(
    parameter int TAG_WIDTH = 8,
    /* verilator lint_off UNUSEDPARAM */
    parameter bit GRADE_1GHZ = 1'b0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 advance,
    input  logic                 in_valid,
    input  logic [31:0]          in_a,
    input  logic [31:0]          in_b,
    input  logic [31:0]          in_c,
    input  logic                 in_neg_ab,
    input  logic                 in_neg_c,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [31:0]          out_result,
    output logic [TAG_WIDTH-1:0] out_tag
);

    // The sum is formed in a 74-bit field. The product takes bits 47:0 and the
    // addend starts at bits 73:50 before its right shift. An addend further
    // above the product is not moved up, because the product then only acts
    // as sticky bits and the rounded result does not change.
    localparam int FIELD_WIDTH = 74;
    localparam int ALIGN_WIDTH = FIELD_WIDTH + 24;
    localparam logic signed [9:0] MAX_SHIFT = 10'(ALIGN_WIDTH - 1);

    // X1 registers
    logic                   x1_valid;
    logic [TAG_WIDTH-1:0]   x1_tag;
    logic [47:0]            x1_product;
    logic                   x1_product_zero;
    logic [FIELD_WIDTH-1:0] x1_addend;
    logic                   x1_addend_sticky;
    logic                   x1_subtract;
    logic                   x1_product_sign;
    logic                   x1_addend_sign;
    logic signed [9:0]      x1_exponent;
    logic                   x1_special;
    logic                   x1_special_nan;
    logic                   x1_special_sign;

    // X2 registers
    logic                   x2_valid;
    logic [TAG_WIDTH-1:0]   x2_tag;
    logic [FIELD_WIDTH-1:0] x2_magnitude;
    logic                   x2_sticky;
    logic                   x2_sign;
    logic                   x2_zero_sign;
    logic signed [9:0]      x2_exponent;
    logic                   x2_special;
    logic                   x2_special_nan;
    logic                   x2_special_sign;

    // X3 registers
    logic                   x3_valid;
    logic [TAG_WIDTH-1:0]   x3_tag;
    logic [22:0]            x3_fraction;
    logic                   x3_guard;
    logic                   x3_sticky;
    logic                   x3_zero;
    logic                   x3_sign;
    logic                   x3_zero_sign;
    logic signed [9:0]      x3_exponent;
    logic                   x3_special;
    logic                   x3_special_nan;
    logic                   x3_special_sign;

    // X4 registers
    logic                   x4_valid;
    logic [TAG_WIDTH-1:0]   x4_tag;
    logic [31:0]            x4_result;

    // 1 GHz grade values for the shared registers
    logic [47:0]            grade_product;
    logic [FIELD_WIDTH-1:0] grade_addend;
    logic                   grade_addend_sticky;
    logic [FIELD_WIDTH-1:0] grade_magnitude;
    logic                   grade_reverse;
    logic [22:0]            grade_fraction;
    logic                   grade_guard;
    logic                   grade_sticky;
    logic signed [9:0]      grade_exponent;

    // X1 stage: multiply and align

    // Unpack the operands
    logic [7:0] a_exponent;
    logic [7:0] b_exponent;
    logic [7:0] c_exponent;
    assign a_exponent = in_a[30:23];
    assign b_exponent = in_b[30:23];
    assign c_exponent = in_c[30:23];

    // Classify the operands, denormals as zeros
    logic a_zero;
    logic b_zero;
    logic c_zero;
    logic a_maximum;
    logic b_maximum;
    logic c_maximum;
    assign a_zero = a_exponent == 8'h00;
    assign b_zero = b_exponent == 8'h00;
    assign c_zero = c_exponent == 8'h00;
    assign a_maximum = a_exponent == 8'hFF;
    assign b_maximum = b_exponent == 8'hFF;
    assign c_maximum = c_exponent == 8'hFF;

    logic a_nan;
    logic b_nan;
    logic c_nan;
    logic a_infinite;
    logic b_infinite;
    logic c_infinite;
    assign a_nan = a_maximum & (in_a[22:0] != 23'd0);
    assign b_nan = b_maximum & (in_b[22:0] != 23'd0);
    assign c_nan = c_maximum & (in_c[22:0] != 23'd0);
    assign a_infinite = a_maximum & (in_a[22:0] == 23'd0);
    assign b_infinite = b_maximum & (in_b[22:0] == 23'd0);
    assign c_infinite = c_maximum & (in_c[22:0] == 23'd0);

    // Form the signs
    logic product_sign;
    logic addend_sign;
    logic subtract;
    assign product_sign = in_a[31] ^ in_b[31] ^ in_neg_ab;
    assign addend_sign = in_c[31] ^ in_neg_c;
    assign subtract = product_sign ^ addend_sign;

    // Detect NaN and infinite results
    logic product_infinite;
    logic special_nan;
    logic special;
    logic special_sign;
    assign product_infinite = a_infinite | b_infinite;
    assign special_nan = a_nan | b_nan | c_nan
                       | (a_infinite & b_zero)
                       | (b_infinite & a_zero)
                       | (product_infinite & c_infinite & subtract);
    assign special = special_nan | product_infinite | c_infinite;
    assign special_sign = product_infinite ? product_sign : addend_sign;

    // Multiply the significands
    // A zero or denormal factor is cleared at X2 instead of here, to keep
    // the exponent test out of the multiplier inputs.
    logic [23:0] a_significand;
    logic [23:0] b_significand;
    logic [23:0] c_significand;
    logic [47:0] product;
    assign a_significand = {1'b1, in_a[22:0]};
    assign b_significand = {1'b1, in_b[22:0]};
    assign c_significand = c_zero ? 24'd0 : {1'b1, in_c[22:0]};
    assign product = GRADE_1GHZ ? grade_product : a_significand * b_significand;

    // Compute the alignment shift
    // The exponent carried down the pipe is the biased exponent that a
    // leading one at field bit 73 would have, hence ea + eb - 100.
    logic signed [9:0] shift_raw;
    logic signed [9:0] product_exponent;
    logic              addend_dominant;
    logic [6:0]        shift;
    logic signed [9:0] exponent;
    assign product_exponent = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd100;
    assign shift_raw = product_exponent - $signed({2'b00, c_exponent});
    assign addend_dominant = ~c_zero & ((a_zero | b_zero) | shift_raw[9]);
    assign exponent = addend_dominant ? $signed({2'b00, c_exponent}) : product_exponent;

    always_comb begin
        if (addend_dominant) begin
            shift = 7'd0;
        end else if (shift_raw > MAX_SHIFT) begin
            shift = MAX_SHIFT[6:0];
        end else begin
            shift = shift_raw[6:0];
        end
    end

    // Align the addend
    // The shift stops at 97, where the leading addend bit is the last one
    // left in the sticky bits.
    logic [ALIGN_WIDTH-1:0] aligned;
    assign aligned = {c_significand, {FIELD_WIDTH{1'b0}}} >> shift;

    // Load X1
    always_ff @(posedge clk) begin
        if (reset) begin
            x1_valid <= 1'b0;
            x1_tag <= '0;
        end else if (advance) begin
            x1_valid <= in_valid;
            x1_tag <= in_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            x1_product <= product;
            x1_product_zero <= a_zero | b_zero;
            x1_addend <= GRADE_1GHZ ? grade_addend : aligned[ALIGN_WIDTH-1:24];
            x1_addend_sticky <= GRADE_1GHZ ? grade_addend_sticky : aligned[23:0] != 24'd0;
            x1_subtract <= subtract;
            x1_product_sign <= product_sign;
            x1_addend_sign <= addend_sign;
            x1_exponent <= exponent;
            x1_special <= special;
            x1_special_nan <= special_nan;
            x1_special_sign <= special_sign;
        end
    end

    // X2 stage: add

    // Clear the product of a zero factor
    logic [47:0] product_operand;
    assign product_operand = x1_product_zero ? 48'd0 : x1_product;

    // Add the addend, or subtract it with a borrow for its sticky bits
    logic [FIELD_WIDTH-1:0] addend_operand;
    logic                   borrow_free;
    logic [FIELD_WIDTH:0]   forward_sum;
    assign addend_operand = x1_subtract ? ~x1_addend : x1_addend;
    assign borrow_free = x1_subtract & ~x1_addend_sticky;
    assign forward_sum = {27'd0, product_operand} + {1'b0, addend_operand} + {{FIELD_WIDTH{1'b0}}, borrow_free};

    // Subtract the product instead when the addend is larger
    logic [FIELD_WIDTH-1:0] reverse_difference;
    logic                   reverse;
    assign reverse_difference = x1_addend - {26'd0, product_operand};
    assign reverse = x1_subtract & ~forward_sum[FIELD_WIDTH];

    // Load X2
    always_ff @(posedge clk) begin
        if (reset) begin
            x2_valid <= 1'b0;
            x2_tag <= '0;
        end else if (advance) begin
            x2_valid <= x1_valid;
            x2_tag <= x1_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            x2_magnitude <= GRADE_1GHZ ? grade_magnitude : reverse ? reverse_difference : forward_sum[FIELD_WIDTH-1:0];
            x2_sticky <= x1_addend_sticky;
            x2_sign <= (GRADE_1GHZ ? grade_reverse : reverse) ? x1_addend_sign : x1_product_sign;
            x2_zero_sign <= x1_product_sign & ~x1_subtract;
            x2_exponent <= x1_exponent;
            x2_special <= x1_special;
            x2_special_nan <= x1_special_nan;
            x2_special_sign <= x1_special_sign;
        end
    end

    // X3 stage: normalize

    // Count the leading zeros
    logic [6:0] leading_zeros;
    always_comb begin
        leading_zeros = 7'(FIELD_WIDTH);
        for (int i = 0; i < FIELD_WIDTH; i++) begin
            if (x2_magnitude[i]) begin
                leading_zeros = 7'(FIELD_WIDTH - 1 - i);
            end
        end
    end

    // Shift the leading one to the top
    logic [FIELD_WIDTH-1:0] normalized;
    logic signed [9:0]      normalized_exponent;
    assign normalized = x2_magnitude << leading_zeros;
    assign normalized_exponent = x2_exponent - $signed({3'b000, leading_zeros});

    // Load X3
    always_ff @(posedge clk) begin
        if (reset) begin
            x3_valid <= 1'b0;
            x3_tag <= '0;
        end else if (advance) begin
            x3_valid <= x2_valid;
            x3_tag <= x2_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            x3_fraction <= GRADE_1GHZ ? grade_fraction : normalized[FIELD_WIDTH-2:FIELD_WIDTH-24];
            x3_guard <= GRADE_1GHZ ? grade_guard : normalized[FIELD_WIDTH-25];
            x3_sticky <= GRADE_1GHZ ? grade_sticky : x2_sticky | (normalized[FIELD_WIDTH-26:0] != '0);
            x3_zero <= ~x2_sticky & (x2_magnitude == '0);
            x3_sign <= x2_sign;
            x3_zero_sign <= x2_zero_sign;
            x3_exponent <= GRADE_1GHZ ? grade_exponent : normalized_exponent;
            x3_special <= x2_special;
            x3_special_nan <= x2_special_nan;
            x3_special_sign <= x2_special_sign;
        end
    end

    // X4 stage: round and pack

    // Round to nearest even
    logic              round_up;
    logic [23:0]       rounded;
    logic signed [9:0] rounded_exponent;
    assign round_up = x3_guard & (x3_sticky | x3_fraction[0]);
    assign rounded = {1'b0, x3_fraction} + {23'd0, round_up};
    assign rounded_exponent = x3_exponent + $signed({9'd0, rounded[23]});

    // Select the result
    logic [31:0] result;
    always_comb begin
        if (x3_special_nan) begin
            result = 32'h7FC0_0000;
        end else if (x3_special) begin
            result = {x3_special_sign, 31'h7F80_0000};
        end else if (x3_zero) begin
            result = {x3_zero_sign, 31'd0};
        end else if (rounded_exponent >= 10'sd255) begin
            result = {x3_sign, 31'h7F80_0000};
        end else if (rounded_exponent <= 10'sd0) begin
            result = {x3_sign, 31'd0};
        end else begin
            result = {x3_sign, rounded_exponent[7:0], rounded[22:0]};
        end
    end

    // Load X4
    always_ff @(posedge clk) begin
        if (reset) begin
            x4_valid <= 1'b0;
            x4_tag <= '0;
        end else if (advance) begin
            x4_valid <= x3_valid;
            x4_tag <= x3_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            x4_result <= result;
        end
    end

    // 1 GHz grade: carry-save product, anticipated normalization
    if (GRADE_1GHZ) begin : g_grade

        // X1: Booth digits of the multiplier
        // Each pair of multiplier bits and the bit below it select 0, 1 or 2
        // times the multiplicand, negated for the upper half of the patterns.
        localparam int DIGITS = 13;
        localparam int TREE_LEVELS = 5;
        localparam int TREE_ROWS [TREE_LEVELS + 1] = '{13, 9, 6, 4, 3, 2};
        logic [26:0]         multiplier;
        logic [DIGITS - 1:0] digit_one;
        logic [DIGITS - 1:0] digit_two;
        logic [DIGITS - 1:0] digit_negative;
        logic [24:0]         partial [DIGITS];
        assign multiplier = {2'b00, b_significand, 1'b0};

        for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
            logic high;
            logic middle;
            logic low;
            assign high = multiplier[2 * digit + 2];
            assign middle = multiplier[2 * digit + 1];
            assign low = multiplier[2 * digit];
            assign digit_one[digit] = middle ^ low;
            assign digit_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
            assign digit_negative[digit] = high & ~(middle & low);
            assign partial[digit] = (({25{digit_one[digit]}} & {1'b0, a_significand})
                                   | ({25{digit_two[digit]}} & {a_significand, 1'b0}))
                                  ^ {25{digit_negative[digit]}};
        end

        // X1: place the partial products as rows
        // The sign of each row is folded into its top two bits with constant
        // ones, and the one that completes a negated row sits in the gap below
        // the next row. The rows then add to the product modulo 2^48.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [47:0] tree [TREE_LEVELS + 1][DIGITS] /* verilator split_var */;
        /* verilator lint_on UNUSEDSIGNAL */
        assign tree[0][0] = 48'({~digit_negative[0], digit_negative[0], digit_negative[0], partial[0]});

        for (genvar digit = 1; digit < DIGITS - 1; digit++) begin : g_row
            assign tree[0][digit] = 48'({1'b1, ~digit_negative[digit], partial[digit], 1'b0,
                                         digit_negative[digit - 1]}) << (2 * digit - 2);
        end

        assign tree[0][DIGITS - 1] = 48'({partial[DIGITS - 1], 1'b0, digit_negative[DIGITS - 2]}) << (2 * DIGITS - 4);

        // Reduce three rows to two at each level
        // The constant ones make the rows add to the product plus 2^48, and
        // the tree always drops that carry past bit 47, so the two rows out of
        // it add to the product itself.
        for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
            localparam int ROWS = TREE_ROWS[level];
            localparam int GROUPS = ROWS / 3;
            localparam int NEXT_ROWS = TREE_ROWS[level + 1];

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [47:0] first;
                logic [47:0] second;
                logic [47:0] third;
                logic [46:0] majority;
                assign first = tree[level][3 * group];
                assign second = tree[level][3 * group + 1];
                assign third = tree[level][3 * group + 2];
                assign majority = (first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]);
                assign tree[level + 1][2 * group] = first ^ second ^ third;
                assign tree[level + 1][2 * group + 1] = {majority, 1'b0};
            end

            for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
                assign tree[level + 1][row - GROUPS] = tree[level][row];
            end

            for (genvar row = NEXT_ROWS; row < DIGITS; row++) begin : g_unused
                assign tree[level + 1][row] = 48'd0;
            end
        end

        assign grade_product = tree[TREE_LEVELS][0];

        // X1: align the addend
        // The shift comes straight from the exponent difference, and the
        // dominant and out-of-range cases are chosen after the shifter. X1
        // holds the addend inverted when subtracting, which keeps the wide
        // fan-out of the subtract bit out of X2.
        logic                   beyond;
        logic [FIELD_WIDTH-1:0] shifted;
        logic [FIELD_WIDTH-1:0] addend_aligned;
        logic [23:0]            sticky_mask;
        assign beyond = ~addend_dominant & (shift_raw > MAX_SHIFT);
        assign shifted = {c_significand, 50'd0} >> shift_raw[6:0];
        assign addend_aligned = addend_dominant ? {c_significand, 50'd0}
                              : beyond ? {FIELD_WIDTH{1'b0}}
                              : shifted;
        assign grade_addend = subtract ? ~addend_aligned : addend_aligned;

        // Form the addend sticky bit from the shift and the significand
        // Bit i of the significand drops below the field at a shift of 51 + i.
        for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_sticky_mask
            assign sticky_mask[bit_index] = shift_raw[6:0] >= 7'(51 + bit_index);
        end
        assign grade_addend_sticky = ~addend_dominant & (beyond ? ~c_zero : (c_significand & sticky_mask) != 24'd0);

        // Load the carry row into X1
        logic [47:0] x1_product_carry;
        always_ff @(posedge clk) begin
            if (advance) begin
                x1_product_carry <= tree[TREE_LEVELS][1];
            end
        end

        // X2: merge the product rows with the addend
        // The sum is signed in 76 bits. X1 holds the addend as its one's
        // complement when subtracting, so that ~total is the reverse difference.
        logic [75:0] product_sum;
        logic [75:0] product_carry;
        logic [75:0] addend_signed;
        logic [75:0] merge_sum;
        logic [74:0] merge_majority;
        logic [75:0] merge_carry;
        assign product_sum = {28'd0, x1_product_zero ? 48'd0 : x1_product};
        assign product_carry = {28'd0, x1_product_zero ? 48'd0 : x1_product_carry};
        assign addend_signed = {x1_subtract, x1_subtract, x1_addend};
        assign merge_sum = product_sum ^ product_carry ^ addend_signed;
        assign merge_majority = (product_sum[74:0] & product_carry[74:0]) | (product_sum[74:0] & addend_signed[74:0])
                              | (product_carry[74:0] & addend_signed[74:0]);
        assign merge_carry = {merge_majority, 1'b0};

        // X2: add, with and without the borrow
        // Both sums share one parallel-prefix carry tree of seven levels.
        localparam int PREFIX_LEVELS = 7;
        logic        borrow;
        logic [74:0] carry_generate [PREFIX_LEVELS + 1] /* verilator split_var */;
        logic [74:0] carry_propagate [PREFIX_LEVELS + 1] /* verilator split_var */;
        logic [73:0] carry;
        logic [74:0] carry_borrow;
        logic [73:0] total;
        logic [74:0] total_borrow;
        assign borrow = x1_subtract & ~x1_addend_sticky;
        assign carry_generate[0] = merge_sum[74:0] & merge_carry[74:0];
        assign carry_propagate[0] = merge_sum[74:0] ^ merge_carry[74:0];

        for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
            localparam int SPAN = 1 << level;
            for (genvar bit_index = 0; bit_index < 75; bit_index++) begin : g_bit
                if (bit_index < SPAN) begin : g_done
                    assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index];
                    assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index];
                end else begin : g_merge
                    assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index]
                        | (carry_propagate[level][bit_index] & carry_generate[level][bit_index - SPAN]);
                    assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index]
                        & carry_propagate[level][bit_index - SPAN];
                end
            end
        end

        // Carry into each bit, without and with the borrow
        assign carry = {carry_generate[PREFIX_LEVELS][72:0], 1'b0};
        assign carry_borrow = {carry_generate[PREFIX_LEVELS][73:0] | (carry_propagate[PREFIX_LEVELS][73:0] & {74{borrow}}),
                               borrow};
        assign total = carry_propagate[0][73:0] ^ carry;
        assign total_borrow = carry_propagate[0] ^ carry_borrow;
        assign grade_reverse = x1_subtract & total_borrow[74];
        assign grade_magnitude = grade_reverse ? ~total : total_borrow[FIELD_WIDTH-1:0];

        // X2: anticipate the leading one
        // The indicator marks the leading digit of the signed sum or the bit
        // above it. The same count serves the sum with the borrow, because
        // with bit 0 of the carry row clear the borrow never moves the leading
        // one past the place that X3 corrects.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [75:0] propagate;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [74:0] generate_bits;
        logic [74:0] kill;
        logic [74:0] indicator;
        assign propagate = merge_sum ^ merge_carry;
        assign generate_bits = merge_sum[74:0] & merge_carry[74:0];
        assign kill = ~merge_sum[74:0] & ~merge_carry[74:0];
        for (genvar bit_index = 2; bit_index < 75; bit_index++) begin : g_indicator
            assign indicator[bit_index] = propagate[bit_index + 1]
                ? (generate_bits[bit_index] & ~kill[bit_index - 1]) | (kill[bit_index] & ~generate_bits[bit_index - 1])
                : (kill[bit_index] & ~kill[bit_index - 1]) | (generate_bits[bit_index] & ~generate_bits[bit_index - 1]);
        end
        assign indicator[1] = propagate[2]
            ? (generate_bits[1] & ~kill[0]) | (kill[1] & ~generate_bits[0])
            : (kill[1] & ~kill[0]) | (generate_bits[1] & ~generate_bits[0]);
        assign indicator[0] = ~propagate[0];

        // X2: count the indicator's leading zeros in a tree
        // Node n has children 2n and 2n + 1, the leaves hold the indicator
        // from its top bit down, and a one below them stops an empty count at 75.
        logic [127:0] leaves;
        logic [6:0]   count [256] /* verilator split_var */;
        logic         found [256] /* verilator split_var */;
        assign leaves = {indicator, 1'b1, 52'd0};
        assign count[0] = 7'd0;
        assign found[0] = 1'b0;

        for (genvar node = 128; node < 256; node++) begin : g_leaf
            assign found[node] = leaves[255 - node];
            assign count[node] = 7'd0;
        end

        for (genvar node = 1; node < 128; node++) begin : g_node
            localparam logic [6:0] HALF = 7'(64 >> ($clog2(node + 1) - 1));
            assign found[node] = found[2 * node] | found[2 * node + 1];
            assign count[node] = found[2 * node] ? count[2 * node] : HALF | count[2 * node + 1];
        end

        // Load the count into X2
        logic [6:0] x2_shift;
        always_ff @(posedge clk) begin
            if (advance) begin
                x2_shift <= count[1];
            end
        end

        // X3: shift by the anticipated count
        // The count puts the leading one at bit 74 or one place lower, where
        // one more shift corrects it.
        logic [FIELD_WIDTH:0] normalized_rough;
        logic                 correct;
        assign normalized_rough = {1'b0, x2_magnitude} << x2_shift;
        assign correct = ~normalized_rough[FIELD_WIDTH];
        assign grade_fraction = correct ? normalized_rough[72:50] : normalized_rough[73:51];
        assign grade_guard = correct ? normalized_rough[49] : normalized_rough[50];

        // X3: form the sticky bit beside the shifter
        // Magnitude bit i lands below bit 49 when i + shift is 48 or less.
        logic [48:0] low_mask;
        for (genvar bit_index = 0; bit_index < 49; bit_index++) begin : g_low_mask
            assign low_mask[bit_index] = x2_shift <= 7'(48 - bit_index);
        end
        assign grade_sticky = x2_sticky | ((x2_magnitude[48:0] & low_mask) != 49'd0)
                            | (~correct & normalized_rough[49]);

        // X3: adjust the exponent by the count and the correction
        // Both exponents are formed from the registers, so that the correction
        // only selects one.
        logic signed [9:0] exponent_rough;
        logic signed [9:0] exponent_corrected;
        assign exponent_rough = x2_exponent + 10'sd1 - $signed({3'b000, x2_shift});
        assign exponent_corrected = x2_exponent - $signed({3'b000, x2_shift});
        assign grade_exponent = correct ? exponent_corrected : exponent_rough;

    end else begin : g_release
        assign grade_product = 48'd0;
        assign grade_addend = {FIELD_WIDTH{1'b0}};
        assign grade_addend_sticky = 1'b0;
        assign grade_magnitude = {FIELD_WIDTH{1'b0}};
        assign grade_reverse = 1'b0;
        assign grade_fraction = 23'd0;
        assign grade_guard = 1'b0;
        assign grade_sticky = 1'b0;
        assign grade_exponent = 10'sd0;
    end

    assign out_valid = x4_valid;
    assign out_result = x4_result;
    assign out_tag = x4_tag;

endmodule
