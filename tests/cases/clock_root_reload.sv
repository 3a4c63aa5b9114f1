// ============================================================================
// clock_root_reload.sv : divider that reloads its count on div_sync
// ============================================================================

// The divider of the first plan. It meets the phase contract at once, but a
// pulse out of phase cuts the running clk_div2 and clk_div4 periods short,
// which the divider simulation must report.
module clock_root (
    input  logic       clk_fs,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       scan_en,
    input  logic       div_sync,
    output logic       fs_clk,
    output logic       div2_clk,
    output logic       div4_clk,
    output logic [1:0] count,
    output logic       slip_request
);

    // ------------------------------------------------------------------------
    // Clock root
    // ------------------------------------------------------------------------

    logic root_clk;

    clock_mux u_clock_mux (
        .functional_clk (clk_fs),
        .test_clk       (scan_clk),
        .select_test    (scan_mode),
        .clk_out        (root_clk)
    );

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------

    logic       sync_sample;
    logic [1:0] sync_phase;

    always_ff @(posedge root_clk) begin
        sync_sample <= div_sync;
    end

    // sync_phase drives nothing here. It is kept because the testbenches
    // deposit the divider's power-up state through it.
    always_ff @(posedge root_clk) begin
        sync_phase <= sync_sample ? 2'd1 : sync_phase + 2'd1;
    end

    always_ff @(posedge root_clk) begin
        if (div_sync)
            count <= 2'd0;
        else
            count <= count + 2'd1;
    end

    always_ff @(posedge root_clk) begin
        if (div_sync && count != 2'd3)
            slip_request <= 1'b1;
        else if (count == 2'd0)
            slip_request <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic div2_enable;
    logic div4_enable;

    assign div2_enable = (count == 2'd0) || (count == 2'd2);
    assign div4_enable = (count == 2'd0);

    clock_gate u_gate_fs (
        .clk         (root_clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (fs_clk)
    );

    clock_gate u_gate_div2 (
        .clk         (root_clk),
        .enable      (div2_enable),
        .test_enable (scan_en),
        .gated_clk   (div2_clk)
    );

    clock_gate u_gate_div4 (
        .clk         (root_clk),
        .enable      (div4_enable),
        .test_enable (scan_en),
        .gated_clk   (div4_clk)
    );

endmodule
