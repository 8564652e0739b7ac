// Idle power testbench
//
// The slice runs idle after reset with both clocks running, no attributes,
// the neighbours ready, the ring quiet and scan off, and the VCD of the slice
// (scope idle_tb/dut) covers a window after reset. Nothing inside the slice
// is looked at, so the bench runs the RTL and any netlist.
//
//   +vcd=FILE        the VCD to write (default idle.vcd)
//   +settle=N        clk cycles from reset release to the window (default 400)
//   +window=N        clk cycles dumped (default 3200, 4 us)
`timescale 1ns / 1ps

module idle_tb;

    localparam real CLK_HALF = 0.625;     // clk at 1.25 ns
    localparam real RING_HALF = 2.5;      // ring_clk at 5 ns
    localparam real RING_PHASE = 0.37;    // as the sign-off bench, off clk's edges

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    wire          tex_req_valid;
    logic         tex_req_ready = 1'b1;
    wire  [255:0] tex_req_data;
    wire  [3:0]   tex_req_tag;
    wire  [3:0]   tex_req_sampler;
    logic         tex_rsp_valid = 1'b0;
    wire          tex_rsp_ready;
    logic [63:0]  tex_rsp_data = '0;
    logic [5:0]   tex_rsp_tag = '0;

    logic         attr_valid = 1'b0;
    wire          attr_ready;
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
    wire          ring_out_valid;
    wire  [4:0]   ring_out_hop;
    wire  [8:0]   ring_out_addr;
    wire  [31:0]  ring_out_data;
    wire          ring_out_ack;

    wire          exp_valid;
    logic         exp_ready = 1'b1;
    wire  [255:0] exp_data;
    wire  [15:0]  exp_tag;
    wire  [1:0]   exp_quad;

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

    // Clocks
    initial forever #(CLK_HALF) clk = !clk;
    initial begin
        #(RING_PHASE);
        forever #(RING_HALF) ring_clk = !ring_clk;
    end

    // Counts in the window, to show that the slice stayed idle
    longint clk_cycles = 0;
    longint ring_cycles = 0;
    longint window_clk = 0;
    longint exports = 0;
    longint requests = 0;
    longint ring_flits = 0;
    bit     in_window = 1'b0;

    always @(posedge clk) begin
        clk_cycles++;
        if (in_window) begin
            window_clk++;
            if (exp_valid === 1'b1) exports++;
            if (tex_req_valid === 1'b1) requests++;
        end
    end

    always @(posedge ring_clk) begin
        ring_cycles++;
        if (in_window && ring_out_valid === 1'b1) ring_flits++;
    end

    // Resets, settling, then the dumped window
    string vcd_file;
    int settle = 400;
    int window = 3200;
    int unknown_outputs = 0;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "idle.vcd";
        void'($value$plusargs("settle=%d", settle));
        void'($value$plusargs("window=%d", window));

        // Both resets low, the ring's released first, as the sign-off bench does
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(0.4);
        ring_rst_n = 1'b1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("idle: reset released at %0.3f ns", $realtime);

        repeat (settle) @(posedge clk);
        @(negedge clk);
        $display("idle: window of %0d clk cycles from %0.3f ns, VCD %s", window, $realtime, vcd_file);
        $dumpfile(vcd_file);
        $dumpvars(0, idle_tb.dut);
        in_window = 1'b1;
        repeat (window) @(posedge clk);
        @(negedge clk);
        in_window = 1'b0;
        $dumpoff;
        $dumpflush;
        $display("idle: window ended at %0.3f ns", $realtime);

        if ($isunknown({attr_ready, exp_valid, tex_req_valid, tex_rsp_ready, ring_out_valid, ring_out_ack}))
            unknown_outputs++;
        $display("idle: %0d clk and %0d ring_clk cycles in all; in the window %0d clk cycles, %0d exports, %0d texture requests, %0d ring flits out",
                 clk_cycles, ring_cycles, window_clk, exports, requests, ring_flits);
        $display("idle: attr_ready=%b exp_valid=%b tex_req_valid=%b tex_rsp_ready=%b ring_out_valid=%b",
                 attr_ready, exp_valid, tex_req_valid, tex_rsp_ready, ring_out_valid);
        if (unknown_outputs != 0)
            $error("idle: a control output is unknown after reset");
        if (exports != 0 || requests != 0)
            $error("idle: the slice was not idle in the window");
        if (unknown_outputs == 0 && exports == 0 && requests == 0)
            $display("IDLE PASS");
        $finish(0);
    end

endmodule
