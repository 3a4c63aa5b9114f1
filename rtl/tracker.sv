// ============================================================================
// tracker.sv : round schedule and per-panel PI loops
// ============================================================================

module tracker (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic            track_enable,
    input  logic            report_enable,
    input  logic [1:0]      ref_panel,
    input  logic [3:0]      gain_ki,
    input  logic [3:0]      gain_kp,
    input  logic [3:0]      seed_write,
    input  logic [4*21-1:0] seed_table,
    output logic            capture_arm,
    output logic [1:0]      capture_ref,
    output logic [1:0]      capture_test,
    input  logic            window_start,
    input  logic            error_valid,
    input  logic            error_coarse,
    input  logic [15:0]     error_value,
    output logic [3:0]      target_load,
    output logic [20:0]     target_value,
    output logic [3:0]      update_event,
    output logic [3:0]      saturation_event,
    output logic            report_push,
    output logic [31:0]     report_word
);

    localparam logic [1:0]  STATE_IDLE = 2'd0;
    localparam logic [1:0]  STATE_WAIT = 2'd1;
    localparam logic [1:0]  STATE_RUN  = 2'd2;

    localparam logic [9:0]  APPLY_CYCLE = 10'd890;
    localparam logic [9:0]  ARM_CYCLE   = 10'd896;

    localparam logic signed [22:0] DMAX = 23'sh1FEFFF;

    logic [1:0]         state;
    logic [9:0]         cycle;
    logic               restart;
    logic               error_held;
    logic               error_is_coarse;
    logic signed [15:0] error;
    logic               apply_due;
    logic [20:0]        integrator [4];

    // ------------------------------------------------------------------------
    // Test panel selection
    // ------------------------------------------------------------------------

    logic [1:0] lowest_panel;
    logic [1:0] following_panel;
    logic [1:0] next_test;

    assign lowest_panel    = (ref_panel == 2'd0) ? 2'd1 : 2'd0;
    assign following_panel = (capture_test + 2'd1 == ref_panel) ? capture_test + 2'd2 : capture_test + 2'd1;
    assign next_test       = restart ? lowest_panel : following_panel;

    // ------------------------------------------------------------------------
    // Round schedule
    // ------------------------------------------------------------------------

    // cycle counts from window_start, so it equals k in cycle n_s + k. The
    // registered outputs below are loaded one cycle ahead of their cycle.
    logic arm_now;

    assign arm_now = track_enable && (state == STATE_IDLE || (state == STATE_RUN && cycle == ARM_CYCLE - 10'd1));

    always_ff @(posedge clk) begin
        if (rst) begin
            state           <= STATE_IDLE;
            cycle           <= '0;
            restart         <= 1'b1;
            capture_arm     <= 1'b0;
            capture_ref     <= '0;
            capture_test    <= '0;
            error_held      <= 1'b0;
            error_is_coarse <= 1'b0;
            error           <= '0;
            apply_due       <= 1'b0;
        end else begin
            capture_arm <= arm_now;
            apply_due   <= state == STATE_RUN && cycle == APPLY_CYCLE - 10'd1 && error_held;

            if (!track_enable) begin
                restart <= 1'b1;
            end

            if (arm_now) begin
                state        <= STATE_WAIT;
                capture_ref  <= ref_panel;
                capture_test <= next_test;
                restart      <= 1'b0;
                error_held   <= 1'b0;
            end else if (state == STATE_WAIT && window_start) begin
                state <= STATE_RUN;
                cycle <= 10'd1;
            end else if (state == STATE_RUN && cycle == ARM_CYCLE - 10'd1) begin
                state <= STATE_IDLE;
            end

            if (state == STATE_RUN) begin
                cycle <= cycle + 10'd1;
            end

            if (state == STATE_RUN && error_valid) begin
                error_held      <= 1'b1;
                error_is_coarse <= error_coarse;
                error           <= error_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // PI update
    // ------------------------------------------------------------------------

    // The update is formed in cycle n_s + 889 from the gains and the
    // integrator of that cycle, and held in registers for the apply cycle,
    // so that the clamps are off the clk_div2 read-address path.
    logic signed [22:0] integrator_old;
    logic signed [15:0] integral_step;
    logic signed [15:0] proportional_step;
    logic signed [22:0] integrator_sum;
    logic signed [22:0] integrator_new;
    logic signed [22:0] target_sum;
    logic signed [22:0] target_new;
    logic               integrator_clamped;
    logic               target_clamped;
    logic               saturated;
    logic               apply;

    assign integrator_old    = signed'({2'b00, integrator[capture_test]});
    assign integral_step     = error_is_coarse ? error : error >>> gain_ki;
    assign proportional_step = error >>> gain_kp;
    assign integrator_sum    = integrator_old - 23'(integral_step);

    always_comb begin
        integrator_clamped = 1'b0;
        integrator_new     = integrator_sum;
        if (integrator_sum < 0) begin
            integrator_new     = '0;
            integrator_clamped = 1'b1;
        end else if (integrator_sum > DMAX) begin
            integrator_new     = DMAX;
            integrator_clamped = 1'b1;
        end

        target_sum     = integrator_new - 23'(proportional_step);
        target_clamped = 1'b0;
        target_new     = target_sum;
        if (error_is_coarse) begin
            target_new = integrator_new;
        end else if (target_sum < 0) begin
            target_new     = '0;
            target_clamped = 1'b1;
        end else if (target_sum > DMAX) begin
            target_new     = DMAX;
            target_clamped = 1'b1;
        end
    end

    assign saturated = integrator_clamped | target_clamped;

    // A seed write of the test panel in the compute or the apply cycle takes
    // the update's place, so nothing of the update is seen. So does a reset
    // that holds the apply cycle: apply_due was loaded at the edge where rst
    // rose, and the update is applied to no read, so no target, update,
    // saturation or report leaves the tracker in a cycle with rst high.
    logic        seed_in_compute;
    logic        saturated_held;
    logic [20:0] integrator_held;
    logic [20:0] target_held;
    logic [3:0]  test_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            seed_in_compute <= 1'b0;
        end else begin
            seed_in_compute <= seed_write[capture_test];
        end
    end

    // Data registers of the update; apply_due says when they are used. The
    // reset keeps their unknown power-up value off the report word.
    always_ff @(posedge clk) begin
        if (rst) begin
            saturated_held  <= 1'b0;
            integrator_held <= '0;
            target_held     <= '0;
        end else if (state == STATE_RUN && cycle == APPLY_CYCLE - 10'd1) begin
            saturated_held  <= saturated;
            integrator_held <= integrator_new[20:0];
            target_held     <= target_new[20:0];
        end
    end

    assign test_select = 4'b0001 << capture_test;
    assign apply       = apply_due & ~rst & ~seed_in_compute & ~seed_write[capture_test];

    assign target_load      = apply ? test_select : 4'd0;
    assign target_value     = target_held;
    assign update_event     = target_load;
    assign saturation_event = (apply & saturated_held) ? test_select : 4'd0;
    assign report_push      = apply & report_enable;
    assign report_word      = {1'b1, capture_test, error_is_coarse, saturated_held, 6'd0, target_held};

    // ------------------------------------------------------------------------
    // Integrators
    // ------------------------------------------------------------------------

    // A reset reloads the stored seeds, which survive the resynchronisation
    // reset
    for (genvar panel = 0; panel < 4; panel++) begin : g_integrator
        logic integrator_clk;
        logic integrator_load;

        assign integrator_load = rst | seed_write[panel] | target_load[panel];

        clock_gate u_integrator_gate (
            .clk         (clk),
            .enable      (integrator_load),
            .test_enable (scan_en),
            .gated_clk   (integrator_clk)
        );

        logic [20:0] stored;

        always_ff @(posedge integrator_clk) begin
            if (rst || seed_write[panel]) begin
                stored <= seed_table[21*panel +: 21];
            end else begin
                stored <= integrator_held;
            end
        end

        assign integrator[panel] = stored;
    end

endmodule
