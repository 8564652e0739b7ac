    // Four-lane runs

    localparam int PATTERN_ALWAYS = 0;
    localparam int PATTERN_RANDOM = 1;

    localparam real GOAL_CYCLES_PER_QUAD = 16.0;
    localparam real DEPENDENT_LIMIT = 9.0;
    localparam int BANK_WRITE_LIMIT = 64;
    localparam int OPCODE_FETCH = 4;
    localparam int OPCODE_EXPORT = 5;

    // The texture unit condition holds up to about 108 cycles at four lanes.
    localparam int LATENCY_BOUND = 108;
    localparam int LATENCY_PAST_BOUND = 200;

    // Requests carry the wave number in bits 31:16 of their first word
    function automatic bit request_cut_off(input int index);
        int wave;
        wave = int'(request_table[REQUEST_WORDS * index][31:16]);
        return wave < MAX_WAVES && wave_killed[wave];
    endfunction

    task automatic check_request_wave(input int index);
        if (request_cut_off(index))
            fail($sformatf("texture request %0d belongs to a wave that the core reset cut off", index));
    endtask

    // Rate over the quads of the waves sent since a given quad
    // Leave out the first and last few waves, which fill and empty the pipe.
    task automatic steady_rate(input int first_quad, input int edge_waves, output real rate);
        int first;
        int last;
        first = first_quad + 4 * edge_waves;
        last = quad_cycles.size() - 1 - 4 * edge_waves;
        if (last - first < 16)
            fail("too few quads for a steady window");
        rate = real'(quad_cycles[last] - quad_cycles[first]) / real'(last - first);
    endtask

    // Count the writes of each wave of a segment in each bank
    // FMA-class results fill one bank of every pair for a slot, a FETCH drains
    // four pixels into each bank and each beat writes both banks of its pixel.
    task automatic count_bank_writes(input int segment, output int most);
        logic [63:0] program_words [0:127];
        logic [31:0] even_half;
        logic [63:0] word;
        int start;
        int writes [0:7];
        int worst [0:7];
        int pc;
        int opcode;
        bit done;
        string line;

        // Rebuild the program from the segment's ring writes
        foreach (program_words[index])
            program_words[index] = '0;
        even_half = '0;
        start = 0;
        for (int index = 0; index < ring_count; index++) begin
            logic [8:0] address;
            logic [31:0] data;
            if (int'(ring_table[RING_WORDS * index]) != segment)
                continue;
            address = ring_table[RING_WORDS * index + 1][8:0];
            data = ring_table[RING_WORDS * index + 2];
            if (address < 9'h100 && !address[0])
                even_half = data;
            else if (address < 9'h100)
                program_words[address[7:1]] = {data, even_half};
            else if (address == 9'h110)
                start = int'(data[6:0]);
        end

        most = 0;
        foreach (worst[bank])
            worst[bank] = 0;
        for (int wave = 0; wave < wave_count; wave++) begin
            if (wave_segment(wave) != segment)
                continue;
            foreach (writes[bank])
                writes[bank] = 0;

            // Walk the program to its end EXPORT
            pc = start;
            done = 1'b0;
            for (int step = 0; step < 128 && !done; step++) begin
                word = program_words[pc];
                opcode = int'(word[63:60]);
                if (opcode >= 1 && opcode <= 3) begin
                    for (int quad = 0; quad < 4; quad++)
                        writes[2 * quad + int'(word[55])] += PIXELS / LANES;
                end else if (opcode == OPCODE_FETCH) begin
                    foreach (writes[bank])
                        writes[bank] += PIXELS / LANES;
                end
                done = opcode == OPCODE_EXPORT && word[58];
                pc = (pc + 1) % 128;
            end
            if (!done)
                fail($sformatf("no end EXPORT in the program of segment %0d", segment));

            // Add the attribute beats
            for (int beat = 0; beat < wave_beats(wave); beat++) begin
                int pixel;
                pixel = int'(beat_table[BEAT_WORDS * (wave_first_beat(wave) + beat)][3:0]);
                writes[2 * (pixel / 4)]++;
                writes[2 * (pixel / 4) + 1]++;
            end

            foreach (writes[bank]) begin
                if (writes[bank] > most) begin
                    most = writes[bank];
                    worst = writes;
                end
            end
        end

        line = "";
        foreach (worst[bank])
            line = {line, $sformatf(" %0d", worst[bank])};
        $display("bank writes a wave in banks 0 to 7 of segment %0d:%s, at most %0d of %0d",
                 segment, line, most, BANK_WRITE_LIMIT);
    endtask

    // Steady window of the workload, in bench cycles
    longint window_first_cycle = -1;
    longint window_last_cycle = -1;
    bit window_closed = 1'b0;

    // Hold the workload to the four-lane rate and the destination rule
    task automatic check_workload(input real cycles_per_quad, input longint first_cycle, input longint last_cycle);
        int most;
        real at_four_lanes;

        // Publish the window and wait a cycle
        // A monitor attached to the bench reads the window at the falling edge
        // in between, ahead of the checks below, which can end the run.
        window_first_cycle = first_cycle;
        window_last_cycle = last_cycle;
        window_closed = 1'b1;
        @(posedge clk);

        count_bank_writes(0, most);
        if (most > BANK_WRITE_LIMIT)
            fail($sformatf("the workload writes %0d words a wave into one bank, more than %0d", most,
                           BANK_WRITE_LIMIT));
        at_four_lanes = cycles_per_quad * real'(LANES) / 4.0;
        $display("workload: %s cycles a quad at four lanes, goal %s", fixed2(at_four_lanes),
                 fixed2(GOAL_CYCLES_PER_QUAD));
        if (at_four_lanes > GOAL_CYCLES_PER_QUAD)
            fail($sformatf("the workload takes %s cycles a quad, more than %s", fixed2(at_four_lanes),
                           fixed2(GOAL_CYCLES_PER_QUAD)));
    endtask

    task automatic check_dependent(input real distance);
        if (distance > DEPENDENT_LIMIT)
            fail($sformatf("the dependent issue distance is %s cycles, more than %s", fixed2(distance),
                           fixed2(DEPENDENT_LIMIT)));
    endtask

    // Wait for a port to move while the other one is held
    task automatic wait_past_held(input bit for_export, input string message);
        longint start_cycle;
        int requests_before;
        start_cycle = cycle;
        requests_before = requests_seen;
        while (for_export ? exp_valid !== 1'b1 : requests_seen == requests_before) begin
            if (cycle - start_cycle > 800)
                fail(message);
            @(posedge clk);
        end
    endtask

    // Fill both rows of each output queue, then reset the core with them full
    task automatic fill_queue_rows();
        int waves_cut;

        // Two EXPORTs wait in the export queue while a FETCH passes them
        ring_segment(2);
        ring_wait_idle();
        export_pattern.mode = PATTERN_RANDOM;
        export_pattern.percent = 0;
        request_pattern.mode = PATTERN_ALWAYS;
        texture.return_percent = 100;
        send_segment(2);
        wait_past_held(1'b0, "no FETCH passed two EXPORTs held by exp_ready, so the export queue holds one EXPORT");
        $display("backpressure: a FETCH passed two EXPORTs held in the export queue");
        wait_cycles(40);
        export_pattern.mode = PATTERN_ALWAYS;
        wait_waves_done();

        // Two FETCHes wait in the request queue while an EXPORT passes them
        ring_segment(3);
        ring_wait_idle();
        request_pattern.mode = PATTERN_RANDOM;
        request_pattern.percent = 0;
        send_segment(3);
        wait_past_held(1'b1, "no EXPORT passed two FETCHes held by tex_req_ready, so the request queue holds one FETCH");
        $display("backpressure: an EXPORT passed two FETCHes held in the request queue");
        wait_cycles(40);
        request_pattern.mode = PATTERN_ALWAYS;
        wait_waves_done();

        // Fill both queues and reset the core while the pipe is held
        export_pattern.mode = PATTERN_RANDOM;
        request_pattern.mode = PATTERN_RANDOM;
        send_segment(4);
        wait_past_held(1'b1, "no EXPORT passed two FETCHes with both ports held");
        wait_cycles(60);
        $display("backpressure: both rows of both queues full, %0d waves in the slice, resetting the core",
                 waves_pending);
        pulse_core_reset(1.0, 16.0 * clock_period);
        waves_cut = killed_count();

        // Reload and run with both ports stalling again
        export_pattern.mode = PATTERN_MIXED;
        request_pattern.mode = PATTERN_MIXED;
        request_pattern.percent = 50;
        ring_segment(5);
        ring_wait_idle();
        send_segment(5);
        wait_waves_done();
        $display("backpressure: %0d waves cut off with the queues full, every later wave checked", waves_cut);
    endtask

    // Send stray texels to quad slots that were used and freed
    // Clearing the responder's record is safe only while no FETCH runs, since
    // the slice stores a texel for any slot that it holds outstanding.
    task automatic run_stray_slots();
        int used;
        int strays_before;
        texture.stray_percent = 0;
        ring_segment(1);
        ring_wait_idle();
        send_segment(1);
        wait_waves_done();
        used = 0;
        foreach (texture.slot_used[slot])
            used += int'(texture.slot_used[slot]);
        if (used != 16)
            fail($sformatf("the FETCH waves used %0d of the 16 quad slots", used));

        ring_segment(2);
        ring_wait_idle();
        foreach (texture.slot_used[slot])
            texture.slot_used[slot] = 1'b0;
        strays_before = texture.strays;
        texture.stray_percent = 30;
        send_segment(2);
        wait_waves_done();
        texture.stray_percent = 0;
        $display("broadcast: %0d texels sent to quad slots that were used and freed", texture.strays - strays_before);
        if (texture.strays == strays_before)
            fail("no stray texel went to a freed quad slot");
        run_stray_held_wave();
    endtask

    // Send strays to one FETCH's freed quad slots while the next wave waits
    // The FETCH wave runs alone, so the next lone wave takes its wave slot.
    // That wave's last EXPORT reads group 1, the FETCH's group, from its own
    // beats, and the export port is held until every stray has had time to
    // drain. A stray that reached the temporaries would change that EXPORT.
    task automatic run_stray_held_wave();
        int launched;
        int exported;
        int strays_before;

        // Run the FETCH wave alone
        ring_segment(3);
        ring_wait_idle();
        foreach (texture.slot_used[slot])
            texture.slot_used[slot] = 1'b0;
        send_segment(3);
        wait_waves_done();
        wait_cycles(20);

        // Aim the strays at its quad slots only
        foreach (texture.slot_used[slot])
            texture.slot_used[slot] = !texture.slot_used[slot];

        // Load the next wave and let it fill the export queue
        ring_segment(4);
        ring_wait_idle();
        export_pattern.mode = PATTERN_RANDOM;
        export_pattern.percent = 0;
        launched = waves_launched;
        exported = quads_exported;
        send_segment(4);
        while (waves_launched == launched)
            @(posedge clk);
        wait_cycles(60);

        // Send the strays and give them time to drain
        strays_before = texture.strays;
        texture.stray_percent = 100;
        wait_cycles(160);
        texture.stray_percent = 0;
        wait_cycles(60);
        if (texture.strays - strays_before < 16)
            fail($sformatf("only %0d stray texels went to the freed quad slots of the FETCH",
                           texture.strays - strays_before));
        if (quads_exported != exported || exp_valid !== 1'b1)
            fail("the export port did not hold the wave's first quad while the strays came");

        // Release the port and check the group 1 EXPORT
        export_pattern.mode = PATTERN_ALWAYS;
        wait_waves_done();
        $display("broadcast: %0d texels sent to the freed quad slots of a FETCH, the next wave in its wave slot exports its own group 1",
                 texture.strays - strays_before);
    endtask

    // A program that breaks the destination rule
    task automatic run_destination_conflict();
        int first_quad;
        int most;
        real rate;
        count_bank_writes(8, most);
        if (most <= BANK_WRITE_LIMIT)
            fail("the destination conflict program keeps the destination rule");
        texture.latency_min = 24;
        texture.latency_max = 64;
        ring_segment(8);
        ring_wait_idle();
        first_quad = quad_cycles.size();
        send_segment(8);
        wait_waves_done();
        steady_rate(first_quad, 4, rate);
        $display("conflict: %0d writes a wave into one bank, %s cycles a quad", most, fixed2(rate));

        // One write port takes one word a cycle
        if (rate < real'(most) / 4.0 - 0.5)
            fail($sformatf("%s cycles a quad is faster than the bank write port allows", fixed2(rate)));
    endtask

    // Texture latency past the bound that the slice hides
    task automatic run_latency_past_bound();
        int first_quad;
        real rate;
        ring_segment(2);
        ring_wait_idle();
        texture.latency_min = LATENCY_PAST_BOUND;
        texture.latency_max = LATENCY_PAST_BOUND;
        first_quad = quad_cycles.size();
        send_segment(2);
        wait_waves_done();
        steady_rate(first_quad, 4, rate);
        $display("latency: texels after %0d cycles, past the bound of about %0d, %s cycles a quad",
                 LATENCY_PAST_BOUND, LATENCY_BOUND, fixed2(rate));

        // 16 quad slots hold at most two waves' FETCHes through one latency
        if (rate < real'(LATENCY_PAST_BOUND) / 8.0)
            fail($sformatf("%s cycles a quad is faster than 16 quad slots allow", fixed2(rate)));
    endtask

    // Ring acceptance after resets and transfers
    // A flit addressed to the slice must be accepted once its transfer is idle
    // and the configuration side runs again. After rst_n rises, RELEASE drops
    // the quiesce request within about five clk cycles and the ring side sees
    // it, and the acknowledge level, within three ring cycles. A short core
    // reset is latched, and with a transfer in flight the whole sequence takes
    // about 20 ring cycles from rst_n falling. A transfer is idle about eight
    // ring cycles after its write was accepted. Each bound adds margin.
    localparam real ACCEPT_AFTER_CORE_RISE = 12.0 * RING_PERIOD;
    localparam real ACCEPT_AFTER_CORE_FALL = 32.0 * RING_PERIOD;
    localparam real ACCEPT_AFTER_RING_RISE = 12.0 * RING_PERIOD;
    localparam real ACCEPT_AFTER_WRITE = 12.0 * RING_PERIOD;

    realtime core_fall_time = 0.0;
    realtime core_rise_time = -1.0e9;
    realtime ring_rise_time = -1.0e9;
    realtime accepted_time = -1.0e9;

    always @(negedge rst_n)
        core_fall_time = $realtime;

    always @(posedge rst_n)
        core_rise_time = $realtime;

    always @(posedge ring_rst_n)
        ring_rise_time = $realtime;

    // Judge each flit to the slice as it leaves, from the edge that took it
    always @(posedge ring_clk) begin
        realtime entered;
        entered = $realtime - 2.0 * RING_PERIOD;
        if (ring_out_valid === 1'b1 && ring_out_hop === 5'd31) begin
            if (ring_out_ack === 1'b1) begin
                accepted_time = entered;
            end else if (rst_n === 1'b1 && ring_rst_n === 1'b1 && core_rise_time > core_fall_time
                         && entered - core_rise_time >= ACCEPT_AFTER_CORE_RISE
                         && entered - core_fall_time >= ACCEPT_AFTER_CORE_FALL
                         && entered - ring_rise_time >= ACCEPT_AFTER_RING_RISE
                         && entered - accepted_time >= ACCEPT_AFTER_WRITE) begin
                fail($sformatf("ring write %03h refused %s ring cycles after rst_n rose and %s after the last accepted write",
                               ring_out_addr, fixed2((entered - core_rise_time) / RING_PERIOD),
                               fixed2((entered - accepted_time) / RING_PERIOD)));
            end
        end
    end
