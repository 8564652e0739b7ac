// Fixed texture latency for the slot rate
`timescale 1ns / 1ps

// Bench of the level
`ifndef BENCH_TOP
`define BENCH_TOP shader_slice_tb
`endif

module slot_latency;

    int latency = -1;
    longint cycle = 0;
    longint request_cycle [0:15];
    longint texels = 0;
    longint texel_cycles = 0;
    longint shortest = -1;
    longint longest = -1;

    initial begin
        if (!$value$plusargs("slot_latency=%d", latency) || latency < 1 || latency > 1000) begin
            $display("slot latency: give +slot_latency=N with N from 1 to 1000");
            $display("BENCH FAIL");
            $fatal(1, "no texture latency for the slot rate");
        end
        $display("slot latency: every texel after %0d cycles", latency);
        foreach (request_cycle[slot])
            request_cycle[slot] = -1;
    end

    // Hold the responder at one latency
    // The workload sets a range of its own once the configuration is loaded,
    // so the range is set again at every falling edge, ahead of the rising
    // edge that takes a request.
    always @(negedge `BENCH_TOP.clk) begin
        if (latency > 0) begin
            `BENCH_TOP.texture.latency_min = latency;
            `BENCH_TOP.texture.latency_max = latency;
        end
    end

    // Time every texel from its request
    always @(posedge `BENCH_TOP.clk) begin
        cycle++;
        if (`BENCH_TOP.tex_rsp_valid === 1'b1 && `BENCH_TOP.tex_rsp_ready === 1'b1
                && request_cycle[`BENCH_TOP.tex_rsp_tag[5:2]] >= 0) begin
            longint taken;
            taken = cycle - request_cycle[`BENCH_TOP.tex_rsp_tag[5:2]];
            texels++;
            texel_cycles += taken;
            if (shortest < 0 || taken < shortest)
                shortest = taken;
            if (taken > longest)
                longest = taken;
        end
        if (`BENCH_TOP.tex_req_valid === 1'b1 && `BENCH_TOP.tex_req_ready === 1'b1)
            request_cycle[`BENCH_TOP.tex_req_tag] = cycle;
    end

    // Report the latency that the texels saw
    final begin
        if (texels > 0)
            $display("slot latency: %0d texels, request to texel %0d to %0d cycles, mean %0d",
                     texels, shortest, longest, texel_cycles / texels);
        $display("FIGURE slot_texels %0d", texels);
        $display("FIGURE slot_shortest_texel %0d", shortest);
    end

endmodule

bind `BENCH_TOP slot_latency u_slot_latency ();
