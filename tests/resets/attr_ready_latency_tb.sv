// attr_ready latency after core resets and at power-up
// A measurement bench: it prints FIGURE lines and fails only when the slice
// does not come back.
//
// +mode=reset: ring_clk runs +ratio times slower than clk, its rising edges
// +phase clk periods after clk's, and +ppm parts per million slower still, so
// that with +ppm not 0 the phase keeps moving. For each width of rst_n low (in
// clk edges), rst_n falls at every third of a clk period across a ring cycle
// in three families:
//   none    the ring idle;
//   before  a write accepted up to five ring cycles before the fall;
//   after   a write flit sent for the first to sixth ring_clk edge after the
//           fall, which the slice takes or forwards.
// A write is accepted at the ring_clk edge that sets ring_out_ack. Each figure
// is the count of clk edges from rst_n rising to the edge that drives
// attr_ready high (a beat can be taken from the edge after it), as in the
// specification's table, with the accepting edge counted from the fall (1 is
// the first edge after it, 0 the last edge before it).
//
// +mode=power_up: both resets are asserted from time 0, ring_clk does not run,
// rst_n rises after 40 clk cycles and 600 cycles are watched; then ring_clk
// starts, ring_rst_n rises after 4 ring_clk edges, and the figure is the
// count of clk edges from the first ring_clk edge to the edge that drives
// attr_ready high. Built with random initial values, each seed is one
// power-up state.
`timescale 1ns / 1ps

`ifndef DUT
`define DUT shader_slice
`endif
`ifndef SLICE
`define SLICE attr_ready_latency_tb.dut
`endif

module attr_ready_latency_tb;

    localparam logic [8:0] CONSTANT_ADDRESS = 9'h109;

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
    logic         tex_rsp_valid = 1'b0;
    logic         tex_rsp_ready;
    logic [63:0]  tex_rsp_data = '0;
    logic [5:0]   tex_rsp_tag = '0;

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

    real clock_period = 1.25;
    int ratio = 4;
    real phase = 0.5;
    int ppm = 6000;
    real ring_period = 5.0;
    bit ring_running = 1'b0;
    string mode;
    int failed = 0;

    longint cycle = 0;
    longint ring_cycle = 0;
    real accept_time = -1.0;
    longint accept_ring = -1;
    longint fall_ring = 0;

    bit ready_watch = 1'b0;
    longint ready_cycle = -1;
    bit high_watch = 1'b0;
    int high_count = 0;
    event accepted;

    // Sample attr_ready at each clk edge, as the neighbour does
    // A value sampled high at an edge was driven by the edge before it.
    always @(posedge clk) begin
        cycle++;
        if (ready_watch && ready_cycle < 0 && attr_ready === 1'b1)
            ready_cycle = cycle;
        if (high_watch && attr_ready === 1'b1)
            high_count++;
    end

    // Note the ring edge that accepts a write
    always @(posedge ring_clk) begin
        ring_cycle++;
        if (`SLICE.ring_write_valid === 1'b1 && `SLICE.accept_allowed === 1'b1) begin
            accept_time = $realtime;
            accept_ring = ring_cycle;
            -> accepted;
        end
    end

    task automatic ring_clock();
        forever begin
            #(ring_period / 2.0) ring_clk = 1'b1;
            #(ring_period / 2.0) ring_clk = 1'b0;
        end
    endtask

    // Run ring_clk with its first rising edge at the given time
    task automatic ring_clock_from(input real first_rise);
        #(first_rise - $realtime) ring_clk = 1'b1;
        forever begin
            #(ring_period / 2.0) ring_clk = 1'b0;
            #(ring_period / 2.0) ring_clk = 1'b1;
        end
    endtask

    // Send one write from a falling ring edge
    task automatic ring_send(input logic [8:0] address, input logic [31:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_addr = address;
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
    endtask

    // Wait for attr_ready high and a quiet ring, or count a failure
    task automatic settle(input string name);
        longint start;
        start = cycle;
        while (attr_ready !== 1'b1 && cycle - start < 600 * ratio)
            @(negedge clk);
        if (attr_ready !== 1'b1) begin
            $display("FAIL  %s: attr_ready still low after %0d cycles", name, cycle - start);
            failed++;
        end
        repeat (16) @(negedge ring_clk);
    endtask

    // Reset of width edges, rst_n falling at the given time
    // Returns the edges from the rise to the edge that drives attr_ready high.
    task automatic pulse(input real fall, input int width, output int latency);
        longint rise_cycle;
        longint start;
        latency = -1;
        if (fall < $realtime) begin
            $display("FAIL  bench: fall at %0.3f ns is already past at %0.3f ns", fall, $realtime);
            failed++;
            return;
        end
        #(fall - $realtime);
        rst_n = 1'b0;
        fall_ring = ring_cycle;
        repeat (width) @(posedge clk);
        #(0.1 * clock_period);
        rst_n = 1'b1;
        rise_cycle = cycle;
        // attr_ready is low from the third edge after the fall to the third
        // after the rise, so the watch starts there
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        ready_cycle = -1;
        ready_watch = 1'b1;
        start = cycle;
        while (ready_cycle < 0 && cycle - start < 600 * ratio)
            @(negedge clk);
        ready_watch = 1'b0;
        if (ready_cycle >= 0)
            latency = int'(ready_cycle - 1 - rise_cycle);
    endtask

    // Print one figure, or count a slice that did not come back
    task automatic report(input string family, input int sent, input int width, input real offset,
                          input int latency);
        string write;
        string name;
        int edge_index;
        write = family;
        edge_index = 0;
        if (family != "none") begin
            if (accept_ring < 0) begin
                write = "refused";
            end else begin
                edge_index = int'(accept_ring - fall_ring);
                write = edge_index >= 1 ? "after" : "before";
            end
        end
        name = $sformatf("ratio %0d phase %0.2f ppm %0d width %0d %s offset %0.3f", ratio, phase, ppm, width,
                         family, offset);
        if (latency < 0) begin
            $display("FAIL  %s: attr_ready never rose", name);
            failed++;
        end else begin
            $display("FIGURE attr_ready_after_rise ratio=%0d phase=%0.2f ppm=%0d width=%0d family=%s sent=%0d write=%s edge=%0d offset_ns=%0.3f cycles=%0d",
                     ratio, phase, ppm, width, family, sent, write, edge_index, offset, latency);
        end
        settle(name);
    endtask

    task automatic reset_mode();
        int widths [$] = '{1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 48, 64, 100, 150, 200, 300};
        int steps;
        int latency;
        real offset;
        real start;
        steps = 3 * ratio;
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        settle("start");
        foreach (widths[w]) begin
            // Ring idle: the fall steps across one ring cycle
            for (int s = 0; s < steps; s++) begin
                @(posedge ring_clk);
                offset = real'(s) * clock_period / 3.0 + 0.02 * clock_period;
                accept_ring = -1;
                pulse($realtime + offset, widths[w], latency);
                report("none", 0, widths[w], offset, latency);
            end

            // Write accepted 0 to 5 ring cycles before the fall
            for (int s = 0; s < 5 * steps; s++) begin
                accept_time = -1.0;
                accept_ring = -1;
                fork
                    ring_send(CONSTANT_ADDRESS, 32'(s));
                join_none
                @(accepted);
                offset = real'(s) * clock_period / 3.0 + 0.02 * clock_period;
                pulse(accept_time + offset, widths[w], latency);
                report("before", 0, widths[w], offset, latency);
            end

            // Write sent for the first to sixth ring edge after the fall
            // The flit is on ring_in at the ring edge before the one that
            // would accept it (one edge earlier where the ring inputs bypass
            // their flip-flops, as in ECO 1's copy).
            for (int j = 1; j <= 6; j++) begin
                for (int s = 0; s < steps; s++) begin
                    @(posedge ring_clk);
                    accept_ring = -1;
                    fork
                        begin
                            repeat (j) @(negedge ring_clk);
                            ring_in_valid = 1'b1;
                            ring_in_addr = CONSTANT_ADDRESS;
                            ring_in_data = 32'(s);
                            @(negedge ring_clk);
                            ring_in_valid = 1'b0;
                        end
                    join_none
                    @(posedge ring_clk);
                    start = $realtime;
                    offset = real'(s) * clock_period / 3.0 + 0.02 * clock_period;
                    pulse(start + offset, widths[w], latency);
                    report("after", j, widths[w], offset, latency);
                end
            end
        end
    endtask

    task automatic power_up_mode();
        int high;
        longint ring_start;
        longint start;
        // Both resets from time 0, ring_clk stopped
        repeat (40) @(posedge clk);
        #(0.1 * clock_period);
        rst_n = 1'b1;
        @(negedge clk);
        high_count = 0;
        high_watch = 1'b1;
        repeat (600) @(negedge clk);
        high_watch = 1'b0;
        high = high_count;
        $display("FIGURE power_up_ring_stopped ratio=%0d high=%0d of=600", ratio, high);

        // Start ring_clk, then release the ring reset
        @(negedge clk);
        fork
            ring_clock();
        join_none
        @(posedge ring_clk);
        ring_start = cycle;
        ready_cycle = -1;
        ready_watch = 1'b1;
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        start = cycle;
        while (ready_cycle < 0 && cycle - start < 600 * ratio)
            @(negedge clk);
        ready_watch = 1'b0;
        if (ready_cycle < 0) begin
            $display("FAIL  power-up: attr_ready still low %0d cycles after ring_clk started", cycle - ring_start);
            failed++;
        end else begin
            $display("FIGURE power_up_after_ring_start ratio=%0d already_high=%0d cycles=%0d", ratio, high > 0,
                     ready_cycle - 1 - ring_start);
        end
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", clock_period))
            clock_period = 1.25;
        if (!$value$plusargs("ratio=%d", ratio))
            ratio = 4;
        if (!$value$plusargs("mode=%s", mode))
            mode = "reset";
        if (!$value$plusargs("phase=%f", phase))
            phase = 0.5;
        if (!$value$plusargs("ppm=%d", ppm))
            ppm = 6000;
        ring_period = real'(ratio) * clock_period * (1.0 + real'(ppm) * 1.0e-6);
        fork
            forever #(clock_period / 2.0) clk = !clk;
        join_none
        if (mode == "power_up") begin
            power_up_mode();
        end else begin
            // clk rises at half a period and then every period
            fork
                ring_clock_from((2.5 + phase) * clock_period);
            join_none
            repeat (20) @(posedge clk);
            #(0.1 * clock_period);
            reset_mode();
        end
        $display("%0d failed", failed);
        $finish;
    end

endmodule
