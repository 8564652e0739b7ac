// Vector instruction decode
module instruction_decode (
    input  logic [3:0]  opcode,
    input  logic [1:0]  group,
    input  logic [17:0] selects,

    output logic        vector,
    output logic        fma_class,
    output logic        fetch_class,
    output logic        export_class,
    output logic [1:0]  multiplier,

    output logic [2:0]  operand_temporary,
    output logic [2:0]  operand_bank,
    output logic [2:0]  operand_half,
    output logic [5:0]  operand_cycle,
    output logic [11:0] word_list,
    output logic [3:0]  word_count
);

    localparam logic [3:0] FFMA = 4'h1;
    localparam logic [3:0] FMUL = 4'h2;
    localparam logic [3:0] FADD = 4'h3;
    localparam logic [3:0] FETCH = 4'h4;
    localparam logic [3:0] EXPORT = 4'h5;

    logic [2:0]  operand_used;
    logic [1:0]  word [3];
    logic [1:0]  list [2][3];
    logic [1:0]  count [2];

    // Classify the opcode
    assign fma_class = (opcode == FFMA) || (opcode == FMUL) || (opcode == FADD);
    assign fetch_class = (opcode == FETCH);
    assign export_class = (opcode == EXPORT);
    assign vector = fma_class || fetch_class || export_class;

    // Mark the operands that the operation reads
    always_comb begin
        case (opcode)
            FFMA:    operand_used = 3'b111;
            FMUL:    operand_used = 3'b011;
            FADD:    operand_used = 3'b101;
            FETCH:   operand_used = 3'b011;
            default: operand_used = 3'b000;
        endcase
    end

    // Place each temporary source in its bank
    // EXPORT reads word g of both banks: R and G from bank 0 and B from
    // bank 1 here, and the collector takes A from the high half of bank 1.
    always_comb begin
        for (int x = 0; x < 3; x++) begin
            operand_temporary[x] = operand_used[x] && (selects[17-6*x -: 2] == 2'b00);
            operand_bank[x] = selects[13-6*x];
            operand_half[x] = selects[12-6*x];
            word[x] = selects[15-6*x -: 2];
        end

        if (export_class) begin
            operand_temporary = 3'b111;
            operand_bank = 3'b100;
            operand_half = 3'b010;
            for (int x = 0; x < 3; x++)
                word[x] = group;
        end
    end

    // List the different words of each bank in operand order
    always_comb begin
        logic found;
        logic bank;
        for (int e = 0; e < 2; e++) begin
            count[e] = 2'd0;
            for (int i = 0; i < 3; i++)
                list[e][i] = 2'd0;
        end
        operand_cycle = '0;

        for (int x = 0; x < 3; x++) begin
            bank = operand_bank[x];
            found = 1'b0;
            if (operand_temporary[x]) begin
                for (int i = 0; i < 3; i++) begin
                    if (!found && (i < int'(count[bank])) && (list[bank][i] == word[x])) begin
                        operand_cycle[2*x +: 2] = 2'(i);
                        found = 1'b1;
                    end
                end
                // A new word goes to the list's next free entry. Each operand
                // adds at most one word, so the count is at most x here: the
                // loop writes only entries 0 to x, each by a constant index.
                if (!found) begin
                    for (int i = 0; i < 3; i++) begin
                        if ((i <= x) && (count[bank] == 2'(i)))
                            list[bank][i] = word[x];
                    end
                    operand_cycle[2*x +: 2] = count[bank];
                    count[bank] = count[bank] + 2'd1;
                end
            end
        end
    end

    // Pack the lists and take the larger count
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            for (int i = 0; i < 3; i++)
                word_list[6*e + 2*i +: 2] = list[e][i];
            word_count[2*e +: 2] = count[e];
        end

        if (count[0] >= count[1])
            multiplier = count[0];
        else
            multiplier = count[1];
        if (multiplier == 2'd0)
            multiplier = 2'd1;
    end

endmodule
