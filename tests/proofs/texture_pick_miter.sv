// Texture unit pick comparison

module texture_pick_miter (
    input  logic         clk,
    input  logic         reset_in,
    input  logic         hold_next,
    input  logic         reserve_valid,
    input  logic [2:0]   reserve_wave,
    input  logic [1:0]   reserve_group,
    input  logic [15:0]  reserve_slots,
    input  logic [3:0]   pixel_valid,
    input  logic [7:0]   pixel_index,
    input  logic [255:0] pixel_data,
    input  logic         start_next,
    input  logic [15:0]  request_slots,
    input  logic [3:0]   request_sampler,
    input  logic         tex_req_ready,
    input  logic         tex_rsp_valid,
    input  logic [63:0]  tex_rsp_data,
    input  logic [5:0]   tex_rsp_tag,
    input  logic [7:0]   drain_grant,
    output logic         mismatch
);

    localparam int OUTPUT_WIDTH = 1 + 16 + 1 + 1 + 256 + 4 + 4 + 1 + 8 + 56 + 512 + 32;

    // Hold reset in the first cycle
    // Every register powers up at zero in the check, and the first cycle is
    // a reset, so both units start from the same state.
    logic started = 1'b0;
    logic reset;
    always_ff @(posedge clk)
        started <= 1'b1;
    assign reset = reset_in || !started;

    logic [OUTPUT_WIDTH-1:0] outputs [2];

    for (genvar grade = 0; grade < 2; grade++) begin : g_unit
        logic         slots_available;
        logic [15:0]  next_slots;
        logic         overflow_next;
        logic         tex_req_valid;
        logic [255:0] tex_req_data;
        logic [3:0]   tex_req_tag;
        logic [3:0]   tex_req_sampler;
        logic         tex_rsp_ready;
        logic [7:0]   drain_valid;
        logic [55:0]  drain_address;
        logic [511:0] drain_data;
        logic [31:0]  quad_free_count;

        texture_unit #(
            .LANES      (4),
            .GRADE_1GHZ (grade == 1)
        ) u_texture (
            .clk             (clk),
            .reset           (reset),
            .hold_next       (hold_next),
            .reserve_valid   (reserve_valid),
            .reserve_wave    (reserve_wave),
            .reserve_group   (reserve_group),
            .reserve_slots   (reserve_slots),
            .slots_available (slots_available),
            .next_slots      (next_slots),
            .pixel_valid     (pixel_valid),
            .pixel_index     (pixel_index),
            .pixel_data      (pixel_data),
            .start_next      (start_next),
            .request_slots   (request_slots),
            .request_sampler (request_sampler),
            .overflow_next   (overflow_next),
            .tex_req_valid   (tex_req_valid),
            .tex_req_ready   (tex_req_ready),
            .tex_req_data    (tex_req_data),
            .tex_req_tag     (tex_req_tag),
            .tex_req_sampler (tex_req_sampler),
            .tex_rsp_valid   (tex_rsp_valid),
            .tex_rsp_ready   (tex_rsp_ready),
            .tex_rsp_data    (tex_rsp_data),
            .tex_rsp_tag     (tex_rsp_tag),
            .drain_valid     (drain_valid),
            .drain_address   (drain_address),
            .drain_data      (drain_data),
            .drain_grant     (drain_grant),
            .quad_free_count (quad_free_count)
        );

        assign outputs[grade] = {slots_available, next_slots, overflow_next, tex_req_valid, tex_req_data, tex_req_tag,
                                 tex_req_sampler, tex_rsp_ready, drain_valid, drain_address, drain_data, quad_free_count};
    end

    // Compare every output in every cycle after the first
    assign mismatch = started && (outputs[0] != outputs[1]);

endmodule
