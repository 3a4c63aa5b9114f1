// ============================================================================
// farrow_history.sv : six-sample history of one panel
// ============================================================================

module farrow_history (
    input  logic          clk,
    input  logic          rst,
    input  logic          flush,
    input  logic [1:0]    shift,
    input  logic          newest_odd,
    input  logic [33:0]   even,
    input  logic [33:0]   odd,
    input  logic [1:0]    age_ok,
    input  logic [11:0]   mu_in,
    output logic [6*32-1:0] taps,
    output logic          centre_valid,
    output logic          centre_sos,
    output logic [11:0]   mu
);

    logic [31:0] iq    [6];
    logic [5:0]  valid;
    logic [5:0]  sos;
    logic [2:0]  fill;

    // ------------------------------------------------------------------------
    // Entering samples
    // ------------------------------------------------------------------------

    logic [33:0] newer;
    logic [33:0] older;
    logic        newer_valid;
    logic        older_valid;
    logic        newer_sos;
    logic        older_sos;

    assign newer = newest_odd ? odd : even;
    assign older = newest_odd ? even : odd;

    assign newer_valid = newer[32] && age_ok[0];
    assign older_valid = older[32] && age_ok[1];
    assign newer_sos = newer[33];
    assign older_sos = older[33];

    // ------------------------------------------------------------------------
    // History after an optional flush
    // ------------------------------------------------------------------------

    logic [31:0] base_iq    [6];
    logic [5:0]  base_valid;
    logic [5:0]  base_sos;
    logic [2:0]  base_fill;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            base_iq[k] = flush ? 32'd0 : iq[k];
        end
        base_valid = flush ? 6'd0 : valid;
        base_sos = flush ? 6'd0 : sos;
        base_fill = flush ? 3'd0 : fill;
    end

    // ------------------------------------------------------------------------
    // Invalid samples repeat the one entered before them
    // ------------------------------------------------------------------------

    logic [31:0] older_iq;
    logic [31:0] newer_after_older_iq;
    logic [31:0] newer_alone_iq;

    assign older_iq = older_valid ? older[31:0] : base_iq[0];
    assign newer_after_older_iq = newer_valid ? newer[31:0] : older_iq;
    assign newer_alone_iq = newer_valid ? newer[31:0] : base_iq[0];

    // ------------------------------------------------------------------------
    // Next history
    // ------------------------------------------------------------------------

    logic [31:0] next_iq    [6];
    logic [5:0]  next_valid;
    logic [5:0]  next_sos;
    logic [2:0]  next_fill;
    logic [3:0]  fill_sum;

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            next_iq[k] = base_iq[k];
        end
        next_valid = base_valid;
        next_sos = base_sos;

        if (shift[1]) begin
            for (int k = 2; k < 6; k++) begin
                next_iq[k] = base_iq[k-2];
            end
            next_iq[1] = older_iq;
            next_iq[0] = newer_after_older_iq;
            next_valid = {base_valid[3:0], older_valid, newer_valid};
            next_sos = {base_sos[3:0], older_sos, newer_sos};
        end else if (shift[0]) begin
            for (int k = 1; k < 6; k++) begin
                next_iq[k] = base_iq[k-1];
            end
            next_iq[0] = newer_alone_iq;
            next_valid = {base_valid[4:0], newer_valid};
            next_sos = {base_sos[4:0], newer_sos};
        end
    end

    // Count of entered samples, saturating at six
    assign fill_sum = {1'b0, base_fill} + (shift[1] ? 4'd2 : {3'd0, shift[0]});
    assign next_fill = (fill_sum > 4'd6) ? 3'd6 : fill_sum[2:0];

    // ------------------------------------------------------------------------
    // Registers, loaded at the end of slot 1
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int k = 0; k < 6; k++) begin
                iq[k] <= '0;
            end
            valid <= '0;
            sos <= '0;
            fill <= '0;
            mu <= '0;
        end else begin
            for (int k = 0; k < 6; k++) begin
                iq[k] <= next_iq[k];
            end
            valid <= next_valid;
            sos <= next_sos;
            fill <= next_fill;
            mu <= mu_in;
        end
    end

    // ------------------------------------------------------------------------
    // Window outputs
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 6; k++) begin : g_tap
        assign taps[32*k +: 32] = iq[k];
    end

    assign centre_valid = valid[2] && (fill == 3'd6);
    assign centre_sos = sos[2];

endmodule
