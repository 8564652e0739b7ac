// Reset timing figures
`timescale 1ns / 1ps

`ifndef BENCH_TOP
`define BENCH_TOP shader_slice_tb
`endif
`ifndef SLICE
`define SLICE `BENCH_TOP.dut
`endif

module reset_figures;

    longint clk_cycle = 0;
    longint ring_cycle = 0;

    // Core reset pulse
    longint core_fall_ring = 0;
    longint core_rise_clk = 0;
    int     core_width = 0;
    bit     attr_waiting = 1'b0;
    bit     texel_waiting = 1'b0;
    bit     attr_low_seen = 1'b0;
    bit     texel_low_seen = 1'b0;
    bit     accept_waiting = 1'b0;
    bit     quiesce_seen = 1'b0;

    // Ring reset pulse
    longint ring_rise_ring = 0;
    bit     forward_waiting = 1'b0;
    bit     write_waiting = 1'b0;
    bit     ring_reset_seen = 1'b0;

    // Ring write in transfer
    longint write_accept_clk = 0;
    bit     write_crossing = 1'b0;

    // Note each pin change against the edges counted so far
    always @(negedge `BENCH_TOP.rst_n) begin
        core_fall_ring = ring_cycle;
        core_width = 0;
        quiesce_seen = 1'b0;
        accept_waiting = 1'b1;
        attr_waiting = 1'b0;
        texel_waiting = 1'b0;
        attr_low_seen = 1'b0;
        texel_low_seen = 1'b0;
    end

    always @(posedge `BENCH_TOP.rst_n) begin
        core_rise_clk = clk_cycle;
        attr_waiting = 1'b1;
        texel_waiting = 1'b1;
    end

    always @(negedge `BENCH_TOP.ring_rst_n)
        ring_reset_seen = 1'b0;

    always @(posedge `BENCH_TOP.ring_rst_n) begin
        ring_rise_ring = ring_cycle;
        forward_waiting = 1'b1;
        write_waiting = 1'b1;
    end

    // Count clk edges from the ring edge that accepts a write to the edge at
    // which the configuration registers take it, and from the rise to each
    // ready
    // A value sampled at an edge was set by the edge before it. A pulse of
    // one or two edges reaches the core only after the pin has risen, so each
    // ready must have been low since the fall.
    always @(posedge `BENCH_TOP.clk) begin
        clk_cycle++;
        if (`BENCH_TOP.rst_n !== 1'b1)
            core_width++;
        if (`BENCH_TOP.tex_rsp_ready !== 1'b1)
            texel_low_seen = 1'b1;
        if (`BENCH_TOP.attr_ready !== 1'b1)
            attr_low_seen = 1'b1;
        if (write_crossing && `SLICE.config_write_valid === 1'b1) begin
            write_crossing = 1'b0;
            $display("FIGURE reset_config_write_after_accept %0d", clk_cycle - write_accept_clk);
        end
        if (texel_waiting && texel_low_seen && `BENCH_TOP.tex_rsp_ready === 1'b1) begin
            texel_waiting = 1'b0;
            $display("FIGURE reset_tex_rsp_ready_after_rise %0d width %0d", clk_cycle - 1 - core_rise_clk, core_width);
        end
        if (attr_waiting && attr_low_seen && `BENCH_TOP.attr_ready === 1'b1) begin
            attr_waiting = 1'b0;
            $display("FIGURE reset_attr_ready_after_rise %0d width %0d", clk_cycle - 1 - core_rise_clk, core_width);
        end
    end

    // Count ring edges to the first edge that takes a write or a flit
    // After a core reset the count waits for the quiesce request to reach the
    // ring side, so that an accept before it is not taken for the end of the
    // reset.
    always @(posedge `BENCH_TOP.ring_clk) begin
        ring_cycle++;
        if (`SLICE.ring_write_valid === 1'b1 && `BENCH_TOP.ring_rst_n === 1'b1) begin
            write_accept_clk = clk_cycle;
            write_crossing = 1'b1;
        end
        if (accept_waiting && `SLICE.u_word_sync.quiesce_synced === 1'b1)
            quiesce_seen = 1'b1;
        if (accept_waiting && quiesce_seen && `SLICE.u_word_sync.accept_allowed === 1'b1) begin
            accept_waiting = 1'b0;
            $display("FIGURE reset_ring_accepts_after_core_fall %0d width %0d", ring_cycle - core_fall_ring, core_width);
        end
        if (`SLICE.ring_reset === 1'b1)
            ring_reset_seen = 1'b1;
        if (forward_waiting && ring_reset_seen && `SLICE.ring_reset === 1'b0) begin
            forward_waiting = 1'b0;
            $display("FIGURE reset_ring_takes_flits_after_rise %0d", ring_cycle - ring_rise_ring);
        end
        if (write_waiting && ring_reset_seen && `SLICE.u_word_sync.accept_allowed === 1'b1) begin
            write_waiting = 1'b0;
            $display("FIGURE reset_ring_accepts_after_rise %0d", ring_cycle - ring_rise_ring);
        end
    end

endmodule

bind `BENCH_TOP reset_figures u_reset_figures ();
