// ============================================================================
// clock_root.sv : scan clock select, divider and clock gates
// ============================================================================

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
    logic [1:0] sync_phase_next;

    always_ff @(posedge root_clk) begin
        sync_sample <= div_sync;
    end

    // sync_phase is the count that the latest div_sync asks for. It may jump,
    // because it drives no clock.
    assign sync_phase_next = sync_sample ? 2'd1 : sync_phase + 2'd1;

    always_ff @(posedge root_clk) begin
        sync_phase <= sync_phase_next;
    end

    // The count never jumps. It waits at 3, which enables no gate, until
    // sync_phase wraps, so a divided period can only grow. Keep the count-3
    // test in the else arm: an unknown count in four-state simulation then
    // waits at X and becomes 0 at the first wrap after a div_sync pulse, as
    // any real count would.
    always_ff @(posedge root_clk) begin
        if (count != 2'd3)
            count <= count + 2'd1;
        else if (sync_phase_next == 2'd0)
            count <= 2'd0;
    end

    // Raised by a pulse that finds count = 1 to 3, dropped at the end of the
    // next count-0 cycle, so exactly one clk_div4 edge samples it high
    always_ff @(posedge root_clk) begin
        if (sync_sample && count != 2'd0)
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
