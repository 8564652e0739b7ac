// Wave slot state
module wave_slot #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        pipe_hold,
    input  logic [6:0]  program_start,

    input  logic        allocate,
    input  logic        launch,
    input  logic [15:0] launch_tag,

    input  logic        fetch_grant,
    input  logic [63:0] fetch_instruction,
    input  logic [1:0]  fetch_multiplier,

    input  logic        issue,
    input  logic        slots_available,
    input  logic [3:0]  quad_free,
    input  logic [1:0]  exit_count,

    output logic        free,
    output logic [15:0] tag,
    output logic [6:0]  pc,
    output logic        fetch_request,
    output logic        ready_vector,
    output logic        ready_scalar,
    output logic [63:0] head_instruction,
    output logic [1:0]  head_multiplier
);

    localparam int PIXELS = 16 / LANES;

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] LOADING = 2'd1;
    localparam logic [1:0] RUNNING = 2'd2;

    logic        slot_clk;
    logic        enable;
    logic        running;

    logic [1:0]  state;
    logic        fetch_pending;
    logic        fetch_stopped;
    logic [63:0] entry_instruction [2];
    logic [1:0]  entry_multiplier [2];
    logic [1:0]  entry_count;
    logic [2:0]  in_pipe;
    logic [4:0]  outstanding;
    logic [4:0]  vector_wait;
    logic        scalar_wait;
    logic        end_issued;

    logic [3:0]  head_opcode;
    logic        head_phase;
    logic        head_vector;
    logic        head_fetch;
    logic        head_end;
    logic        ready_common;
    logic        push;
    logic        release_slot;
    logic        counting;
    logic        fetch_end;
    logic [4:0]  vector_distance;
    logic        head;
    logic        tail;

    assign free = (state == FREE);
    assign running = (state == RUNNING);

    // Decode the head entry
    assign head_instruction = entry_instruction[head];
    assign head_multiplier = entry_multiplier[head];
    assign head_opcode = head_instruction[63:60];
    assign head_phase = head_instruction[59];
    assign head_vector = (head_opcode >= 4'h1) && (head_opcode <= 4'h5);
    assign head_fetch = (head_opcode == 4'h4);
    assign head_end = (head_opcode == 4'h5) && head_instruction[58];

    // Check the issue conditions
    assign ready_common = running && (entry_count != 2'd0) && !scalar_wait && !end_issued && (!head_phase || (outstanding == 5'd0));
    assign ready_vector = ready_common && head_vector && (vector_wait == 5'd0) && (!head_fetch || slots_available);
    assign ready_scalar = ready_common && !head_vector;

    // Ask for a fetch while the buffer has room
    assign fetch_request = running && !fetch_stopped && ((entry_count + {1'b0, fetch_pending}) < 2'd2);

    // Free the slot after the end EXPORT has left the pipe
    assign release_slot = running && end_issued && (in_pipe == 3'd0) && (outstanding == 5'd0);

    assign push = fetch_pending && running;
    assign fetch_end = (fetch_instruction[63:60] == 4'h5) && fetch_instruction[58];
    assign vector_distance = 5'd6 + 5'(PIXELS) * {3'd0, head_multiplier - 2'd1};
    assign counting = (vector_wait != 5'd0) || scalar_wait;

    // Gate the slot clock
    // The enable lists every event that changes a register below. An event
    // missing here would be lost while the gate is closed.
    assign enable = reset || allocate || launch || fetch_grant || fetch_pending || issue || (quad_free != 4'd0) || (exit_count != 2'd0) || release_slot || (counting && !pipe_hold);

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    // Track the slot state
    always_ff @(posedge slot_clk) begin
        if (reset)
            state <= FREE;
        else if (launch)
            state <= RUNNING;
        else if (allocate)
            state <= LOADING;
        else if (release_slot)
            state <= FREE;
    end

    always_ff @(posedge slot_clk) begin
        if (launch)
            tag <= launch_tag;
    end

    // Advance the fetch address
    always_ff @(posedge slot_clk) begin
        if (reset) begin
            pc <= '0;
            fetch_pending <= 1'b0;
            fetch_stopped <= 1'b0;
        end else if (launch) begin
            pc <= program_start;
            fetch_pending <= 1'b0;
            fetch_stopped <= 1'b0;
        end else begin
            fetch_pending <= fetch_grant;
            if (fetch_grant)
                pc <= pc + 7'd1;
            if (push && fetch_end)
                fetch_stopped <= 1'b1;
        end
    end

    // Update the instruction buffer
    // The buffer is a ring with a head pointer, so that the late issue signal
    // moves only the pointer and the count, never the 64-bit entries.
    assign tail = head + entry_count[0];

    always_ff @(posedge slot_clk) begin
        if (reset || launch) begin
            head <= 1'b0;
            entry_count <= 2'd0;
        end else begin
            head <= head ^ issue;
            entry_count <= entry_count - {1'b0, issue} + {1'b0, push};
        end
    end

    always_ff @(posedge slot_clk) begin
        if (push) begin
            entry_instruction[tail] <= fetch_instruction;
            entry_multiplier[tail] <= fetch_multiplier;
        end
    end

    // Count instructions in the pipe and outstanding quad slots
    always_ff @(posedge slot_clk) begin
        if (reset || launch) begin
            in_pipe <= '0;
            outstanding <= '0;
            end_issued <= 1'b0;
        end else begin
            in_pipe <= in_pipe + {2'b00, issue && head_vector} - {1'b0, exit_count};
            outstanding <= outstanding + ((issue && head_fetch) ? 5'd4 : 5'd0) - {1'b0, quad_free};
            if (issue && head_end)
                end_issued <= 1'b1;
        end
    end

    // Load and run down the issue distances
    // They count only cycles without a hold, like the pipe they protect.
    always_ff @(posedge slot_clk) begin
        if (reset || launch) begin
            vector_wait <= '0;
            scalar_wait <= 1'b0;
        end else if (issue) begin
            scalar_wait <= !head_vector;
            if (head_vector)
                vector_wait <= vector_distance;
            else if (!pipe_hold && (vector_wait != 5'd0))
                vector_wait <= vector_wait - 5'd1;
        end else if (!pipe_hold) begin
            scalar_wait <= 1'b0;
            if (vector_wait != 5'd0)
                vector_wait <= vector_wait - 5'd1;
        end
    end

endmodule
