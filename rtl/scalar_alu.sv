// Scalar ALU and scalar registers
module scalar_alu #(
    /* verilator lint_off UNUSEDPARAM */
    parameter bit GRADE_1GHZ = 1'b0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         pipe_hold,

    input  logic         issue_valid,
    input  logic [2:0]   issue_wave,
    input  logic [63:0]  issue_instruction,
    input  logic [511:0] constants,

    input  logic         launch_valid,
    input  logic [2:0]   launch_wave,
    input  logic [15:0]  launch_tag,

    output logic [95:0]  operand_value
);

    localparam int WAVES = 8;

    localparam logic [3:0] FMUL = 4'h2;
    localparam logic [3:0] FADD = 4'h3;
    localparam logic [3:0] SADD = 4'h8;
    localparam logic [3:0] SSUB = 4'h9;
    localparam logic [3:0] SAND = 4'hA;
    localparam logic [3:0] SOR = 4'hB;
    localparam logic [3:0] SXOR = 4'hC;
    localparam logic [3:0] SSHL = 4'hD;
    localparam logic [3:0] SSHR = 4'hE;
    localparam logic [3:0] SMOV = 4'hF;

    logic [255:0] wave_registers [WAVES];
    logic [255:0] issue_registers;
    logic [3:0]   opcode;
    logic [31:0]  immediate;
    logic [31:0]  value [3];

    logic         execute_valid;
    logic         execute_add;
    logic         execute_subtract;
    logic         execute_and;
    logic         execute_or;
    logic         execute_xor;
    logic         execute_left;
    logic         execute_right;
    logic         execute_move;
    logic [31:0]  execute_addend;
    logic [2:0]   execute_wave;
    logic [2:0]   execute_destination;
    logic [31:0]  execute_a;
    logic [31:0]  execute_b;
    logic [31:0]  result;
    logic         write;

    assign opcode = issue_instruction[63:60];
    assign immediate = issue_instruction[31:0];

    // Read the issuing wave's registers
    assign issue_registers = wave_registers[issue_wave];

    // Select the operands
    // A temporary reads zero here. The lanes put the bank word in its place.
    always_comb begin
        for (int x = 0; x < 3; x++) begin
            logic [5:0] select;
            select = issue_instruction[53-6*x -: 6];
            case (select[5:4])
                2'b01:   value[x] = select[3] ? 32'd0 : issue_registers[32*select[2:0] +: 32];
                2'b10:   value[x] = constants[32*select[3:0] +: 32];
                2'b11:   value[x] = immediate;
                default: value[x] = 32'd0;
            endcase
        end

        // Put in the fixed operand of FADD and FMUL
        if (opcode == FADD)
            value[1] = 32'h3F80_0000;
        if (opcode == FMUL)
            value[2] = 32'h8000_0000;

        operand_value = {value[2], value[1], value[0]};
    end

    // Register the scalar operation
    // The operation is registered one-hot, and SSUB is registered as an
    // addition of the inverted operand, to keep the ALU short ahead of the
    // wide write fan-out.
    always_ff @(posedge clk) begin
        if (reset) begin
            execute_valid <= 1'b0;
        end else if (!pipe_hold) begin
            execute_valid <= issue_valid && opcode[3];
            execute_wave <= issue_wave;
            execute_destination <= issue_instruction[56:54];
            execute_add <= (opcode == SADD) || (opcode == SSUB);
            execute_subtract <= (opcode == SSUB);
            execute_and <= (opcode == SAND);
            execute_or <= (opcode == SOR);
            execute_xor <= (opcode == SXOR);
            execute_left <= (opcode == SSHL);
            execute_right <= (opcode == SSHR);
            execute_move <= (opcode == SMOV);
            execute_a <= value[0];
            execute_b <= value[1];
            execute_addend <= (opcode == SSUB) ? ~value[1] : value[1];
        end
    end

    // Compute the result
    always_comb begin
        result = ({32{execute_add}} & (execute_a + execute_addend + {31'd0, execute_subtract}))
               | ({32{execute_and}} & (execute_a & execute_b))
               | ({32{execute_or}} & (execute_a | execute_b))
               | ({32{execute_xor}} & (execute_a ^ execute_b))
               | ({32{execute_left}} & (execute_a << execute_b[4:0]))
               | ({32{execute_right}} & (execute_a >> execute_b[4:0]))
               | ({32{execute_move}} & execute_a);
    end

    assign write = execute_valid && !pipe_hold;

    // Write back behind one clock gate a wave
    for (genvar w = 0; w < WAVES; w++) begin : g_wave
        logic wave_clk;
        logic wave_launch;
        logic wave_write;

        assign wave_launch = launch_valid && (launch_wave == 3'(w));
        assign wave_write = write && (execute_wave == 3'(w));

        clock_gate u_wave_gate (
            .clk         (clk),
            .enable      (wave_launch || wave_write),
            .test_enable (scan_en),
            .gated_clk   (wave_clk)
        );

        logic [255:0] registers;

        always_ff @(posedge wave_clk) begin
            if (wave_launch) begin
                registers <= {224'd0, 16'd0, launch_tag};
            end else if (wave_write) begin
                for (int r = 0; r < 8; r++) begin
                    if (execute_destination == 3'(r))
                        registers[32*r +: 32] <= result;
                end
            end
        end

        assign wave_registers[w] = registers;
    end

endmodule
