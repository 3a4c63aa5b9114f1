// ============================================================================
// farrow_subfilter.sv : constant-coefficient Farrow subfilter, shift and add
// ============================================================================

module farrow_subfilter
    import farrow_coefficients_pkg::*;
#(
    parameter int POWER = 0
) (
    input  logic                              clk,
    input  logic [6*16-1:0]                   taps,
    output logic signed [U_WIDTH[POWER]-1:0]  u
);

    // ------------------------------------------------------------------------
    // Canonical signed digits of the coefficients
    // ------------------------------------------------------------------------

    function automatic int digit_count(input int value);
        int rest;
        int count;
        rest = value;
        count = 0;
        while (rest != 0) begin
            if ((rest & 1) != 0) begin
                count = count + 1;
                rest = rest - (2 - (rest & 3));
            end
            rest = rest >>> 1;
        end
        return count;
    endfunction

    // Position and sign of digit number index, counted from the LSB
    function automatic int digit_shift(input int value, input int index);
        int rest;
        int position;
        int found;
        rest = value;
        position = 0;
        found = 0;
        while (rest != 0) begin
            if ((rest & 1) != 0) begin
                if (found == index) begin
                    return position;
                end
                found = found + 1;
                rest = rest - (2 - (rest & 3));
            end
            rest = rest >>> 1;
            position = position + 1;
        end
        return 0;
    endfunction

    function automatic bit digit_negative(input int value, input int index);
        int rest;
        int found;
        rest = value;
        found = 0;
        while (rest != 0) begin
            if ((rest & 1) != 0) begin
                if (found == index) begin
                    return (rest & 3) == 3;
                end
                found = found + 1;
                rest = rest - (2 - (rest & 3));
            end
            rest = rest >>> 1;
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Flat term list over the six taps
    // ------------------------------------------------------------------------

    function automatic int term_count();
        int total;
        total = 0;
        for (int k = 0; k < 6; k++) begin
            total = total + digit_count(COEF[POWER][k]);
        end
        return total;
    endfunction

    function automatic int term_tap(input int term);
        int first;
        first = 0;
        for (int k = 0; k < 6; k++) begin
            if (term < first + digit_count(COEF[POWER][k])) begin
                return k;
            end
            first = first + digit_count(COEF[POWER][k]);
        end
        return 0;
    endfunction

    function automatic int term_digit(input int term);
        int first;
        first = 0;
        for (int k = 0; k < 6; k++) begin
            if (term < first + digit_count(COEF[POWER][k])) begin
                return term - first;
            end
            first = first + digit_count(COEF[POWER][k]);
        end
        return 0;
    endfunction

    function automatic int term_position(input int term);
        return digit_shift(COEF[POWER][term_tap(term)], term_digit(term));
    endfunction

    function automatic bit term_negative(input int term);
        return digit_negative(COEF[POWER][term_tap(term)], term_digit(term));
    endfunction

    // ------------------------------------------------------------------------
    // Sizes and constant
    // ------------------------------------------------------------------------

    // Sums are kept modulo 2^WIDTH. Only additions occur before the final
    // shift, and u fits in U_WIDTH bits, so the wrapped sums still give the
    // exact u.
    localparam int SHIFT  = COEF_FRAC[POWER] - GUARD_BITS;
    localparam int WIDTH  = SHIFT + U_WIDTH[POWER];
    localparam int TERMS  = term_count();
    localparam int GROUP  = 8;
    localparam int GROUPS = (TERMS + GROUP - 1) / GROUP;
    localparam int SPLIT  = WIDTH / 2;

    // Each sample enters with its sign bit inverted, as an unsigned offset
    // value, so no term needs sign extension. The offsets of all terms and
    // the rounding bit are collected into one constant.
    function automatic longint offset_constant();
        longint total;
        total = longint'(1) <<< (SHIFT - 1);
        for (int t = 0; t < TERMS; t++) begin
            if (term_negative(t)) begin
                total = total + ((longint'(1) - (longint'(1) <<< 15)) <<< term_position(t));
            end else begin
                total = total - (longint'(1) <<< (15 + term_position(t)));
            end
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] OFFSET = WIDTH'(offset_constant());

    typedef logic [WIDTH-1:0] sum_t;

    // ------------------------------------------------------------------------
    // Terms
    // ------------------------------------------------------------------------

    sum_t term [TERMS];

    for (genvar t = 0; t < TERMS; t++) begin : g_term
        localparam int TAP      = term_tap(t);
        localparam int POSITION = term_position(t);

        logic [15:0] offset_sample;

        if (term_negative(t)) begin : g_negative
            assign offset_sample = taps[16*TAP +: 16] ^ 16'h7fff;
        end else begin : g_positive
            assign offset_sample = taps[16*TAP +: 16] ^ 16'h8000;
        end

        assign term[t] = sum_t'(offset_sample) << POSITION;
    end

    // ------------------------------------------------------------------------
    // Stage 2, groups of terms to carry-save pairs
    // ------------------------------------------------------------------------

    sum_t group_sum   [GROUPS];
    sum_t group_carry [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST  = GROUP * g;
        localparam int LAST   = (FIRST + GROUP < TERMS) ? FIRST + GROUP : TERMS;
        localparam int EXTRA  = (g == 0) ? 1 : 0;
        localparam int INPUTS = LAST - FIRST + EXTRA;

        logic [INPUTS*WIDTH-1:0] operands;
        sum_t                    sum;
        sum_t                    carry;

        for (genvar t = FIRST; t < LAST; t++) begin : g_operand
            assign operands[WIDTH*(t-FIRST) +: WIDTH] = term[t];
        end

        if (g == 0) begin : g_offset
            assign operands[WIDTH*(INPUTS-1) +: WIDTH] = OFFSET;
        end

        farrow_compressor #(
            .WIDTH  (WIDTH),
            .INPUTS (INPUTS)
        ) u_compressor (
            .operands (operands),
            .sum      (sum),
            .carry    (carry)
        );

        always_ff @(posedge clk) begin
            group_sum[g] <= sum;
            group_carry[g] <= carry;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3, all groups to one carry-save pair
    // ------------------------------------------------------------------------

    logic [2*GROUPS*WIDTH-1:0] pairs;
    sum_t                      total_sum;
    sum_t                      total_carry;
    sum_t                      stage3_sum;
    sum_t                      stage3_carry;

    for (genvar g = 0; g < GROUPS; g++) begin : g_pairs
        assign pairs[WIDTH*(2*g) +: WIDTH] = group_sum[g];
        assign pairs[WIDTH*(2*g+1) +: WIDTH] = group_carry[g];
    end

    farrow_compressor #(
        .WIDTH  (WIDTH),
        .INPUTS (2 * GROUPS)
    ) u_compressor (
        .operands (pairs),
        .sum      (total_sum),
        .carry    (total_carry)
    );

    always_ff @(posedge clk) begin
        stage3_sum <= total_sum;
        stage3_carry <= total_carry;
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5, carry-propagate add in two halves
    // ------------------------------------------------------------------------

    logic [SPLIT:0]            low_total;
    logic [SPLIT:0]            stage4_low;
    logic [WIDTH-SPLIT-1:0]    stage4_high_sum;
    logic [WIDTH-SPLIT-1:0]    stage4_high_carry;
    logic [WIDTH-SPLIT-1:0]    high_total;
    // verilator lint_off UNUSEDSIGNAL
    sum_t                      rounded;
    // verilator lint_on UNUSEDSIGNAL

    assign low_total = {1'b0, stage3_sum[SPLIT-1:0]} + {1'b0, stage3_carry[SPLIT-1:0]};

    always_ff @(posedge clk) begin
        stage4_low <= low_total;
        stage4_high_sum <= stage3_sum[WIDTH-1:SPLIT];
        stage4_high_carry <= stage3_carry[WIDTH-1:SPLIT];
    end

    // The carry from the low half enters through an extra bit below the LSB,
    // which keeps this a single two-operand adder.
    // verilator lint_off UNUSEDSIGNAL
    logic [WIDTH-SPLIT:0] high_with_carry;
    // verilator lint_on UNUSEDSIGNAL

    assign high_with_carry = {stage4_high_sum, 1'b1} + {stage4_high_carry, stage4_low[SPLIT]};
    assign high_total = high_with_carry[WIDTH-SPLIT:1];
    assign rounded = {high_total, stage4_low[SPLIT-1:0]};

    always_ff @(posedge clk) begin
        u <= rounded[WIDTH-1:SHIFT];
    end

endmodule
