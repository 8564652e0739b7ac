// FP16 to FP32 conversion

module fp16_to_fp32 (
    input  logic [15:0] half_value,
    output logic [31:0] single_value
);

    logic       sign;
    logic [4:0] exponent;
    logic [9:0] fraction;
    assign sign = half_value[15];
    assign exponent = half_value[14:10];
    assign fraction = half_value[9:0];

    // Count the leading zeros of a subnormal
    logic [3:0] leading_zeros;
    always_comb begin
        leading_zeros = 4'd10;
        for (int i = 0; i < 10; i++) begin
            if (fraction[i]) begin
                leading_zeros = 4'(9 - i);
            end
        end
    end

    // Normalize a subnormal
    logic [9:0] subnormal_fraction;
    logic [7:0] subnormal_exponent;
    assign subnormal_fraction = fraction << (leading_zeros + 4'd1);
    assign subnormal_exponent = 8'd112 - 8'(leading_zeros);

    // Select the result
    always_comb begin
        if (exponent == 5'h1F) begin
            single_value = (fraction != 10'd0) ? 32'h7FC0_0000 : {sign, 31'h7F80_0000};
        end else if (exponent == 5'h00) begin
            if (fraction == 10'd0) begin
                single_value = {sign, 31'd0};
            end else begin
                single_value = {sign, subnormal_exponent, subnormal_fraction, 13'd0};
            end
        end else begin
            single_value = {sign, 8'(exponent) + 8'd112, fraction, 13'd0};
        end
    end

endmodule
