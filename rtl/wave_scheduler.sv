// Wave scheduler
module wave_scheduler #(
    parameter int LANES = 4,
    parameter bit GRADE_1GHZ = 1'b0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        hold_next,
    output logic        pipe_hold,

    input  logic [6:0]  program_start,
    input  logic        program_write_valid,
    input  logic [6:0]  program_write_address,
    input  logic [63:0] program_write_data,

    input  logic        allocate_valid,
    input  logic [2:0]  allocate_wave,
    input  logic        launch_valid,
    input  logic [2:0]  launch_wave,
    input  logic [15:0] launch_tag,
    output logic [7:0]  free_slots,

    input  logic        slots_available,
    input  logic [15:0] next_slots,
    input  logic [31:0] quad_free_count,

    input  logic        fma_exit_valid,
    input  logic [2:0]  fma_exit_wave,
    input  logic        queue_exit_valid,
    input  logic [2:0]  queue_exit_wave,

    output logic        issue_valid,
    output logic        issue_fresh,
    output logic [2:0]  issue_wave,
    output logic [63:0] issue_instruction,
    output logic [15:0] issue_meta,
    output logic        issue_vector,
    output logic        issue_fma,
    output logic        issue_fetch,
    output logic        issue_export,
    output logic [1:0]  issue_multiplier,
    output logic [2:0]  issue_operand_temporary,
    output logic [2:0]  issue_operand_bank,
    output logic [2:0]  issue_operand_half,
    output logic [5:0]  issue_operand_cycle,
    output logic [11:0] issue_word_list,
    output logic [3:0]  issue_word_count
);

    localparam int PIXELS = 16 / LANES;
    localparam int WAVES = 8;

    logic [WAVES-1:0] fetch_request;
    logic [WAVES-1:0] fetch_grant;
    logic [WAVES-1:0] ready_vector;
    logic [WAVES-1:0] ready_scalar;
    logic [WAVES-1:0] eligible_vector;
    logic [WAVES-1:0] eligible_scalar;
    logic [WAVES-1:0] oldest_vector;
    logic [WAVES-1:0] oldest_scalar;
    logic [WAVES-1:0] issue_grant;
    logic [WAVES-1:0] older [WAVES];
    logic [15:0]      slot_tag [WAVES];
    logic [6:0]       slot_pc [WAVES];
    logic [63:0]      slot_instruction [WAVES];
    logic [1:0]       slot_multiplier [WAVES];

    logic [4:0]       slot_remaining;
    logic             slot_ended;
    logic             any_vector;
    logic             any_issue;
    logic [63:0]      selected_instruction;
    logic [1:0]       selected_multiplier;
    logic [15:0]      selected_tag;
    logic [2:0]       selected_wave;
    logic             selected_fetch;

    logic [2:0]       fetch_pointer;
    logic [2:0]       fetch_wave;
    logic [WAVES-1:0] fetch_select;
    logic [6:0]       fetch_pc;
    logic             fetch_go;
    logic [6:0]       fetch_address;
    logic [63:0]      program_read_data;
    logic [1:0]       fetch_multiplier;

    // Register the hold
    always_ff @(posedge clk) begin
        if (reset)
            pipe_hold <= 1'b0;
        else
            pipe_hold <= hold_next;
    end

    // Wave slots
    for (genvar w = 0; w < WAVES; w++) begin : g_slot
        logic [1:0] exit_count;
        logic       slot_hold;

        // Count the wave's exits from the pipe
        assign exit_count = {1'b0, fma_exit_valid && (fma_exit_wave == 3'(w))} + {1'b0, queue_exit_valid && (queue_exit_wave == 3'(w))};

        // Give each slot its own copy of the hold at 1 GHz
        // One register for every slot and the scalar unit reaches the slots'
        // gates too late for their early clock at 1 GHz.
        if (GRADE_1GHZ) begin : g_hold
            logic pipe_hold_slot;

            always_ff @(posedge clk) begin
                if (reset)
                    pipe_hold_slot <= 1'b0;
                else
                    pipe_hold_slot <= hold_next;
            end

            assign slot_hold = pipe_hold_slot;
        end else begin : g_shared_hold
            assign slot_hold = pipe_hold;
        end

        wave_slot #(
            .LANES (LANES)
        ) u_slot (
            .clk               (clk),
            .reset             (reset),
            .scan_en           (scan_en),
            .pipe_hold         (slot_hold),
            .program_start     (program_start),
            .allocate          (allocate_valid && (allocate_wave == 3'(w))),
            .launch            (launch_valid && (launch_wave == 3'(w))),
            .launch_tag        (launch_tag),
            .fetch_grant       (fetch_grant[w]),
            .fetch_instruction (program_read_data),
            .fetch_multiplier  (fetch_multiplier),
            .issue             (issue_grant[w]),
            .slots_available   (slots_available),
            .quad_free         (quad_free_count[4*w +: 4]),
            .exit_count        (exit_count),
            .free              (free_slots[w]),
            .tag               (slot_tag[w]),
            .pc                (slot_pc[w]),
            .fetch_request     (fetch_request[w]),
            .ready_vector      (ready_vector[w]),
            .ready_scalar      (ready_scalar[w]),
            .head_instruction  (slot_instruction[w]),
            .head_multiplier   (slot_multiplier[w])
        );
    end

    // Fetch round robin
    // Requests at or above the pointer go first, and the lowest of a group
    // wins. A configuration write takes the program store port for its cycle.
    always_comb begin
        logic [WAVES-1:0] upper;
        logic [WAVES-1:0] pool;
        upper = fetch_request & ~((WAVES'(1) << fetch_pointer) - WAVES'(1));
        pool = (upper != '0) ? upper : fetch_request;
        fetch_select = pool & (~pool + WAVES'(1));
        fetch_go = (fetch_request != '0) && !program_write_valid;
        fetch_grant = fetch_go ? fetch_select : '0;
        fetch_wave = '0;
        fetch_pc = '0;
        for (int i = 0; i < WAVES; i++) begin
            if (fetch_select[i]) begin
                fetch_wave = fetch_wave | 3'(i);
                fetch_pc = fetch_pc | slot_pc[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            fetch_pointer <= '0;
        else if (fetch_go)
            fetch_pointer <= fetch_wave + 3'd1;
    end

    assign fetch_address = program_write_valid ? program_write_address : fetch_pc;

    program_store u_program (
        .clk          (clk),
        .enable       (fetch_go || program_write_valid),
        .write_enable (program_write_valid),
        .address      (fetch_address),
        .write_data   (program_write_data),
        .read_data    (program_read_data)
    );

    // Find the bank multiplier of a fetched word
    instruction_decode u_fetch_decode (
        .opcode            (program_read_data[63:60]),
        .group             (program_read_data[55:54]),
        .selects           (program_read_data[53:36]),
        .vector            (),
        .fma_class         (),
        .fetch_class       (),
        .export_class      (),
        .multiplier        (fetch_multiplier),
        .operand_temporary (),
        .operand_bank      (),
        .operand_half      (),
        .operand_cycle     (),
        .word_list         (),
        .word_count        ()
    );

    // Order the waves by launch
    // older[i][j] is set while wave i was launched before wave j.
    always_ff @(posedge clk) begin
        if (reset) begin
            for (int i = 0; i < WAVES; i++)
                older[i] <= '0;
        end else if (launch_valid) begin
            for (int i = 0; i < WAVES; i++) begin
                if (i == int'(launch_wave))
                    older[i] <= '0;
                else
                    older[i][launch_wave] <= 1'b1;
            end
        end
    end

    // Pick the oldest ready wave
    // A vector instruction that can issue goes ahead of a scalar one, so that
    // the lanes see no gap at a slot boundary.
    assign slot_ended = (slot_remaining == 5'd0);
    assign eligible_vector = pipe_hold || !slot_ended ? '0 : ready_vector;
    assign eligible_scalar = pipe_hold ? '0 : ready_scalar;

    always_comb begin
        for (int i = 0; i < WAVES; i++) begin
            logic [WAVES-1:0] older_than_i;
            for (int j = 0; j < WAVES; j++)
                older_than_i[j] = older[j][i];
            oldest_vector[i] = eligible_vector[i] && !(|(eligible_vector & older_than_i));
            oldest_scalar[i] = eligible_scalar[i] && !(|(eligible_scalar & older_than_i));
        end
    end

    assign any_vector = |eligible_vector;

    // Take turns among the vector waves at four lanes
    // Oldest first lets the older waves reach their phase boundaries together,
    // and their FETCHes then hold every quad slot while the lanes wait. The
    // turn starts after the wave that issued last.
    if (LANES == 4) begin : g_turn
        logic [2:0]       turn_pointer;
        logic [WAVES-1:0] turn_vector;
        logic             last_fetch;
        logic             last_export;
        logic             fetch_pair;
        logic             export_pair;
        logic             lanes_idle;
        logic [WAVES-1:0] third_of_kind;
        logic [WAVES-1:0] preferred_vector;

        // Track FETCHes and EXPORTs in consecutive slots
        // The run is read from the issue register a cycle after the grant, to
        // keep it off the issue path, and is ready for the next slot, which
        // starts at least four cycles after the grant. An idle cycle of the
        // lanes lets the queue row drain and ends a run.
        assign lanes_idle = slot_ended && !pipe_hold && !any_vector;

        always_ff @(posedge clk) begin
            if (reset) begin
                last_fetch <= 1'b0;
                last_export <= 1'b0;
                fetch_pair <= 1'b0;
                export_pair <= 1'b0;
            end else if (issue_fresh && issue_vector) begin
                last_fetch <= issue_fetch;
                last_export <= issue_export;
                fetch_pair <= issue_fetch && last_fetch;
                export_pair <= issue_export && last_export;
            end else if (lanes_idle) begin
                last_fetch <= 1'b0;
                last_export <= 1'b0;
                fetch_pair <= 1'b0;
                export_pair <= 1'b0;
            end
        end

        // Keep back a third FETCH or EXPORT in a row while another wave can issue
        // Both queue rows are still occupied when it reaches the collector, so
        // the queue would hold the pipe for a cycle.
        always_comb begin
            for (int i = 0; i < WAVES; i++)
                third_of_kind[i] = (fetch_pair && (slot_instruction[i][63:60] == 4'h4))
                                   || (export_pair && (slot_instruction[i][63:60] == 4'h5));
        end

        assign preferred_vector = eligible_vector & ~third_of_kind;

        // Search the preferred waves, then all, each from the turn pointer
        always_comb begin
            logic [WAVES-1:0] below;
            logic [WAVES-1:0] pool;
            below = (WAVES'(1) << turn_pointer) - WAVES'(1);
            if ((preferred_vector & ~below) != '0)
                pool = preferred_vector & ~below;
            else if (preferred_vector != '0)
                pool = preferred_vector;
            else if ((eligible_vector & ~below) != '0)
                pool = eligible_vector & ~below;
            else
                pool = eligible_vector;
            turn_vector = pool & (~pool + WAVES'(1));
        end

        always_ff @(posedge clk) begin
            if (reset)
                turn_pointer <= '0;
            else if (any_vector)
                turn_pointer <= selected_wave + 3'd1;
        end

        assign issue_grant = any_vector ? turn_vector : oldest_scalar;
    end else begin : g_oldest
        assign issue_grant = any_vector ? oldest_vector : oldest_scalar;
    end

    assign any_issue = |issue_grant;

    // Select the granted head
    always_comb begin
        selected_instruction = '0;
        selected_multiplier = '0;
        selected_tag = '0;
        selected_wave = '0;
        for (int i = 0; i < WAVES; i++) begin
            if (issue_grant[i]) begin
                selected_instruction = selected_instruction | slot_instruction[i];
                selected_multiplier = selected_multiplier | slot_multiplier[i];
                selected_tag = selected_tag | slot_tag[i];
                selected_wave = selected_wave | 3'(i);
            end
        end
    end

    assign selected_fetch = (selected_instruction[63:60] == 4'h4);

    // Time the vector slot
    always_ff @(posedge clk) begin
        if (reset)
            slot_remaining <= '0;
        else if (any_vector)
            slot_remaining <= 5'(selected_multiplier * PIXELS - 1);
        else if (!pipe_hold && !slot_ended)
            slot_remaining <= slot_remaining - 5'd1;
    end

    // Load the issue register
    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid <= 1'b0;
            issue_fresh <= 1'b0;
        end else begin
            issue_fresh <= any_issue;
            if (!pipe_hold)
                issue_valid <= any_issue;
        end
    end

    always_ff @(posedge clk) begin
        if (!pipe_hold && any_issue) begin
            issue_wave <= selected_wave;
            issue_instruction <= selected_instruction;
            issue_meta <= selected_fetch ? next_slots : selected_tag;
        end
    end

    // Decode the issued instruction for the lanes
    instruction_decode u_issue_decode (
        .opcode            (issue_instruction[63:60]),
        .group             (issue_instruction[55:54]),
        .selects           (issue_instruction[53:36]),
        .vector            (issue_vector),
        .fma_class         (issue_fma),
        .fetch_class       (issue_fetch),
        .export_class      (issue_export),
        .multiplier        (issue_multiplier),
        .operand_temporary (issue_operand_temporary),
        .operand_bank      (issue_operand_bank),
        .operand_half      (issue_operand_half),
        .operand_cycle     (issue_operand_cycle),
        .word_list         (issue_word_list),
        .word_count        (issue_word_count)
    );

endmodule
