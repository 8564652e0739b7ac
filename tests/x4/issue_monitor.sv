// Vector issue slot monitor
`timescale 1ns / 1ps

// Bench of the level
`ifndef BENCH_TOP
`define BENCH_TOP shader_slice_x4_tb
`endif

module issue_monitor;

    localparam int WAVES = 8;
    localparam int SLOT_CYCLES = 4;
    localparam int SHOWN_CYCLES = 12;

    // Scheduler state
    logic             clk;
    logic             rst_n;
    logic             pipe_hold;
    logic             slot_ended;
    logic             any_vector;
    logic             slots_available;
    logic [WAVES-1:0] ready_vector;
    logic [WAVES-1:0] vector_head;
    logic [WAVES-1:0] phase_wait;
    logic [WAVES-1:0] distance_wait;
    logic [WAVES-1:0] slot_wait;
    logic [3:0]       head_opcode [WAVES];

    assign clk = `BENCH_TOP.clk;
    assign rst_n = `BENCH_TOP.rst_n;
    assign pipe_hold = `BENCH_TOP.dut.u_slice.u_scheduler.pipe_hold;
    assign slot_ended = `BENCH_TOP.dut.u_slice.u_scheduler.slot_ended;
    assign any_vector = `BENCH_TOP.dut.u_slice.u_scheduler.any_vector;
    assign slots_available = `BENCH_TOP.dut.u_slice.u_scheduler.slots_available;
    assign ready_vector = `BENCH_TOP.dut.u_slice.u_scheduler.ready_vector;

    // Find the waves with a vector instruction at their head
    // A wave that has issued its end EXPORT can keep a stale word in its
    // buffer, so it is left out.
    for (genvar w = 0; w < WAVES; w++) begin : g_wave
        assign vector_head[w] = `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.running
                                && `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.entry_count != 2'd0
                                && `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.head_vector
                                && !`BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.end_issued;
        assign phase_wait[w] = `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.head_phase
                               && `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.outstanding != 5'd0;
        assign distance_wait[w] = `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.vector_wait != 5'd0
                                  || `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.scalar_wait;
        assign slot_wait[w] = `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.head_fetch && !slots_available;
        assign head_opcode[w] = `BENCH_TOP.dut.u_slice.u_scheduler.g_slot[w].u_slot.head_opcode;
    end

    // Cycle records
    longint lost_cycles [$];
    bit     lost_held [$];
    string  lost_detail [$];
    longint starved_cycles [$];
    longint issue_cycles [$];
    longint first_issue_cycle = -1;
    longint last_issue_cycle = -1;
    bit     reported = 1'b0;

    function automatic string fixed2(input real value);
        int hundredths;
        hundredths = int'($floor(value * 100.0 + 0.5));
        return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
    endfunction

    // Describe every wave that holds a vector instruction
    function automatic string describe();
        string text;
        text = "";
        for (int w = 0; w < WAVES; w++) begin
            if (!vector_head[w])
                continue;
            text = {text, $sformatf(" w%0d:op%0d", w, head_opcode[w])};
            if (ready_vector[w])
                text = {text, ":ready"};
            if (phase_wait[w])
                text = {text, ":phase"};
            if (distance_wait[w])
                text = {text, ":distance"};
            if (slot_wait[w])
                text = {text, ":quad_slots"};
        end
        return text;
    endfunction

    // Classify each cycle after the scheduler has settled
    // The lanes move on when a vector instruction issues or a slot runs without
    // a hold. In any other cycle they wait, and the cycle is lost when some wave
    // holds a vector instruction at its head, ready or not.
    always @(negedge clk) begin
        longint cycle;
        cycle = `BENCH_TOP.cycle;
        if (rst_n === 1'b1) begin
            if (any_vector === 1'b1) begin
                issue_cycles.push_back(cycle);
                if (first_issue_cycle < 0)
                    first_issue_cycle = cycle;
                last_issue_cycle = cycle;
            end else if (pipe_hold === 1'b1 || slot_ended === 1'b1) begin
                if (vector_head != '0) begin
                    lost_cycles.push_back(cycle);
                    lost_held.push_back(pipe_hold);
                    lost_detail.push_back(describe());
                end else begin
                    starved_cycles.push_back(cycle);
                end
            end
        end
        if (`BENCH_TOP.window_closed && !reported) begin
            reported = 1'b1;
            report();
        end
    end

    // Count the lost cycles of the steady window and judge them
    task automatic report();
        longint first;
        longint last;
        int lost;
        int held;
        int starved;
        int issued;
        int lost_run;
        int shown;
        string state;
        string message;

        first = `BENCH_TOP.window_first_cycle;
        last = `BENCH_TOP.window_last_cycle;
        lost = 0;
        held = 0;
        starved = 0;
        issued = 0;
        lost_run = 0;
        shown = 0;
        foreach (lost_cycles[index]) begin
            if (lost_cycles[index] >= first && lost_cycles[index] < last) begin
                lost++;
                held += int'(lost_held[index]);
                if (shown < SHOWN_CYCLES) begin
                    if (lost_held[index])
                        state = "under pipe_hold";
                    else
                        state = "with the pipe free";
                    $display("issue monitor: cycle %0d lost %s, heads%s", lost_cycles[index], state,
                             lost_detail[index]);
                    shown++;
                end
            end
            if (lost_cycles[index] >= first_issue_cycle && lost_cycles[index] <= last_issue_cycle)
                lost_run++;
        end
        foreach (starved_cycles[index])
            if (starved_cycles[index] >= first && starved_cycles[index] < last)
                starved++;
        foreach (issue_cycles[index])
            if (issue_cycles[index] >= first && issue_cycles[index] < last)
                issued++;

        $display("issue monitor: window cycles %0d to %0d, %0d vector issues, lanes waiting %0d cycles with a vector instruction at a head (%0d under pipe_hold) and %0d with none",
                 first, last, issued, lost, held, starved);
        $display("issue monitor: from the first to the last vector issue (cycles %0d to %0d), %0d cycles lost, %s slots",
                 first_issue_cycle, last_issue_cycle, lost_run, fixed2(real'(lost_run) / real'(SLOT_CYCLES)));
        $display("FIGURE lost_vector_slots %s", fixed2(real'(lost) / real'(SLOT_CYCLES)));
        $display("FIGURE lost_issue_cycles %0d", lost);

        if (issued == 0 || first < 0 || last <= first) begin
            message = $sformatf("the issue monitor saw no vector issue in the window from cycle %0d to %0d", first, last);
        end else if (lost > 0) begin
            message = $sformatf("%0d issue cycles (%s vector slots) lost in the steady window", lost,
                                fixed2(real'(lost) / real'(SLOT_CYCLES)));
        end else begin
            return;
        end
        $display("%0.3f ns, cycle %0d: %s", $realtime, `BENCH_TOP.cycle, message);
        $display("BENCH FAIL");
        $error("%s", message);
        $finish(0);
    endtask

endmodule

bind `BENCH_TOP issue_monitor u_issue_monitor ();
