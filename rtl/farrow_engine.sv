// ============================================================================
// farrow_engine.sv : read capture, panel histories, time-shared Farrow filter
// ============================================================================

module farrow_engine
    import farrow_coefficients_pkg::*;
(
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [1:0]       count,

    input  logic [4*34-1:0]  read_even,
    input  logic [4*34-1:0]  read_odd,
    input  logic [3:0]       read_newest_odd,
    input  logic [4*2-1:0]   read_shift,
    input  logic [4*12-1:0]  read_mu,
    input  logic [4*2-1:0]   read_age_ok,
    input  logic [3:0]       read_flush,

    output logic [1:0]       result_panel,
    output logic [31:0]      result_iq,
    output logic             result_valid,
    output logic             result_sos
);

    // ------------------------------------------------------------------------
    // Read capture, end of slot 0
    // ------------------------------------------------------------------------

    logic            capture_enable;
    logic            capture_clk;

    logic [4*34-1:0] capture_even;
    logic [4*34-1:0] capture_odd;
    logic [3:0]      capture_newest_odd;
    logic [4*2-1:0]  capture_shift;
    logic [4*12-1:0] capture_mu;
    logic [4*2-1:0]  capture_age_ok;
    logic [3:0]      capture_flush;

    assign capture_enable = (count == 2'd1) || rst;

    clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (rst) begin
            capture_even <= '0;
            capture_odd <= '0;
            capture_newest_odd <= '0;
            capture_shift <= '0;
            capture_mu <= '0;
            capture_age_ok <= '0;
            capture_flush <= '0;
        end else begin
            capture_even <= read_even;
            capture_odd <= read_odd;
            capture_newest_odd <= read_newest_odd;
            capture_shift <= read_shift;
            capture_mu <= read_mu;
            capture_age_ok <= read_age_ok;
            capture_flush <= read_flush;
        end
    end

    // ------------------------------------------------------------------------
    // Panel histories, end of slot 1
    // ------------------------------------------------------------------------

    logic            history_enable;
    logic            history_clk;

    logic [6*32-1:0] history_taps   [4];
    logic [3:0]      history_valid;
    logic [3:0]      history_sos;
    logic [11:0]     history_mu     [4];

    assign history_enable = (count == 2'd2) || rst;

    clock_gate u_gate_history (
        .clk         (clk),
        .enable      (history_enable),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    for (genvar panel = 0; panel < 4; panel++) begin : g_history
        farrow_history u_history (
            .clk          (history_clk),
            .rst          (rst),
            .flush        (capture_flush[panel]),
            .shift        (capture_shift[2*panel +: 2]),
            .newest_odd   (capture_newest_odd[panel]),
            .even         (capture_even[34*panel +: 34]),
            .odd          (capture_odd[34*panel +: 34]),
            .age_ok       (capture_age_ok[2*panel +: 2]),
            .mu_in        (capture_mu[12*panel +: 12]),
            .taps         (history_taps[panel]),
            .centre_valid (history_valid[panel]),
            .centre_sos   (history_sos[panel]),
            .mu           (history_mu[panel])
        );
    end

    // ------------------------------------------------------------------------
    // Window register, stage 1
    // ------------------------------------------------------------------------

    // Panel p is loaded at the end of slot 2 + p, the cycle in which count
    // is p + 3 modulo 4.
    logic [1:0]      window_select;
    logic [6*32-1:0] window_taps;
    logic [6*16-1:0] window_i;
    logic [6*16-1:0] window_q;

    assign window_select = count + 2'd1;

    always_ff @(posedge clk) begin
        window_taps <= history_taps[window_select];
    end

    for (genvar k = 0; k < 6; k++) begin : g_split
        assign window_i[16*k +: 16] = window_taps[32*k+16 +: 16];
        assign window_q[16*k +: 16] = window_taps[32*k +: 16];
    end

    // ------------------------------------------------------------------------
    // Tags along the pipeline, stages 1 to 12
    // ------------------------------------------------------------------------

    logic [1:0]          panel_stage [1:12];
    logic [12:1]         valid_stage;
    logic [12:1]         sos_stage;
    logic [MU_BITS-1:0]  mu_stage    [1:9];

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int s = 1; s <= 12; s++) begin
                panel_stage[s] <= '0;
            end
            valid_stage <= '0;
            sos_stage <= '0;
        end else begin
            panel_stage[1] <= window_select;
            valid_stage[1] <= history_valid[window_select];
            sos_stage[1] <= history_sos[window_select];
            for (int s = 2; s <= 12; s++) begin
                panel_stage[s] <= panel_stage[s-1];
                valid_stage[s] <= valid_stage[s-1];
                sos_stage[s] <= sos_stage[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        mu_stage[1] <= history_mu[window_select];
        for (int s = 2; s <= 9; s++) begin
            mu_stage[s] <= mu_stage[s-1];
        end
    end

    // ------------------------------------------------------------------------
    // I and Q filters, stages 2 to 12
    // ------------------------------------------------------------------------

    logic [15:0] sample_i;
    logic [15:0] sample_q;

    farrow_channel u_channel_i (
        .clk       (clk),
        .taps      (window_i),
        .mu_stage5 (mu_stage[5]),
        .mu_stage7 (mu_stage[7]),
        .mu_stage9 (mu_stage[9]),
        .sample    (sample_i)
    );

    farrow_channel u_channel_q (
        .clk       (clk),
        .taps      (window_q),
        .mu_stage5 (mu_stage[5]),
        .mu_stage7 (mu_stage[7]),
        .mu_stage9 (mu_stage[9]),
        .sample    (sample_q)
    );

    // ------------------------------------------------------------------------
    // Result register, stage 12
    // ------------------------------------------------------------------------

    assign result_panel = panel_stage[12];
    assign result_iq = {sample_i, sample_q};
    assign result_valid = valid_stage[12];
    assign result_sos = sos_stage[12];

endmodule
