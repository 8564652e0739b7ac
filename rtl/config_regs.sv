// Configuration registers
module config_regs (
    input  logic         clk,
    input  logic         config_reset,
    input  logic         held_half_clear,
    input  logic         config_write_valid,
    input  logic [8:0]   config_write_address,
    input  logic [31:0]  config_write_data,

    output logic [511:0] constants,
    output logic [6:0]   program_start,

    output logic         program_write_valid,
    output logic [6:0]   program_write_address,
    output logic [63:0]  program_write_data
);

    logic        program_write;
    logic        low_half;
    logic [6:0]  instruction;
    logic        constant_write;
    logic        start_write;
    logic        pair_complete;
    logic [31:0] even_data;
    logic [6:0]  even_instruction;
    logic        even_valid;

    // Decode the address
    assign program_write = config_write_valid && !config_write_address[8];
    assign low_half = !config_write_address[0];
    assign instruction = config_write_address[7:1];
    assign constant_write = config_write_valid && (config_write_address[8:4] == 5'b1_0000);
    assign start_write = config_write_valid && (config_write_address == 9'h110);
    assign pair_complete = program_write && !low_half && even_valid && (even_instruction == instruction);

    // Hold the even half
    // Every odd half clears the held half, whether or not it pairs with it.
    always_ff @(posedge clk) begin
        if (config_reset) begin
            even_valid <= 1'b0;
            even_instruction <= '0;
            even_data <= '0;
        end else if (held_half_clear) begin
            even_valid <= 1'b0;
        end else if (program_write && low_half) begin
            even_valid <= 1'b1;
            even_instruction <= instruction;
            even_data <= config_write_data;
        end else if (program_write) begin
            even_valid <= 1'b0;
        end
    end

    // Commit the instruction
    always_ff @(posedge clk) begin
        if (config_reset) begin
            program_write_valid <= 1'b0;
            program_write_address <= '0;
            program_write_data <= '0;
        end else begin
            program_write_valid <= pair_complete;
            if (pair_complete) begin
                program_write_address <= instruction;
                program_write_data <= {config_write_data, even_data};
            end
        end
    end

    // Write constants
    for (genvar index = 0; index < 16; index++) begin : g_constant
        always_ff @(posedge clk) begin
            if (config_reset)
                constants[32*index +: 32] <= '0;
            else if (constant_write && (config_write_address[3:0] == index))
                constants[32*index +: 32] <= config_write_data;
        end
    end

    // Write program start
    always_ff @(posedge clk) begin
        if (config_reset)
            program_start <= '0;
        else if (start_write)
            program_start <= config_write_data[6:0];
    end

endmodule
