// Operand collector
module operand_collector #(
    parameter int LANES = 4,
    parameter bit LEAD = 1'b0,
    parameter int INDEX_WIDTH = $clog2(16 / LANES),
    parameter int BANKS = 8 / LANES
) (
    input  logic                   clk,
    input  logic                   lane_clk,
    input  logic                   reset,
    input  logic                   pipe_hold_lane,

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
    // Only the lead lane uses these
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]            issue_meta,
    input  logic [3:0]             issue_sampler,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [BANKS-1:0]       bank_read_enable,
    output logic [7*BANKS-1:0]     bank_read_address,
    input  logic [64*BANKS-1:0]    bank_read_data,

    output logic                   fma_valid,
    output logic [31:0]            fma_a,
    output logic [31:0]            fma_b,
    output logic [31:0]            fma_c,
    output logic                   fma_neg_ab,
    output logic                   fma_neg_c,
    output logic [2:0]             fma_wave,
    output logic [3:0]             fma_destination,
    output logic [INDEX_WIDTH-1:0] fma_index,
    output logic                   fma_last,

    output logic                   pixel_valid,
    output logic                   pixel_export,
    output logic [INDEX_WIDTH-1:0] pixel_index,
    output logic                   pixel_last,
    output logic [2:0]             pixel_wave,
    output logic [63:0]            pixel_data,
    output logic                   fetch_start_next,
    output logic                   export_start_next,
    output logic [15:0]            slot_meta,
    output logic [3:0]             slot_sampler
);

    localparam int PIXELS = 16 / LANES;

    // Decode stage, reloaded at each slot boundary
    logic [2:0]             decode_wave;
    logic [1:0]             decode_multiplier;
    logic [11:0]            decode_word_list;
    logic [3:0]             decode_word_count;
    logic                   decode_fresh;
    logic                   decode_fma;
    logic                   decode_fetch;
    logic                   decode_export;
    logic                   decode_neg_ab;
    logic                   decode_neg_c;
    logic [3:0]             decode_destination;
    logic [2:0]             decode_operand_temporary;
    logic [2:0]             decode_operand_bank;
    logic [2:0]             decode_operand_half;
    logic [5:0]             decode_operand_cycle;
    logic [95:0]            decode_operand_value;

    // Slot register, loaded one edge after the decode stage
    logic [2:0]             slot_wave;
    logic                   slot_fma;
    logic                   slot_fetch;
    logic                   slot_export;
    logic                   slot_neg_ab;
    logic                   slot_neg_c;
    logic [3:0]             slot_destination;
    logic [2:0]             slot_operand_temporary;
    logic [2:0]             slot_operand_bank;
    logic [2:0]             slot_operand_half;
    logic [5:0]             slot_operand_cycle;
    logic [95:0]            slot_operand_value;

    // Read sequence
    logic                   read_active;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [1:0]             read_cycle;
    logic                   read_pair;
    logic                   read_last_cycle;
    logic [1:0]             read_word [2];
    logic                   read_bank_enable [2];

    logic                   data_valid;
    logic [INDEX_WIDTH-1:0] data_index;
    logic [1:0]             data_cycle;
    logic                   data_last_cycle;

    logic                   read_sampled;
    logic                   skid_valid;
    logic [127:0]           skid_data;
    logic [127:0]           live_data;
    logic [127:0]           bank_data;
    logic [31:0]            half_value [3];
    logic [31:0]            collected [3];

    // Collector register
    logic                   collect_valid;
    logic                   collect_fma;
    logic                   collect_fetch;
    logic                   collect_export;
    logic                   collect_neg_ab;
    logic                   collect_neg_c;
    logic [2:0]             collect_wave;
    logic [3:0]             collect_destination;
    logic [INDEX_WIDTH-1:0] collect_index;
    logic                   collect_last;
    logic [31:0]            collect_operand [4];
    logic [15:0]            rounded [4];

    // Load the decode stage
    always_ff @(posedge lane_clk) begin
        if (reset)
            decode_fresh <= 1'b0;
        else
            decode_fresh <= issue_take;
    end

    always_ff @(posedge lane_clk) begin
        if (issue_take) begin
            decode_wave <= issue_wave;
            decode_multiplier <= issue_multiplier;
            decode_word_list <= issue_word_list;
            decode_word_count <= issue_word_count;
            decode_fma <= issue_fma;
            decode_fetch <= issue_fetch;
            decode_export <= issue_export;
            decode_neg_ab <= issue_neg_ab;
            decode_neg_c <= issue_neg_c;
            decode_destination <= issue_destination;
            decode_operand_temporary <= issue_operand_temporary;
            decode_operand_bank <= issue_operand_bank;
            decode_operand_half <= issue_operand_half;
            decode_operand_cycle <= issue_operand_cycle;
            decode_operand_value <= issue_operand_value;
        end
    end

    // Load the slot register
    // The last pixel of a slot reaches the collector one edge after the next
    // instruction has reloaded the decode stage, so the collector works from
    // this copy instead.
    always_ff @(posedge lane_clk) begin
        if (decode_fresh) begin
            slot_wave <= decode_wave;
            slot_fma <= decode_fma;
            slot_fetch <= decode_fetch;
            slot_export <= decode_export;
            slot_neg_ab <= decode_neg_ab;
            slot_neg_c <= decode_neg_c;
            slot_destination <= decode_destination;
            slot_operand_temporary <= decode_operand_temporary;
            slot_operand_bank <= decode_operand_bank;
            slot_operand_half <= decode_operand_half;
            slot_operand_cycle <= decode_operand_cycle;
            slot_operand_value <= decode_operand_value;
        end
    end

    // Carry the queue fields and the exit wave in the lead lane only
    if (LEAD) begin : g_lead
        logic [15:0] decode_meta;
        logic [3:0]  decode_sampler;

        always_ff @(posedge lane_clk) begin
            if (issue_take) begin
                decode_meta <= issue_meta;
                decode_sampler <= issue_sampler;
            end
        end

        always_ff @(posedge lane_clk) begin
            if (decode_fresh) begin
                slot_meta <= decode_meta;
                slot_sampler <= decode_sampler;
            end
        end

        always_ff @(posedge lane_clk) begin
            pixel_last <= collect_last;
            pixel_wave <= collect_wave;
        end
    end else begin : g_follower
        assign slot_meta = '0;
        assign slot_sampler = '0;
        assign pixel_last = 1'b0;
        assign pixel_wave = '0;
    end

    // Step through pixels and words
    assign read_last_cycle = (read_cycle == decode_multiplier - 2'd1);

    always_ff @(posedge lane_clk) begin
        if (reset) begin
            read_active <= 1'b0;
            read_index <= '0;
            read_cycle <= '0;
        end else if (issue_take) begin
            read_active <= 1'b1;
            read_index <= '0;
            read_cycle <= '0;
        end else if (read_active) begin
            if (read_last_cycle) begin
                read_cycle <= '0;
                read_index <= read_index + 1'b1;
                if (read_index == INDEX_WIDTH'(PIXELS - 1))
                    read_active <= 1'b0;
            end else begin
                read_cycle <= read_cycle + 2'd1;
            end
        end
    end

    // Address the pixel's bank pair
    if (LANES == 2) begin : g_pair_select
        assign read_pair = read_index[INDEX_WIDTH-1];
    end else begin : g_pair_fixed
        assign read_pair = 1'b0;
    end

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            case (read_cycle)
                2'd0:    read_word[e] = decode_word_list[6*e +: 2];
                2'd1:    read_word[e] = decode_word_list[6*e + 2 +: 2];
                default: read_word[e] = decode_word_list[6*e + 4 +: 2];
            endcase
            read_bank_enable[e] = read_active && !pipe_hold_lane && (read_cycle < decode_word_count[2*e +: 2]);
        end
        for (int b = 0; b < BANKS; b++) begin
            bank_read_enable[b] = read_bank_enable[b % 2] && ((b / 2) == int'(read_pair));
            bank_read_address[7*b +: 7] = {decode_wave, read_index[1:0], read_word[b % 2]};
        end
    end

    // Follow each read to its data
    always_ff @(posedge lane_clk) begin
        if (reset)
            data_valid <= 1'b0;
        else
            data_valid <= read_active;
    end

    always_ff @(posedge lane_clk) begin
        data_index <= read_index;
        data_cycle <= read_cycle;
        data_last_cycle <= read_last_cycle;
    end

    if (LANES == 2) begin : g_pair_data
        logic data_pair;

        always_ff @(posedge lane_clk) begin
            data_pair <= read_pair;
        end

        assign live_data = data_pair ? bank_read_data[255:128] : bank_read_data[127:0];
    end else begin : g_fixed_data
        assign live_data = bank_read_data[127:0];
    end

    // Catch a read that lands in a held cycle
    // The skid runs on the free-running clock, because the lane clock is
    // stopped in exactly the cycle whose data it must keep.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_sampled <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            read_sampled <= |bank_read_enable;
            if (!pipe_hold_lane) begin
                skid_valid <= 1'b0;
            end else if (read_sampled && !skid_valid) begin
                skid_valid <= 1'b1;
                skid_data <= live_data;
            end
        end
    end

    assign bank_data = skid_valid ? skid_data : live_data;

    // Pick each operand's half word
    always_comb begin
        for (int x = 0; x < 3; x++)
            half_value[x] = bank_data[64*slot_operand_bank[x] + 32*slot_operand_half[x] +: 32];
    end

    // Keep words read before the last cycle
    always_ff @(posedge lane_clk) begin
        for (int x = 0; x < 3; x++) begin
            if (data_valid && !data_last_cycle && (slot_operand_cycle[2*x +: 2] == data_cycle))
                collected[x] <= half_value[x];
        end
    end

    // Load the collector register
    always_ff @(posedge lane_clk) begin
        if (reset)
            collect_valid <= 1'b0;
        else
            collect_valid <= data_valid && data_last_cycle;
    end

    always_ff @(posedge lane_clk) begin
        collect_fma <= slot_fma;
        collect_fetch <= slot_fetch;
        collect_export <= slot_export;
        collect_neg_ab <= slot_neg_ab;
        collect_neg_c <= slot_neg_c;
        collect_wave <= slot_wave;
        collect_destination <= slot_destination;
        collect_index <= data_index;
        collect_last <= (data_index == INDEX_WIDTH'(PIXELS - 1));
        for (int x = 0; x < 3; x++) begin
            if (!slot_operand_temporary[x])
                collect_operand[x] <= slot_operand_value[32*x +: 32];
            else if (slot_operand_cycle[2*x +: 2] == data_cycle)
                collect_operand[x] <= half_value[x];
            else
                collect_operand[x] <= collected[x];
        end
        collect_operand[3] <= bank_data[127:96];
    end

    // Present the operands to the multiply-add
    assign fma_valid = collect_valid && collect_fma;
    assign fma_a = collect_operand[0];
    assign fma_b = collect_operand[1];
    assign fma_c = collect_operand[2];
    assign fma_neg_ab = collect_neg_ab;
    assign fma_neg_c = collect_neg_c;
    assign fma_wave = collect_wave;
    assign fma_destination = collect_destination;
    assign fma_index = collect_index;
    assign fma_last = collect_last;

    // Round the export colors
    for (genvar x = 0; x < 4; x++) begin : g_round
        fp32_to_fp16 u_round (
            .single_value (collect_operand[x]),
            .half_value   (rounded[x])
        );
    end

    // Load the pixel register for the queues
    always_ff @(posedge lane_clk) begin
        if (reset)
            pixel_valid <= 1'b0;
        else
            pixel_valid <= collect_valid && (collect_fetch || collect_export);
    end

    always_ff @(posedge lane_clk) begin
        pixel_export <= collect_export;
        pixel_index <= collect_index;
        if (collect_export)
            pixel_data <= {rounded[3], rounded[2], rounded[1], rounded[0]};
        else
            pixel_data <= {collect_operand[1], collect_operand[0]};
    end

    // Flag a FETCH or EXPORT whose first pixel is in the collector
    assign fetch_start_next = collect_valid && collect_fetch && (collect_index == '0);
    assign export_start_next = collect_valid && collect_export && (collect_index == '0);

endmodule
