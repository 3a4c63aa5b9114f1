// ============================================================================
// farrow_channel.sv : Farrow filter for one of I and Q
// ============================================================================

module farrow_channel
    import farrow_coefficients_pkg::*;
(
    input  logic                clk,
    input  logic [6*16-1:0]     taps,
    input  logic [MU_BITS-1:0]  mu_stage5,
    input  logic [MU_BITS-1:0]  mu_stage7,
    input  logic [MU_BITS-1:0]  mu_stage9,
    output logic [15:0]         sample
);

    // ------------------------------------------------------------------------
    // Subfilters, stages 2 to 5
    // ------------------------------------------------------------------------

    logic signed [U_WIDTH[0]-1:0] u0;
    logic signed [U_WIDTH[1]-1:0] u1;
    logic signed [U_WIDTH[2]-1:0] u2;
    logic signed [U_WIDTH[3]-1:0] u3;

    farrow_subfilter #(.POWER(0)) u_subfilter_0 (.clk(clk), .taps(taps), .u(u0));
    farrow_subfilter #(.POWER(1)) u_subfilter_1 (.clk(clk), .taps(taps), .u(u1));
    farrow_subfilter #(.POWER(2)) u_subfilter_2 (.clk(clk), .taps(taps), .u(u2));
    farrow_subfilter #(.POWER(3)) u_subfilter_3 (.clk(clk), .taps(taps), .u(u3));

    // ------------------------------------------------------------------------
    // Delays of u1 and u0 to their Horner steps
    // ------------------------------------------------------------------------

    // The output rounding bit is added to u0 here, where there is time, so
    // the last stage only selects bits and saturates.
    localparam int ROUNDED_U0_WIDTH = U_WIDTH[0] + 1;

    logic signed [U_WIDTH[1]-1:0]       u1_stage6;
    logic signed [U_WIDTH[1]-1:0]       u1_stage7;
    logic signed [ROUNDED_U0_WIDTH-1:0] u0_stage6;
    logic signed [ROUNDED_U0_WIDTH-1:0] u0_stage7;
    logic signed [ROUNDED_U0_WIDTH-1:0] u0_stage8;
    logic signed [ROUNDED_U0_WIDTH-1:0] u0_stage9;

    always_ff @(posedge clk) begin
        u1_stage6 <= u1;
        u1_stage7 <= u1_stage6;
        u0_stage6 <= (ROUNDED_U0_WIDTH)'(u0) + (ROUNDED_U0_WIDTH)'(1 << (GUARD_BITS - 1));
        u0_stage7 <= u0_stage6;
        u0_stage8 <= u0_stage7;
        u0_stage9 <= u0_stage8;
    end

    // ------------------------------------------------------------------------
    // Horner steps, stages 6 to 11
    // ------------------------------------------------------------------------

    localparam int ROUNDED_A0_WIDTH = A_WIDTH[0] + 1;

    logic signed [A_WIDTH[2]-1:0]       a2;
    logic signed [A_WIDTH[1]-1:0]       a1;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [ROUNDED_A0_WIDTH-1:0] a0_rounded;
    // verilator lint_on UNUSEDSIGNAL

    farrow_horner_step #(
        .MU_BITS      (MU_BITS),
        .IN_WIDTH     (U_WIDTH[3]),
        .ADDEND_WIDTH (U_WIDTH[2]),
        .OUT_WIDTH    (A_WIDTH[2])
    ) u_step_2 (
        .clk    (clk),
        .a_in   (u3),
        .addend (u2),
        .mu     (mu_stage5),
        .a_out  (a2)
    );

    farrow_horner_step #(
        .MU_BITS      (MU_BITS),
        .IN_WIDTH     (A_WIDTH[2]),
        .ADDEND_WIDTH (U_WIDTH[1]),
        .OUT_WIDTH    (A_WIDTH[1])
    ) u_step_1 (
        .clk    (clk),
        .a_in   (a2),
        .addend (u1_stage7),
        .mu     (mu_stage7),
        .a_out  (a1)
    );

    farrow_horner_step #(
        .MU_BITS      (MU_BITS),
        .IN_WIDTH     (A_WIDTH[1]),
        .ADDEND_WIDTH (ROUNDED_U0_WIDTH),
        .OUT_WIDTH    (ROUNDED_A0_WIDTH)
    ) u_step_0 (
        .clk    (clk),
        .a_in   (a1),
        .addend (u0_stage9),
        .mu     (mu_stage9),
        .a_out  (a0_rounded)
    );

    // ------------------------------------------------------------------------
    // Stage 12, saturation
    // ------------------------------------------------------------------------

    localparam int Y_WIDTH = ROUNDED_A0_WIDTH - GUARD_BITS;

    logic signed [Y_WIDTH-1:0] y;
    logic                      above;
    logic                      below;

    assign y = a0_rounded[ROUNDED_A0_WIDTH-1:GUARD_BITS];
    assign above = !y[Y_WIDTH-1] && (y[Y_WIDTH-2:15] != '0);
    assign below = y[Y_WIDTH-1] && (y[Y_WIDTH-2:15] != '1);

    always_ff @(posedge clk) begin
        if (above) begin
            sample <= 16'h7fff;
        end else if (below) begin
            sample <= 16'h8000;
        end else begin
            sample <= y[15:0];
        end
    end

endmodule
