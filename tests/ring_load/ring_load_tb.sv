// Program load over 32 ring stages
`timescale 1ns / 1ps

module ring_load_tb #(
    parameter int  MASTER_STAGES = 1,
    parameter real CLOCK_PERIOD = 1.25
);

    localparam int SLICES = 32;
    localparam int WORDS = 256;
    localparam real RING_PERIOD = 5.0;

    // The ring edges are kept 0.37 ns off the clk edges, so that no
    // synchronizer samples a signal in the time step in which it changes.
    localparam real RING_PHASE = 0.37;

    typedef struct packed {
        logic        valid;
        logic [4:0]  hop;
        logic [8:0]  addr;
        logic [31:0] data;
        logic        ack;
    } flit_t;

    // Clocks and resets
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        forever #(CLOCK_PERIOD / 2.0) clk = !clk;
    end

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
    end

    // Ring between the stages
    // Entry k is the input of stage k, and the last entry returns to the master.
    flit_t              ring [SLICES + 1];
    logic [SLICES-1:0]  accept_allowed;
    logic [SLICES-1:0]  config_write_valid;
    logic [8:0]         config_write_address [SLICES];
    logic [31:0]        config_write_data [SLICES];

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_stage
        logic        core_reset;
        logic        ring_reset;
        logic        write_valid;
        logic [8:0]  write_address;
        logic [31:0] write_data;
        logic        config_reset;
        logic        ring_reset_seen;

        reset_sync u_core_reset (
            .clk        (clk),
            .reset_n_in (rst_n),
            .reset      (core_reset)
        );

        reset_sync u_ring_reset (
            .clk        (ring_clk),
            .reset_n_in (ring_rst_n),
            .reset      (ring_reset)
        );

        ring_node u_ring_node (
            .ring_clk       (ring_clk),
            .reset          (ring_reset),
            .ring_in_valid  (ring[slice].valid),
            .ring_in_hop    (ring[slice].hop),
            .ring_in_addr   (ring[slice].addr),
            .ring_in_data   (ring[slice].data),
            .ring_in_ack    (ring[slice].ack),
            .ring_out_valid (ring[slice + 1].valid),
            .ring_out_hop   (ring[slice + 1].hop),
            .ring_out_addr  (ring[slice + 1].addr),
            .ring_out_data  (ring[slice + 1].data),
            .ring_out_ack   (ring[slice + 1].ack),
            .accept_allowed (accept_allowed[slice]),
            .write_valid    (write_valid),
            .write_address  (write_address),
            .write_data     (write_data)
        );

        word_sync u_word_sync (
            .ring_clk             (ring_clk),
            .ring_reset           (ring_reset),
            .ring_write_valid     (write_valid),
            .ring_write_address   (write_address),
            .ring_write_data      (write_data),
            .accept_allowed       (accept_allowed[slice]),
            .clk                  (clk),
            .core_reset           (core_reset),
            .config_reset         (config_reset),
            .config_write_valid   (config_write_valid[slice]),
            .config_write_address (config_write_address[slice]),
            .config_write_data    (config_write_data[slice]),
            .ring_reset_seen      (ring_reset_seen)
        );
    end

    // Bookkeeping
    int    errors = 0;
    int    passed = 0;
    int    failed = 0;
    int    ring_registers = 32;
    bit    loading = 1'b0;
    bit    load_done = 1'b0;
    int    ring_cycle = 0;
    int    next_word [SLICES];
    bit    outstanding [SLICES];
    int    sent_cycle [SLICES];
    int    word_start [SLICES];
    int    received [SLICES];
    int    acknowledged = 0;
    int    refused = 0;
    int    first_send = -1;
    int    last_acknowledge = -1;
    int    round_trip_min = 0;
    int    round_trip_max = 0;
    int    interval_min = 0;
    int    interval_max = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20)
            $display("  error at ring cycle %0d: %s", ring_cycle, message);
    endfunction

    function automatic logic [31:0] word_data(int slice, int index);
        return {8'(slice), 8'(index), 16'((slice * WORDS + index) * 40503)};
    endfunction

    function automatic flit_t write_flit(int slice);
        flit_t flit;
        flit.valid = 1'b1;
        flit.hop = 5'(slice);
        flit.addr = 9'(next_word[slice]);
        flit.data = word_data(slice, next_word[slice]);
        flit.ack = 1'b0;
        return flit;
    endfunction

    // Ring master
    // The master chooses the flit for its first register from the flit that
    // returns in the same cycle, and drives stage 0 from its last register.
    flit_t master [MASTER_STAGES] = '{default: '0};
    flit_t returning;
    flit_t chosen;
    int    chosen_slice;
    bit    chosen_again;

    assign ring[0] = master[MASTER_STAGES-1];
    assign returning = ring[SLICES];

    always @(posedge ring_clk) begin
        ring_cycle++;
        chosen = '0;
        chosen_slice = -1;
        chosen_again = 1'b0;

        // Take back the returning flit
        if (loading && returning.valid) begin
            int slice;
            int trip;
            slice = int'(returning.hop);
            trip = ring_cycle - sent_cycle[slice];
            if (!outstanding[slice])
                fail($sformatf("flit for slice %0d returned with no write outstanding", slice));
            else if (returning.addr != 9'(next_word[slice]) || returning.data != word_data(slice, next_word[slice]))
                fail($sformatf("flit for slice %0d returned with another word", slice));
            if (round_trip_max == 0 || trip < round_trip_min)
                round_trip_min = trip;
            if (trip > round_trip_max)
                round_trip_max = trip;
            outstanding[slice] = 1'b0;
            if (returning.ack) begin
                next_word[slice]++;
                acknowledged++;
                last_acknowledge = ring_cycle;
                if (acknowledged % (SLICES * WORDS / 8) == 0)
                    $display("ring cycle %0d: %0d of %0d writes acknowledged", ring_cycle, acknowledged,
                             SLICES * WORDS);
            end else begin
                chosen_again = 1'b1;
                refused++;
            end
            if (next_word[slice] < WORDS)
                chosen_slice = slice;
        end

        // Fill an empty slot with a slice that has nothing outstanding
        if (loading && chosen_slice < 0) begin
            for (int slice = 0; slice < SLICES; slice++) begin
                if (chosen_slice < 0 && !outstanding[slice] && next_word[slice] < WORDS)
                    chosen_slice = slice;
            end
        end

        // Send the chosen write
        if (chosen_slice >= 0) begin
            int slice;
            slice = chosen_slice;
            if (!chosen_again && next_word[slice] > 0) begin
                int interval;
                interval = ring_cycle - word_start[slice];
                if (interval_max == 0 || interval < interval_min)
                    interval_min = interval;
                if (interval > interval_max)
                    interval_max = interval;
            end
            if (!chosen_again)
                word_start[slice] = ring_cycle;
            chosen = write_flit(slice);
            outstanding[slice] = 1'b1;
            sent_cycle[slice] = ring_cycle;
            if (first_send < 0)
                first_send = ring_cycle;
        end

        // Shift the master registers
        master[0] <= chosen;
        for (int stage = 1; stage < MASTER_STAGES; stage++)
            master[stage] <= master[stage - 1];

        if (loading && acknowledged == SLICES * WORDS)
            load_done = 1'b1;
    end

    // Check the words taken in clk
    always @(posedge clk) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            if (config_write_valid[slice] === 1'b1) begin
                int index;
                index = received[slice];
                if (index >= WORDS)
                    fail($sformatf("slice %0d took a word after its last", slice));
                else if (config_write_address[slice] != 9'(index))
                    fail($sformatf("slice %0d took address 0x%03h as word %0d", slice,
                                   config_write_address[slice], index));
                else if (config_write_data[slice] != word_data(slice, index))
                    fail($sformatf("slice %0d took data 0x%08h as word %0d", slice, config_write_data[slice], index));
                received[slice]++;
            end
        end
    end

    // Main sequence
    initial begin
        int bound;
        int interval_bound;
        int load_cycles;
        int less_fill;
        int limit;
        int measured_registers;

        if (!$value$plusargs("ring_registers=%d", ring_registers))
            ring_registers = 32;
        interval_bound = ring_registers + MASTER_STAGES;
        bound = WORDS * interval_bound;
        limit = 4 * bound + 2000;
        for (int slice = 0; slice < SLICES; slice++) begin
            next_word[slice] = 0;
            outstanding[slice] = 1'b0;
            sent_cycle[slice] = -1;
            word_start[slice] = -1;
            received[slice] = 0;
        end
        $display("ring load: %0d stages, %0d words a slice, %0d master stages, bound %0d x (%0d + %0d) = %0d ring cycles",
                 SLICES, WORDS, MASTER_STAGES, WORDS, ring_registers, MASTER_STAGES, bound);

        // Release both resets together
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Wait until every stage accepts
        // The load starts only then, so that the figure holds the ring and not
        // the reset sequence of the transfers.
        while (accept_allowed !== {SLICES{1'b1}} && ring_cycle < 200)
            @(negedge ring_clk);
        if (accept_allowed !== {SLICES{1'b1}})
            fail("the stages do not accept 200 ring cycles after reset");
        repeat (4) @(negedge ring_clk);
        $display("ring cycle %0d: every stage accepts, loading starts", ring_cycle);
        loading = 1'b1;

        // Run the load
        while (!load_done && ring_cycle < limit)
            @(negedge ring_clk);
        if (!load_done)
            fail($sformatf("the load did not finish in %0d ring cycles (%0d of %0d writes acknowledged)", limit,
                           acknowledged, SLICES * WORDS));

        // Check every slice took its words
        // The last words are still crossing into clk when their writes are
        // acknowledged, so the check waits for them.
        begin
            int missing;
            int wait_cycles;
            missing = SLICES;
            wait_cycles = 0;
            while (missing != 0 && wait_cycles < 200) begin
                @(negedge ring_clk);
                wait_cycles++;
                missing = 0;
                for (int slice = 0; slice < SLICES; slice++)
                    if (received[slice] < WORDS)
                        missing++;
            end
            repeat (16) @(negedge ring_clk);
            missing = 0;
            for (int slice = 0; slice < SLICES; slice++) begin
                if (received[slice] != WORDS) begin
                    missing++;
                    fail($sformatf("slice %0d took %0d words, not %0d", slice, received[slice], WORDS));
                end
            end
            if (errors == 0) begin
                passed++;
                $display("PASS words: every slice took its %0d words once, in order, at addresses 0x000 to 0x%03h",
                         WORDS, WORDS - 1);
            end else begin
                failed++;
                $display("FAIL words: %0d errors, %0d slices short", errors, missing);
            end
        end

        // Report the figures
        load_cycles = last_acknowledge - first_send;
        less_fill = load_cycles - (SLICES - 1);
        measured_registers = round_trip_max - MASTER_STAGES;
        $display("FIGURE ring_master_stages %0d", MASTER_STAGES);
        $display("FIGURE ring_round_trip_cycles %0d", round_trip_max);
        $display("FIGURE ring_registers %0d", measured_registers);
        $display("FIGURE ring_load_cycles %0d", load_cycles);
        $display("FIGURE ring_load_less_fill_cycles %0d", less_fill);
        $display("FIGURE ring_load_bound_cycles %0d", bound);
        $display("FIGURE ring_write_interval_cycles %0d", interval_max);
        $display("FIGURE ring_refused_writes %0d", refused);
        $display("ring_load_less_fill_cycles is ring_load_cycles (first write sent to last write acknowledged) less");
        $display("the %0d cycles by which the first write to the last slice follows the first write to the first", SLICES - 1);
        $display("slice, since the master sends one flit a cycle. It is exactly %0d x (registers + master stages)", WORDS);
        $display("when every write is accepted at its first try, and must not exceed %0d.", bound);
        if (round_trip_min != round_trip_max)
            $display("round trips ranged from %0d to %0d ring cycles", round_trip_min, round_trip_max);
        if (interval_min != interval_max)
            $display("write intervals ranged from %0d to %0d ring cycles", interval_min, interval_max);

        // Hold the load to its bound
        if (!load_done) begin
            failed++;
            $display("FAIL load: unfinished, %0d of %0d writes acknowledged", acknowledged, SLICES * WORDS);
        end else if (less_fill <= bound) begin
            passed++;
            $display("PASS load: %0d ring cycles less fill, within %0d x (%0d + %0d) = %0d", less_fill, WORDS,
                     ring_registers, MASTER_STAGES, bound);
        end else begin
            failed++;
            $display("FAIL load: %0d ring cycles less fill, above %0d x (%0d + %0d) = %0d", less_fill, WORDS,
                     ring_registers, MASTER_STAGES, bound);
        end

        // Hold the write interval to one round trip
        if (!load_done) begin
            failed++;
            $display("FAIL interval: unfinished");
        end else if (interval_max <= interval_bound) begin
            passed++;
            $display("PASS interval: %0d ring cycles between writes of one slice, within %0d + %0d", interval_max,
                     ring_registers, MASTER_STAGES);
        end else begin
            failed++;
            $display("FAIL interval: %0d ring cycles between writes of one slice, above %0d + %0d", interval_max,
                     ring_registers, MASTER_STAGES);
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "ring load failed");
        $finish;
    end

endmodule
