// Core reset at the handshake ports
// Neighbours that share rst_n and take it as a synchronous reset leave reset at
// the first clk edge that samples rst_n high and drive right after it. The
// bench pulses rst_n low across one or two clk edges and checks, at each edge
// while the slice's synchronized reset is asserted, that no port completes a
// handshake:
// - attribute port: a one-beat wave offered as the source leaves reset is not
//   taken before the slice is out of reset, and runs at program start 0 with
//   zero constants;
// - export and texture request ports: a quad and a request that wait at their
//   ports when the reset comes are not handed over once the render back end and
//   the texture unit raise their readies;
// - all four handshake outputs (attr_ready, tex_rsp_ready, exp_valid,
//   tex_req_valid) are low at those edges.
`timescale 1ns / 1ps

`ifndef DUT
`define DUT shader_slice
`endif

module core_reset_ports_tb;

    // Configuration
    localparam logic [8:0] CONSTANT_BASE = 9'h100;
    localparam logic [8:0] START_ADDRESS = 9'h110;
    localparam logic [8:0] PROBE_CONSTANT = CONSTANT_BASE + 9'd3;
    localparam int MAIN_START = 40;
    localparam int STALL_START = 60;
    localparam logic [31:0] OLD_C3 = 32'h1234_5678;
    localparam logic [31:0] IMMEDIATE_U = 32'h5555_0000;

    // Operand selects and opcodes
    localparam logic [5:0] SELECT_T0 = 6'h00;
    localparam logic [5:0] SELECT_S0 = 6'h10;
    localparam logic [5:0] SELECT_C3 = 6'h23;
    localparam logic [5:0] SELECT_IMMEDIATE = 6'h30;
    localparam logic [3:0] OPCODE_FETCH = 4'h4;
    localparam logic [3:0] OPCODE_EXPORT = 4'h5;

    // Beat of pixel 0, group 0: 1.0, 2.0, 3.0 and 4.0
    localparam logic [127:0] BEAT_DATA = 128'h4080_0000_4040_0000_4000_0000_3f80_0000;

    localparam int WIDTHS [2] = '{1, 2};
    localparam int REPEATS = 3;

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

    // Texture unit model
    // Its own reset follows the bench's synchronous neighbour reset below.
    logic neighbour_reset = 1'b1;

    texture_responder texture (
        .clk         (clk),
        .reset       (neighbour_reset),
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

    // Core clock edges
    // Edge E0 is the first rising edge after rst_n falls, and the slice's
    // synchronized reset is asserted in the cycles that end at edges E2 to
    // E(width+1).
    longint cycle = 0;
    longint fall_cycle = 0;
    int reset_width = 0;
    bit reset_watch = 1'b0;
    int open_in_reset = 0;
    string open_first = "";
    longint beat_cycle = -1;
    int transfers_after_fall = 0;
    bit transfer_watch = 1'b0;

    // Requests and exports: {sampler, tag, data} and {tag, quad, data}
    logic [263:0] requests [$];
    logic [273:0] exports [$];

    // Ring master
    logic [40:0] ring_queue [$];
    logic [40:0] ring_sent;
    bit ring_outstanding = 1'b0;
    longint ring_cycle = 0;
    longint ring_sent_cycle = 0;
    int ring_lost = 0;

    // Results
    int passed = 0;
    int failed = 0;
    int case_index = 0;

    // Encode an instruction with c and the negations clear
    function automatic logic [63:0] instruction(input logic [3:0] opcode, input logic phase, input logic end_bit,
                                                input logic [1:0] group, input logic [5:0] a, input logic [5:0] b,
                                                input logic [31:0] immediate);
        return {opcode, phase, end_bit, 2'b00, group, a, b, 6'd0, 4'd0, immediate};
    endfunction

    task automatic wait_until(input real at);
        if (at > $realtime)
            #(at - $realtime);
    endtask

    // Drive right after the next rising edge of clk
    task automatic after_edge();
        @(posedge clk);
        #(0.1 * clock_period);
    endtask

    // Neighbour reset
    // The attribute source, the render back end and the texture unit take
    // rst_n as a synchronous reset: each rising edge samples it, so they are
    // in reset after an edge that samples it low and leave reset at the first
    // edge that samples it high.
    always @(posedge clk)
        neighbour_reset <= !rst_n;

    // Sample the clk ports
    always @(posedge clk) begin
        cycle++;

        // No handshake port may be open at an edge ending a cycle in which
        // the synchronized reset is asserted
        if (reset_watch && cycle >= fall_cycle + 3 && cycle <= fall_cycle + longint'(reset_width) + 2) begin
            string open;
            open = "";
            if (attr_ready !== 1'b0)
                open = {open, " attr_ready"};
            if (tex_rsp_ready !== 1'b0)
                open = {open, " tex_rsp_ready"};
            if (exp_valid !== 1'b0)
                open = {open, " exp_valid"};
            if (tex_req_valid !== 1'b0)
                open = {open, " tex_req_valid"};
            if (open != "") begin
                if (open_in_reset == 0)
                    open_first = $sformatf("E%0d:%s", cycle - fall_cycle - 1, open);
                open_in_reset++;
            end
        end

        if (attr_valid && attr_ready === 1'b1 && beat_cycle < 0)
            beat_cycle = cycle;

        if (tex_req_valid === 1'b1 && tex_req_ready) begin
            requests.push_back({tex_req_sampler, tex_req_tag, tex_req_data});
            if (transfer_watch)
                transfers_after_fall++;
        end

        if (exp_valid === 1'b1 && exp_ready) begin
            exports.push_back({exp_tag, exp_quad, exp_data});
            if (transfer_watch)
                transfers_after_fall++;
        end
    end

    // Ring master
    // A flit is driven at the falling edge and comes back on ring_out one or
    // two ring cycles later with hop 31. A refused write is sent again.
    always @(negedge ring_clk) begin
        ring_cycle++;

        if (ring_outstanding) begin
            if (ring_out_valid === 1'b1 && ring_out_hop === 5'd31 && {ring_out_addr, ring_out_data} === ring_sent) begin
                ring_outstanding = 1'b0;
                if (ring_out_ack === 1'b1)
                    void'(ring_queue.pop_front());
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

    // Wait until the slice takes beats again after a reset
    task automatic wait_attr_ready(inout string failure);
        longint start;
        start = cycle;
        while (attr_ready !== 1'b1 && cycle - start < 400 * ratio)
            @(negedge clk);
        if (attr_ready !== 1'b1 && failure == "")
            failure = $sformatf("attr_ready still low %0d cycles after the reset", cycle - start);
    endtask

    // Present one beat with attr_last right after an edge and hold it until
    // it is taken
    task automatic offer_beat(input logic [15:0] tag, inout string failure);
        longint start;
        beat_cycle = -1;
        attr_valid = 1'b1;
        attr_data = BEAT_DATA;
        attr_pixel = 4'd0;
        attr_group = 2'd0;
        attr_tag = tag;
        attr_last = 1'b1;
        start = cycle;
        while (beat_cycle < 0 && cycle - start < 4000)
            after_edge();
        attr_valid = 1'b0;
        attr_last = 1'b0;
        if (beat_cycle < 0 && failure == "")
            failure = $sformatf("beat of tag %04h not taken in 4000 cycles", tag);
    endtask

    // Follow a taken one-beat wave of FETCH g1 (u, v) and EXPORT g1 to its
    // four quads
    task automatic follow_wave(input logic [15:0] tag, input logic [31:0] u, input logic [31:0] v,
                               inout string failure);
        longint start;

        // Check the four texture requests
        start = cycle;
        while (requests.size() < 4 && cycle - start < 2000)
            @(negedge clk);
        if (requests.size() < 4) begin
            failure = $sformatf("%0d of 4 texture requests of tag %04h in 2000 cycles", requests.size(), tag);
            return;
        end
        foreach (requests[index]) begin
            for (int k = 0; k < 4; k++) begin
                logic [31:0] seen_u;
                logic [31:0] seen_v;
                seen_u = requests[index][64 * k +: 32];
                seen_v = requests[index][64 * k + 32 +: 32];
                if (seen_u !== u || seen_v !== v) begin
                    failure = $sformatf("request %0d pixel %0d: u %08h v %08h, expected u %08h v %08h", index, k,
                                        seen_u, seen_v, u, v);
                    if (seen_u == 32'd0 || seen_v == OLD_C3)
                        failure = {"stale configuration: ", failure};
                    return;
                end
            end
        end

        // Check the four quads and wait for the texels to drain
        start = cycle;
        while ((exports.size() < 4 || texture.pending_count != 0) && cycle - start < 4000)
            @(negedge clk);
        if (exports.size() != 4) begin
            failure = $sformatf("%0d export quads of tag %04h, expected 4", exports.size(), tag);
            return;
        end
        foreach (exports[index]) begin
            if (exports[index][273:258] !== tag || exports[index][257:256] !== 2'(index)) begin
                failure = $sformatf("export %0d: tag %04h quad %0d, expected tag %04h quad %0d", index,
                                    exports[index][273:258], exports[index][257:256], tag, index);
                return;
            end
        end
        if (texture.pending_count != 0) begin
            failure = $sformatf("%0d texels of tag %04h still pending", texture.pending_count, tag);
            return;
        end
        if (texture.error_seen) begin
            failure = texture.error_message;
            return;
        end
        repeat (30) @(negedge clk);
    endtask

    // Pulse rst_n low across width clk edges
    // rst_n falls 0.3 of a period after an edge and rises 0.3 of a period
    // after the width-th edge from there.
    task automatic pulse_reset(input int width);
        @(posedge clk);
        #(0.3 * clock_period);
        rst_n = 1'b0;
        fall_cycle = cycle;
        reset_width = width;
        open_in_reset = 0;
        open_first = "";
        reset_watch = 1'b1;
        repeat (width) @(posedge clk);
        #(0.3 * clock_period);
        rst_n = 1'b1;
    endtask

    // Check the edges of the synchronized reset once they are past
    task automatic end_reset_watch(inout string failure);
        while (cycle <= fall_cycle + longint'(reset_width) + 2)
            @(negedge clk);
        reset_watch = 1'b0;
        if (open_in_reset > 0 && failure == "")
            failure = $sformatf("port open at %0d edges while the synchronized reset was asserted, first %s",
                                open_in_reset, open_first);
    endtask

    function automatic void add_fault(inout string failure, input string fault);
        if (fault == "")
            return;
        failure = (failure == "") ? fault : {failure, "; ", fault};
    endfunction

    task automatic report(input string name, input string failure, input string detail);
        if (failure == "") begin
            passed++;
            $display("pass  %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL  %s: %s", name, failure);
        end
    endtask

    // Bring the slice back to a known state after a failed case
    task automatic recover();
        string ignored;
        ignored = "";
        attr_valid = 1'b0;
        attr_last = 1'b0;
        exp_ready = 1'b1;
        tex_req_ready = 1'b1;
        @(posedge clk);
        #(0.3 * clock_period);
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #(0.3 * clock_period);
        rst_n = 1'b1;
        repeat (ratio * 40 + 100) @(posedge clk);
        ring_wait_idle(ignored);
        requests.delete();
        exports.delete();
    endtask

    // Attribute port
    // Program 40 and c3 are put in use, then a reset of width edges comes and
    // the source offers a one-beat wave as it leaves reset. The beat must wait
    // until the slice is out of reset and run program 0 with c3 = 0.
    task automatic attribute_case(input int width);
        string name;
        string failure;
        logic [15:0] control_tag;
        logic [15:0] tag;
        longint rise_edge;
        string offer_failure;
        string watch_failure;
        failure = "";
        offer_failure = "";
        watch_failure = "";
        case_index++;
        name = $sformatf("case %0d (attribute port, ratio %0d, width %0d)", case_index, ratio, width);
        control_tag = 16'h4000 + 16'(case_index);
        tag = 16'h8000 + 16'(case_index);

        // Load the state that the reset must clear and show that it is used
        ring_write(PROBE_CONSTANT, OLD_C3);
        ring_write(START_ADDRESS, 32'(MAIN_START));
        ring_wait_idle(failure);
        wait_attr_ready(failure);
        if (failure == "") begin
            requests.delete();
            exports.delete();
            offer_beat(control_tag, failure);
            if (failure == "")
                follow_wave(control_tag, OLD_C3, {16'd0, control_tag}, failure);
            if (failure != "")
                failure = {"wave before the reset: ", failure};
        end

        if (failure == "") begin
            requests.delete();
            exports.delete();
            pulse_reset(width);

            // Offer right after the first edge that samples rst_n high
            rise_edge = fall_cycle + 1 + longint'(width);
            while (cycle < rise_edge)
                after_edge();
            if (cycle != rise_edge || neighbour_reset !== 1'b0)
                failure = $sformatf("the source did not leave reset at E%0d", width);
            // Each branch reports into a string of its own, since a task copies
            // its inout argument back when it returns
            fork
                offer_beat(tag, offer_failure);
                end_reset_watch(watch_failure);
            join
            // Report every fault seen, so that the port level, the beat and the
            // wave each show
            add_fault(failure, watch_failure);
            add_fault(failure, offer_failure);
            if (beat_cycle >= 0 && beat_cycle <= fall_cycle + longint'(width) + 2)
                add_fault(failure, $sformatf("beat taken at E%0d while the synchronized reset was asserted",
                                             beat_cycle - fall_cycle - 1));
            if (offer_failure == "") begin
                string wave_failure;
                wave_failure = "";
                follow_wave(tag, IMMEDIATE_U, 32'd0, wave_failure);
                if (wave_failure != "")
                    add_fault(failure, {"wave: ", wave_failure});
            end
        end
        report(name, failure, $sformatf("beat offered after E%0d taken at E%0d, wave on program 0 with zero constants",
                                         width, beat_cycle - fall_cycle - 1));
        if (failure != "")
            recover();
    endtask

    // Export and texture request ports
    // Three waves of EXPORT g0, FETCH g1 and EXPORT g1 are sent with both
    // readies low until a quad waits on the export port and a request on the
    // texture request port. A reset of width edges drops the waves; the render
    // back end and the texture unit raise their readies as they leave reset
    // and must see no transfer.
    task automatic output_case(input int width);
        string name;
        string failure;
        longint start;
        longint rise_edge;
        int waves;
        failure = "";
        waves = 0;
        case_index++;
        name = $sformatf("case %0d (export and request ports, ratio %0d, width %0d)", case_index, ratio, width);

        ring_write(START_ADDRESS, 32'(STALL_START));
        ring_wait_idle(failure);
        wait_attr_ready(failure);

        // Fill the ports
        exp_ready = 1'b0;
        tex_req_ready = 1'b0;
        requests.delete();
        exports.delete();
        while (failure == "" && waves < 3 && !(exp_valid === 1'b1 && tex_req_valid === 1'b1)) begin
            offer_beat(16'hc000 + 16'(16 * case_index + waves), failure);
            waves++;
            start = cycle;
            while (!(exp_valid === 1'b1 && tex_req_valid === 1'b1) && cycle - start < 300)
                @(negedge clk);
        end
        if (failure == "" && !(exp_valid === 1'b1 && tex_req_valid === 1'b1))
            failure = $sformatf("exp_valid %b and tex_req_valid %b after %0d waves, expected both high", exp_valid,
                                tex_req_valid, waves);
        if (failure == "" && (requests.size() != 0 || exports.size() != 0))
            failure = "a transfer with both readies low";

        if (failure == "") begin
            transfers_after_fall = 0;
            transfer_watch = 1'b1;
            pulse_reset(width);

            // Raise both readies right after the first edge that samples rst_n high
            rise_edge = fall_cycle + 1 + longint'(width);
            while (cycle < rise_edge)
                after_edge();
            if (cycle != rise_edge || neighbour_reset !== 1'b0)
                failure = $sformatf("the neighbours did not leave reset at E%0d", width);
            exp_ready = 1'b1;
            tex_req_ready = 1'b1;
            end_reset_watch(failure);
            repeat (400) @(negedge clk);
            transfer_watch = 1'b0;
            if (transfers_after_fall > 0)
                add_fault(failure, $sformatf("%0d quads and %0d requests of dropped waves transferred after the reset",
                                             exports.size(), requests.size()));
        end
        exp_ready = 1'b1;
        tex_req_ready = 1'b1;
        report(name, failure, $sformatf("quad and request of %0d stalled waves dropped, no transfer in 400 cycles after the reset",
                                         waves));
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
        string failure;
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
        texture.latency_min = 8;
        texture.latency_max = 24;
        $display("core reset ports on %s: clk %0.3f ns, ring_clk %0.3f ns (ratio %0d)", level_name, clock_period,
                 ring_period, ratio);

        fork
            forever #(clock_half) clk = !clk;
            forever #(ring_half) ring_clk = !ring_clk;
        join_none

        // Power up, release both resets and load the programs
        repeat (20) @(posedge clk);
        #(0.3 * clock_period);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);
        failure = "";
        ring_instruction(0, instruction(OPCODE_FETCH, 1'b0, 1'b0, 2'd1, SELECT_IMMEDIATE, SELECT_C3, IMMEDIATE_U));
        ring_instruction(1, instruction(OPCODE_EXPORT, 1'b1, 1'b1, 2'd1, 6'd0, 6'd0, 32'd0));
        ring_instruction(MAIN_START, instruction(OPCODE_FETCH, 1'b0, 1'b0, 2'd1, SELECT_C3, SELECT_S0, 32'd0));
        ring_instruction(MAIN_START + 1, instruction(OPCODE_EXPORT, 1'b1, 1'b1, 2'd1, 6'd0, 6'd0, 32'd0));
        ring_instruction(STALL_START, instruction(OPCODE_EXPORT, 1'b0, 1'b0, 2'd0, 6'd0, 6'd0, 32'd0));
        ring_instruction(STALL_START + 1, instruction(OPCODE_FETCH, 1'b0, 1'b0, 2'd1, SELECT_T0, SELECT_S0, 32'd0));
        ring_instruction(STALL_START + 2, instruction(OPCODE_EXPORT, 1'b1, 1'b1, 2'd1, 6'd0, 6'd0, 32'd0));
        ring_wait_idle(failure);
        if (failure != "") begin
            $display("FAIL  program load: %s", failure);
            $display("%0d passed, %0d failed", passed, failed + 1);
            $fatal(1, "program load");
        end

        for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
            foreach (WIDTHS[index]) begin
                attribute_case(WIDTHS[index]);
                output_case(WIDTHS[index]);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $fatal(1, "%0d cases failed", failed);
        $finish;
    end

endmodule
