// FMA lane and FP16 converter testbench

module fma_lane_tb #(
    parameter bit GRADE_1GHZ = 1'b0
);

    localparam int TAG_WIDTH = 20;
    localparam int MAX_VECTORS = 1 << 18;
    localparam int STAGES = 4;

    logic                 clk;
    logic                 reset;
    logic                 advance;
    logic                 in_valid;
    logic [31:0]          in_a;
    logic [31:0]          in_b;
    logic [31:0]          in_c;
    logic                 in_neg_ab;
    logic                 in_neg_c;
    logic [TAG_WIDTH-1:0] in_tag;
    logic                 out_valid;
    logic [31:0]          out_result;
    logic [TAG_WIDTH-1:0] out_tag;

    logic [31:0]          single_in;
    logic [15:0]          half_out;
    logic [15:0]          half_in;
    logic [31:0]          single_out;

    fma_lane #(
        .TAG_WIDTH(TAG_WIDTH),
        .GRADE_1GHZ(GRADE_1GHZ)
    ) dut (
        .clk(clk),
        .reset(reset),
        .advance(advance),
        .in_valid(in_valid),
        .in_a(in_a),
        .in_b(in_b),
        .in_c(in_c),
        .in_neg_ab(in_neg_ab),
        .in_neg_c(in_neg_c),
        .in_tag(in_tag),
        .out_valid(out_valid),
        .out_result(out_result),
        .out_tag(out_tag)
    );

    fp32_to_fp16 to_half (
        .single_value(single_in),
        .half_value(half_out)
    );

    fp16_to_fp32 to_single (
        .half_value(half_in),
        .single_value(single_out)
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Vector files, each headed by its count
    logic [135:0] fma_vectors [MAX_VECTORS + 1];
    logic [47:0]  half_vectors [MAX_VECTORS + 1];
    logic [47:0]  single_vectors [MAX_VECTORS + 1];
    bit           vector_failed [MAX_VECTORS];

    // Reference copy of the lane's valid bits and vector numbers
    bit model_valid [STAGES];
    int model_index [STAGES];

    int passed;
    int failed;
    int control_errors;
    int reported;
    int fma_passed;
    int fma_failed;
    int resets;
    int stalls;
    int half_passed;
    int half_failed;
    int single_passed;
    int single_failed;
    int corrected;
    int anticipated;

    // Compare the lane outputs with the reference copy
    task automatic check_outputs();
        int index;
        logic [31:0] expected;
        if (out_valid !== model_valid[STAGES-1]) begin
            if (reported < 20) begin
                $display("ERROR: out_valid is %b, expected %b at %0t", out_valid, model_valid[STAGES-1], $time);
            end
            reported++;
            control_errors++;
            return;
        end
        if (!model_valid[STAGES-1]) begin
            return;
        end
        index = model_index[STAGES-1];
        expected = fma_vectors[index + 1][31:0];
        if (out_result !== expected || out_tag !== TAG_WIDTH'(index)) begin
            if (!vector_failed[index] && reported < 20) begin
                $display("ERROR: vector %0d a=%h b=%h c=%h neg_ab=%b neg_c=%b: result %h tag %h, expected %h tag %h",
                         index, fma_vectors[index + 1][127:96], fma_vectors[index + 1][95:64],
                         fma_vectors[index + 1][63:32], fma_vectors[index + 1][129], fma_vectors[index + 1][128],
                         out_result, out_tag, expected, TAG_WIDTH'(index));
            end
            reported++;
            vector_failed[index] = 1'b1;
        end
    endtask

    // Count the grade's normalizations by whether the count fell one short
    if (GRADE_1GHZ) begin : g_anticipation
        always @(posedge clk) begin
            if (advance && !reset && dut.x2_valid && !dut.x2_special && dut.x2_magnitude != '0) begin
                if (dut.g_grade.correct) begin
                    corrected <= corrected + 1;
                end else begin
                    anticipated <= anticipated + 1;
                end
            end
        end
    end else begin : g_no_anticipation
        initial begin
            corrected = 0;
            anticipated = 0;
        end
    end

    // Fill the operand inputs with noise
    task automatic drive_noise();
        in_a = $urandom;
        in_b = $urandom;
        in_c = $urandom;
        in_neg_ab = 1'($urandom);
        in_neg_c = 1'($urandom);
        in_tag = TAG_WIDTH'($urandom);
    endtask

    initial begin
        string folder;
        int fma_count;
        int half_count;
        int single_count;
        int next_index;
        int retired;
        int cycles;
        bit present;
        bit after_reset;

        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no vector folder given (+vectors=FOLDER)");
        end
        $readmemh({folder, "/fma.hex"}, fma_vectors);
        $readmemh({folder, "/to_half.hex"}, half_vectors);
        $readmemh({folder, "/to_single.hex"}, single_vectors);
        fma_count = int'(fma_vectors[0]);
        half_count = int'(half_vectors[0]);
        single_count = int'(single_vectors[0]);
        if (fma_count == 0 || half_count == 0 || single_count == 0) begin
            $fatal(1, "empty or missing vector file in %s", folder);
        end
        if (fma_count > MAX_VECTORS || half_count > MAX_VECTORS || single_count > MAX_VECTORS) begin
            $fatal(1, "more than %0d vectors in a file", MAX_VECTORS);
        end
        $display("fma_lane_tb: GRADE_1GHZ = %0d, %0d FMA, %0d FP32 to FP16 and %0d FP16 to FP32 vectors", GRADE_1GHZ,
                 fma_count, half_count, single_count);

        // Start in reset with noise on the inputs
        passed = 0;
        failed = 0;
        next_index = 0;
        retired = 0;
        cycles = 0;
        after_reset = 1'b1;
        for (int stage = 0; stage < STAGES; stage++) begin
            model_valid[stage] = 1'b0;
            model_index[stage] = 0;
        end
        reset = 1'b1;
        advance = 1'b0;
        in_valid = 1'b1;
        drive_noise();
        repeat (3) @(posedge clk);

        // Run the FMA vectors with random stalls, bubbles and resets
        while (retired < fma_count) begin
            @(negedge clk);
            check_outputs();
            cycles++;
            if (cycles > 20 * fma_count) begin
                $fatal(1, "timeout after %0d cycles with %0d of %0d vectors retired", cycles, retired, fma_count);
            end

            // Choose the controls, moving in the first cycle after a reset
            reset = !after_reset && $urandom_range(0, 4999) == 0;
            advance = after_reset || $urandom_range(0, 3) != 0;
            present = advance && !reset && next_index < fma_count && (after_reset || $urandom_range(0, 7) != 0);
            after_reset = reset;
            drive_noise();
            if (present) begin
                in_valid = 1'b1;
                {in_neg_ab, in_neg_c} = fma_vectors[next_index + 1][129:128];
                in_a = fma_vectors[next_index + 1][127:96];
                in_b = fma_vectors[next_index + 1][95:64];
                in_c = fma_vectors[next_index + 1][63:32];
                in_tag = TAG_WIDTH'(next_index);
            end else if (advance && !reset) begin
                in_valid = 1'b0;
            end else begin
                in_valid = 1'($urandom);
            end
            @(posedge clk);

            // Follow the edge in the reference copy
            if (reset) begin
                // Send again every vector that the reset dropped
                for (int stage = 0; stage < STAGES; stage++) begin
                    if (model_valid[stage] && model_index[stage] < next_index) begin
                        next_index = model_index[stage];
                    end
                    model_valid[stage] = 1'b0;
                end
                resets++;
            end else if (advance) begin
                if (model_valid[STAGES-1]) begin
                    retired++;
                    if (vector_failed[model_index[STAGES-1]]) begin
                        fma_failed++;
                    end else begin
                        fma_passed++;
                    end
                    if (retired % 20000 == 0) begin
                        $display("fma_lane_tb: %0d of %0d FMA vectors checked", retired, fma_count);
                    end
                end
                for (int stage = STAGES - 1; stage > 0; stage--) begin
                    model_valid[stage] = model_valid[stage - 1];
                    model_index[stage] = model_index[stage - 1];
                end
                model_valid[0] = present;
                model_index[0] = next_index;
                if (present) begin
                    next_index++;
                end
            end else begin
                stalls++;
            end
        end
        $display("fma_lane_tb: FMA %0d passed, %0d failed, %0d stall cycles, %0d resets", fma_passed, fma_failed,
                 stalls, resets);
        $display("fma_lane_tb: %0d cycles with a wrong out_valid", control_errors);
        passed += fma_passed;
        failed += fma_failed + control_errors;

        // Require both outcomes of the anticipated count
        if (GRADE_1GHZ) begin
            $display("fma_lane_tb: %0d normalizations by the anticipated count, %0d corrected by one place", anticipated,
                     corrected);
            if (anticipated == 0 || corrected == 0) begin
                $display("ERROR: the vectors did not reach both outcomes of the anticipated count");
                failed++;
            end
        end

        // Check the FP32 to FP16 conversion
        begin
            for (int index = 1; index <= half_count; index++) begin
                single_in = half_vectors[index][47:16];
                #1;
                if (half_out === half_vectors[index][15:0]) begin
                    half_passed++;
                end else begin
                    half_failed++;
                    $display("ERROR: fp32_to_fp16 %h gives %h, expected %h", single_in, half_out,
                             half_vectors[index][15:0]);
                end
            end
            $display("fma_lane_tb: FP32 to FP16 %0d passed, %0d failed", half_passed, half_failed);
            passed += half_passed;
            failed += half_failed;
        end

        // Check the FP16 to FP32 conversion
        begin
            for (int index = 1; index <= single_count; index++) begin
                half_in = single_vectors[index][47:32];
                #1;
                if (single_out === single_vectors[index][31:0]) begin
                    single_passed++;
                end else begin
                    single_failed++;
                    $display("ERROR: fp16_to_fp32 %h gives %h, expected %h", half_in, single_out,
                             single_vectors[index][31:0]);
                end
            end
            $display("fma_lane_tb: FP16 to FP32 %0d passed, %0d failed", single_passed, single_failed);
            passed += single_passed;
            failed += single_failed;
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "fma_lane_tb failed");
        end
        $finish;
    end

endmodule
