// Staging memory stand-in for the pick comparison

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    // Return the read address in each half of the texel
    // Each half is an FP16 number 1 + address / 1024, which converts exactly,
    // so the drain data shows which texel was read. The write port is left
    // open because both units write the same texels.
    always_ff @(posedge rclk) begin
        if (ren_in)
            rdata_out <= {4{6'b001111, 4'b0000, raddr_in}};
    end

endmodule
