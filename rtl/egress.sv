// ============================================================================
// egress.sv : lane staging on clk_fs and egress port registers
// ============================================================================

module egress (
    input  logic          fs_clk,
    input  logic          div4_clk,
    input  logic          rst_fs,
    input  logic          rst_div4,
    input  logic          scan_en,
    input  logic [1:0]    count,

    input  logic [1:0]    result_panel,
    input  logic [31:0]   result_iq,
    input  logic          result_valid,
    input  logic          result_sos,

    output logic [127:0]  egr_iq,
    output logic [3:0]    egr_valid,
    output logic [3:0]    lane_sos
);

    // Lane word {sos, valid, iq}, with iq zero when not valid
    logic [33:0] result_word;

    assign result_word = {result_sos, result_valid, result_valid ? result_iq : 32'd0};

    // ------------------------------------------------------------------------
    // Holding registers for panels 0 to 2
    // ------------------------------------------------------------------------

    logic [33:0] held [3];

    for (genvar panel = 0; panel < 3; panel++) begin : g_held
        logic held_enable;
        logic held_clk;

        assign held_enable = (result_panel == 2'(panel)) || rst_fs;

        clock_gate u_gate_held (
            .clk         (fs_clk),
            .enable      (held_enable),
            .test_enable (scan_en),
            .gated_clk   (held_clk)
        );

        logic [33:0] word;

        always_ff @(posedge held_clk) begin
            if (rst_fs) begin
                word <= '0;
            end else begin
                word <= result_word;
            end
        end

        assign held[panel] = word;
    end

    // ------------------------------------------------------------------------
    // Staging bank, end of slot 1
    // ------------------------------------------------------------------------

    // Loaded with panel 3's result in slot 1, so the bank is stable for the
    // two clk_fs cycles before the clk_div4 edge that reads it.
    logic        staging_enable;
    logic        staging_clk;
    logic [33:0] staging [4];

    assign staging_enable = (count == 2'd2) || rst_fs;

    clock_gate u_gate_staging (
        .clk         (fs_clk),
        .enable      (staging_enable),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        if (rst_fs) begin
            for (int panel = 0; panel < 4; panel++) begin
                staging[panel] <= '0;
            end
        end else begin
            for (int panel = 0; panel < 3; panel++) begin
                staging[panel] <= held[panel];
            end
            staging[3] <= result_word;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers, clk_div4
    // ------------------------------------------------------------------------

    always_ff @(posedge div4_clk) begin
        if (rst_div4) begin
            egr_iq <= '0;
            egr_valid <= '0;
            lane_sos <= '0;
        end else begin
            for (int panel = 0; panel < 4; panel++) begin
                egr_iq[32*panel +: 32] <= staging[panel][31:0];
                egr_valid[panel] <= staging[panel][32];
                lane_sos[panel] <= staging[panel][33];
            end
        end
    end

endmodule
