// Scan shift testbench

`ifndef SLICE_TOP
`define SLICE_TOP shader_slice
`endif
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_BITS = 256;
    localparam real PERIOD = 10.0;

    // Ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    wire          tex_req_valid;
    wire  [255:0] tex_req_data;
    wire  [3:0]   tex_req_tag;
    wire  [3:0]   tex_req_sampler;
    wire          tex_rsp_ready;
    wire          attr_ready;
    wire          ring_out_valid;
    wire  [4:0]   ring_out_hop;
    wire  [8:0]   ring_out_addr;
    wire  [31:0]  ring_out_data;
    wire          ring_out_ack;
    wire          exp_valid;
    wire  [255:0] exp_data;
    wire  [15:0]  exp_tag;
    wire  [1:0]   exp_quad;

    `SLICE_TOP dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .tex_req_valid   (tex_req_valid),
        .tex_req_ready   (1'b0),
        .tex_req_data    (tex_req_data),
        .tex_req_tag     (tex_req_tag),
        .tex_req_sampler (tex_req_sampler),
        .tex_rsp_valid   (1'b0),
        .tex_rsp_ready   (tex_rsp_ready),
        .tex_rsp_data    (64'd0),
        .tex_rsp_tag     (6'd0),
        .attr_valid      (1'b0),
        .attr_ready      (attr_ready),
        .attr_data       (128'd0),
        .attr_pixel      (4'd0),
        .attr_group      (2'd0),
        .attr_tag        (16'd0),
        .attr_last       (1'b0),
        .ring_in_valid   (1'b0),
        .ring_in_hop     (5'd0),
        .ring_in_addr    (9'd0),
        .ring_in_data    (32'd0),
        .ring_in_ack     (1'b0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_hop    (ring_out_hop),
        .ring_out_addr   (ring_out_addr),
        .ring_out_data   (ring_out_data),
        .ring_out_ack    (ring_out_ack),
        .exp_valid       (exp_valid),
        .exp_ready       (1'b0),
        .exp_data        (exp_data),
        .exp_tag         (exp_tag),
        .exp_quad        (exp_quad)
    );

    int          lengths[CHAINS];
    string       clocks[CHAINS];
    int unsigned random_state[CHAINS];
    bit          pattern[CHAINS][$];
    int          mismatches[CHAINS];
    int          compared[CHAINS];
    int          passed = 0;
    int          failed = 0;

    // Read the chain report of the stitching
    task automatic read_chains(input string path);
        int file;
        int chain;
        int position;
        string clock;
        string line;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "scan: cannot read %s", path);
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#")
                continue;
            if ($sscanf(line, "%d %s %d", chain, clock, position) != 3 || chain < 0 || chain >= CHAINS)
                $fatal(1, "scan: cannot parse '%s' in %s", line, path);
            if (position != lengths[chain])
                $fatal(1, "scan: chain %0d position %0d out of order in %s", chain, position, path);
            lengths[chain]++;
            clocks[chain] = clock;
        end
        $fclose(file);
    endtask

    function automatic bit next_bit(input int chain);
        random_state[chain] ^= random_state[chain] << 13;
        random_state[chain] ^= random_state[chain] >> 17;
        random_state[chain] ^= random_state[chain] << 5;
        return random_state[chain][0];
    endfunction

    // Compare one scan output after the given edge
    // The first bit reaches scan_out after as many edges as the chain has
    // flops, inverted once per flop. Before that the output shows the
    // flops' unknown start state.
    function automatic void compare(input int chain, input int edge_count, input logic value);
        logic expected;
        if (edge_count < lengths[chain])
            expected = 1'bx;
        else
            expected = pattern[chain][edge_count - lengths[chain]] ^ lengths[chain][0];
        compared[chain]++;
        if (value !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
                $display("scan: chain %0d after edge %0d shows %b, expected %b", chain, edge_count, value,
                         expected);
        end
    endfunction

    // Shift a pattern through every chain of one clock
    task automatic shift(input string clock);
        int cycles;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (clocks[chain] == clock && lengths[chain] + EXTRA_BITS > cycles)
                cycles = lengths[chain] + EXTRA_BITS;
        end
        $display("scan: shifting %0d cycles on %s", cycles, clock);
        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (clocks[chain] == clock) begin
                    scan_in[chain] = next_bit(chain);
                    pattern[chain].push_back(scan_in[chain]);
                end
            end
            #(PERIOD / 2.0);
            if (clock == "clk")
                clk = 1'b1;
            else
                ring_clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
            ring_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (clocks[chain] == clock && edge_count <= lengths[chain] + EXTRA_BITS)
                    compare(chain, edge_count, scan_out[chain]);
            end
        end
    endtask

    // Report one chain
    function automatic void report(input int chain);
        if (lengths[chain] == 0) begin
            failed++;
            $display("FAIL  chain %0d: not in the chain report", chain);
        end else if (mismatches[chain] > 0) begin
            failed++;
            $display("FAIL  chain %0d on %s: %0d of %0d edges wrong for %0d flops", chain, clocks[chain],
                     mismatches[chain], compared[chain], lengths[chain]);
        end else begin
            passed++;
            $display("pass  chain %0d on %s: %0d flops, %0d edges", chain, clocks[chain], lengths[chain],
                     compared[chain]);
        end
    endfunction

    // Main sequence
    initial begin
        string path;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "scan: give the chain report as +chains=FILE");
        for (int chain = 0; chain < CHAINS; chain++) begin
            lengths[chain] = 0;
            clocks[chain] = "";
            mismatches[chain] = 0;
            compared[chain] = 0;
            random_state[chain] = 32'h1234_5678 + chain * 32'h9e37_79b9;
        end
        read_chains(path);
        $display("scan: %s read, scan_en held high", path);

        // Shift the core chains with ring_clk stopped, then the ring chain
        shift("clk");
        shift("ring_clk");

        for (int chain = 0; chain < CHAINS; chain++)
            report(chain);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0)
            $error("scan: shift through the chains failed");
        $finish(0);
    end

endmodule
