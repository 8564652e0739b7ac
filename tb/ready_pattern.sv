// Ready pattern of a neighbour
`timescale 1ns / 1ps

module ready_pattern (
    input  logic clk,
    output logic ready
);

    localparam int ALWAYS = 0;
    localparam int RANDOM = 1;
    localparam int BURSTS = 2;
    localparam int MIXED = 3;

    int mode = ALWAYS;
    int percent = 50;
    int low_min = 1;
    int low_max = 8;
    int high_min = 1;
    int high_max = 8;
    int unsigned random_state = 32'h2545_f491;

    int run_left = 0;
    int mixed_left = 0;
    int mixed_mode = RANDOM;
    int cycles_low = 0;
    int cycles_total = 0;

    initial ready = 1'b1;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int pick(input int low, input int high);
        return low + int'(next_random() % unsigned'(high - low + 1));
    endfunction

    // Choose the level for the next edge
    always @(negedge clk) begin
        int current;
        current = mode;

        // Switch the style of a mixed pattern every few hundred cycles
        if (mode == MIXED) begin
            if (mixed_left == 0) begin
                case (pick(0, 4))
                    0: mixed_mode = ALWAYS;
                    1, 2: mixed_mode = RANDOM;
                    default: mixed_mode = BURSTS;
                endcase
                mixed_left = pick(64, 320);
            end
            mixed_left--;
            current = mixed_mode;
        end

        case (current)
            ALWAYS: ready = 1'b1;
            RANDOM: ready = (next_random() % 100) < unsigned'(percent);
            default: begin
                if (run_left == 0) begin
                    ready = !ready;
                    run_left = ready ? pick(high_min, high_max) : pick(low_min, low_max);
                end
                run_left--;
            end
        endcase

        cycles_total++;
        if (!ready)
            cycles_low++;
    end

endmodule
