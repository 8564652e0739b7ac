// Shader lane
module shader_lane #(
    parameter int LANES = 4,
    parameter bit LEAD = 1'b0,
    parameter int INDEX_WIDTH = $clog2(16 / LANES),
    parameter int BANKS = 8 / LANES,
    parameter bit GRADE_1GHZ = 1'b0
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,
    input  logic                   hold_next,

    input  logic                   issue_take,
    input  logic [2:0]             issue_wave,
    input  logic                   issue_fma,
    input  logic                   issue_fetch,
    input  logic                   issue_export,
    input  logic                   issue_neg_ab,
    input  logic                   issue_neg_c,
    input  logic [3:0]             issue_destination,
    input  logic [1:0]             issue_multiplier,
    input  logic [2:0]             issue_operand_temporary,
    input  logic [2:0]             issue_operand_bank,
    input  logic [2:0]             issue_operand_half,
    input  logic [5:0]             issue_operand_cycle,
    input  logic [11:0]            issue_word_list,
    input  logic [3:0]             issue_word_count,
    input  logic [95:0]            issue_operand_value,
    input  logic [15:0]            issue_meta,
    input  logic [3:0]             issue_sampler,

    input  logic [BANKS-1:0]       drain_valid,
    input  logic [7*BANKS-1:0]     drain_address,
    input  logic [64*BANKS-1:0]    drain_data,
    output logic [BANKS-1:0]       drain_grant,
    input  logic [BANKS-1:0]       attribute_valid,
    input  logic [7*BANKS-1:0]     attribute_address,
    input  logic [64*BANKS-1:0]    attribute_data,
    output logic [BANKS-1:0]       attribute_grant,

    output logic                   pixel_valid,
    output logic                   pixel_export,
    output logic [INDEX_WIDTH-1:0] pixel_index,
    output logic [63:0]            pixel_data,
    output logic                   fetch_start_next,
    output logic                   export_start_next,
    output logic [15:0]            slot_meta,
    output logic [3:0]             slot_sampler,

    output logic                   fma_exit_valid,
    output logic [2:0]             fma_exit_wave,
    output logic                   queue_exit_valid,
    output logic [2:0]             queue_exit_wave
);

    localparam int TAG_WIDTH = 3 + 4 + INDEX_WIDTH + 1;

    logic                   pipe_hold_lane;
    logic                   lane_clk;

    logic [BANKS-1:0]       read_enable;
    logic [7*BANKS-1:0]     read_address;
    logic [64*BANKS-1:0]    read_data;

    logic                   collect_valid;
    logic [31:0]            collect_a;
    logic [31:0]            collect_b;
    logic [31:0]            collect_c;
    logic                   collect_neg_ab;
    logic                   collect_neg_c;
    logic [2:0]             collect_wave;
    logic [3:0]             collect_destination;
    logic [INDEX_WIDTH-1:0] collect_index;
    logic                   collect_last;

    logic                   result_valid;
    logic [31:0]            result;
    logic [TAG_WIDTH-1:0]   result_tag;
    logic [2:0]             result_wave;
    logic [3:0]             result_destination;
    logic [INDEX_WIDTH-1:0] result_index;
    // Only the lead lane uses these
    /* verilator lint_off UNUSEDSIGNAL */
    logic                   result_last;
    logic                   pixel_last;
    logic [2:0]             pixel_wave;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   write_back;
    logic [BANKS-1:0]       write_back_bank;
    logic [6:0]             write_back_address;
    logic [63:0]            write_back_mask;
    logic [BANKS-1:0]       write_select_bank;
    logic [BANKS-1:0]       write_claim_bank;
    logic                   claim_hold;

    // Register the hold
    always_ff @(posedge clk) begin
        if (reset)
            pipe_hold_lane <= 1'b0;
        else
            pipe_hold_lane <= hold_next;
    end

    // Give the bank claims a copy of the hold at 1 GHz
    // The claims set the grants of the texel drain and the attribute loader
    // across the die, about 500 register and gate inputs. A copy of their own
    // lets the layout place the lane's copy by the lane gate and this one
    // towards the grants.
    if (GRADE_1GHZ) begin : g_claim_hold
        logic pipe_hold_claim;

        always_ff @(posedge clk) begin
            if (reset)
                pipe_hold_claim <= 1'b0;
            else
                pipe_hold_claim <= hold_next;
        end

        assign claim_hold = pipe_hold_claim;
    end else begin : g_lane_hold
        assign claim_hold = pipe_hold_lane;
    end

    // Stop the lane clock during a hold
    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (!pipe_hold_lane || reset),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    operand_collector #(
        .LANES (LANES),
        .LEAD  (LEAD)
    ) u_collector (
        .clk                     (clk),
        .lane_clk                (lane_clk),
        .reset                   (reset),
        .pipe_hold_lane          (pipe_hold_lane),
        .issue_take              (issue_take),
        .issue_wave              (issue_wave),
        .issue_fma               (issue_fma),
        .issue_fetch             (issue_fetch),
        .issue_export            (issue_export),
        .issue_neg_ab            (issue_neg_ab),
        .issue_neg_c             (issue_neg_c),
        .issue_destination       (issue_destination),
        .issue_multiplier        (issue_multiplier),
        .issue_operand_temporary (issue_operand_temporary),
        .issue_operand_bank      (issue_operand_bank),
        .issue_operand_half      (issue_operand_half),
        .issue_operand_cycle     (issue_operand_cycle),
        .issue_word_list         (issue_word_list),
        .issue_word_count        (issue_word_count),
        .issue_operand_value     (issue_operand_value),
        .issue_meta              (issue_meta),
        .issue_sampler           (issue_sampler),
        .bank_read_enable        (read_enable),
        .bank_read_address       (read_address),
        .bank_read_data          (read_data),
        .fma_valid               (collect_valid),
        .fma_a                   (collect_a),
        .fma_b                   (collect_b),
        .fma_c                   (collect_c),
        .fma_neg_ab              (collect_neg_ab),
        .fma_neg_c               (collect_neg_c),
        .fma_wave                (collect_wave),
        .fma_destination         (collect_destination),
        .fma_index               (collect_index),
        .fma_last                (collect_last),
        .pixel_valid             (pixel_valid),
        .pixel_export            (pixel_export),
        .pixel_index             (pixel_index),
        .pixel_last              (pixel_last),
        .pixel_wave              (pixel_wave),
        .pixel_data              (pixel_data),
        .fetch_start_next        (fetch_start_next),
        .export_start_next       (export_start_next),
        .slot_meta               (slot_meta),
        .slot_sampler            (slot_sampler)
    );

    // Multiply-add
    // The gated clock already stops every stage, and advance is tied high.
    fma_lane #(
        .TAG_WIDTH  (TAG_WIDTH),
        .GRADE_1GHZ (GRADE_1GHZ)
    ) u_fma (
        .clk        (lane_clk),
        .reset      (reset),
        .advance    (1'b1),
        .in_valid   (collect_valid),
        .in_a       (collect_a),
        .in_b       (collect_b),
        .in_c       (collect_c),
        .in_neg_ab  (collect_neg_ab),
        .in_neg_c   (collect_neg_c),
        .in_tag     ({collect_wave, collect_destination, collect_index, collect_last}),
        .out_valid  (result_valid),
        .out_result (result),
        .out_tag    (result_tag)
    );

    assign {result_wave, result_destination, result_index, result_last} = result_tag;

    // Address the write-back
    // A result is written only in a cycle without a hold, because the X4
    // register keeps it valid through the hold.
    assign write_back = result_valid && !pipe_hold_lane;
    assign write_back_address = {result_wave, result_index[1:0], result_destination[3:2]};
    assign write_back_mask = result_destination[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (LANES == 2)
                write_back_bank[b] = write_back && (b == int'({result_index[INDEX_WIDTH-1], result_destination[1]}));
            else
                write_back_bank[b] = write_back && (b == int'(result_destination[1]));
        end
    end

    // Decode the write-back bank ahead of X4 at 1 GHz
    // The bank of each result follows the multiply-add through X1 to X3 in
    // the lane's own registers, and X4 has two copies of the decode: one
    // selects the bank's write pins, the other goes to the grants of the
    // drain and the attribute loader across the die.
    if (GRADE_1GHZ) begin : g_write_decode
        logic [BANKS-1:0] collect_bank;
        logic [BANKS-1:0] x1_bank;
        logic [BANKS-1:0] x2_bank;
        logic [BANKS-1:0] x3_bank;
        logic [BANKS-1:0] select_bank;
        logic [BANKS-1:0] claim_bank;

        always_comb begin
            for (int b = 0; b < BANKS; b++) begin
                if (LANES == 2)
                    collect_bank[b] = collect_valid && (b == int'({collect_index[INDEX_WIDTH-1], collect_destination[1]}));
                else
                    collect_bank[b] = collect_valid && (b == int'(collect_destination[1]));
            end
        end

        always_ff @(posedge lane_clk) begin
            if (reset) begin
                x1_bank <= '0;
                x2_bank <= '0;
                x3_bank <= '0;
                select_bank <= '0;
                claim_bank <= '0;
            end else begin
                x1_bank <= collect_bank;
                x2_bank <= x1_bank;
                x3_bank <= x2_bank;
                select_bank <= x3_bank;
                claim_bank <= x3_bank;
            end
        end

        assign write_select_bank = pipe_hold_lane ? '0 : select_bank;
        assign write_claim_bank = claim_hold ? '0 : claim_bank;
    end else begin : g_write_bank
        assign write_select_bank = write_back_bank;
        assign write_claim_bank = write_back_bank;
    end

    // Banks and their write ports
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic        write_enable;
        logic [6:0]  write_address;
        logic [63:0] write_data;
        logic [63:0] write_mask;

        bank_write_port u_write_port (
            .fma_valid         (write_claim_bank[b]),
            .fma_select        (write_select_bank[b]),
            .fma_address       (write_back_address),
            .fma_data          ({result, result}),
            .fma_mask          (write_back_mask),
            .drain_valid       (drain_valid[b]),
            .drain_address     (drain_address[7*b +: 7]),
            .drain_data        (drain_data[64*b +: 64]),
            .drain_grant       (drain_grant[b]),
            .attribute_valid   (attribute_valid[b]),
            .attribute_address (attribute_address[7*b +: 7]),
            .attribute_data    (attribute_data[64*b +: 64]),
            .attribute_grant   (attribute_grant[b]),
            .write_enable      (write_enable),
            .write_address     (write_address),
            .write_data        (write_data),
            .write_mask        (write_mask)
        );

        temp_bank u_bank (
            .clk           (clk),
            .read_enable   (read_enable[b]),
            .read_address  (read_address[7*b +: 7]),
            .read_data     (read_data[64*b +: 64]),
            .write_enable  (write_enable),
            .write_address (write_address),
            .write_data    (write_data),
            .write_mask    (write_mask)
        );
    end

    // Report the last pixel of each instruction leaving the pipe
    if (LEAD) begin : g_exit
        always_ff @(posedge clk) begin
            if (reset) begin
                fma_exit_valid <= 1'b0;
                queue_exit_valid <= 1'b0;
            end else begin
                fma_exit_valid <= write_back && result_last;
                queue_exit_valid <= pixel_valid && pixel_last && !pipe_hold_lane;
            end
        end

        always_ff @(posedge clk) begin
            fma_exit_wave <= result_wave;
            queue_exit_wave <= pixel_wave;
        end
    end else begin : g_no_exit
        assign fma_exit_valid = 1'b0;
        assign fma_exit_wave = '0;
        assign queue_exit_valid = 1'b0;
        assign queue_exit_wave = '0;
    end

endmodule
