// ============================================================================
// farrow_horner_step.sv : Horner step, addend plus (a mu) >>> 12
// ============================================================================

module farrow_horner_step #(
    parameter int MU_BITS      = 12,
    parameter int IN_WIDTH     = 24,
    parameter int ADDEND_WIDTH = 24,
    parameter int OUT_WIDTH    = 24
) (
    input  logic                           clk,
    input  logic signed [IN_WIDTH-1:0]     a_in,
    input  logic signed [ADDEND_WIDTH-1:0] addend,
    input  logic [MU_BITS-1:0]             mu,
    output logic signed [OUT_WIDTH-1:0]    a_out
);

    // The addend is placed above the fraction bits of the product, so one sum
    // and a bit select give addend + floor(a mu / 2^MU_BITS). Sums wrap
    // modulo 2^WIDTH, which is exact because the result fits in OUT_WIDTH.
    localparam int WIDTH = MU_BITS + OUT_WIDTH;

    typedef logic [WIDTH-1:0] sum_t;

    // ------------------------------------------------------------------------
    // First stage, partial products and addend to a carry-save pair
    // ------------------------------------------------------------------------

    logic [(MU_BITS+1)*WIDTH-1:0] operands;
    sum_t                         extended;
    sum_t                         sum;
    sum_t                         carry;
    sum_t                         stage_sum;
    sum_t                         stage_carry;

    assign extended = sum_t'(a_in);

    for (genvar j = 0; j < MU_BITS; j++) begin : g_product
        assign operands[WIDTH*j +: WIDTH] = mu[j] ? (extended << j) : '0;
    end

    assign operands[WIDTH*MU_BITS +: WIDTH] = sum_t'(addend) << MU_BITS;

    farrow_compressor #(
        .WIDTH  (WIDTH),
        .INPUTS (MU_BITS + 1)
    ) u_compressor (
        .operands (operands),
        .sum      (sum),
        .carry    (carry)
    );

    always_ff @(posedge clk) begin
        stage_sum <= sum;
        stage_carry <= carry;
    end

    // ------------------------------------------------------------------------
    // Second stage, carry-propagate add and floor
    // ------------------------------------------------------------------------

    // verilator lint_off UNUSEDSIGNAL
    sum_t total;
    // verilator lint_on UNUSEDSIGNAL

    assign total = stage_sum + stage_carry;

    always_ff @(posedge clk) begin
        a_out <= total[WIDTH-1:MU_BITS];
    end

endmodule
