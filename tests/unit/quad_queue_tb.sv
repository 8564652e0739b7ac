// Quad queue unit test
module quad_queue_tb #(
    parameter int LANES = 4
);

    timeunit 1ps;
    timeprecision 1ps;

    localparam int PIXELS = 16 / LANES;
    localparam int QUADS_PER_LANE = PIXELS / 4;
    localparam int INDEX_WIDTH = $clog2(PIXELS);
    localparam int ROWS = (LANES == 4) ? 2 : 1;
    localparam int META_WIDTH = 16;
    localparam int BUBBLE = -1;
    localparam int DRAIN_LIMIT = 2000;

    // Clock and reset
    logic clk = 1'b0;
    logic reset = 1'b1;
    int   cycle = 0;

    always #625 clk = ~clk;

    always @(posedge clk)
        cycle++;

    // Queue ports
    logic                         hold_next;
    logic [LANES-1:0]             pixel_valid;
    logic [LANES*INDEX_WIDTH-1:0] pixel_index;
    logic [LANES*64-1:0]          pixel_data;
    logic                         start_next;
    logic [4*META_WIDTH-1:0]      quad_meta;
    logic                         overflow_next;
    logic                         out_ready;
    logic                         out_valid;
    logic [255:0]                 out_data;
    logic [META_WIDTH-1:0]        out_meta;
    logic [1:0]                   out_quad;

    quad_queue #(
        .LANES      (LANES),
        .META_WIDTH (META_WIDTH)
    ) dut (
        .clk           (clk),
        .reset         (reset),
        .hold_next     (hold_next),
        .pixel_valid   (pixel_valid),
        .pixel_index   (pixel_index),
        .pixel_data    (pixel_data),
        .start_next    (start_next),
        .quad_meta     (quad_meta),
        .overflow_next (overflow_next),
        .out_ready     (out_ready),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_meta      (out_meta),
        .out_quad      (out_quad)
    );

    // Results
    int errors = 0;
    int step_errors = 0;
    int passed = 0;
    int failed = 0;

    function automatic void fail(string message);
        errors++;
        if (errors - step_errors <= 10)
            $display("  error at %0t ps: %s", $time, message);
    endfunction

    task automatic begin_step(string name);
        step_errors = errors;
        $display("step %s", name);
    endtask

    task automatic end_step(string name);
        if (errors == step_errors) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors - step_errors);
        end
    endtask

    // Pixel and meta values
    function automatic logic [63:0] pixel_value(int instruction, int lane, int index);
        return {16'(instruction), 8'(lane), 8'(index), 32'(instruction * 40503 + lane * 977 + index * 31 + 7)};
    endfunction

    function automatic logic [META_WIDTH-1:0] meta_value(int instruction, int quad);
        return META_WIDTH'(instruction * 4 + quad);
    endfunction

    // Pipeline model
    // The bench stands in for the lanes: slots of PIXELS cycles feed the
    // collector, which feeds the pixel register, and both stop while the
    // registered hold is high, as the lane clock does.
    int   source [$];
    int   source_pixel = 0;
    logic other_hold;
    logic pipe_hold_lane;
    logic collect_valid;
    int   collect_instruction;
    int   collect_index;
    logic stage_valid;
    int   stage_instruction;
    int   stage_index;

    assign hold_next = overflow_next || other_hold;
    assign start_next = collect_valid && (collect_index == 0);

    always_ff @(posedge clk) begin
        if (reset)
            pipe_hold_lane <= 1'b0;
        else
            pipe_hold_lane <= hold_next;
    end

    always @(posedge clk) begin
        if (reset) begin
            collect_valid <= 1'b0;
            stage_valid <= 1'b0;
            source.delete();
            source_pixel <= 0;
        end else if (!pipe_hold_lane) begin
            stage_valid <= collect_valid;
            stage_instruction <= collect_instruction;
            stage_index <= collect_index;
            if (source.size() != 0) begin
                collect_valid <= (source[0] != BUBBLE);
                collect_instruction <= source[0];
                collect_index <= source_pixel;
                if (source_pixel == PIXELS - 1) begin
                    void'(source.pop_front());
                    source_pixel <= 0;
                end else begin
                    source_pixel <= source_pixel + 1;
                end
            end else begin
                collect_valid <= 1'b0;
            end
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            pixel_valid[l] = stage_valid;
            pixel_index[INDEX_WIDTH*l +: INDEX_WIDTH] = INDEX_WIDTH'(stage_index);
            pixel_data[64*l +: 64] = pixel_value(stage_instruction, l, stage_index);
        end
        for (int c = 0; c < 4; c++)
            quad_meta[META_WIDTH*c +: META_WIDTH] = meta_value(stage_instruction, c);
    end

    // Issue instructions
    int next_instruction = 0;
    int expected [$];

    task automatic issue(int gap_slots);
        for (int g = 0; g < gap_slots; g++)
            source.push_back(BUBBLE);
        source.push_back(next_instruction);
        for (int q = 0; q < 4; q++)
            expected.push_back(next_instruction * 4 + q);
        next_instruction++;
    endtask

    // Check each quad that leaves
    int transfers = 0;

    always @(posedge clk) begin
        if (!reset && out_valid && out_ready) begin
            transfers++;
            if (expected.size() == 0) begin
                fail($sformatf("quad %0d of tag 0x%h left with none expected", out_quad, out_meta));
            end else begin
                int code;
                int instruction;
                int quad;
                logic [255:0] want;

                code = expected.pop_front();
                instruction = code / 4;
                quad = code % 4;
                for (int k = 0; k < 4; k++)
                    want[64*k +: 64] = pixel_value(instruction, quad / QUADS_PER_LANE, (quad % QUADS_PER_LANE) * 4 + k);
                if (out_quad != 2'(quad) || out_meta != meta_value(instruction, quad) || out_data != want)
                    fail($sformatf("expected quad %0d of instruction %0d, got quad %0d, meta 0x%h, data %h",
                                   quad, instruction, out_quad, out_meta, out_data));
            end
        end
    end

    // Check that a waiting quad stays put
    logic         offer_waiting = 1'b0;
    logic [255:0] offer_data;
    logic [META_WIDTH-1:0] offer_meta;
    logic [1:0]   offer_quad;

    always @(posedge clk) begin
        if (!reset && offer_waiting && (!out_valid || out_data != offer_data || out_meta != offer_meta || out_quad != offer_quad))
            fail("a quad waiting on out_ready changed or went away");
        offer_waiting <= !reset && out_valid && !out_ready;
        offer_data <= out_data;
        offer_meta <= out_meta;
        offer_quad <= out_quad;
    end

    // Check the hold against the occupied rows
    // An instruction takes a row when its first pixel is written, and gives
    // it back when its last quad has moved into the output register. The
    // queue learns of that move one cycle later, from its registered copies.
    int   admitted = 0;
    int   departed = 0;
    int   hold_cycles = 0;
    logic output_free;
    logic row_seen_full;

    always @(posedge clk) begin
        if (reset) begin
            admitted = 0;
            departed = 0;
            output_free <= 1'b1;
        end else begin
            int   occupied;
            logic pending;
            logic want_hold;

            if (output_free && out_valid && out_quad == 2'd3)
                departed++;
            occupied = admitted - departed;
            pending = start_next || (stage_valid && stage_index == 0);
            want_hold = (occupied >= ROWS) && pending;
            if (occupied > ROWS)
                fail($sformatf("%0d instructions in %0d rows", occupied, ROWS));
            if (overflow_next && !want_hold)
                fail($sformatf("hold raised with %0d of %0d rows occupied, first pixel pending %0b", occupied, ROWS, pending));
            if (!overflow_next && want_hold)
                fail($sformatf("no hold with %0d of %0d rows occupied and a first pixel pending", occupied, ROWS));
            if (occupied == ROWS)
                row_seen_full = 1'b1;
            if (overflow_next)
                hold_cycles++;
            if (stage_valid && stage_index == 0 && !pipe_hold_lane)
                admitted++;
            output_free <= !out_valid || out_ready;
        end
    end

    // Sequence helpers
    task automatic cycles(int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic apply_reset(int count);
        @(posedge clk);
        #1;
        reset = 1'b1;
        cycles(count);
        expected.delete();
        reset = 1'b0;
    endtask

    task automatic wait_drained(string name);
        int waited = 0;
        while ((source.size() != 0 || collect_valid || stage_valid || expected.size() != 0) && waited < DRAIN_LIMIT) begin
            cycles(1);
            waited++;
        end
        if (waited == DRAIN_LIMIT)
            fail($sformatf("%s: %0d quads still expected after %0d cycles", name, expected.size(), DRAIN_LIMIT));
        cycles(8);
        if (out_valid)
            fail($sformatf("%s: out_valid still high after the last quad", name));
    endtask

    // Random ready and hold patterns
    int ready_percent = 0;
    int other_percent = 0;

    initial begin
        out_ready = 1'b0;
        other_hold = 1'b0;
        forever begin
            @(posedge clk);
            #1;
            out_ready = ($urandom_range(99) < ready_percent);
            other_hold = ($urandom_range(99) < other_percent);
        end
    end

    // Sequence
    initial begin
        int seed;
        int start_cycle;
        int start_transfers;

        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        $display("quad queue test at LANES = %0d, %0d rows", LANES, ROWS);

        apply_reset(4);

        // Adjacent slots
        if (ROWS == 2) begin
            begin_step("adjacent slots pass without a hold");
            ready_percent = 100;
            hold_cycles = 0;
            issue(0);
            issue(0);
            wait_drained("adjacent slots");
            if (hold_cycles != 0)
                fail($sformatf("%0d hold cycles for two instructions in adjacent slots", hold_cycles));
            end_step("adjacent slots pass without a hold");
        end

        // Fill the rows against a stopped port
        begin_step("rows fill under backpressure and drain in order");
        ready_percent = 0;
        row_seen_full = 1'b0;
        for (int i = 0; i < ROWS + 2; i++)
            issue(0);
        cycles(40);
        if (!row_seen_full)
            fail("the rows never filled");
        if (!overflow_next || !pipe_hold_lane)
            fail("no hold with the rows full and an instruction waiting");
        if (!out_valid)
            fail("no quad offered while the port is stopped");
        ready_percent = 100;
        wait_drained("fill");
        end_step("rows fill under backpressure and drain in order");

        // Reset with full rows
        begin_step("reset with full rows");
        ready_percent = 0;
        row_seen_full = 1'b0;
        for (int i = 0; i < ROWS + 2; i++)
            issue(0);
        cycles(40);
        if (!row_seen_full || !overflow_next)
            fail("the rows were not full before the reset");
        ready_percent = 100;
        apply_reset(3);
        if (out_valid || overflow_next)
            fail("out_valid or the hold is high in the first cycle after reset");
        issue(0);
        issue(0);
        wait_drained("reset");
        end_step("reset with full rows");

        // Stream at a ready port
        begin_step("stream at a ready port");
        ready_percent = 100;
        hold_cycles = 0;
        start_transfers = transfers;
        start_cycle = cycle;
        for (int i = 0; i < 32; i++)
            issue(0);
        wait_drained("stream");
        $display("  32 instructions in adjacent slots: %0d quads, %0d hold cycles, %0d cycles",
                 transfers - start_transfers, hold_cycles, cycle - start_cycle - 8);
        end_step("stream at a ready port");

        // Random traffic
        begin_step("random traffic, ready and holds");
        for (int phase = 0; phase < 12; phase++) begin
            ready_percent = (phase % 4 == 0) ? 100 : 10 + 20 * (phase % 4);
            other_percent = (phase % 3 == 0) ? 0 : 10;
            for (int i = 0; i < 40; i++)
                issue($urandom_range(99) < 60 ? 0 : $urandom_range(2));
            if (phase % 5 == 4) begin
                ready_percent = 100;
                cycles($urandom_range(60, 20));
                apply_reset($urandom_range(3, 1));
            end
            ready_percent = 100;
            other_percent = 0;
            wait_drained($sformatf("random phase %0d", phase));
        end
        end_step("random traffic, ready and holds");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
