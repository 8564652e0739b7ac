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
    assign product = a_significand * b_significand;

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
            x1_addend <= aligned[ALIGN_WIDTH-1:24];
            x1_addend_sticky <= aligned[23:0] != 24'd0;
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
            x2_magnitude <= reverse ? reverse_difference : forward_sum[FIELD_WIDTH-1:0];
            x2_sticky <= x1_addend_sticky;
            x2_sign <= reverse ? x1_addend_sign : x1_product_sign;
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
            x3_fraction <= normalized[FIELD_WIDTH-2:FIELD_WIDTH-24];
            x3_guard <= normalized[FIELD_WIDTH-25];
            x3_sticky <= x2_sticky | (normalized[FIELD_WIDTH-26:0] != '0);
            x3_zero <= ~x2_sticky & (x2_magnitude == '0);
            x3_sign <= x2_sign;
            x3_zero_sign <= x2_zero_sign;
            x3_exponent <= normalized_exponent;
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

    assign out_valid = x4_valid;
    assign out_result = x4_result;
    assign out_tag = x4_tag;

endmodule
