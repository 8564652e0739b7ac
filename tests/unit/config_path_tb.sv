// Configuration path unit test
module config_path_tb;

    timeunit 1ps;
    timeprecision 1ps;

    localparam logic [1:0] STATE_RUN = 2'd0;
    localparam logic [1:0] STATE_RESET = 2'd2;
    localparam logic [1:0] STATE_RELEASE = 2'd3;
    localparam int SETTLE_LIMIT = 4000;

    typedef struct {
        int          id;
        int          cycle;
        logic [4:0]  hop;
        logic [8:0]  addr;
        logic [31:0] data;
        logic        ack;
    } flit_t;

    typedef struct {
        logic [8:0]  addr;
        logic [31:0] data;
    } word_t;

    // Clocks
    int   clk_half = 625;
    int   ring_half = 2500;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(clk_half) clk = ~clk;
    always #(ring_half) ring_clk = ~ring_clk;

    // Pins and internal nets
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         core_reset;
    logic         ring_reset;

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

    logic         accept_allowed;
    logic         write_valid;
    logic [8:0]   write_address;
    logic [31:0]  write_data;

    logic         config_reset;
    logic         config_running;
    logic         config_write_valid;
    logic [8:0]   config_write_address;
    logic [31:0]  config_write_data;
    logic         ring_reset_seen;

    logic [511:0] constants;
    logic [6:0]   program_start;
    logic         program_write_valid;
    logic [6:0]   program_write_address;
    logic [63:0]  program_write_data;

    // Design under test
    reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset      (core_reset)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .reset      (ring_reset)
    );

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .reset          (ring_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_hop    (ring_in_hop),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_in_ack    (ring_in_ack),
        .ring_out_valid (ring_out_valid),
        .ring_out_hop   (ring_out_hop),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .ring_out_ack   (ring_out_ack),
        .accept_allowed (accept_allowed),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data)
    );

    word_sync u_word_sync (
        .ring_clk             (ring_clk),
        .ring_reset           (ring_reset),
        .ring_write_valid     (write_valid),
        .ring_write_address   (write_address),
        .ring_write_data      (write_data),
        .accept_allowed       (accept_allowed),
        .clk                  (clk),
        .core_reset           (core_reset),
        .config_reset         (config_reset),
        .config_running       (config_running),
        .config_write_valid   (config_write_valid),
        .config_write_address (config_write_address),
        .config_write_data    (config_write_data),
        .ring_reset_seen      (ring_reset_seen)
    );

    config_regs u_config_regs (
        .clk                   (clk),
        .config_reset          (config_reset),
        .held_half_clear       (ring_reset_seen),
        .config_write_valid    (config_write_valid),
        .config_write_address  (config_write_address),
        .config_write_data     (config_write_data),
        .constants             (constants),
        .program_start         (program_start),
        .program_write_valid   (program_write_valid),
        .program_write_address (program_write_address),
        .program_write_data    (program_write_data)
    );

    // Bookkeeping
    bit    checking = 1'b0;
    int    errors = 0;
    int    step_errors = 0;
    int    passed = 0;
    int    failed = 0;
    int    ring_cycle = 0;
    int    next_flit_id = 0;
    int    accept_count = 0;
    int    delivered_count = 0;
    int    config_reset_count = 0;
    bit    last_config_reset = 1'b0;
    bit    seen_release_to_drain = 1'b0;
    bit    seen_reset_in_release = 1'b0;
    logic [1:0] last_state;
    flit_t in_flight[$];
    word_t accepted_words[$];
    bit    outcome_known[int];
    bit    outcome_ack[int];
    bit    accepted_drive_cycle[int];
    bit    committed_pair[int];
    logic [63:0] program_image [0:127];
    bit    program_written [0:127];
    int    pair_serial = 1;

    function automatic void fail(string message);
        errors++;
        $display("  error at %0t ps: %s", $time, message);
    endfunction

    task automatic begin_step();
        step_errors = errors;
    endtask

    task automatic end_step(string name);
        if (errors == step_errors) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors - step_errors);
        end
    endtask

    // Ring master
    // Each flit is driven for exactly one ring cycle and then taken away, so
    // nothing is repeated while the sequence waits on other events.
    task automatic end_flit();
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
    endtask

    task automatic ring_idle();
        @(negedge ring_clk);
        if ($urandom_range(0, 3) == 0) begin
            int id;
            id = next_flit_id;
            next_flit_id++;
            ring_in_valid = 1'b1;
            ring_in_hop = 5'($urandom_range(1, 31));
            ring_in_addr = 9'($urandom());
            ring_in_data = $urandom();
            ring_in_ack = 1'($urandom());
            in_flight.push_back('{id, ring_cycle, ring_in_hop, ring_in_addr, ring_in_data, ring_in_ack});
        end else begin
            ring_in_valid = 1'b0;
            ring_in_hop = 5'($urandom());
            ring_in_addr = 9'($urandom());
            ring_in_data = $urandom();
            ring_in_ack = 1'($urandom());
        end
        end_flit();
    endtask

    task automatic ring_send(input logic [8:0] addr, input logic [31:0] data, output int id);
        @(negedge ring_clk);
        id = next_flit_id;
        next_flit_id++;
        ring_in_valid = 1'b1;
        ring_in_hop = 5'd0;
        ring_in_addr = addr;
        ring_in_data = data;
        ring_in_ack = 1'b0;
        in_flight.push_back('{id, ring_cycle, 5'd0, addr, data, 1'b0});
        end_flit();
    endtask

    task automatic wait_outcome(input int id, output bit acked);
        int count;
        count = 0;
        while (!outcome_known.exists(id) && count < 100) begin
            ring_idle();
            count++;
        end
        acked = outcome_known.exists(id) && outcome_ack[id];
        if (!outcome_known.exists(id))
            fail($sformatf("flit %0d never came back", id));
    endtask

    // Retry until the slice acknowledges
    task automatic write_word(input logic [8:0] addr, input logic [31:0] data);
        int  id;
        int  attempts;
        bit  acked;
        attempts = 0;
        acked = 1'b0;
        while (!acked && attempts < 200) begin
            ring_send(addr, data, id);
            wait_outcome(id, acked);
            attempts++;
            repeat ($urandom_range(0, 3))
                ring_idle();
        end
        if (!acked)
            fail($sformatf("write %h to %h never accepted", data, addr));
    endtask

    function automatic logic [31:0] half_word(int serial, logic [6:0] instruction, bit odd);
        return {24'(serial), odd, instruction};
    endfunction

    task automatic write_instruction(input logic [6:0] instruction);
        int serial;
        serial = pair_serial;
        pair_serial++;
        write_word({1'b0, instruction, 1'b0}, half_word(serial, instruction, 1'b0));
        write_word({1'b0, instruction, 1'b1}, half_word(serial, instruction, 1'b1));
    endtask

    // Ring monitor
    // Flits are driven at the falling edge of ring cycle d, taken at rising
    // edge d+2 and seen on ring_out at rising edge d+3.
    always @(posedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        if (checking) begin
            if ($isunknown({ring_out_valid, ring_out_ack, accept_allowed, write_valid}))
                fail("unknown ring control");

            if (write_valid) begin
                accepted_words.push_back('{write_address, write_data});
                accepted_drive_cycle[ring_cycle - 2] = 1'b1;
                accept_count++;
                if (u_word_sync.state == STATE_RESET || config_reset)
                    fail("write accepted while the configuration side is in reset");
            end

            if (ring_out_valid) begin
                if (in_flight.size() == 0 || in_flight[0].cycle != ring_cycle - 3) begin
                    fail($sformatf("unexpected flit on ring_out at cycle %0d, queue %0d, front cycle %0d", ring_cycle, in_flight.size(), in_flight.size() > 0 ? in_flight[0].cycle : -1));
                end else begin
                    flit_t flit;
                    logic  expected_ack;
                    flit = in_flight.pop_front();
                    expected_ack = flit.ack || accepted_drive_cycle.exists(flit.cycle);
                    if (ring_out_hop != flit.hop - 5'd1)
                        fail($sformatf("hop %0d forwarded as %0d", flit.hop, ring_out_hop));
                    if (ring_out_addr != flit.addr || ring_out_data != flit.data)
                        fail("flit address or data changed");
                    if (ring_out_ack != expected_ack)
                        fail($sformatf("flit %0d ack %b, expected %b", flit.id, ring_out_ack, expected_ack));
                    if (flit.hop != 5'd0 && accepted_drive_cycle.exists(flit.cycle))
                        fail("flit for another slice accepted");
                    outcome_known[flit.id] = 1'b1;
                    outcome_ack[flit.id] = ring_out_ack && (flit.hop == 5'd0);
                end
            end

            while (in_flight.size() > 0 && in_flight[0].cycle <= ring_cycle - 3 && !ring_reset) begin
                fail($sformatf("flit %0d lost", in_flight[0].id));
                void'(in_flight.pop_front());
            end
        end

        // Drop flits cleared by the ring reset
        if (ring_reset) begin
            while (in_flight.size() > 0) begin
                flit_t flit;
                flit = in_flight.pop_front();
                outcome_known[flit.id] = 1'b1;
                outcome_ack[flit.id] = 1'b0;
            end
        end
    end

    // Configuration register model
    logic [511:0] model_constants;
    logic [6:0]   model_start;
    bit           model_even_valid;
    logic [6:0]   model_even_instruction;
    logic [31:0]  model_even_data;
    bit           model_program_valid;
    logic [6:0]   model_program_address;
    logic [63:0]  model_program_data;

    // Core monitor
    bit configuration_cleared = 1'b0;

    always @(posedge clk) begin
        if (config_reset)
            configuration_cleared = 1'b1;
        else if (core_reset)
            configuration_cleared = 1'b0;
        if (checking) begin
            if ($isunknown({config_reset, config_running, config_write_valid, program_write_valid, u_word_sync.state}))
                fail("unknown core control");

            // The core runs on the configuration only once it was cleared
            // In the first cycle of a core reset the state is still RUN, but
            // the reset holds the loader then.
            if (config_running && !core_reset && !configuration_cleared)
                fail("config_running is high before the configuration side was reset");

            // Check delivered words
            if (config_write_valid) begin
                delivered_count++;
                if (config_reset)
                    fail("word delivered during the configuration reset");
                if (accepted_words.size() == 0) begin
                    fail($sformatf("word %h to %h delivered but never accepted", config_write_data, config_write_address));
                end else begin
                    word_t word;
                    word = accepted_words.pop_front();
                    if (word.addr != config_write_address || word.data != config_write_data)
                        fail($sformatf("delivered %h to %h, accepted %h to %h", config_write_data, config_write_address, word.data, word.addr));
                end
            end

            // Compare with the model
            if (constants != model_constants)
                fail("constants differ from the model");
            if (program_start != model_start)
                fail("program start differs from the model");
            if (program_write_valid != model_program_valid)
                fail("program write strobe differs from the model");
            if (model_program_valid && (program_write_address != model_program_address || program_write_data != model_program_data))
                fail("program write differs from the model");

            // Check instruction pairs
            if (program_write_valid) begin
                logic [31:0] low;
                logic [31:0] high;
                int          serial;
                low = program_write_data[31:0];
                high = program_write_data[63:32];
                serial = int'(low[31:8]);
                if (low[7:0] != {1'b0, program_write_address} || high[7:0] != {1'b1, program_write_address} || low[31:8] != high[31:8])
                    fail($sformatf("instruction %0d written with mixed halves %h", program_write_address, program_write_data));
                if (committed_pair.exists(serial))
                    fail($sformatf("instruction %0d written twice", program_write_address));
                committed_pair[serial] = 1'b1;
                program_image[program_write_address] = program_write_data;
                program_written[program_write_address] = 1'b1;
            end
        end

        // Count configuration resets
        if (config_reset === 1'b1 && !last_config_reset)
            config_reset_count++;
        last_config_reset = (config_reset === 1'b1);
        if (last_state == STATE_RELEASE && u_word_sync.state == 2'd1)
            seen_release_to_drain = 1'b1;
        if (core_reset === 1'b1 && u_word_sync.state == STATE_RELEASE)
            seen_reset_in_release = 1'b1;
        last_state = u_word_sync.state;

        // Update the model
        model_program_valid = 1'b0;
        if (config_reset === 1'b1) begin
            model_constants = '0;
            model_start = '0;
            model_even_valid = 1'b0;
            model_even_instruction = '0;
            model_even_data = '0;
            model_program_address = '0;
            model_program_data = '0;
        end else if (config_write_valid === 1'b1) begin
            if (!config_write_address[8]) begin
                if (!config_write_address[0]) begin
                    model_even_valid = 1'b1;
                    model_even_instruction = config_write_address[7:1];
                    model_even_data = config_write_data;
                end else begin
                    if (model_even_valid && model_even_instruction == config_write_address[7:1]) begin
                        model_program_valid = 1'b1;
                        model_program_address = config_write_address[7:1];
                        model_program_data = {config_write_data, model_even_data};
                    end
                    model_even_valid = 1'b0;
                end
            end else if (config_write_address[8:4] == 5'b1_0000) begin
                model_constants[32*config_write_address[3:0] +: 32] = config_write_data;
            end else if (config_write_address == 9'h110) begin
                model_start = config_write_data[6:0];
            end
        end
        if (ring_reset_seen === 1'b1)
            model_even_valid = 1'b0;
    end

    // Clock and reset helpers
    task automatic set_clocks(input int core_half, input int ring_ratio_tenths);
        clk_half = core_half;
        ring_half = core_half * ring_ratio_tenths / 10 + $urandom_range(0, 37);
        $display("  clk %0d ps, ring_clk %0d ps", 2 * clk_half, 2 * ring_half);
    endtask

    task automatic random_clocks();
        set_clocks($urandom_range(500, 800), $urandom_range(20, 80));
    endtask

    task automatic pulse_core_reset(input int cycles);
        #($urandom_range(0, 2 * clk_half - 1));
        rst_n = 1'b0;
        repeat (cycles)
            @(posedge clk);
        #($urandom_range(1, clk_half));
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(input int cycles);
        #($urandom_range(0, 2 * ring_half - 1));
        ring_rst_n = 1'b0;
        repeat (cycles)
            @(posedge ring_clk);
        #($urandom_range(1, ring_half));
        ring_rst_n = 1'b1;
    endtask

    // Wait until both sides are idle
    task automatic wait_settled(input string where);
        int count;
        count = 0;
        repeat (3)
            @(posedge ring_clk);
        while (count < SETTLE_LIMIT && !(u_word_sync.state == STATE_RUN && accept_allowed
               && accepted_words.size() == 0 && in_flight.size() == 0 && !core_reset && !ring_reset)) begin
            @(posedge clk);
            count++;
        end
        if (count >= SETTLE_LIMIT)
            fail($sformatf("transfer did not settle (%s)", where));
        repeat (4)
            @(posedge clk);
    endtask

    // Random words for the reset tests
    // An even and an odd half of one instruction go out in turn, so that a
    // reset between them must drop the pair.
    logic [6:0] reset_instruction = '0;
    int         reset_serial = 0;

    task automatic random_word(input int index);
        case (index % 4)
            0: begin
                reset_serial = pair_serial;
                pair_serial++;
                reset_instruction = 7'($urandom());
                write_word({1'b0, reset_instruction, 1'b0}, half_word(reset_serial, reset_instruction, 1'b0));
            end
            1: write_word({1'b0, reset_instruction, 1'b1}, half_word(reset_serial, reset_instruction, 1'b1));
            2: write_word(9'h100 + 9'($urandom_range(0, 15)), $urandom());
            default: write_word(9'h110, $urandom());
        endcase
    endtask

    // Check the program and constants against the writes
    task automatic check_image(input logic [63:0] expected_program [0:127], input bit expected_written [0:127],
                               input logic [511:0] expected_constants, input logic [6:0] expected_start);
        for (int index = 0; index < 128; index++) begin
            if (expected_written[index] && (!program_written[index] || program_image[index] != expected_program[index]))
                fail($sformatf("instruction %0d is %h, expected %h", index, program_image[index], expected_program[index]));
        end
        if (constants != expected_constants)
            fail("constants differ from the writes");
        if (program_start != expected_start)
            fail("program start differs from the writes");
    endtask

    // Test sequence
    initial begin
        int seed;
        int rounds;
        int offset_limit;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("config_path_tb seed %0d", seed);

        // Power up with both resets
        begin_step();
        set_clocks(625, 40);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (12)
            @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_settled("power-up");
        checking = 1'b1;
        if (constants !== '0 || program_start !== '0 || program_write_valid !== 1'b0 || ring_out_valid !== 1'b0)
            fail("registers not cleared by the power-up reset");
        end_step("power-up reset");

        // Load programs at random clock ratios
        rounds = 6;
        for (int round = 0; round < rounds; round++) begin
            logic [63:0]  expected_program [0:127];
            bit           expected_written [0:127];
            logic [511:0] expected_constants;
            logic [6:0]   expected_start;
            begin_step();
            random_clocks();
            expected_constants = constants;
            expected_start = program_start;
            for (int index = 0; index < 128; index++)
                expected_written[index] = 1'b0;
            for (int count = 0; count < 24; count++) begin
                int choice;
                choice = $urandom_range(0, 5);
                if (choice < 4) begin
                    logic [6:0] instruction;
                    instruction = 7'($urandom());
                    write_instruction(instruction);
                    expected_program[instruction] = {half_word(pair_serial - 1, instruction, 1'b1), half_word(pair_serial - 1, instruction, 1'b0)};
                    expected_written[instruction] = 1'b1;
                end else if (choice == 4) begin
                    logic [3:0]  index;
                    logic [31:0] value;
                    index = 4'($urandom());
                    value = $urandom();
                    write_word(9'h100 + 9'(index), value);
                    expected_constants[32*index +: 32] = value;
                end else begin
                    logic [31:0] value;
                    value = $urandom();
                    if ($urandom_range(0, 1) == 1) begin
                        write_word(9'h110, value);
                        expected_start = value[6:0];
                    end else begin
                        write_word(9'($urandom_range(9'h111, 9'h1FF)), value);
                    end
                end
            end
            wait_settled("load");
            check_image(expected_program, expected_written, expected_constants, expected_start);
            end_step($sformatf("load round %0d", round));
        end

        // Refuse a write while busy
        begin_step();
        set_clocks(625, 40);
        wait_settled("busy");
        begin
            int first;
            int second;
            int third;
            bit first_acked;
            bit second_acked;
            bit third_acked;
            ring_send(9'h105, 32'hA5A5_0001, first);
            ring_send(9'h106, 32'hA5A5_0002, second);
            ring_idle();
            ring_idle();
            ring_send(9'h107, 32'hA5A5_0003, third);
            wait_outcome(first, first_acked);
            wait_outcome(second, second_acked);
            wait_outcome(third, third_acked);
            if (!first_acked || second_acked || third_acked)
                fail($sformatf("busy refusal: acks %b %b %b, expected 1 0 0", first_acked, second_acked, third_acked));
            wait_settled("busy");
            if (constants[32*5 +: 32] != 32'hA5A5_0001 || constants[32*6 +: 32] == 32'hA5A5_0002 || constants[32*7 +: 32] == 32'hA5A5_0003)
                fail("refused writes reached the constants");
            write_word(9'h106, 32'hA5A5_0002);
            wait_settled("busy retry");
            if (constants[32*6 +: 32] != 32'hA5A5_0002)
                fail("retried write lost");
        end
        end_step("write refused while busy");

        // Pulse the core reset at every clk offset of a transfer
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 0)
                set_clocks(625, 40);
            else
                random_clocks();
            offset_limit = 12 + 10 * ring_half / clk_half;
            for (int offset = 0; offset < offset_limit; offset++) begin
                int resets_before;
                int pulse;
                begin_step();
                wait_settled("core reset");
                resets_before = config_reset_count;
                pulse = (pass == 0) ? 1 : $urandom_range(1, 3);
                fork
                    begin
                        repeat (8)
                            @(posedge clk);
                        random_word(offset);
                    end
                    begin
                        repeat (offset)
                            @(posedge clk);
                        pulse_core_reset(pulse);
                    end
                join
                wait_settled("core reset");
                if (config_reset_count != resets_before + 1)
                    fail($sformatf("%0d configuration resets for one core reset", config_reset_count - resets_before));
                if (constants !== model_constants)
                    fail("constants not as expected after the core reset");
                end_step($sformatf("core reset pass %0d offset %0d, %0d clk", pass, offset, pulse));
            end
        end

        // Pulse the ring reset in mid-transfer
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 0)
                set_clocks(625, 40);
            else
                random_clocks();
            offset_limit = 12 + 10 * ring_half / clk_half;
            for (int offset = 0; offset < offset_limit; offset++) begin
                int resets_before;
                begin_step();
                wait_settled("ring reset");
                resets_before = config_reset_count;
                fork
                    begin
                        repeat (8)
                            @(posedge clk);
                        random_word(offset);
                    end
                    begin
                        repeat (offset)
                            @(posedge clk);
                        pulse_ring_reset($urandom_range(1, 2));
                    end
                join
                wait_settled("ring reset");
                if (config_reset_count != resets_before)
                    fail("the ring reset reset the configuration side");
                end_step($sformatf("ring reset pass %0d offset %0d", pass, offset));
            end
        end

        // Write again in the first ring cycle after a ring reset
        for (int pass = 0; pass < 2; pass++) begin
            if (pass == 0)
                set_clocks(625, 20 + $urandom_range(0, 5));
            else
                set_clocks(625, 40);
            offset_limit = 8 + 8 * ring_half / clk_half;
            for (int offset = 0; offset < offset_limit; offset++) begin
                int first;
                bit first_acked;
                begin_step();
                wait_settled("ring reset and write");
                fork
                    begin
                        ring_send(9'h108, 32'hB0B0_0000 + 32'(offset), first);
                        wait_outcome(first, first_acked);
                    end
                    begin
                        repeat (offset)
                            @(posedge clk);
                        pulse_ring_reset(1);
                        @(negedge ring_reset);
                    end
                join
                write_word(9'h109, 32'hB1B1_0000 + 32'(offset));
                wait_settled("ring reset and write");
                if (first_acked && constants[32*8 +: 32] != 32'hB0B0_0000 + 32'(offset))
                    fail("write accepted before the ring reset lost");
                if (constants[32*9 +: 32] != 32'hB1B1_0000 + 32'(offset))
                    fail("write after the ring reset lost");
                end_step($sformatf("ring reset and write, pass %0d offset %0d", pass, offset));
            end
        end

        // Pair halves of one instruction only
        begin_step();
        random_clocks();
        wait_settled("pairing");
        begin
            int serial;
            serial = pair_serial;
            pair_serial++;
            write_word({1'b0, 7'd20, 1'b0}, half_word(serial, 7'd20, 1'b0));
            write_word({1'b0, 7'd21, 1'b1}, half_word(serial, 7'd21, 1'b1));
            write_word({1'b0, 7'd20, 1'b1}, half_word(serial, 7'd20, 1'b1));
            wait_settled("pairing");
            if (committed_pair.exists(serial))
                fail("odd half of another instruction completed a pair");
        end
        end_step("odd half of another instruction");

        // Reset the core while the ring is held in reset
        begin_step();
        set_clocks(625, 40);
        wait_settled("ring held");
        begin
            int resets_before;
            int count;
            resets_before = config_reset_count;
            ring_rst_n = 1'b0;
            repeat (4)
                @(posedge ring_clk);
            pulse_core_reset(2);
            count = 0;
            while (count < SETTLE_LIMIT && !(config_reset_count == resets_before + 1 && u_word_sync.state == STATE_RUN)) begin
                @(posedge clk);
                count++;
            end
            if (count >= SETTLE_LIMIT)
                fail("core reset did not finish while the ring was in reset");
            ring_rst_n = 1'b1;
            wait_settled("ring held");
            write_word(9'h10F, 32'h0F0F_1234);
            wait_settled("ring held");
            if (constants[32*15 +: 32] != 32'h0F0F_1234)
                fail("write after both resets lost");
        end
        end_step("core reset with the ring held in reset");

        // Reset the core again during RELEASE
        begin
            int hits;
            hits = 0;
            for (int trial = 0; trial < 8; trial++) begin
                int resets_before;
                int count;
                begin_step();
                set_clocks(625, 40 + 5 * trial);
                wait_settled("release");
                resets_before = config_reset_count;
                seen_release_to_drain = 1'b0;
                seen_reset_in_release = 1'b0;
                pulse_core_reset(1);
                count = 0;
                while (count < SETTLE_LIMIT && u_word_sync.state != STATE_RELEASE) begin
                    @(posedge clk);
                    count++;
                end
                repeat (trial % 3)
                    @(posedge clk);
                pulse_core_reset(1);
                wait_settled("release");
                if (config_reset_count != resets_before + 2)
                    fail($sformatf("%0d configuration resets for two core resets", config_reset_count - resets_before));
                if (seen_reset_in_release && !seen_release_to_drain)
                    fail("reset seen in RELEASE did not lead back to DRAIN");
                if (seen_reset_in_release)
                    hits++;
                end_step($sformatf("core reset during RELEASE, trial %0d", trial));
            end
            begin_step();
            if (hits < 4)
                fail($sformatf("only %0d of 8 resets landed in RELEASE", hits));
            end_step("resets landing in RELEASE");
        end

        // Write in the first cycles after each reset
        for (int trial = 0; trial < 8; trial++) begin
            begin_step();
            random_clocks();
            wait_settled("first cycle");
            if (trial % 2 == 0) begin
                pulse_core_reset(1);
                @(negedge config_reset);
            end else begin
                pulse_ring_reset(1);
                @(negedge ring_reset);
            end
            write_word(9'h101, 32'hC0DE_0000 + 32'(trial));
            wait_settled("first cycle");
            if (constants[32*1 +: 32] != 32'hC0DE_0000 + 32'(trial))
                fail("write after reset lost");
            end_step($sformatf("write right after a %s reset", (trial % 2 == 0) ? "core" : "ring"));
        end

        // Summary
        $display("%0d words accepted, %0d delivered, %0d configuration resets", accept_count, delivered_count, config_reset_count);
        if (accept_count != delivered_count)
            fail("accepted and delivered counts differ");
        if (errors != 0 && failed == 0)
            failed++;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "configuration path test failed");
        $finish;
    end

    // Stop a hung run
    initial begin
        #(64'd2_000_000_000);
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "configuration path test timed out");
    end

endmodule
