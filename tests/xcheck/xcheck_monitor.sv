// Unknown control output monitor
`timescale 1ns / 1ps

module xcheck_monitor #(
    parameter int SETTLE_EDGES = 4,
    parameter int WINDOW_CYCLES = 3000,
    parameter int MIN_EDGES = 200
) (
    input logic clk,
    input logic rst_n,
    input logic ring_clk,
    input logic ring_rst_n,
    input logic tex_req_valid,
    input logic tex_rsp_ready,
    input logic attr_ready,
    input logic exp_valid,
    input logic ring_out_valid,
    input logic ring_out_ack
);

    localparam int OUTPUTS = 6;
    localparam int CORE_OUTPUTS = 4;

    string names[OUTPUTS] = '{"tex_req_valid", "tex_rsp_ready", "attr_ready", "exp_valid",
                              "ring_out_valid", "ring_out_ack"};
    int unknown_edges[OUTPUTS];
    int checked_edges[OUTPUTS];
    int core_reset_edges = 0;
    int ring_reset_edges = 0;
    int window_cycles = 0;
    bit core_armed = 1'b0;
    bit ring_armed = 1'b0;
    bit reported = 1'b0;

    logic [OUTPUTS-1:0] outputs;
    assign outputs = {ring_out_ack, ring_out_valid, exp_valid, attr_ready, tex_rsp_ready, tex_req_valid};

    // Sample one output at a clock edge
    function automatic void sample(input int index);
        checked_edges[index]++;
        if ($isunknown(outputs[index])) begin
            unknown_edges[index]++;
            if (unknown_edges[index] <= 3)
                $display("xcheck: %s is %b at %0.3f ns", names[index], outputs[index], $realtime);
        end
    endfunction

    // Print the verdict once
    function automatic void report();
        int passed;
        int failed;
        if (reported)
            return;
        reported = 1'b1;
        passed = 0;
        failed = 0;
        foreach (names[index]) begin
            if (unknown_edges[index] == 0 && checked_edges[index] >= MIN_EDGES) begin
                passed++;
                $display("pass  %s: known at %0d edges", names[index], checked_edges[index]);
            end else if (unknown_edges[index] > 0) begin
                failed++;
                $display("FAIL  %s: unknown at %0d of %0d edges", names[index], unknown_edges[index],
                         checked_edges[index]);
            end else begin
                failed++;
                $display("FAIL  %s: checked at only %0d edges, fewer than %0d", names[index],
                         checked_edges[index], MIN_EDGES);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $error("xcheck: control outputs unknown after reset");
    endfunction

    // Check the core outputs once the core reset has acted
    always @(posedge clk) begin
        if (core_armed) begin
            for (int index = 0; index < CORE_OUTPUTS; index++)
                sample(index);
        end
        if (rst_n === 1'b0 && !core_armed) begin
            core_reset_edges++;
            if (core_reset_edges >= SETTLE_EDGES) begin
                core_armed = 1'b1;
                $display("xcheck: core reset has acted at %0.3f ns", $realtime);
            end
        end
    end

    // Check the ring outputs once the ring reset has acted
    always @(posedge ring_clk) begin
        if (ring_armed) begin
            for (int index = CORE_OUTPUTS; index < OUTPUTS; index++)
                sample(index);
        end
        if (ring_rst_n === 1'b0 && !ring_armed) begin
            ring_reset_edges++;
            if (ring_reset_edges >= SETTLE_EDGES) begin
                ring_armed = 1'b1;
                $display("xcheck: ring reset has acted at %0.3f ns", $realtime);
            end
        end
    end

`ifdef XCHECK_UNKNOWN_INPUT
    // Leave ring_in_valid unknown after the ring reset
    // This run shows that the monitor catches an unknown input that reaches a
    // control output, here through the ring node's two registers.
    initial begin
        wait (ring_rst_n === 1'b1);
        repeat (4) @(posedge ring_clk);
        $display("xcheck: ring_in_valid forced unknown at %0.3f ns", $realtime);
        force shader_slice.ring_in_valid = 1'bx;
    end
`endif

    // End the run after the traffic window
    always @(posedge clk) begin
        if (core_armed && ring_armed && rst_n === 1'b1 && ring_rst_n === 1'b1) begin
            window_cycles++;
            if (window_cycles % 1000 == 0)
                $display("xcheck: %0d cycles of traffic checked", window_cycles);
            if (window_cycles == WINDOW_CYCLES) begin
                report();
                $finish(0);
            end
        end
    end

    final
        report();

endmodule
