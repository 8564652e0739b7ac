// Core reset and the first wave after it
`timescale 1ns / 1ps

`ifndef DUT
`define DUT shader_slice
`endif

module core_reset_wave_tb;

    // Configuration
    localparam logic [8:0] CONSTANT_BASE = 9'h100;
    localparam logic [8:0] START_ADDRESS = 9'h110;
    localparam logic [8:0] PROBE_CONSTANT = CONSTANT_BASE + 9'd3;
    localparam logic [8:0] IN_FLIGHT_CONSTANT = CONSTANT_BASE + 9'd9;
    localparam int MAIN_START = 40;
    localparam logic [31:0] OLD_C3 = 32'h1234_5678;
    localparam logic [31:0] IMMEDIATE_U = 32'h5555_0000;

    // Operand selects and opcodes
    localparam logic [5:0] SELECT_S0 = 6'h10;
    localparam logic [5:0] SELECT_C3 = 6'h23;
    localparam logic [5:0] SELECT_IMMEDIATE = 6'h30;
    localparam logic [3:0] OPCODE_FETCH = 4'h4;
    localparam logic [3:0] OPCODE_EXPORT = 4'h5;

    // Beat of pixel 0, group 0: 1.0, 2.0, 3.0 and 4.0, exported as FP16
    localparam logic [127:0] BEAT_DATA = 128'h4080_0000_4040_0000_4000_0000_3f80_0000;
    localparam logic [63:0] PIXEL0_COLOR = 64'h4400_4200_4000_3c00;

    localparam int WIDTHS [12] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 30, 60};
    localparam int POWER_UP_WINDOW = 600;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    logic         tex_req_valid;
    logic         tex_req_ready = 1'b1;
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
    logic         exp_ready = 1'b1;
    logic [255:0] exp_data;
    logic [15:0]  exp_tag;
    logic [1:0]   exp_quad;

    `DUT dut (.*);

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
    real clock_period = 1.25;
    real clock_half = 0.625;
    int ratio = 4;
    real ring_period = 5.0;
    real ring_half = 2.5;
    string level_name;

    // Core clock edges and reset watch
    longint cycle = 0;
    longint fall_cycle = 0;
    longint rise_cycle = 0;
    int reset_width = 0;
    bit reset_watch = 1'b0;
    int ready_in_reset = 0;
    bit ready_watch = 1'b0;
    longint ready_cycle = -1;
    bit count_watch = 1'b0;
    int count_high = 0;
    int count_cycles = 0;
    longint beat_cycle = -1;

    // Requests and exports: {sampler, tag, data} and {tag, quad, data}
    logic [263:0] requests [$];
    logic [273:0] exports [$];

    // Ring master
    logic [40:0] ring_queue [$];
    logic [40:0] ring_sent;
    bit ring_outstanding = 1'b0;
    longint ring_cycle = 0;
    longint ring_sent_cycle = 0;
    int ring_acked = 0;
    int ring_refused = 0;
    int ring_lost = 0;
    bit reset_on_accept = 1'b0;
    bit accept_seen = 1'b0;

    // Results
    int passed = 0;
    int failed = 0;
    int case_index = 0;
    int latency_min [2];
    int latency_max [2];

    // Encode an instruction with phase, c and the negations clear
    function automatic logic [63:0] instruction(input logic [3:0] opcode, input logic end_bit, input logic [1:0] group,
                                                input logic [5:0] a, input logic [5:0] b, input logic [31:0] immediate);
        return {opcode, 1'b0, end_bit, 2'b00, group, a, b, 6'd0, 4'd0, immediate};
    endfunction

    // Move a pin change clear of the clk edges
    function automatic real clear_of_clk(input real at);
        real margin;
        real offset;
        margin = 0.1 * clock_period;
        offset = at - clock_half * $floor(at / clock_half);
        if (offset < margin)
            at += margin - offset;
        else if (offset > clock_half - margin)
            at += clock_half - offset + margin;
        return at;
    endfunction

    task automatic wait_until(input real at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    // Sample the clk ports
    always @(posedge clk) begin
        cycle++;

        // Check attr_ready while the reset acts
        // rst_n passes two flops, so attr_ready is low from the third edge
        // after rst_n falls to the third after it rises.
        if (reset_watch && cycle >= fall_cycle + 3 && cycle <= fall_cycle + longint'(reset_width) + 3
            && attr_ready !== 1'b0)
            ready_in_reset++;

        if (ready_watch && ready_cycle < 0 && cycle >= fall_cycle + 4 && attr_ready === 1'b1)
            ready_cycle = cycle;

        if (count_watch) begin
            count_cycles++;
            if (attr_ready !== 1'b0)
                count_high++;
        end

        if (attr_valid && attr_ready === 1'b1 && beat_cycle < 0)
            beat_cycle = cycle;

        if (tex_req_valid === 1'b1 && tex_req_ready)
            requests.push_back({tex_req_sampler, tex_req_tag, tex_req_data});

        if (exp_valid === 1'b1 && exp_ready)
            exports.push_back({exp_tag, exp_quad, exp_data});
    end

    // Reset of the attribute source
    // The source shares the core reset through a two-flop synchronizer like
    // the slice's and starts no wave until both stages are clear. A source
    // that leaves reset at the first edge that samples rst_n high is the case
    // of make core-reset-ports.
    logic source_first = 1'b1;
    logic source_reset = 1'b1;

    always @(posedge clk) begin
        source_first <= !rst_n;
        source_reset <= source_first;
    end

    // Ring master
    // A flit is driven at the falling edge and comes back on ring_out one or
    // two ring cycles later with hop 31. A refused write is sent again.
    always @(negedge ring_clk) begin
        ring_cycle++;

        if (ring_outstanding) begin
            if (ring_out_valid === 1'b1 && ring_out_hop === 5'd31 && {ring_out_addr, ring_out_data} === ring_sent) begin
                ring_outstanding = 1'b0;
                if (ring_out_ack === 1'b1) begin
                    void'(ring_queue.pop_front());
                    ring_acked++;
                    if (reset_on_accept && ring_sent[40:32] == IN_FLIGHT_CONSTANT) begin
                        reset_on_accept = 1'b0;
                        accept_seen = 1'b1;
                    end
                end else begin
                    ring_refused++;
                end
            end else if (ring_cycle - ring_sent_cycle > 6) begin
                ring_outstanding = 1'b0;
                ring_lost++;
            end
        end

        ring_in_valid = 1'b0;
        ring_in_hop = '0;
        ring_in_addr = '0;
        ring_in_data = '0;
        ring_in_ack = 1'b0;
        if (ring_rst_n === 1'b1 && !ring_outstanding && ring_queue.size() > 0) begin
            ring_sent = ring_queue[0];
            ring_sent_cycle = ring_cycle;
            ring_outstanding = 1'b1;
            ring_in_valid = 1'b1;
            {ring_in_addr, ring_in_data} = ring_sent;
        end
    end

    task automatic ring_write(input logic [8:0] address, input logic [31:0] data);
        ring_queue.push_back({address, data});
    endtask

    task automatic ring_instruction(input int index, input logic [63:0] word);
        ring_write(9'(2 * index), word[31:0]);
        ring_write(9'(2 * index + 1), word[63:32]);
    endtask

    // Wait until every write is acknowledged and has crossed into clk
    task automatic ring_wait_idle(inout string failure);
        longint start;
        int lost;
        start = ring_cycle;
        lost = ring_lost;
        while (ring_queue.size() > 0 || ring_outstanding) begin
            if (ring_cycle - start > 64 * 8) begin
                failure = $sformatf("%0d ring writes not acknowledged after %0d ring cycles", ring_queue.size(),
                                    ring_cycle - start);
                return;
            end
            @(negedge ring_clk);
        end
        if (ring_lost != lost)
            failure = $sformatf("%0d ring flits never came back on ring_out", ring_lost - lost);
        repeat (12) @(negedge ring_clk);
    endtask

    // Describe a request that did not come from program 0 on cleared constants
    function automatic string request_fault(input logic [31:0] u, input logic [31:0] v, input logic [15:0] tag);
        if (u == OLD_C3 && v == {16'd0, tag})
            return "stale configuration: the wave ran program 40 with c3 = 12345678, both from before the reset";
        if (u == 32'd0 && v == {16'd0, tag})
            return "stale configuration: the wave ran program 40, the program start from before the reset";
        if (u == IMMEDIATE_U && v == OLD_C3)
            return "stale configuration: the wave ran program 0 with c3 = 12345678 from before the reset";
        return "the request matches neither program";
    endfunction

    // Offer one beat with attr_last and follow its wave to the export
    // The failure stays empty when the four requests carry (u, v) and the four
    // quads return with the wave's tag.
    task automatic run_wave(input logic [15:0] tag, input logic [31:0] u, input logic [31:0] v, inout string failure);
        longint start;

        requests.delete();
        exports.delete();
        beat_cycle = -1;

        // Present the beat until it is taken
        @(negedge clk);
        while (!rst_n || source_first || source_reset)
            @(negedge clk);
        attr_valid = 1'b1;
        attr_data = BEAT_DATA;
        attr_pixel = 4'd0;
        attr_group = 2'd0;
        attr_tag = tag;
        attr_last = 1'b1;
        start = cycle;
        while (beat_cycle < 0 && cycle - start < 4000)
            @(negedge clk);
        attr_valid = 1'b0;
        attr_last = 1'b0;
        if (beat_cycle < 0) begin
            failure = $sformatf("beat of tag %04h not taken in 4000 cycles", tag);
            return;
        end

        // Check the four texture requests
        start = cycle;
        while (requests.size() < 4 && cycle - start < 2000)
            @(negedge clk);
        if (requests.size() < 4) begin
            failure = $sformatf("%0d of 4 texture requests of tag %04h in 2000 cycles", requests.size(), tag);
            return;
        end
        foreach (requests[index]) begin
            logic [31:0] seen_u;
            logic [31:0] seen_v;
            for (int k = 0; k < 4; k++) begin
                seen_u = requests[index][64 * k +: 32];
                seen_v = requests[index][64 * k + 32 +: 32];
                if (seen_u !== u || seen_v !== v) begin
                    failure = $sformatf("request %0d pixel %0d: u %08h v %08h, expected u %08h v %08h", index, k,
                                        seen_u, seen_v, u, v);
                    if (u == IMMEDIATE_U && v == 32'd0)
                        failure = {request_fault(seen_u, seen_v, tag), " (", failure, ")"};
                    return;
                end
            end
            if (requests[index][263:260] !== 4'd0) begin
                failure = $sformatf("request %0d has sampler %0d, expected 0", index, requests[index][263:260]);
                return;
            end
        end

        // Check the four quads and wait for the texels to drain
        start = cycle;
        while ((exports.size() < 4 || texture.pending_count != 0) && cycle - start < 4000)
            @(negedge clk);
        if (exports.size() < 4) begin
            failure = $sformatf("%0d of 4 export quads of tag %04h in 4000 cycles", exports.size(), tag);
            return;
        end
        if (texture.pending_count != 0) begin
            failure = $sformatf("%0d texels of tag %04h still pending after 4000 cycles", texture.pending_count, tag);
            return;
        end
        foreach (exports[index]) begin
            if (exports[index][273:258] !== tag || exports[index][257:256] !== 2'(index)) begin
                failure = $sformatf("export %0d: tag %04h quad %0d, expected tag %04h quad %0d", index,
                                    exports[index][273:258], exports[index][257:256], tag, index);
                return;
            end
        end
        if (exports[0][63:0] !== PIXEL0_COLOR) begin
            failure = $sformatf("pixel 0 exported as %016h, expected %016h", exports[0][63:0], PIXEL0_COLOR);
            return;
        end
        if (exports.size() > 4) begin
            failure = $sformatf("%0d export quads for one wave", exports.size());
            return;
        end
        if (texture.error_seen) begin
            failure = texture.error_message;
            return;
        end
        repeat (30) @(negedge clk);
    endtask

    // Bring the slice back to a known state after a failed case
    task automatic recover();
        string ignored;
        ignored = "";
        wait_until(clear_of_clk($realtime + 0.3 * clock_period));
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        wait_until(clear_of_clk($realtime + 0.3 * clock_period));
        rst_n = 1'b1;
        repeat (ratio * 40 + 100) @(posedge clk);
        ring_wait_idle(ignored);
        requests.delete();
        exports.delete();
    endtask

    task automatic report(input string name, input string failure, input string detail);
        if (failure == "") begin
            passed++;
            $display("pass  %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL  %s: %s", name, failure);
        end
    endtask

    // Power-up with ring_clk started late
    // The simulation starts every flip-flop at zero. From that state the
    // configuration side can be cleared only once ring_clk runs, so attr_ready
    // must stay low until then; from other power-up states it can rise
    // earlier (make reset-latency counts them).
    task automatic power_up();
        string failure;
        longint ring_start_cycle;
        int latency;
        failure = "";

        // Release the core reset with ring_clk stopped
        repeat (20) @(posedge clk);
        wait_until($realtime + 0.3 * clock_period);
        rst_n = 1'b1;
        count_high = 0;
        count_cycles = 0;
        count_watch = 1'b1;
        while (count_cycles < POWER_UP_WINDOW)
            @(negedge clk);
        count_watch = 1'b0;
        $display("power-up: attr_ready high in %0d of %0d cycles after rst_n rose with ring_clk stopped", count_high,
                 count_cycles);
        if (count_high > 0)
            failure = $sformatf("attr_ready high in %0d of %0d cycles after rst_n rose with ring_clk stopped",
                                count_high, count_cycles);

        // Start ring_clk, then release the ring reset
        wait_until(clear_of_clk($realtime));
        ring_start_cycle = cycle;
        ready_cycle = -1;
        ready_watch = 1'b1;
        fork
            forever #(ring_half) ring_clk = !ring_clk;
        join_none
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        while (ready_cycle < 0 && cycle - ring_start_cycle < 400 * ratio)
            @(negedge clk);
        ready_watch = 1'b0;
        if (ready_cycle < 0) begin
            if (failure == "")
                failure = $sformatf("attr_ready still low %0d cycles after ring_clk started", cycle - ring_start_cycle);
        end else begin
            latency = int'(ready_cycle - ring_start_cycle);
            $display("FIGURE powerup_attr_ready_latency period_ns=%0.2f ratio=%0d cycles=%0d", clock_period, ratio,
                     latency);
        end

        // Load both programs, then run a wave on the cleared configuration
        if (ready_cycle >= 0) begin
            string later;
            later = "";
            ring_instruction(0, instruction(OPCODE_FETCH, 1'b0, 2'd1, SELECT_IMMEDIATE, SELECT_C3, IMMEDIATE_U));
            ring_instruction(1, instruction(OPCODE_EXPORT, 1'b1, 2'd0, 6'd0, 6'd0, 32'd0));
            ring_instruction(MAIN_START, instruction(OPCODE_FETCH, 1'b0, 2'd1, SELECT_C3, SELECT_S0, 32'd0));
            ring_instruction(MAIN_START + 1, instruction(OPCODE_EXPORT, 1'b1, 2'd0, 6'd0, 6'd0, 32'd0));
            ring_wait_idle(later);
            if (later == "")
                run_wave(16'h0100, IMMEDIATE_U, 32'd0, later);
            if (failure == "")
                failure = later;
        end
        report("power-up", failure, $sformatf("attr_ready low for %0d cycles with ring_clk stopped, high %0d cycles after it started, wave on program 0 with zero constants",
                                              count_cycles, ready_cycle - ring_start_cycle));
        if (failure != "")
            recover();
    endtask

    // Core reset of a given width, optionally inside a ring transfer
    task automatic reset_case(input int width, input bit in_flight);
        string name;
        string failure;
        logic [15:0] control_tag;
        logic [15:0] tag;
        int latency;
        real fall;
        longint start;
        failure = "";
        latency = -1;
        case_index++;
        name = $sformatf("case %0d (ratio %0d, width %0d, %s)", case_index, ratio, width,
                         in_flight ? "write in flight" : "no write in flight");
        control_tag = 16'h4000 + 16'(case_index);
        tag = 16'h8000 + 16'(case_index);
        $display("%s: loading c3 and the program start", name);

        // Load the state that the reset must clear and show that it is used
        ring_write(PROBE_CONSTANT, OLD_C3);
        ring_write(START_ADDRESS, 32'(MAIN_START));
        ring_wait_idle(failure);
        if (failure == "") begin
            run_wave(control_tag, OLD_C3, {16'd0, control_tag}, failure);
            if (failure != "")
                failure = {"wave before the reset: ", failure};
        end

        // Pull rst_n low, in the ring cycle after the accept if a write is in flight
        if (failure == "") begin
            if (in_flight) begin
                accept_seen = 1'b0;
                reset_on_accept = 1'b1;
                ring_write(IN_FLIGHT_CONSTANT, 32'h3f80_0000);
                start = ring_cycle;
                while (!accept_seen && ring_queue.size() > 0 && ring_cycle - start < 64 * 8)
                    @(negedge ring_clk or posedge accept_seen);
                if (!accept_seen)
                    failure = "the write to c9 was not accepted";
                fall = clear_of_clk($realtime);
            end else begin
                @(posedge clk);
                fall = $realtime + 0.3 * clock_period;
            end
        end
        if (failure == "") begin
            wait_until(fall);
            rst_n = 1'b0;
            fall_cycle = cycle;
            reset_width = width;
            ready_in_reset = 0;
            reset_watch = 1'b1;
            wait_until(fall + real'(width) * clock_period);
            rst_n = 1'b1;
            rise_cycle = cycle;
            ready_cycle = -1;
            ready_watch = 1'b1;

            // Offer the wave from the first falling edge after the rise
            run_wave(tag, IMMEDIATE_U, 32'd0, failure);
            ready_watch = 1'b0;
            reset_watch = 1'b0;
            if (ready_cycle >= 0)
                latency = int'(ready_cycle - rise_cycle);
            if (ready_in_reset > 0)
                failure = $sformatf("attr_ready high at %0d edges while the reset acted", ready_in_reset);
            else if (rise_cycle - fall_cycle != longint'(width))
                failure = $sformatf("rst_n was low for %0d clk edges instead of %0d", rise_cycle - fall_cycle, width);
            else if (failure == "" && beat_cycle != ready_cycle)
                failure = $sformatf("the beat was taken at edge %0d after the rise, attr_ready first high at %0d",
                                    beat_cycle - rise_cycle, latency);
            if (latency >= 0) begin
                $display("FIGURE attr_ready_latency period_ns=%0.2f ratio=%0d width=%0d inflight=%0d cycles=%0d",
                         clock_period, ratio, width, in_flight, latency);
                if (latency_min[in_flight] < 0 || latency < latency_min[in_flight])
                    latency_min[in_flight] = latency;
                if (latency > latency_max[in_flight])
                    latency_max[in_flight] = latency;
            end
        end
        report(name, failure, $sformatf("program 40 and c3 in use before the reset, attr_ready %0d cycles after rst_n rose, wave on program 0 with zero constants",
                                         latency));
        if (failure != "")
            recover();
    endtask

    // Watchdog
    initial begin
        #(4_000_000.0);
        $display("FAIL  watchdog: the run did not finish in 4 ms");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog");
    end

    // Main sequence
    initial begin
        if (!$value$plusargs("period_ns=%f", clock_period))
            clock_period = 1.25;
        if (!$value$plusargs("ratio=%d", ratio))
            ratio = 4;
        if (!$value$plusargs("level=%s", level_name))
            level_name = "the slice";
        if (clock_period < 0.5 || ratio < 2)
            $fatal(1, "bad +period_ns or +ratio");
        clock_half = clock_period / 2.0;

        // Run the ring clock 0.6% slow so that its phase to clk keeps moving
        ring_period = real'(ratio) * clock_period * 1.006;
        ring_half = ring_period / 2.0;
        latency_min = '{-1, -1};
        latency_max = '{-1, -1};
        texture.latency_min = 8;
        texture.latency_max = 24;
        $display("core reset wave on %s: clk %0.3f ns, ring_clk %0.3f ns (ratio %0d)", level_name, clock_period,
                 ring_period, ratio);

        fork
            forever #(clock_half) clk = !clk;
        join_none

        power_up();
        foreach (WIDTHS[index]) begin
            reset_case(WIDTHS[index], 1'b0);
            reset_case(WIDTHS[index], 1'b1);
        end

        for (int in_flight = 0; in_flight < 2; in_flight++)
            $display("FIGURE attr_ready_latency_range period_ns=%0.2f ratio=%0d inflight=%0d min=%0d max=%0d",
                     clock_period, ratio, in_flight, latency_min[in_flight], latency_max[in_flight]);
        $display("ring: %0d writes acknowledged, %0d refused and sent again, %0d lost", ring_acked, ring_refused,
                 ring_lost);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $fatal(1, "%0d cases failed", failed);
        $finish;
    end

endmodule
