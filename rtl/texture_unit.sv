// Texture request, return and drain
module texture_unit #(
    parameter int LANES = 4,
    parameter int INDEX_WIDTH = $clog2(16 / LANES),
    /* verilator lint_off UNUSEDPARAM */
    parameter bit GRADE_1GHZ = 1'b0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         hold_next,

    input  logic                         reserve_valid,
    input  logic [2:0]                   reserve_wave,
    input  logic [1:0]                   reserve_group,
    input  logic [15:0]                  reserve_slots,
    output logic                         slots_available,
    output logic [15:0]                  next_slots,

    input  logic [LANES-1:0]             pixel_valid,
    input  logic [LANES*INDEX_WIDTH-1:0] pixel_index,
    input  logic [LANES*64-1:0]          pixel_data,
    input  logic                         start_next,
    input  logic [15:0]                  request_slots,
    input  logic [3:0]                   request_sampler,
    output logic                         overflow_next,

    output logic                         tex_req_valid,
    input  logic                         tex_req_ready,
    output logic [255:0]                 tex_req_data,
    output logic [3:0]                   tex_req_tag,
    output logic [3:0]                   tex_req_sampler,

    input  logic                         tex_rsp_valid,
    output logic                         tex_rsp_ready,
    input  logic [63:0]                  tex_rsp_data,
    input  logic [5:0]                   tex_rsp_tag,

    output logic [7:0]                   drain_valid,
    output logic [55:0]                  drain_address,
    output logic [511:0]                 drain_data,
    input  logic [7:0]                   drain_grant,

    output logic [31:0]                  quad_free_count
);

    localparam int SLOTS = 16;
    localparam bit GRADE_PICK = GRADE_1GHZ && (LANES == 4);

    logic [SLOTS-1:0] outstanding;
    logic [2:0]       slot_wave [SLOTS];
    logic [1:0]       slot_group [SLOTS];
    logic [1:0]       slot_quad [SLOTS];
    logic [3:0]       waiting [SLOTS];

    logic             first_found;
    logic [7:0]       first_slots;
    logic [SLOTS-1:0] first_rest;
    logic             search_found;
    logic [7:0]       search_slots;
    logic [SLOTS-1:0] search_rest;
    logic             lowest_found;
    logic [15:0]      lowest_slots;
    logic [31:0]      request_meta;
    logic [7:0]       request_out_meta;

    logic             response_valid_port;
    logic [63:0]      response_data_port;
    logic [5:0]       response_tag_port;
    logic             response_ready_last;
    logic             response_store;

    logic [63:0]      candidates;
    logic [7:0]       bank_space;
    logic [3:0]       pair_space;
    logic             pick_valid;
    logic [5:0]       pick_index;
    logic [5:0]       pick_start;
    logic             inflight_valid;
    logic [5:0]       inflight_index;
    logic [1:0]       inflight_quad;
    logic [63:0]      staged_texel;
    logic [127:0]     converted;
    logic [5:0]       grade_start;
    logic [1:0]       grade_quad;

    // Two-entry drain queue in front of each bank
    logic [1:0]       queue_count [8];
    logic [63:0]      queue_data [8][2];
    logic [6:0]       queue_address [8][2];
    logic [5:0]       queue_texel [8][2];
    logic [7:0]       half_written [SLOTS];
    logic [7:0]       written_next [SLOTS];
    logic [SLOTS-1:0] slot_drained;

    // Queue the requests of each FETCH as one row
    for (genvar c = 0; c < 4; c++) begin : g_meta
        assign request_meta[8*c +: 8] = {request_sampler, request_slots[4*c +: 4]};
    end

    quad_queue #(
        .LANES      (LANES),
        .META_WIDTH (8)
    ) u_request_queue (
        .clk           (clk),
        .reset         (reset),
        .hold_next     (hold_next),
        .pixel_valid   (pixel_valid),
        .pixel_index   (pixel_index),
        .pixel_data    (pixel_data),
        .start_next    (start_next),
        .quad_meta     (request_meta),
        .overflow_next (overflow_next),
        .out_ready     (tex_req_ready),
        .out_valid     (tex_req_valid),
        .out_data      (tex_req_data),
        .out_meta      (request_out_meta),
        .out_quad      ()
    );

    assign tex_req_tag = request_out_meta[3:0];
    assign tex_req_sampler = request_out_meta[7:4];

    // Find the four lowest free quad slots
    // The search takes two cycles, two slots in each. The result trails a
    // reservation by three cycles, which is harmless because the next FETCH
    // issues a whole vector slot, at least four cycles, later.
    always_comb begin
        logic [SLOTS-1:0] free;
        free = ~outstanding;
        first_found = 1'b1;
        first_slots = '0;
        for (int j = 0; j < 2; j++) begin
            logic hit;
            hit = 1'b0;
            for (int s = 0; s < SLOTS; s++) begin
                if (!hit && free[s]) begin
                    first_slots[4*j +: 4] = 4'(s);
                    hit = 1'b1;
                end
            end
            if (hit)
                free[first_slots[4*j +: 4]] = 1'b0;
            first_found = first_found && hit;
        end
        first_rest = free;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            search_found <= 1'b0;
            search_rest <= '0;
        end else begin
            search_found <= first_found;
            search_rest <= first_rest;
        end
    end

    always_ff @(posedge clk) begin
        search_slots <= first_slots;
    end

    always_comb begin
        logic [SLOTS-1:0] free;
        free = search_rest;
        lowest_found = search_found;
        lowest_slots = {8'd0, search_slots};
        for (int j = 2; j < 4; j++) begin
            logic hit;
            hit = 1'b0;
            for (int s = 0; s < SLOTS; s++) begin
                if (!hit && free[s]) begin
                    lowest_slots[4*j +: 4] = 4'(s);
                    hit = 1'b1;
                end
            end
            if (hit)
                free[lowest_slots[4*j +: 4]] = 1'b0;
            lowest_found = lowest_found && hit;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            slots_available <= 1'b0;
        else
            slots_available <= lowest_found;
    end

    always_ff @(posedge clk) begin
        next_slots <= lowest_slots;
    end

    // Sample the texel return port
    always_ff @(posedge clk) begin
        response_valid_port <= tex_rsp_valid;
        response_data_port <= tex_rsp_data;
        response_tag_port <= tex_rsp_tag;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            tex_rsp_ready <= 1'b0;
            response_ready_last <= 1'b0;
        end else begin
            tex_rsp_ready <= 1'b1;
            response_ready_last <= tex_rsp_ready;
        end
    end

    // Keep texels only for outstanding quad slots
    assign response_store = response_valid_port && response_ready_last && outstanding[response_tag_port[5:2]];

    texel_store u_staging (
        .clk           (clk),
        .read_enable   (pick_valid),
        .read_address  (pick_index),
        .read_data     (staged_texel),
        .write_enable  (response_store),
        .write_address (response_tag_port),
        .write_data    (response_data_port),
        .write_mask    ('1)
    );

    // Find the texels that can drain
    // Both queues of the texel's pair must have room for it, counting the
    // texel whose read is in flight. Every texel read is then queued, and its
    // waiting bit is cleared as it arrives.
    always_comb begin
        for (int b = 0; b < 8; b++)
            bank_space[b] = (queue_count[b] + {1'b0, inflight_valid && (inflight_quad == 2'(b / 2))}) < 2'd2;
        for (int q = 0; q < 4; q++)
            pair_space[q] = bank_space[2*q] && bank_space[2*q + 1];
        for (int s = 0; s < SLOTS; s++)
            candidates[4*s +: 4] = pair_space[slot_quad[s]] ? waiting[s] : 4'b0000;
        if (inflight_valid)
            candidates[inflight_index] = 1'b0;
    end

    // Pick from registered state at 1 GHz
    // The pick is the oldest-first pick below, cycle for cycle. The texels
    // that can drain are registered a cycle ahead, with the new pick counted
    // in the room of its pair and its waiting bit cleared, so no decode of
    // the last pick stands in front of the next one.
    if (GRADE_PICK) begin : g_grade_pick
        logic [1:0]  slot_age [SLOTS];
        logic [3:0]  pair_room_next;
        logic [63:0] waiting_next;
        logic [3:0]  quad_hit;
        logic [63:0] ready;
        logic [SLOTS-1:0] slot_ready;
        logic [63:0] grade_first;
        logic [3:0]  age_found;
        logic [SLOTS-1:0] older_found;
        logic [63:0] oldest;
        logic [63:0] start_mask;
        logic [63:0] upper;
        logic [63:0] upper_seen;
        logic [63:0] oldest_seen;
        logic [63:0] first_upper;
        logic [63:0] first_oldest;
        logic [63:0] first_after;

        // Count the FETCHes reserved after each quad slot's own
        always_ff @(posedge clk) begin
            if (reset) begin
                for (int s = 0; s < SLOTS; s++)
                    slot_age[s] <= '0;
            end else if (reserve_valid) begin
                for (int s = 0; s < SLOTS; s++) begin
                    if (slot_age[s] != 2'd3)
                        slot_age[s] <= slot_age[s] + 2'd1;
                end
                for (int q = 0; q < 4; q++)
                    slot_age[reserve_slots[4*q +: 4]] <= 2'd0;
            end
        end

        // Keep the texels of the oldest FETCH that has one
        always_comb begin
            age_found = '0;
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_ready[s])
                    age_found[slot_age[s]] = 1'b1;
            end
            for (int s = 0; s < SLOTS; s++) begin
                case (slot_age[s])
                    2'd0: older_found[s] = (age_found[3:1] != 3'b000);
                    2'd1: older_found[s] = (age_found[3:2] != 2'b00);
                    2'd2: older_found[s] = age_found[3];
                    default: older_found[s] = 1'b0;
                endcase
                oldest[4*s +: 4] = older_found[s] ? 4'b0000 : ready[4*s +: 4];
            end
        end

        // Find the first texel at or after the start, and the first of all
        // Both searches run side by side as prefix ORs, and the choice
        // between them is made last.
        always_comb begin
            for (int i = 0; i < 64; i++)
                start_mask[i] = (6'(i) >= pick_start);
            upper = oldest & start_mask;
            upper_seen = upper;
            oldest_seen = oldest;
            for (int d = 1; d < 64; d = 2 * d) begin
                upper_seen = upper_seen | (upper_seen << d);
                oldest_seen = oldest_seen | (oldest_seen << d);
            end
            first_upper = upper & ~(upper_seen << 1);
            first_oldest = oldest & ~(oldest_seen << 1);
            grade_first = upper_seen[63] ? first_upper : first_oldest;
            pick_valid = oldest_seen[63];
        end

        // Encode the pick and the start after it
        always_comb begin
            first_after = {grade_first[62:0], grade_first[63]};
            pick_index = '0;
            grade_start = '0;
            for (int i = 0; i < 64; i++) begin
                if (grade_first[i])
                    pick_index = pick_index | 6'(i);
                if (first_after[i])
                    grade_start = grade_start | 6'(i);
            end
        end

        // Find the pair of the picked texel
        always_comb begin
            quad_hit = '0;
            for (int s = 0; s < SLOTS; s++) begin
                if (grade_first[4*s +: 4] != 4'b0000)
                    quad_hit[slot_quad[s]] = 1'b1;
            end
            grade_quad = {quad_hit[3] || quad_hit[2], quad_hit[3] || quad_hit[1]};
        end

        // Find the room of each pair for the next pick
        // A pair has room when both of its queues will be empty, or when both
        // will hold at most one texel and the pick does not go to the pair.
        always_comb begin
            logic [7:0] empty_next;
            logic [7:0] single_next;
            for (int b = 0; b < 8; b++) begin
                logic [1:0] count_next;
                count_next = queue_count[b] - {1'b0, (queue_count[b] != 2'd0) && drain_grant[b]}
                           + {1'b0, inflight_valid && (inflight_quad == 2'(b / 2))};
                empty_next[b] = (count_next == 2'd0);
                single_next[b] = (count_next <= 2'd1);
            end
            for (int q = 0; q < 4; q++)
                pair_room_next[q] = (empty_next[2*q] && empty_next[2*q + 1])
                                  || (!quad_hit[q] && single_next[2*q] && single_next[2*q + 1]);
        end

        // Follow the waiting bits into the next cycle
        // This is the update of the quad slots below, with the pick cleared.
        always_comb begin
            for (int s = 0; s < SLOTS; s++)
                waiting_next[4*s +: 4] = waiting[s];
            if (response_store)
                waiting_next[response_tag_port] = 1'b1;
            if (inflight_valid)
                waiting_next[inflight_index] = 1'b0;
            waiting_next = waiting_next & ~grade_first;
            if (reserve_valid) begin
                for (int q = 0; q < 4; q++)
                    waiting_next[4*reserve_slots[4*q +: 4] +: 4] = 4'b0000;
            end
        end

        // Register the texels that can drain in the next cycle
        // A slot reserved now is looked up by its old slot_quad, which is
        // harmless because the reservation clears its waiting bits.
        always_ff @(posedge clk) begin
            if (reset) begin
                ready <= '0;
                slot_ready <= '0;
            end else begin
                for (int s = 0; s < SLOTS; s++) begin
                    ready[4*s +: 4] <= pair_room_next[slot_quad[s]] ? waiting_next[4*s +: 4] : 4'b0000;
                    slot_ready[s] <= pair_room_next[slot_quad[s]] && (waiting_next[4*s +: 4] != 4'b0000);
                end
            end
        end
    end else if (LANES == 4) begin : g_oldest_first
        // Pick the oldest FETCH's texels first at four lanes
        // One FMA result fills a bank of every pair for a whole slot here, and a
        // rotating pick that passes over a texel whose pair has no room can leave
        // it for a whole turn while its quad slot stays busy. Taken by age, the
        // quad slots free in the order they were reserved.
        logic [1:0]  slot_age [SLOTS];
        logic [3:0]  age_found;
        logic [1:0]  oldest_age;
        logic [63:0] oldest_candidates;

        // Count the FETCHes reserved after each quad slot's own
        // The count stops at 3, which is exact because at most four FETCHes
        // hold quad slots.
        always_ff @(posedge clk) begin
            if (reset) begin
                for (int s = 0; s < SLOTS; s++)
                    slot_age[s] <= '0;
            end else if (reserve_valid) begin
                for (int s = 0; s < SLOTS; s++) begin
                    if (slot_age[s] != 2'd3)
                        slot_age[s] <= slot_age[s] + 2'd1;
                end
                for (int q = 0; q < 4; q++)
                    slot_age[reserve_slots[4*q +: 4]] <= 2'd0;
            end
        end

        // Keep the candidates of the oldest FETCH that has one
        always_comb begin
            age_found = '0;
            for (int s = 0; s < SLOTS; s++) begin
                if (candidates[4*s +: 4] != 4'b0000)
                    age_found[slot_age[s]] = 1'b1;
            end
            if (age_found[3])
                oldest_age = 2'd3;
            else if (age_found[2])
                oldest_age = 2'd2;
            else if (age_found[1])
                oldest_age = 2'd1;
            else
                oldest_age = 2'd0;
            for (int s = 0; s < SLOTS; s++)
                oldest_candidates[4*s +: 4] = (slot_age[s] == oldest_age) ? candidates[4*s +: 4] : 4'b0000;
        end

        // Start after the last pick
        always_comb begin
            logic [63:0] upper;
            logic [63:0] pool;
            logic [63:0] first;
            upper = oldest_candidates & ~((64'(1) << pick_start) - 64'(1));
            pool = (upper != '0) ? upper : oldest_candidates;
            first = pool & (~pool + 64'(1));
            pick_valid = (oldest_candidates != '0);
            pick_index = '0;
            for (int i = 0; i < 64; i++) begin
                if (first[i])
                    pick_index = pick_index | 6'(i);
            end
        end
    end else begin : g_rotate
        // Start after the last pick
        // A fixed order would let returns to low slots starve the others.
        always_comb begin
            pick_valid = 1'b0;
            pick_index = '0;
            for (int i = 0; i < 64; i++) begin
                logic [5:0] index;
                index = pick_start + 6'(i);
                if (!pick_valid && candidates[index]) begin
                    pick_valid = 1'b1;
                    pick_index = index;
                end
            end
        end
    end

    if (!GRADE_PICK) begin : g_released_pick
        assign grade_start = '0;
        assign grade_quad = '0;
    end

    always_ff @(posedge clk) begin
        if (reset)
            pick_start <= '0;
        else if (pick_valid)
            pick_start <= GRADE_PICK ? grade_start : pick_index + 6'd1;
    end

    always_ff @(posedge clk) begin
        if (reset)
            inflight_valid <= 1'b0;
        else
            inflight_valid <= pick_valid;
    end

    always_ff @(posedge clk) begin
        inflight_index <= pick_index;
        inflight_quad <= GRADE_PICK ? grade_quad : slot_quad[pick_index[5:2]];
    end

    // Convert the texel to FP32
    for (genvar k = 0; k < 4; k++) begin : g_convert
        fp16_to_fp32 u_convert (
            .half_value   (staged_texel[16*k +: 16]),
            .single_value (converted[32*k +: 32])
        );
    end

    // Queue the two halves of the texel at the banks of its pair
    // R and G go to the bank with t[1] = 0, B and A to the bank with t[1] = 1.
    // The halves drain independently. A bank busy with write-back holds back
    // only its own half.
    for (genvar b = 0; b < 8; b++) begin : g_queue
        logic push;
        logic pop;
        logic [1:0] kept;

        assign push = inflight_valid && (inflight_quad == 2'(b / 2));
        assign pop = (queue_count[b] != 2'd0) && drain_grant[b];
        assign kept = queue_count[b] - {1'b0, pop};

        always_ff @(posedge clk) begin
            if (reset)
                queue_count[b] <= '0;
            else
                queue_count[b] <= kept + {1'b0, push};
        end

        always_ff @(posedge clk) begin
            if (pop) begin
                queue_data[b][0] <= queue_data[b][1];
                queue_address[b][0] <= queue_address[b][1];
                queue_texel[b][0] <= queue_texel[b][1];
            end
            if (push) begin
                queue_data[b][kept[0]] <= converted[64*(b % 2) +: 64];
                queue_address[b][kept[0]] <= {slot_wave[inflight_index[5:2]], inflight_index[1:0], slot_group[inflight_index[5:2]]};
                queue_texel[b][kept[0]] <= inflight_index;
            end
        end

        assign drain_valid[b] = (queue_count[b] != 2'd0);
        assign drain_address[7*b +: 7] = queue_address[b][0];
        assign drain_data[64*b +: 64] = queue_data[b][0];
    end

    // Mark the halves written and find drained quad slots
    always_comb begin
        for (int s = 0; s < SLOTS; s++)
            written_next[s] = half_written[s];
        for (int b = 0; b < 8; b++) begin
            if ((queue_count[b] != 2'd0) && drain_grant[b])
                written_next[queue_texel[b][0][5:2]][2*queue_texel[b][0][1:0] + (b % 2)] = 1'b1;
        end
        for (int s = 0; s < SLOTS; s++)
            slot_drained[s] = outstanding[s] && (written_next[s] == 8'hFF);
    end

    // Update the quad slots
    always_ff @(posedge clk) begin
        if (reset) begin
            outstanding <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                waiting[s] <= '0;
                half_written[s] <= '0;
            end
        end else begin
            if (response_store)
                waiting[response_tag_port[5:2]][response_tag_port[1:0]] <= 1'b1;
            if (inflight_valid)
                waiting[inflight_index[5:2]][inflight_index[1:0]] <= 1'b0;
            for (int s = 0; s < SLOTS; s++) begin
                half_written[s] <= written_next[s];
                if (slot_drained[s])
                    outstanding[s] <= 1'b0;
            end
            if (reserve_valid) begin
                for (int q = 0; q < 4; q++) begin
                    outstanding[reserve_slots[4*q +: 4]] <= 1'b1;
                    waiting[reserve_slots[4*q +: 4]] <= '0;
                    half_written[reserve_slots[4*q +: 4]] <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reserve_valid) begin
            for (int q = 0; q < 4; q++) begin
                slot_wave[reserve_slots[4*q +: 4]] <= reserve_wave;
                slot_group[reserve_slots[4*q +: 4]] <= reserve_group;
                slot_quad[reserve_slots[4*q +: 4]] <= 2'(q);
            end
        end
    end

    // Count the freed quad slots of each wave
    always_ff @(posedge clk) begin
        if (reset) begin
            quad_free_count <= '0;
        end else begin
            for (int w = 0; w < 8; w++) begin
                logic [3:0] count;
                count = '0;
                for (int s = 0; s < SLOTS; s++)
                    count = count + {3'b000, slot_drained[s] && (slot_wave[s] == 3'(w))};
                quad_free_count[4*w +: 4] <= count;
            end
        end
    end

endmodule
