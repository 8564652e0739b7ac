// Shader slice
module shader_slice #(
    parameter int LANES = 2,
    // 1 selects the structures of the 1 GHz grade; 0 keeps the released ones
    parameter bit GRADE_1GHZ = 1'b0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    output logic         tex_req_valid,
    input  logic         tex_req_ready,
    output logic [255:0] tex_req_data,
    output logic [3:0]   tex_req_tag,
    output logic [3:0]   tex_req_sampler,
    input  logic         tex_rsp_valid,
    output logic         tex_rsp_ready,
    input  logic [63:0]  tex_rsp_data,
    input  logic [5:0]   tex_rsp_tag,

    input  logic         attr_valid,
    output logic         attr_ready,
    input  logic [127:0] attr_data,
    input  logic [3:0]   attr_pixel,
    input  logic [1:0]   attr_group,
    input  logic [15:0]  attr_tag,
    input  logic         attr_last,

    input  logic         ring_in_valid,
    input  logic [4:0]   ring_in_hop,
    input  logic [8:0]   ring_in_addr,
    input  logic [31:0]  ring_in_data,
    input  logic         ring_in_ack,
    output logic         ring_out_valid,
    output logic [4:0]   ring_out_hop,
    output logic [8:0]   ring_out_addr,
    output logic [31:0]  ring_out_data,
    output logic         ring_out_ack,

    output logic         exp_valid,
    input  logic         exp_ready,
    output logic [255:0] exp_data,
    output logic [15:0]  exp_tag,
    output logic [1:0]   exp_quad
);

    localparam int INDEX_WIDTH = $clog2(16 / LANES);
    localparam int BANKS = 8 / LANES;

    logic                         core_reset;
    logic                         ring_reset;

    logic                         tex_req_valid_register;
    logic                         tex_rsp_ready_register;
    logic                         exp_valid_register;
    logic                         attr_ready_register;

    logic                         ring_write_valid;
    logic [8:0]                   ring_write_address;
    logic [31:0]                  ring_write_data;
    logic                         accept_allowed;
    logic                         config_reset;
    logic                         config_running;
    logic                         ring_reset_seen;
    logic                         config_write_valid;
    logic [8:0]                   config_write_address;
    logic [31:0]                  config_write_data;
    logic [511:0]                 constants;
    logic [6:0]                   program_start;
    logic                         program_write_valid;
    logic [6:0]                   program_write_address;
    logic [63:0]                  program_write_data;

    logic                         hold_next;
    logic                         export_overflow;
    logic                         request_overflow;
    logic                         pipe_hold;
    logic                         scalar_hold;

    logic                         allocate_valid;
    logic [2:0]                   allocate_wave;
    logic                         launch_valid;
    logic [2:0]                   launch_wave;
    logic [15:0]                  launch_tag;
    logic [7:0]                   free_slots;
    logic                         slots_available;
    logic [15:0]                  next_slots;
    logic [31:0]                  quad_free_count;

    logic                         issue_valid;
    logic                         issue_fresh;
    logic [2:0]                   issue_wave;
    logic [63:0]                  issue_instruction;
    logic [15:0]                  issue_meta;
    logic                         issue_vector;
    logic                         issue_fma;
    logic                         issue_fetch;
    logic                         issue_export;
    logic [1:0]                   issue_multiplier;
    logic [2:0]                   issue_operand_temporary;
    logic [2:0]                   issue_operand_bank;
    logic [2:0]                   issue_operand_half;
    logic [5:0]                   issue_operand_cycle;
    logic [11:0]                  issue_word_list;
    logic [3:0]                   issue_word_count;
    logic [95:0]                  operand_value;
    logic                         issue_neg_c;

    logic [7:0]                   drain_valid;
    logic [55:0]                  drain_address;
    logic [511:0]                 drain_data;
    logic [7:0]                   drain_grant;
    logic [7:0]                   attribute_valid;
    logic [55:0]                  attribute_address;
    logic [511:0]                 attribute_data;
    logic [7:0]                   attribute_grant;

    logic [LANES-1:0]             pixel_valid;
    logic [LANES-1:0]             pixel_export;
    logic [LANES*INDEX_WIDTH-1:0] pixel_index;
    logic [LANES*64-1:0]          pixel_data;
    // The lanes move in lockstep. Lane 0 alone reports starts, slot fields
    // and exits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]             fetch_start_next;
    logic [LANES-1:0]             export_start_next;
    logic [15:0]                  slot_meta [LANES];
    logic [3:0]                   slot_sampler [LANES];
    logic [LANES-1:0]             fma_exit_valid;
    logic [2:0]                   fma_exit_wave [LANES];
    logic [LANES-1:0]             queue_exit_valid;
    logic [2:0]                   queue_exit_wave [LANES];
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = '0;

    // Synchronize the resets
    reset_sync u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .reset      (core_reset)
    );

    reset_sync u_ring_reset (
        .clk        (ring_clk),
        .reset_n_in (ring_rst_n),
        .reset      (ring_reset)
    );

    // Close the handshake ports while the core is in reset
    // The port registers reset on the synchronized reset, so in its first
    // cycle they still hold their values from before it. A neighbour that
    // shares rst_n can drive in that cycle, so each of the four handshake
    // outputs is forced low whenever the synchronized reset is asserted.
    assign tex_req_valid = tex_req_valid_register && !core_reset;
    assign tex_rsp_ready = tex_rsp_ready_register && !core_reset;
    assign exp_valid     = exp_valid_register && !core_reset;
    assign attr_ready    = attr_ready_register && !core_reset;

    // Configuration ring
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
        .write_valid    (ring_write_valid),
        .write_address  (ring_write_address),
        .write_data     (ring_write_data)
    );

    word_sync u_word_sync (
        .ring_clk             (ring_clk),
        .ring_reset           (ring_reset),
        .ring_write_valid     (ring_write_valid),
        .ring_write_address   (ring_write_address),
        .ring_write_data      (ring_write_data),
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

    // Combine the queues' hold requests
    assign hold_next = export_overflow || request_overflow;

    // Give the scalar unit its own copy of the hold at 1 GHz
    if (GRADE_1GHZ) begin : g_scalar_hold
        logic pipe_hold_scalar;

        always_ff @(posedge clk) begin
            if (core_reset)
                pipe_hold_scalar <= 1'b0;
            else
                pipe_hold_scalar <= hold_next;
        end

        assign scalar_hold = pipe_hold_scalar;
    end else begin : g_shared_hold
        assign scalar_hold = pipe_hold;
    end

    wave_scheduler #(
        .LANES      (LANES),
        .GRADE_1GHZ (GRADE_1GHZ)
    ) u_scheduler (
        .clk                     (clk),
        .reset                   (core_reset),
        .scan_en                 (scan_en),
        .hold_next               (hold_next),
        .pipe_hold               (pipe_hold),
        .program_start           (program_start),
        .program_write_valid     (program_write_valid),
        .program_write_address   (program_write_address),
        .program_write_data      (program_write_data),
        .allocate_valid          (allocate_valid),
        .allocate_wave           (allocate_wave),
        .launch_valid            (launch_valid),
        .launch_wave             (launch_wave),
        .launch_tag              (launch_tag),
        .free_slots              (free_slots),
        .slots_available         (slots_available),
        .next_slots              (next_slots),
        .quad_free_count         (quad_free_count),
        .fma_exit_valid          (fma_exit_valid[0]),
        .fma_exit_wave           (fma_exit_wave[0]),
        .queue_exit_valid        (queue_exit_valid[0]),
        .queue_exit_wave         (queue_exit_wave[0]),
        .issue_valid             (issue_valid),
        .issue_fresh             (issue_fresh),
        .issue_wave              (issue_wave),
        .issue_instruction       (issue_instruction),
        .issue_meta              (issue_meta),
        .issue_vector            (issue_vector),
        .issue_fma               (issue_fma),
        .issue_fetch             (issue_fetch),
        .issue_export            (issue_export),
        .issue_multiplier        (issue_multiplier),
        .issue_operand_temporary (issue_operand_temporary),
        .issue_operand_bank      (issue_operand_bank),
        .issue_operand_half      (issue_operand_half),
        .issue_operand_cycle     (issue_operand_cycle),
        .issue_word_list         (issue_word_list),
        .issue_word_count        (issue_word_count)
    );

    scalar_alu #(
        .GRADE_1GHZ (GRADE_1GHZ)
    ) u_scalar (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .pipe_hold         (scalar_hold),
        .issue_valid       (issue_valid),
        .issue_wave        (issue_wave),
        .issue_instruction (issue_instruction),
        .constants         (constants),
        .launch_valid      (launch_valid),
        .launch_wave       (launch_wave),
        .launch_tag        (launch_tag),
        .operand_value     (operand_value)
    );

    // Drop neg_c for FMUL, which has no c operand of its own
    assign issue_neg_c = issue_instruction[34] && (issue_instruction[63:60] != 4'h2);

    // Lanes
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        shader_lane #(
            .LANES      (LANES),
            .LEAD       (l == 0),
            .GRADE_1GHZ (GRADE_1GHZ)
        ) u_lane (
            .clk                     (clk),
            .reset                   (core_reset),
            .scan_en                 (scan_en),
            .hold_next               (hold_next),
            .issue_take              (issue_valid && issue_vector),
            .issue_wave              (issue_wave),
            .issue_fma               (issue_fma),
            .issue_fetch             (issue_fetch),
            .issue_export            (issue_export),
            .issue_neg_ab            (issue_instruction[35]),
            .issue_neg_c             (issue_neg_c),
            .issue_destination       (issue_instruction[57:54]),
            .issue_multiplier        (issue_multiplier),
            .issue_operand_temporary (issue_operand_temporary),
            .issue_operand_bank      (issue_operand_bank),
            .issue_operand_half      (issue_operand_half),
            .issue_operand_cycle     (issue_operand_cycle),
            .issue_word_list         (issue_word_list),
            .issue_word_count        (issue_word_count),
            .issue_operand_value     (operand_value),
            .issue_meta              (issue_meta),
            .issue_sampler           (issue_instruction[3:0]),
            .drain_valid             (drain_valid[BANKS*l +: BANKS]),
            .drain_address           (drain_address[7*BANKS*l +: 7*BANKS]),
            .drain_data              (drain_data[64*BANKS*l +: 64*BANKS]),
            .drain_grant             (drain_grant[BANKS*l +: BANKS]),
            .attribute_valid         (attribute_valid[BANKS*l +: BANKS]),
            .attribute_address       (attribute_address[7*BANKS*l +: 7*BANKS]),
            .attribute_data          (attribute_data[64*BANKS*l +: 64*BANKS]),
            .attribute_grant         (attribute_grant[BANKS*l +: BANKS]),
            .pixel_valid             (pixel_valid[l]),
            .pixel_export            (pixel_export[l]),
            .pixel_index             (pixel_index[INDEX_WIDTH*l +: INDEX_WIDTH]),
            .pixel_data              (pixel_data[64*l +: 64]),
            .fetch_start_next        (fetch_start_next[l]),
            .export_start_next       (export_start_next[l]),
            .slot_meta               (slot_meta[l]),
            .slot_sampler            (slot_sampler[l]),
            .fma_exit_valid          (fma_exit_valid[l]),
            .fma_exit_wave           (fma_exit_wave[l]),
            .queue_exit_valid        (queue_exit_valid[l]),
            .queue_exit_wave         (queue_exit_wave[l])
        );
    end

    texture_unit #(
        .LANES      (LANES),
        .GRADE_1GHZ (GRADE_1GHZ)
    ) u_texture (
        .clk             (clk),
        .reset           (core_reset),
        .hold_next       (hold_next),
        .reserve_valid   (issue_fresh && issue_fetch),
        .reserve_wave    (issue_wave),
        .reserve_group   (issue_instruction[55:54]),
        .reserve_slots   (issue_meta),
        .slots_available (slots_available),
        .next_slots      (next_slots),
        .pixel_valid     (pixel_valid & ~pixel_export),
        .pixel_index     (pixel_index),
        .pixel_data      (pixel_data),
        .start_next      (fetch_start_next[0]),
        .request_slots   (slot_meta[0]),
        .request_sampler (slot_sampler[0]),
        .overflow_next   (request_overflow),
        .tex_req_valid   (tex_req_valid_register),
        .tex_req_ready   (tex_req_ready),
        .tex_req_data    (tex_req_data),
        .tex_req_tag     (tex_req_tag),
        .tex_req_sampler (tex_req_sampler),
        .tex_rsp_valid   (tex_rsp_valid),
        .tex_rsp_ready   (tex_rsp_ready_register),
        .tex_rsp_data    (tex_rsp_data),
        .tex_rsp_tag     (tex_rsp_tag),
        .drain_valid     (drain_valid),
        .drain_address   (drain_address),
        .drain_data      (drain_data),
        .drain_grant     (drain_grant),
        .quad_free_count (quad_free_count)
    );

    color_exporter #(
        .LANES (LANES)
    ) u_exporter (
        .clk           (clk),
        .reset         (core_reset),
        .hold_next     (hold_next),
        .pixel_valid   (pixel_valid & pixel_export),
        .pixel_index   (pixel_index),
        .pixel_data    (pixel_data),
        .start_next    (export_start_next[0]),
        .wave_tag      (slot_meta[0]),
        .overflow_next (export_overflow),
        .exp_valid     (exp_valid_register),
        .exp_ready     (exp_ready),
        .exp_data      (exp_data),
        .exp_tag       (exp_tag),
        .exp_quad      (exp_quad)
    );

    attribute_loader u_loader (
        .clk            (clk),
        .reset          (core_reset),
        .config_running (config_running),
        .attr_valid     (attr_valid),
        .attr_ready     (attr_ready_register),
        .attr_data      (attr_data),
        .attr_pixel     (attr_pixel),
        .attr_group     (attr_group),
        .attr_tag       (attr_tag),
        .attr_last      (attr_last),
        .free_slots     (free_slots),
        .allocate_valid (allocate_valid),
        .allocate_wave  (allocate_wave),
        .launch_valid   (launch_valid),
        .launch_wave    (launch_wave),
        .launch_tag     (launch_tag),
        .write_valid    (attribute_valid),
        .write_address  (attribute_address),
        .write_data     (attribute_data),
        .write_grant    (attribute_grant)
    );

endmodule
