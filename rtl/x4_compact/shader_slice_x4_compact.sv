// Four-lane shader slice in the two-lane outline
// The four-lane slice under a name of its own, laid out in the two-lane
// slice's outline and pins, so that its netlist and views cannot be taken
// for the released four-lane macro.
module shader_slice_x4_compact #(
    parameter int LANES = 4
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

    shader_slice #(
        .LANES (LANES)
    ) u_slice (
        .*
    );

endmodule
