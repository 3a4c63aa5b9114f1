// ============================================================================
// clock_mux.sv : scan clock select from kit cells
// ============================================================================

module clock_mux (
    input  logic functional_clk,
    input  logic test_clk,
    input  logic select_test,
    output logic clk_out
);

    logic select_functional;

    // ASAP7 has no clock mux cell, so the mux is an AO22 with an inverted select
    INVx2_ASAP7_75t_R u_select_inv (
        .A (select_test),
        .Y (select_functional)
    );

    AO22x2_ASAP7_75t_R u_select (
        .A1 (test_clk),
        .A2 (select_test),
        .B1 (functional_clk),
        .B2 (select_functional),
        .Y  (clk_out)
    );

endmodule
