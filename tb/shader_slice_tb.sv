// Shader slice testbench
`timescale 1ns / 1ps

module shader_slice_tb;

    localparam int LANES = 2;
    localparam int PIXELS = 16;

    // The ring clock runs 0.6% slow so that its phase to clk keeps moving.
    localparam real RING_PERIOD = 5.03;
    localparam real RING_PHASE = 0.37;

    localparam int PARAM_RING_WRITES = 0;
    localparam int PARAM_WAVES = 1;
    localparam int PARAM_BEATS = 2;
    localparam int PARAM_EXPORTS = 3;
    localparam int PARAM_REQUESTS = 4;
    localparam int PARAM_TRIALS = 5;
    localparam int PARAM_CASE = 8;

    localparam int RING_WORDS = 3;
    localparam int WAVE_WORDS = 8;
    localparam int BEAT_WORDS = 5;
    localparam int EXPORT_WORDS = 10;
    localparam int REQUEST_WORDS = 9;
    localparam int TRIAL_WORDS = 8;

    localparam int MAX_WAVES = 512;
    localparam int MAX_REQUESTS = 1024;

    localparam int TRIAL_CONSTANT = 1;
    localparam int TRIAL_ODD = 2;

    localparam int PATTERN_BURSTS = 2;
    localparam int PATTERN_MIXED = 3;

    localparam int RESULT_NONE = 0;
    localparam int RESULT_ACKED = 1;
    localparam int RESULT_REFUSED = 2;
    localparam int RESULT_LOST = 3;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    logic         tex_req_valid;
    logic         tex_req_ready;
    logic [255:0] tex_req_data;
    logic [3:0]   tex_req_tag;
    logic [3:0]   tex_req_sampler;
    logic         tex_rsp_valid;
    logic         tex_rsp_ready;
    logic [63:0]  tex_rsp_data;
    logic [5:0]   tex_rsp_tag;

    logic         attr_valid = 1'b0;
    logic         attr_ready;
    logic [127:0] attr_data = '0;
    logic [3:0]   attr_pixel = '0;
    logic [1:0]   attr_group = '0;
    logic [15:0]  attr_tag = '0;
    logic         attr_last = 1'b0;

    logic         ring_in_valid = 1'b0;
    logic [4:0]   ring_in_hop = '0;
    logic [8:0]   ring_in_addr = '0;
    logic [31:0]  ring_in_data = '0;
    logic         ring_in_ack = 1'b0;
    logic         ring_out_valid;
    logic [4:0]   ring_out_hop;
    logic [8:0]   ring_out_addr;
    logic [31:0]  ring_out_data;
    logic         ring_out_ack;

    logic         exp_valid;
    logic         exp_ready;
    logic [255:0] exp_data;
    logic [15:0]  exp_tag;
    logic [1:0]   exp_quad;

    shader_slice dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .tex_req_valid   (tex_req_valid),
        .tex_req_ready   (tex_req_ready),
        .tex_req_data    (tex_req_data),
        .tex_req_tag     (tex_req_tag),
        .tex_req_sampler (tex_req_sampler),
        .tex_rsp_valid   (tex_rsp_valid),
        .tex_rsp_ready   (tex_rsp_ready),
        .tex_rsp_data    (tex_rsp_data),
        .tex_rsp_tag     (tex_rsp_tag),
        .attr_valid      (attr_valid),
        .attr_ready      (attr_ready),
        .attr_data       (attr_data),
        .attr_pixel      (attr_pixel),
        .attr_group      (attr_group),
        .attr_tag        (attr_tag),
        .attr_last       (attr_last),
        .ring_in_valid   (ring_in_valid),
        .ring_in_hop     (ring_in_hop),
        .ring_in_addr    (ring_in_addr),
        .ring_in_data    (ring_in_data),
        .ring_in_ack     (ring_in_ack),
        .ring_out_valid  (ring_out_valid),
        .ring_out_hop    (ring_out_hop),
        .ring_out_addr   (ring_out_addr),
        .ring_out_data   (ring_out_data),
        .ring_out_ack    (ring_out_ack),
        .exp_valid       (exp_valid),
        .exp_ready       (exp_ready),
        .exp_data        (exp_data),
        .exp_tag         (exp_tag),
        .exp_quad        (exp_quad)
    );

    // Neighbours
    ready_pattern export_pattern (
        .clk   (clk),
        .ready (exp_ready)
    );

    ready_pattern request_pattern (
        .clk   (clk),
        .ready (tex_req_ready)
    );

    texture_responder texture (
        .clk         (clk),
        .reset       (!rst_n),
        .req_valid   (tex_req_valid),
        .req_ready   (tex_req_ready),
        .req_data    (tex_req_data),
        .req_tag     (tex_req_tag),
        .req_sampler (tex_req_sampler),
        .rsp_valid   (tex_rsp_valid),
        .rsp_ready   (tex_rsp_ready),
        .rsp_data    (tex_rsp_data),
        .rsp_tag     (tex_rsp_tag)
    );

    // Run settings
    string test_name;
    string case_folder;
    int unsigned seed = 1;
    real clock_period = 1.25;
    real clock_half = 0.625;
    int unsigned random_state = 32'h1357_9bdf;

    // Case tables
    logic [31:0] params [0:63];
    logic [31:0] ring_table [0:RING_WORDS * 1024 - 1];
    logic [31:0] wave_table [0:WAVE_WORDS * MAX_WAVES - 1];
    logic [31:0] beat_table [0:BEAT_WORDS * 4096 - 1];
    logic [31:0] export_table [0:EXPORT_WORDS * 2048 - 1];
    logic [31:0] request_table [0:REQUEST_WORDS * MAX_REQUESTS - 1];
    logic [31:0] trial_table [0:TRIAL_WORDS * 128 - 1];
    int ring_count;
    int wave_count;
    int request_count;
    int trial_count;

    // Wave state
    int tag_wave [0:65535];
    bit wave_armed [0:MAX_WAVES - 1];
    bit wave_complete [0:MAX_WAVES - 1];
    bit wave_killed [0:MAX_WAVES - 1];
    bit wave_alternative [0:MAX_WAVES - 1];
    int wave_next [0:MAX_WAVES - 1];
    longint wave_launch_cycle [0:MAX_WAVES - 1];
    longint wave_first_export_cycle [0:MAX_WAVES - 1];
    int waves_pending = 0;
    int waves_launched = 0;
    int waves_completed = 0;
    longint attr_wait_cycles = 0;
    longint export_idle_cycles = 0;
    longint waves_in_flight_sum = 0;
    longint busy_cycles = 0;
    int quads_exported = 0;
    longint quad_cycles [$];

    // Texture requests and returns
    longint last_texel_cycle = -1;
    bit request_matched [0:MAX_REQUESTS - 1];
    int requests_seen = 0;
    longint request_cycles [$];

    // Attribute source
    int attr_queue [$];
    int attr_wave = -1;
    int attr_beat = 0;
    int attr_limit = 1 << 30;
    int attr_percent = 100;
    bit attr_presenting = 1'b0;

    // Core reset tracking
    longint cycle = 0;
    int reset_low_cycles = 0;
    int reset_high_cycles = 0;
    bit reset_released = 1'b0;
    bit in_reset_window = 1'b0;
    bit core_reset_acted = 1'b0;
    longint last_progress_cycle = 0;
    int stall_limit = 4000;

    // Port history for the hold checks
    bit export_waiting = 1'b0;
    logic [273:0] export_held;
    bit request_waiting = 1'b0;
    logic [263:0] request_held;

    // Ring master
    logic [40:0] ring_queue [$];
    bit ring_hold = 1'b0;
    bit ring_outstanding = 1'b0;
    int ring_attempts = 0;
    int ring_first_result = RESULT_NONE;
    int passthrough_percent = 0;
    longint ring_cycle = 0;
    int ring_acked = 0;
    int ring_refused = 0;
    int ring_lost = 0;
    int ring_forwarded = 0;
    logic [40:0] last_acked = '0;
    logic [40:0] previous_acked = '0;
    bit last_acked_valid = 1'b0;
    longint last_acked_cycle = -1000;

    // In-flight flits: {lossy, ours, ack, hop, addr, data}
    logic [48:0] flight [$];
    longint flight_cycle [$];
    int ring_low_cycles = 0;
    int ring_high_cycles = 0;
    bit ring_released = 1'b0;
    bit ring_reset_acted = 1'b0;
    longint ring_lossy_until = 0;

    // Utilities
    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic bit chance(input int percent);
        return (next_random() % 100) < unsigned'(percent);
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % unsigned'(high - low + 1));
    endfunction

    task automatic fail(input string message);
        $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        $display("BENCH FAIL");
        $error("%s", message);
        $finish(0);
    endtask

    function automatic string fixed2(input real value);
        int hundredths;
        hundredths = int'($floor(value * 100.0 + 0.5));
        return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
    endfunction

    // Keep asynchronous pin changes clear of clock edges
    function automatic real clear_of_edges(input real at);
        real offset;
        offset = at - clock_half * $floor(at / clock_half);
        if (offset < 0.06 || offset > clock_half - 0.06)
            at += 0.12;
        offset = (at - RING_PHASE) - (RING_PERIOD / 2.0) * $floor((at - RING_PHASE) / (RING_PERIOD / 2.0));
        if (offset < 0.06 || offset > RING_PERIOD / 2.0 - 0.06)
            at += 0.12;
        return at;
    endfunction

    // Table access
    function automatic int wave_tag(input int wave);
        return int'(wave_table[WAVE_WORDS * wave][15:0]);
    endfunction

    function automatic int wave_segment(input int wave);
        return int'(wave_table[WAVE_WORDS * wave + 1]);
    endfunction

    function automatic int wave_first_beat(input int wave);
        return int'(wave_table[WAVE_WORDS * wave + 2]);
    endfunction

    function automatic int wave_beats(input int wave);
        return int'(wave_table[WAVE_WORDS * wave + 3]);
    endfunction

    function automatic int wave_first_export(input int wave);
        return int'(wave_table[WAVE_WORDS * wave + (wave_alternative[wave] ? 6 : 4)]);
    endfunction

    function automatic int wave_exports(input int wave);
        return int'(wave_table[WAVE_WORDS * wave + (wave_alternative[wave] ? 7 : 5)]);
    endfunction

    function automatic logic [255:0] expected_data(input int index);
        logic [255:0] value;
        for (int k = 0; k < 8; k++)
            value[32 * k +: 32] = export_table[EXPORT_WORDS * index + 2 + k];
        return value;
    endfunction

    function automatic logic [259:0] expected_request(input int index);
        logic [259:0] value;
        value[259:256] = request_table[REQUEST_WORDS * index][3:0];
        for (int k = 0; k < 8; k++)
            value[32 * k +: 32] = request_table[REQUEST_WORDS * index + 1 + k];
        return value;
    endfunction

    function automatic int trial_word(input int trial, input int field);
        return int'(trial_table[TRIAL_WORDS * trial + field]);
    endfunction

    // Load the case
    task automatic load_case();
        case_folder = {"tests/cases/", test_name};
        $display("loading %s", case_folder);
        foreach (params[index])
            params[index] = '0;
        $readmemh({case_folder, "/params.hex"}, params);
        ring_count = int'(params[PARAM_RING_WRITES]);
        wave_count = int'(params[PARAM_WAVES]);
        request_count = int'(params[PARAM_REQUESTS]);
        trial_count = int'(params[PARAM_TRIALS]);
        if (wave_count == 0 || ring_count == 0)
            fail($sformatf("case %s has no waves or no ring writes", test_name));
        $readmemh({case_folder, "/ring.hex"}, ring_table);
        $readmemh({case_folder, "/waves.hex"}, wave_table);
        $readmemh({case_folder, "/beats.hex"}, beat_table);
        $readmemh({case_folder, "/exports.hex"}, export_table);
        if (request_count > 0)
            $readmemh({case_folder, "/requests.hex"}, request_table);
        if (trial_count > 0)
            $readmemh({case_folder, "/trials.hex"}, trial_table);
        $display("case %s: %0d ring writes, %0d waves, %0d beats, %0d export quads, %0d requests, %0d trials",
                 test_name, ring_count, wave_count, params[PARAM_BEATS], params[PARAM_EXPORTS],
                 request_count, trial_count);
    endtask

    // Waves
    task automatic arm_wave(input int wave);
        int tag;
        tag = wave_tag(wave);
        if (tag_wave[tag] >= 0 && tag_wave[tag] != wave)
            fail($sformatf("tag %04h used by two waves", tag));
        tag_wave[tag] = wave;
        wave_armed[wave] = 1'b1;
        wave_complete[wave] = 1'b0;
        wave_killed[wave] = 1'b0;
        wave_next[wave] = 0;
        wave_launch_cycle[wave] = -1;
        wave_first_export_cycle[wave] = -1;
        waves_pending++;
        if (wave_exports(wave) == 0)
            fail($sformatf("wave %0d has no expected exports", wave));
    endtask

    task automatic send_wave(input int wave);
        arm_wave(wave);
        attr_queue.push_back(wave);
    endtask

    task automatic send_segment(input int segment);
        for (int wave = 0; wave < wave_count; wave++)
            if (wave_segment(wave) == segment)
                send_wave(wave);
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_waves_done();
        while (waves_pending > 0)
            @(posedge clk);
    endtask

    task automatic wait_attributes_sent();
        while (attr_queue.size() > 0 || attr_wave >= 0)
            @(posedge clk);
    endtask

    function automatic int killed_count();
        int count;
        count = 0;
        for (int wave = 0; wave < wave_count; wave++)
            if (wave_killed[wave])
                count++;
        return count;
    endfunction

    task automatic kill_waves();
        for (int wave = 0; wave < wave_count; wave++) begin
            if (wave_armed[wave] && !wave_complete[wave] && !wave_killed[wave]) begin
                wave_killed[wave] = 1'b1;
                waves_pending--;
            end
        end
    endtask

    // Drop the state of the neighbours that share the core reset
    task automatic reset_neighbours();
        attr_queue.delete();
        attr_wave = -1;
        attr_presenting = 1'b0;
        attr_limit = 1 << 30;
    endtask

    // Ring
    task automatic ring_write(input logic [8:0] address, input logic [31:0] data);
        ring_queue.push_back({address, data});
    endtask

    task automatic ring_segment(input int segment);
        int count;
        count = 0;
        for (int index = 0; index < ring_count; index++) begin
            if (int'(ring_table[RING_WORDS * index]) == segment) begin
                ring_write(ring_table[RING_WORDS * index + 1][8:0], ring_table[RING_WORDS * index + 2]);
                count++;
            end
        end
        if (count == 0)
            fail($sformatf("ring segment %0d is empty", segment));
    endtask

    // Wait until every write is acknowledged and the last one has crossed
    task automatic ring_wait_idle();
        while (ring_queue.size() > 0 || ring_outstanding)
            @(posedge ring_clk);
        repeat (12) @(posedge ring_clk);
    endtask

    function automatic bit is_odd_half(input logic [40:0] write);
        return write[40:32] < 9'h100 && write[32];
    endfunction

    function automatic bit is_even_of(input logic [40:0] even, input logic [40:0] odd);
        return even[40:32] < 9'h100 && !even[32] && even[40:33] == odd[40:33];
    endfunction

    // Forget the flit in flight and queue again what a ring reset can lose
    task automatic ring_master_reset();
        mark_flight_lossy(1'b1);
        ring_outstanding = 1'b0;
        ring_attempts = 0;

        // The held even half is cleared, so its odd half needs it again
        if (last_acked_valid && ring_cycle - last_acked_cycle <= 12) begin
            ring_queue.push_front(last_acked);
            if (is_odd_half(last_acked) && is_even_of(previous_acked, last_acked))
                ring_queue.push_front(previous_acked);
        end else if (ring_queue.size() > 0 && last_acked_valid && is_odd_half(ring_queue[0])
                     && is_even_of(last_acked, ring_queue[0])) begin
            ring_queue.push_front(last_acked);
        end
        last_acked_valid = 1'b0;
    endtask

    // Drive flits between ring edges
    always @(negedge ring_clk) begin
        ring_in_valid = 1'b0;
        ring_in_hop = 5'(next_random());
        ring_in_addr = 9'(next_random());
        ring_in_data = next_random();
        ring_in_ack = 1'(next_random());

        if (ring_rst_n === 1'b1) begin
            if (!ring_outstanding && ring_queue.size() > 0 && !ring_hold) begin
                ring_in_valid = 1'b1;
                ring_in_hop = 5'd0;
                ring_in_ack = 1'b0;
                {ring_in_addr, ring_in_data} = ring_queue[0];
                ring_outstanding = 1'b1;
                ring_attempts++;
                flight.push_back({1'b0, 1'b1, 1'b0, 5'd0, ring_queue[0]});
                flight_cycle.push_back(ring_cycle + 1);
            end else if (passthrough_percent > 0 && chance(passthrough_percent)) begin
                ring_in_valid = 1'b1;
                ring_in_hop = 5'(pick(1, 31));
                flight.push_back({1'b0, 1'b0, ring_in_ack, ring_in_hop, ring_in_addr, ring_in_data});
                flight_cycle.push_back(ring_cycle + 1);
            end
            if (ring_in_valid && ring_cycle + 1 <= ring_lossy_until)
                mark_flight_lossy(1'b0);
        end
    end

    // Handle a returned flit of the master
    task automatic ring_returned(input logic [48:0] entry, input logic ack);
        ring_outstanding = 1'b0;
        if (ack) begin
            ring_acked++;
            if (ring_queue.size() == 0 || ring_queue[0] != entry[40:0])
                fail("ring master lost track of its write");
            void'(ring_queue.pop_front());
            if (ring_attempts == 1)
                ring_first_result = RESULT_ACKED;
            ring_attempts = 0;
            previous_acked = last_acked;
            last_acked = entry[40:0];
            last_acked_valid = 1'b1;
            last_acked_cycle = ring_cycle;
        end else begin
            ring_refused++;
            if (ring_attempts == 1)
                ring_first_result = RESULT_REFUSED;
        end
    endtask

    task automatic ring_flit_lost();
        ring_lost++;
        ring_outstanding = 1'b0;
        if (ring_attempts == 1)
            ring_first_result = RESULT_LOST;
    endtask

    task automatic mark_flight_lossy(input bit forget);
        for (int index = 0; index < flight.size(); index++) begin
            logic [48:0] entry;
            entry = flight[index];
            entry[48] = 1'b1;
            if (forget)
                entry[47] = 1'b0;
            flight[index] = entry;
        end
    endtask

    // Check the ring output
    always @(posedge ring_clk) begin
        ring_cycle++;

        if (ring_rst_n !== 1'b1) begin
            if (ring_released) begin
                ring_low_cycles = 0;
                ring_released = 1'b0;
            end
            ring_low_cycles++;
            ring_high_cycles = 0;
            ring_lossy_until = ring_cycle + 4;
            mark_flight_lossy(1'b0);
        end else begin
            ring_released = 1'b1;
            ring_high_cycles++;
        end

        // Nothing leaves the stage during a ring reset
        if (ring_low_cycles >= 4 && (ring_rst_n !== 1'b1 || ring_high_cycles <= 2)) begin
            ring_reset_acted = 1'b1;
            if (ring_out_valid !== 1'b0)
                fail("ring_out_valid is not low during the ring reset");
        end else if (ring_reset_acted && ring_out_valid === 1'b1) begin
            bit found;
            found = 1'b0;
            while (flight.size() > 0 && !found) begin
                logic [48:0] entry;
                bit same;
                entry = flight.pop_front();
                void'(flight_cycle.pop_front());
                same = ring_out_hop === entry[45:41] - 5'd1 && ring_out_addr === entry[40:32]
                       && ring_out_data === entry[31:0];
                if (same) begin
                    found = 1'b1;
                    if (entry[45:41] != 5'd0) begin
                        ring_forwarded++;
                        if (ring_out_ack !== entry[46])
                            fail("ring flit for another slice changed its ack");
                    end else if (entry[47]) begin
                        ring_returned(entry, ring_out_ack === 1'b1);
                    end
                end else if (!entry[48]) begin
                    fail($sformatf("ring_out flit hop %0d addr %03h data %08h does not follow the input flit hop %0d addr %03h data %08h",
                                   ring_out_hop, ring_out_addr, ring_out_data,
                                   entry[45:41], entry[40:32], entry[31:0]));
                end else if (entry[47]) begin
                    ring_flit_lost();
                end
            end
            if (!found)
                fail("ring_out carries a flit that nobody sent");
        end

        // Flits that never came out
        while (flight.size() > 0 && flight_cycle[0] + 4 < ring_cycle) begin
            logic [48:0] entry;
            entry = flight.pop_front();
            void'(flight_cycle.pop_front());
            if (!entry[48])
                fail($sformatf("ring flit addr %03h data %08h never left the stage", entry[40:32], entry[31:0]));
            if (entry[47])
                ring_flit_lost();
        end
    end

    // Drive attribute beats between clk edges
    always @(negedge clk) begin
        if (rst_n !== 1'b1) begin
            attr_valid = 1'b0;
            attr_presenting = 1'b0;
        end else if (!attr_presenting) begin
            attr_valid = 1'b0;
            if (attr_wave < 0 && attr_queue.size() > 0) begin
                attr_wave = attr_queue.pop_front();
                attr_beat = 0;
            end
            if (attr_wave >= 0 && attr_beat < attr_limit && attr_beat < wave_beats(attr_wave) && chance(attr_percent)) begin
                int index;
                index = wave_first_beat(attr_wave) + attr_beat;
                attr_pixel = beat_table[BEAT_WORDS * index][3:0];
                attr_group = beat_table[BEAT_WORDS * index][5:4];
                attr_last = beat_table[BEAT_WORDS * index][8];
                attr_tag = 16'(wave_tag(attr_wave));
                for (int k = 0; k < 4; k++)
                    attr_data[32 * k +: 32] = beat_table[BEAT_WORDS * index + 1 + k];
                attr_valid = 1'b1;
                attr_presenting = 1'b1;
            end
        end
    end

    // Check an exported quad against its wave
    task automatic check_export();
        int wave;
        int index;
        wave = tag_wave[exp_tag];
        if (wave < 0 || !wave_armed[wave])
            fail($sformatf("export with unknown tag %04h", exp_tag));
        if (wave_killed[wave])
            fail($sformatf("export of tag %04h after its wave was reset", exp_tag));
        if (wave_complete[wave] || wave_next[wave] >= wave_exports(wave))
            fail($sformatf("extra export of tag %04h quad %0d", exp_tag, exp_quad));
        index = wave_first_export(wave) + wave_next[wave];
        if (exp_quad !== export_table[EXPORT_WORDS * index + 1][1:0] || exp_data !== expected_data(index))
            fail($sformatf("export %0d of tag %04h: quad %0d data %064h, expected quad %0d data %064h",
                           wave_next[wave], exp_tag, exp_quad, exp_data,
                           export_table[EXPORT_WORDS * index + 1][1:0], expected_data(index)));
        if (wave_next[wave] == 0)
            wave_first_export_cycle[wave] = cycle;
        wave_next[wave]++;
        quads_exported++;
        quad_cycles.push_back(cycle);
        last_progress_cycle = cycle;
        if (wave_next[wave] == wave_exports(wave)) begin
            wave_complete[wave] = 1'b1;
            waves_completed++;
            waves_pending--;
        end
    endtask

    // Match a texture request to the model's list
    task automatic check_request();
        logic [259:0] seen;
        bit found;
        seen = {tex_req_sampler, tex_req_data};
        requests_seen++;
        request_cycles.push_back(cycle);
        last_progress_cycle = cycle;
        if (request_count == 0)
            return;
        found = 1'b0;
        for (int index = 0; index < request_count && !found; index++) begin
            if (!request_matched[index] && expected_request(index) === seen) begin
                request_matched[index] = 1'b1;
                found = 1'b1;
            end
        end
        if (!found)
            fail($sformatf("texture request sampler %0d data %064h is not one the model expects",
                           tex_req_sampler, tex_req_data));
    endtask

    // Sample the clk ports at each edge
    always @(posedge clk) begin
        cycle++;

        // Follow the core reset pin
        if (rst_n !== 1'b1) begin
            if (reset_released) begin
                reset_low_cycles = 0;
                reset_released = 1'b0;
            end
            reset_low_cycles++;
            reset_high_cycles = 0;
        end else begin
            reset_released = 1'b1;
            reset_high_cycles++;
        end
        in_reset_window = reset_low_cycles >= 4 && (rst_n !== 1'b1 || reset_high_cycles <= 2);
        if (in_reset_window)
            core_reset_acted = 1'b1;
        if (rst_n !== 1'b1 && reset_low_cycles == 4)
            kill_waves();

        // Texels are always taken while the core runs
        if (rst_n === 1'b1 && reset_high_cycles > 4 && tex_rsp_ready !== 1'b1)
            fail("tex_rsp_ready is low while the core is out of reset");

        // Nothing is offered or taken while the core is in reset
        if (in_reset_window) begin
            if (attr_ready !== 1'b0 || tex_rsp_ready !== 1'b0 || exp_valid !== 1'b0 || tex_req_valid !== 1'b0)
                fail($sformatf("port active during core reset: attr_ready %b tex_rsp_ready %b exp_valid %b tex_req_valid %b",
                               attr_ready, tex_rsp_ready, exp_valid, tex_req_valid));
        end

        // Attribute beats
        if (attr_valid && attr_ready === 1'b1 && attr_presenting && attr_wave >= 0) begin
            attr_presenting = 1'b0;
            attr_beat++;
            last_progress_cycle = cycle;
            if (attr_last) begin
                wave_launch_cycle[attr_wave] = cycle;
                waves_launched++;
                attr_wave = -1;
            end
        end

        // Outputs hold until taken
        if (rst_n === 1'b1 && reset_high_cycles > 5) begin
            if (export_waiting && {exp_valid, exp_tag, exp_quad, exp_data} !== {1'b1, export_held})
                fail("exp_valid or its payload changed before the transfer");
            if (request_waiting && {tex_req_valid, tex_req_sampler, tex_req_tag, tex_req_data} !== {1'b1, request_held})
                fail("tex_req_valid or its payload changed before the transfer");
        end
        export_waiting = exp_valid === 1'b1 && exp_ready !== 1'b1;
        export_held = {exp_tag, exp_quad, exp_data};
        request_waiting = tex_req_valid === 1'b1 && tex_req_ready !== 1'b1;
        request_held = {tex_req_sampler, tex_req_tag, tex_req_data};

        // Port activity while waves are pending
        if (waves_pending > 0 && rst_n === 1'b1) begin
            busy_cycles++;
            waves_in_flight_sum += longint'(waves_launched) - longint'(waves_completed);
            if (attr_valid && attr_ready !== 1'b1)
                attr_wait_cycles++;
            if (exp_valid !== 1'b1)
                export_idle_cycles++;
        end

        // Exports and requests, once the first reset has set the outputs
        if (core_reset_acted && exp_valid === 1'b1 && exp_ready === 1'b1)
            check_export();
        if (core_reset_acted && tex_req_valid === 1'b1 && tex_req_ready === 1'b1)
            check_request();

        // Last texel taken
        if (tex_rsp_valid === 1'b1 && tex_rsp_ready === 1'b1)
            last_texel_cycle = cycle;

        // Texture model errors
        if (texture.error_seen)
            fail(texture.error_message);

        // Stall watchdog
        if (waves_pending > 0 && cycle - last_progress_cycle > longint'(stall_limit))
            fail($sformatf("no beat, request or export for %0d cycles with %0d waves pending", stall_limit, waves_pending));
        if (waves_pending == 0)
            last_progress_cycle = cycle;
    end

    // Final checks
    task automatic finish_run();
        int unmatched;
        for (int wave = 0; wave < wave_count; wave++)
            if (wave_armed[wave] && !wave_complete[wave] && !wave_killed[wave])
                fail($sformatf("wave %0d (tag %04h) is missing exports", wave, wave_tag(wave)));
        unmatched = 0;
        for (int index = 0; index < request_count; index++)
            if (!request_matched[index])
                unmatched++;
        if (request_count > 0 && unmatched > 0)
            fail($sformatf("%0d expected texture requests never came", unmatched));
        $display("%0d waves launched, %0d quads exported, %0d texture requests, %0d texels returned",
                 waves_launched, quads_exported, requests_seen, texture.returned);
        $display("ring: %0d writes acknowledged, %0d refused, %0d lost in a ring reset, %0d forwarded",
                 ring_acked, ring_refused, ring_lost, ring_forwarded);
        $display("run %s done at %0.1f ns", test_name, $realtime);
        $display("BENCH PASS");
        $finish(0);
    endtask

    // Reset both domains and load segment 0
    task automatic start_up();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(0.4);
        ring_rst_n = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset released at %0.1f ns", $realtime);
        repeat (8) @(posedge clk);
        ring_segment(0);
        ring_wait_idle();
        $display("configuration loaded, %0d ring writes, %0d refused", ring_acked, ring_refused);
    endtask

    // Pulse the core reset at a given time from now
    task automatic pulse_core_reset(input real delay, input real width);
        real fall;
        real rise;
        fall = clear_of_edges($realtime + delay);
        #(fall - $realtime);
        rst_n = 1'b0;
        reset_neighbours();
        rise = clear_of_edges($realtime + width);
        #(rise - $realtime);
        rst_n = 1'b1;
    endtask

    // Pulse the ring reset at a given time from now
    task automatic pulse_ring_reset(input real delay, input real width);
        real fall;
        real rise;
        fall = clear_of_edges($realtime + delay);
        #(fall - $realtime);
        ring_rst_n = 1'b0;
        ring_master_reset();
        rise = clear_of_edges($realtime + width);
        #(rise - $realtime);
        ring_rst_n = 1'b1;
    endtask

    // Runs
    task automatic run_workload();
        int first;
        int last;
        real cycles_per_quad;
        texture.latency_min = 24;
        texture.latency_max = 64;
        send_segment(0);
        wait_waves_done();

        // Steady window between the eighth and the twenty-fourth wave
        first = 8 * 4;
        last = quad_cycles.size() - 8 * 4;
        if (last - first < 16)
            fail("too few quads for a steady window");
        cycles_per_quad = real'(quad_cycles[last] - quad_cycles[first]) / real'(last - first);
        $display("workload: quads %0d to %0d exported from cycle %0d to %0d", first, last,
                 quad_cycles[first], quad_cycles[last]);
        $display("workload: %0d busy cycles, beats waited for attr_ready %0d cycles, exp_valid low %0d cycles, %s waves launched and not finished on average",
                 busy_cycles, attr_wait_cycles, export_idle_cycles,
                 fixed2(real'(waves_in_flight_sum) / real'(busy_cycles)));
        $display("FIGURE cycles_per_quad %s", fixed2(cycles_per_quad));
        $display("FIGURE lanes %0d", LANES);
    endtask

    task automatic run_dependent();
        longint latency [0:3];
        longint difference;
        int short_length;
        int long_length;
        short_length = int'(params[PARAM_CASE]);
        long_length = int'(params[PARAM_CASE + 1]);
        for (int wave = 0; wave < 4; wave++) begin
            if (wave > 0) begin
                ring_segment(wave);
                ring_wait_idle();
            end
            send_wave(wave);
            wait_waves_done();
            latency[wave] = wave_first_export_cycle[wave] - wave_launch_cycle[wave];
            $display("dependent: chain of %0d, launch to first export %0d cycles",
                     wave % 2 == 0 ? short_length : long_length, latency[wave]);
        end
        difference = latency[1] + latency[3] - latency[0] - latency[2];
        $display("FIGURE dependent_issue_cycles %s",
                 fixed2(real'(difference) / real'(2 * (long_length - short_length))));
    endtask

    task automatic run_backpressure();
        export_pattern.mode = PATTERN_MIXED;
        export_pattern.percent = 35;
        export_pattern.low_min = 4;
        export_pattern.low_max = 60;
        export_pattern.high_min = 1;
        export_pattern.high_max = 8;
        request_pattern.mode = PATTERN_MIXED;
        request_pattern.percent = 50;
        request_pattern.low_min = 4;
        request_pattern.low_max = 150;
        request_pattern.high_min = 1;
        request_pattern.high_max = 8;
        texture.latency_min = 4;
        texture.latency_max = 90;
        texture.return_percent = 70;
        attr_percent = 60;
        send_segment(0);
        wait_waves_done();
        $display("backpressure: exp_ready low %0d of %0d cycles, tex_req_ready low %0d of %0d cycles",
                 export_pattern.cycles_low, export_pattern.cycles_total,
                 request_pattern.cycles_low, request_pattern.cycles_total);

        // Scalar sums of several waves between frequent holds
        ring_segment(1);
        ring_wait_idle();
        export_pattern.mode = PATTERN_BURSTS;
        export_pattern.low_min = 8;
        export_pattern.low_max = 40;
        export_pattern.high_min = 1;
        export_pattern.high_max = 10;
        attr_percent = 100;
        send_segment(1);
        wait_waves_done();
        $display("backpressure: scalar waves done, exp_ready low %0d of %0d cycles",
                 export_pattern.cycles_low, export_pattern.cycles_total);
    endtask

    task automatic run_plain(input int latency_min, input int latency_max, input int percent);
        texture.latency_min = latency_min;
        texture.latency_max = latency_max;
        attr_percent = percent;
        send_segment(0);
        wait_waves_done();
    endtask

    task automatic run_conflict();
        longint latency [1:6];
        longint first_request [5:6];
        longint second_request [5:6];
        longint start_cycle;
        longint end_cycle;
        int short_length;
        int long_length;
        int slot_length;
        int slot_waves;
        real distance;
        real slot;

        // Mixed program, several waves
        short_length = int'(params[PARAM_CASE + 1]);
        long_length = int'(params[PARAM_CASE + 2]);
        slot_length = int'(params[PARAM_CASE + 3]);
        slot_waves = int'(params[PARAM_CASE + 4]);
        texture.latency_min = 10;
        texture.latency_max = 60;
        send_segment(0);
        wait_waves_done();
        $display("conflict: %0d waves with m = 2 and m = 3 checked", params[PARAM_CASE]);

        // One wave at a time for the issue distances
        for (int segment = 1; segment <= 6; segment++) begin
            int wave;
            ring_segment(segment);
            ring_wait_idle();
            wave = int'(params[PARAM_CASE]) + segment - 1;
            request_cycles.delete();
            send_wave(wave);
            wait_waves_done();
            latency[segment] = wave_first_export_cycle[wave] - wave_launch_cycle[wave];
            if (segment >= 5) begin
                if (request_cycles.size() < 8)
                    fail("a FETCH pair sent fewer than eight requests");
                first_request[segment] = request_cycles[0] - wave_launch_cycle[wave];
                second_request[segment] = request_cycles[4] - wave_launch_cycle[wave];
            end
        end
        for (int multiplier = 2; multiplier <= 3; multiplier++) begin
            distance = real'(latency[2 * multiplier - 2] - latency[2 * multiplier - 3])
                       / real'(long_length - short_length);
            $display("conflict: issue distance after an FFMA with m = %0d is %s cycles (specification %0d)",
                     multiplier, fixed2(distance), 7 + (multiplier - 1) * PIXELS / LANES);
            if (distance < real'(7 + (multiplier - 1) * (PIXELS / LANES)) - 0.01)
                fail("a dependent FFMA issued before the issue distance of its producer");
        end
        $display("conflict: FETCH with m = 1, first request %0d cycles after launch, next FETCH's %0d",
                 first_request[5], second_request[5]);
        $display("conflict: FETCH with m = 2, first request %0d cycles after launch, next FETCH's %0d",
                 first_request[6], second_request[6]);
        if (second_request[6] - second_request[5] != longint'(PIXELS / LANES))
            fail($sformatf("a FETCH with m = 2 should delay the next FETCH by %0d more cycles", PIXELS / LANES));

        // Many waves for the slot length
        ring_segment(7);
        ring_wait_idle();
        start_cycle = cycle;
        send_segment(7);
        wait_waves_done();
        end_cycle = cycle;
        start_cycle = wave_launch_cycle[wave_count - slot_waves];
        slot = real'(end_cycle - start_cycle) / real'(slot_waves);
        slot = (slot - 2.0 * real'(PIXELS / LANES)) / real'(slot_length);
        $display("conflict: slot of an FFMA with m = 3 measured as %s cycles (specification %0d)",
                 fixed2(slot), 3 * PIXELS / LANES);
        if (slot < real'(3 * PIXELS / LANES) - 0.5 || slot > real'(3 * PIXELS / LANES) + 1.0)
            fail("the slot of an m = 3 instruction is off its m x P cycles");
    endtask

    task automatic run_broadcast();
        texture.stray_percent = 10;
        run_plain(8, 32, 100);
        $display("broadcast: %0d texels sent to quad slots that no request named", texture.strays);
        if (texture.strays == 0)
            fail("no stray texel was sent");
    endtask

    task automatic run_attrload();
        texture.latency_min = 10;
        texture.latency_max = 40;
        attr_percent = 50;
        send_segment(0);
        wait_waves_done();
    endtask

    task automatic run_latency();
        real cycles_per_quad;
        longint release_cycles;
        int late_gaps [4];
        texture.latency_min = 300;
        texture.latency_max = 400;
        send_segment(0);
        wait_waves_done();
        cycles_per_quad = real'(quad_cycles[quad_cycles.size() - 1] - quad_cycles[0])
                          / real'(quad_cycles.size() - 1);
        $display("latency: texels after 300 to 400 cycles, %s cycles per quad over %0d quads",
                 fixed2(cycles_per_quad), quad_cycles.size());

        // Hold back one quad slot at a time and time its release
        // With the pipe idle, the drain and the release of the last quad slot
        // take a fixed number of cycles, so every wave must show the same
        // distance from its last texel to its first export.
        ring_segment(1);
        ring_wait_idle();
        texture.latency_min = 16;
        texture.latency_max = 48;
        texture.late_delay = 140;

        // Leave out gaps of one cycle, because two texels of one quad in
        // consecutive cycles wait for each other in the drain.
        late_gaps = '{2, -2, 3, -3};
        release_cycles = -1;
        for (int index = 0; index < int'(params[PARAM_CASE + 1]); index++) begin
            int wave;
            longint distance;
            wave = int'(params[PARAM_CASE]) + index;
            texture.late_slot = index % 12;
            texture.late_gap = late_gaps[(index % 12 + index / 12) % 4];
            send_wave(wave);
            wait_waves_done();
            distance = wave_first_export_cycle[wave] - last_texel_cycle;
            if (release_cycles < 0)
                release_cycles = distance;
            if (distance != release_cycles)
                fail($sformatf("quad slot %0d returned with gap %0d: first export %0d cycles after the last texel, other waves %0d",
                               texture.late_slot, texture.late_gap, distance, release_cycles));
        end
        texture.late_slot = -1;
        $display("latency: each of quad slots 0 to 11 held back, first export %0d cycles after the last texel",
                 release_cycles);
    endtask

    task automatic run_core_reset();
        int waves_before;
        int waves_after;
        int first_after;
        waves_before = int'(params[PARAM_CASE]);
        waves_after = int'(params[PARAM_CASE + 1]);
        first_after = waves_before;

        // Traffic with returns still out
        texture.latency_min = 60;
        texture.latency_max = 200;
        send_segment(0);
        while (quads_exported < 8 || texture.pending_count == 0 || attr_wave < 0)
            @(posedge clk);
        $display("core_reset: %0d quads out, %0d texels pending, resetting in a ring transfer",
                 quads_exported, texture.pending_count);

        // Start a ring write and reset the core inside its transfer
        ring_write(params[PARAM_CASE + 2][8:0], 32'h3f80_0000);
        while (!ring_outstanding)
            @(posedge ring_clk);
        ring_hold = 1'b1;
        pulse_core_reset(0.6 * RING_PERIOD, 24.0 * clock_period);
        texture.latency_min = 16;
        texture.latency_max = 60;

        // Offer a beat and a ring write right after the reset
        attr_limit = 1;
        send_wave(first_after);
        ring_segment(1);
        ring_hold = 1'b0;
        ring_wait_idle();
        if (tag_wave[wave_tag(first_after)] != first_after || attr_beat != 1)
            fail("the first beat after the reset was not taken");
        attr_limit = 1 << 30;
        while (wave_launch_cycle[first_after] < 0)
            @(posedge clk);
        wait_cycles(40);
        ring_segment(2);
        ring_wait_idle();
        send_segment(2);
        wait_waves_done();
        $display("core_reset: %0d of %0d waves cut off by the reset, %0d checked after it",
                 killed_count(), waves_before, waves_after);

        // Reset at each offset of a ring transfer
        for (int trial = 0; trial < trial_count; trial++)
            run_trial(trial);
    endtask

    task automatic run_trial(input int trial);
        int kind;
        int offset;
        real width;
        int wave;
        real posedge_time;
        real present_time;
        real sample_time;
        int result;
        string kind_name;
        string outcome;
        kind = trial_word(trial, 0);
        offset = trial_word(trial, 1);
        width = real'(trial_word(trial, 2)) / 10.0 * clock_period;
        wave = trial_word(trial, 7);

        ring_segment(trial_word(trial, 5));
        ring_wait_idle();

        // Present the write of interest once, at a known ring edge
        ring_hold = 1'b1;
        ring_first_result = RESULT_NONE;
        ring_write(9'(trial_word(trial, 3)), 32'(trial_word(trial, 4)));
        @(posedge ring_clk);
        posedge_time = $realtime;
        present_time = posedge_time + 2.0 * RING_PERIOD + RING_PERIOD / 2.0;
        sample_time = present_time + RING_PERIOD / 2.0;
        fork
            begin
                #(present_time - 1.0 - $realtime);
                ring_hold = 1'b0;
                #(2.0);
                ring_hold = 1'b1;
            end
            pulse_core_reset(sample_time + real'(offset) * clock_period + 0.3 - $realtime, width);
        join
        while (ring_first_result == RESULT_NONE)
            @(posedge ring_clk);
        result = ring_first_result;

        // Retry well after the reset
        repeat (20) @(posedge ring_clk);
        ring_hold = 1'b0;
        ring_wait_idle();
        ring_segment(trial_word(trial, 6));
        ring_wait_idle();

        wave_alternative[wave] = result != RESULT_ACKED;
        send_wave(wave);
        wait_waves_done();
        kind_name = "even half";
        if (kind == TRIAL_CONSTANT)
            kind_name = "constant";
        else if (kind == TRIAL_ODD)
            kind_name = "odd half";
        outcome = result == RESULT_ACKED ? "taken before the reset" : "retried after it";
        $display("trial %0d: %s, reset %0d cycles from the flit for %s cycles, write %s, probe matches",
                 trial, kind_name, offset, fixed2(width / clock_period), outcome);
    endtask

    task automatic run_ring_reset();
        int resets;
        resets = int'(params[PARAM_CASE + 1]);
        texture.latency_min = 24;
        texture.latency_max = 80;
        send_segment(0);
        ring_segment(1);
        for (int index = 0; index < resets; index++) begin
            int acked;
            real delay;
            real width;
            acked = ring_acked;
            while (ring_acked < acked + 3)
                @(posedge ring_clk);
            while (!ring_outstanding)
                @(posedge ring_clk);

            // Sweep the reset across the transfer
            delay = real'((index * 7) % 24) * clock_period + 0.4;
            width = real'(1 + index % 4) * RING_PERIOD + 0.3;
            pulse_ring_reset(delay, width);
            $display("ring reset %0d: %s ns into a transfer for %s ns, %0d writes left",
                     index, fixed2(delay), fixed2(width), ring_queue.size());
        end
        ring_wait_idle();

        // Hold an even half across a quiet ring reset, then send its odd half
        ring_segment(3);
        ring_wait_idle();
        repeat (8) @(posedge ring_clk);
        pulse_ring_reset(1.0, 2.0 * RING_PERIOD);
        ring_segment(4);
        ring_wait_idle();

        wait_attributes_sent();
        wait_cycles(40);
        ring_segment(2);
        ring_wait_idle();
        send_segment(2);
        wait_waves_done();
    endtask

    task automatic run_ring_busy();
        texture.latency_min = 16;
        texture.latency_max = 64;
        passthrough_percent = 30;
        send_segment(0);
        ring_segment(1);
        ring_wait_idle();
        wait_attributes_sent();
        wait_cycles(40);
        ring_segment(2);
        ring_wait_idle();
        send_segment(2);
        wait_waves_done();
        $display("ring_busy: %0d writes refused while the transfer was busy and retried, %0d flits forwarded",
                 ring_refused, ring_forwarded);
        if (ring_refused == 0)
            fail("no ring write met a busy transfer");
        if (ring_forwarded == 0)
            fail("no flit for another slice passed");
    endtask

    task automatic run_slotfree();
        export_pattern.mode = PATTERN_BURSTS;
        export_pattern.low_min = 40;
        export_pattern.low_max = 160;
        export_pattern.high_min = 1;
        export_pattern.high_max = 6;
        texture.latency_min = 8;
        texture.latency_max = 120;
        send_segment(0);
        wait_waves_done();
        ring_segment(1);
        ring_wait_idle();

        // Fill all eight wave slots while the texels are held back, twice
        for (int round = 0; round < 2; round++)
            fill_wave_slots(1, round * int'(params[PARAM_CASE]), int'(params[PARAM_CASE]));
        $display("slotfree: exp_ready low %0d of %0d cycles", export_pattern.cycles_low,
                 export_pattern.cycles_total);
    endtask

    // Send waves that cannot finish until their texels return
    task automatic fill_wave_slots(input int segment, input int skip, input int count);
        int launched;
        int seen;
        longint start_cycle;
        texture.paused = 1'b1;
        launched = waves_launched;
        seen = 0;
        for (int wave = 0; wave < wave_count; wave++) begin
            if (wave_segment(wave) == segment) begin
                if (seen >= skip && seen < skip + count)
                    send_wave(wave);
                seen++;
            end
        end

        // Expect exactly eight waves to be launched
        start_cycle = cycle;
        while (waves_launched < launched + 8) begin
            if (cycle - start_cycle > 3000)
                fail($sformatf("only %0d waves were launched while all waited for their texels",
                               waves_launched - launched));
            @(posedge clk);
        end
        wait_cycles(200);
        if (waves_launched != launched + 8)
            fail("a ninth wave was launched while eight waited for their texels");
        $display("slotfree: eight waves launched with the texels held back, the ninth waits");
        texture.paused = 1'b0;
        wait_waves_done();
    endtask

    // Watchdog
    initial begin
        #(500_000.0);
        fail("watchdog: the run did not finish in 500 us");
    end

    // Main sequence
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", clock_period))
            clock_period = 1.25;
        if (clock_period <= 0.1)
            fail("bad +period_ns");
        clock_half = clock_period / 2.0;
        random_state ^= seed * 32'h9e37_79b9;
        export_pattern.random_state ^= seed * 32'h85eb_ca6b;
        request_pattern.random_state ^= seed * 32'hc2b2_ae35;
        texture.random_state ^= seed * 32'h27d4_eb2f;
        $display("run %s, seed %0d, clk period %0.3f ns, ring_clk period %0.2f ns", test_name, seed,
                 clock_period, RING_PERIOD);

        foreach (tag_wave[tag])
            tag_wave[tag] = -1;
        foreach (request_matched[index])
            request_matched[index] = 1'b0;
        foreach (wave_armed[wave]) begin
            wave_armed[wave] = 1'b0;
            wave_complete[wave] = 1'b0;
            wave_killed[wave] = 1'b0;
            wave_alternative[wave] = 1'b0;
            wave_next[wave] = 0;
            wave_launch_cycle[wave] = -1;
            wave_first_export_cycle[wave] = -1;
        end
        load_case();

        // Start both clocks
        fork
            forever #(clock_half) clk = !clk;
            begin
                #(RING_PHASE);
                forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
            end
        join_none

        start_up();
        case (test_name)
            "workload": run_workload();
            "dependent": run_dependent();
            "backpressure": run_backpressure();
            "fpcorner": run_plain(8, 48, 100);
            "conflict": run_conflict();
            "broadcast": run_broadcast();
            "attrload": run_attrload();
            "latency": run_latency();
            "core_reset": run_core_reset();
            "ring_reset": run_ring_reset();
            "ring_busy": run_ring_busy();
            "slotfree": run_slotfree();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
