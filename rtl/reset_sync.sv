// Reset synchronizer
module reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    output logic reset
);

    logic first_stage;

    // Sample the raw pin
    // Neither flop has a reset, so the pin reaches the output only through two edges.
    always_ff @(posedge clk) begin
        first_stage <= ~reset_n_in;
        reset <= first_stage;
    end

endmodule
