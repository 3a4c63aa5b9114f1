// ============================================================================
// farrow_compressor.sv : carry-save reduction of operands to two vectors
// ============================================================================

module farrow_compressor #(
    parameter int WIDTH  = 8,
    parameter int INPUTS = 3
) (
    input  logic [INPUTS*WIDTH-1:0] operands,
    output logic [WIDTH-1:0]        sum,
    output logic [WIDTH-1:0]        carry
);

    // Vectors left after a number of 3:2 levels
    function automatic int remaining(input int level);
        int count;
        count = INPUTS;
        for (int l = 0; l < level; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (remaining(levels) > 2) begin
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // ------------------------------------------------------------------------
    // Levels of 3:2 adders
    // ------------------------------------------------------------------------

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = remaining(level);

        logic [WIDTH-1:0] vector [COUNT];

        if (level == 0) begin : g_inputs
            for (genvar j = 0; j < COUNT; j++) begin : g_operand
                assign vector[j] = operands[WIDTH*j +: WIDTH];
            end
        end else begin : g_reduce
            localparam int ABOVE  = remaining(level - 1);
            localparam int GROUPS = ABOVE / 3;

            for (genvar g = 0; g < GROUPS; g++) begin : g_adder
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = g_level[level-1].vector[3*g];
                assign b = g_level[level-1].vector[3*g+1];
                assign c = g_level[level-1].vector[3*g+2];
                assign vector[2*g] = a ^ b ^ c;
                assign vector[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
            end

            for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
                assign vector[2*GROUPS+r] = g_level[level-1].vector[3*GROUPS+r];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign sum = g_level[LEVELS].vector[0];

    if (remaining(LEVELS) > 1) begin : g_carry
        assign carry = g_level[LEVELS].vector[1];
    end else begin : g_no_carry
        assign carry = '0;
    end

endmodule
