// FP32 to FP16 conversion

module fp32_to_fp16 (
    input  logic [31:0] single_value,
    output logic [15:0] half_value
);

    logic        sign;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    assign sign = single_value[31];
    assign exponent = single_value[30:23];
    assign fraction = single_value[22:0];

    // Shift a value below 2^-14 into the subnormal range
    logic [3:0]  subnormal_shift;
    logic [35:0] subnormal_field;
    assign subnormal_shift = (exponent < 8'd100) ? 4'd12 : 4'(8'd112 - exponent);
    assign subnormal_field = {1'b1, fraction, 12'd0} >> subnormal_shift;

    // Pick the kept bits, guard and sticky
    logic        normal;
    logic [14:0] kept;
    logic        guard;
    logic        sticky;
    assign normal = exponent > 8'd112;

    always_comb begin
        if (normal) begin
            kept = {5'(exponent - 8'd112), fraction[22:13]};
            guard = fraction[12];
            sticky = fraction[11:0] != 12'd0;
        end else begin
            kept = {5'd0, subnormal_field[35:26]};
            guard = subnormal_field[25];
            sticky = subnormal_field[24:0] != 25'd0;
        end
    end

    // Round to nearest even
    // A carry out of the fraction moves into the exponent field. From
    // exponent 30 it makes the infinity pattern without a test of its own.
    logic        round_up;
    logic [14:0] rounded;
    assign round_up = guard & (sticky | kept[0]);
    assign rounded = kept + {14'd0, round_up};

    // Select the result
    always_comb begin
        if (exponent == 8'hFF) begin
            half_value = (fraction != 23'd0) ? 16'h7E00 : {sign, 15'h7C00};
        end else if (exponent == 8'h00) begin
            half_value = {sign, 15'd0};
        end else if (exponent > 8'd142) begin
            half_value = {sign, 15'h7C00};
        end else begin
            half_value = {sign, rounded};
        end
    end

endmodule
