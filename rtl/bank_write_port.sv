// Bank write port
module bank_write_port (
    input  logic        fma_valid,
    input  logic        fma_select,
    input  logic [6:0]  fma_address,
    input  logic [63:0] fma_data,
    input  logic [63:0] fma_mask,

    input  logic        drain_valid,
    input  logic [6:0]  drain_address,
    input  logic [63:0] drain_data,
    output logic        drain_grant,

    input  logic        attribute_valid,
    input  logic [6:0]  attribute_address,
    input  logic [63:0] attribute_data,
    output logic        attribute_grant,

    output logic        write_enable,
    output logic [6:0]  write_address,
    output logic [63:0] write_data,
    output logic [63:0] write_mask
);

    // Grant in fixed priority
    // Write-back has a fixed latency and is never refused.
    assign drain_grant = drain_valid && !fma_valid;
    assign attribute_grant = attribute_valid && !fma_valid && !drain_valid;

    // Drive the macro write pins
    // fma_select equals fma_valid. The 1 GHz grade drives it from a register
    // copy of its own, which keeps the wide select off the grant nets.
    assign write_enable = fma_select || drain_valid || attribute_valid;

    always_comb begin
        if (fma_select) begin
            write_address = fma_address;
            write_data = fma_data;
            write_mask = fma_mask;
        end else if (drain_valid) begin
            write_address = drain_address;
            write_data = drain_data;
            write_mask = '1;
        end else begin
            write_address = attribute_address;
            write_data = attribute_data;
            write_mask = '1;
        end
    end

endmodule
