// Color exporter
module color_exporter #(
    parameter int LANES = 4,
    parameter int INDEX_WIDTH = $clog2(16 / LANES)
) (
    input  logic                         clk,
    input  logic                         reset,
    input  logic                         hold_next,

    input  logic [LANES-1:0]             pixel_valid,
    input  logic [LANES*INDEX_WIDTH-1:0] pixel_index,
    input  logic [LANES*64-1:0]          pixel_data,
    input  logic                         start_next,
    input  logic [15:0]                  wave_tag,
    output logic                         overflow_next,

    output logic                         exp_valid,
    input  logic                         exp_ready,
    output logic [255:0]                 exp_data,
    output logic [15:0]                  exp_tag,
    output logic [1:0]                   exp_quad
);

    // Queue the quads of each EXPORT as one row
    quad_queue #(
        .LANES      (LANES),
        .META_WIDTH (16)
    ) u_queue (
        .clk           (clk),
        .reset         (reset),
        .hold_next     (hold_next),
        .pixel_valid   (pixel_valid),
        .pixel_index   (pixel_index),
        .pixel_data    (pixel_data),
        .start_next    (start_next),
        .quad_meta     ({4{wave_tag}}),
        .overflow_next (overflow_next),
        .out_ready     (exp_ready),
        .out_valid     (exp_valid),
        .out_data      (exp_data),
        .out_meta      (exp_tag),
        .out_quad      (exp_quad)
    );

endmodule
