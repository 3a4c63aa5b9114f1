// ============================================================================
// nubrel_model_check.sv : self-check of the reference model
// ============================================================================

module nubrel_model_check;

    import nubrel_model_pkg::*;
    import farrow_coefficients_pkg::*;

    localparam real TWO_PI = 6.283185307179586;

    int failures = 0;

    function automatic void expect_true(bit condition, string text);
        if (!condition) begin
            failures++;
            $display("MODEL CHECK FAILED: %s", text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Farrow arithmetic
    // ------------------------------------------------------------------------

    task automatic check_farrow();
        longint x [HISTORY_DEPTH];
        longint y;
        real    exact;
        real    worst;
        int     m;

        // DC passes unchanged for every m
        for (int step = 0; step < 64; step++) begin
            m = step * 64 + step;
            for (int age = 0; age < HISTORY_DEPTH; age++) begin
                x[age] = -12345;
            end
            expect_true(farrow_rail_raw(x, m) == -12345, $sformatf("DC gain at m = %0d", m));
        end

        // Full-scale window at mu = 0.5, which the specification works out
        x = '{32767, -32768, 32767, 32767, -32768, 32767};
        y = farrow_rail_raw(x, 2048);
        expect_true(y == 45519, $sformatf("full-scale case gives %0d before saturation", y));
        expect_true(farrow_rail(x, 2048) == 16'h7FFF, "full-scale case does not saturate high");
        x = '{-32768, 32767, -32768, -32768, 32767, -32768};
        expect_true(farrow_rail(x, 2048) == 16'h8000, "full-scale case does not saturate low");

        // Error of the fit at mu = 0
        x = '{-32768, 32767, -32768, -32768, 32767, -32768};
        y = farrow_rail_raw(x, 0) - x[2];
        expect_true(y == 120, $sformatf("error at mu = 0 is %0d LSB", y));

        // A slow tone lands close to the true value between ages 2 and 3
        worst = 0.0;
        for (int trial = 0; trial < 200; trial++) begin
            m = (trial * 977) % 4096;
            for (int age = 0; age < HISTORY_DEPTH; age++) begin
                x[age] = longint'($rtoi($floor(20000.0 * $cos(TWO_PI * 0.05 * real'(trial - age)) + 0.5)));
            end
            exact = 20000.0 * $cos(TWO_PI * 0.05 * (real'(trial - 2) - real'(m) / 4096.0));
            y = farrow_rail_raw(x, m);
            if (real'(y) - exact > worst) begin
                worst = real'(y) - exact;
            end
            if (exact - real'(y) > worst) begin
                worst = exact - real'(y);
            end
        end
        expect_true(worst < 6.0, $sformatf("slow tone error %0.2f LSB", worst));
    endtask

    // ------------------------------------------------------------------------
    // Histories while the correction steps
    // ------------------------------------------------------------------------

    // A ramp makes every sample its own timestamp, so the history must hold
    // consecutive values whatever the steps, and the newest must be T - c.
    task automatic check_steps();
        nubrel_model   model;
        ingress_word_t word;
        logic [15:0]   value;
        longint        targets [6] = '{3 * 4096 + 100, 7 * 4096 + 2000, 2 * 4096 + 4000, 2 * 4096 + 5, 9 * 4096, 0};
        int            bad;
        int            steps_up;
        int            steps_down;

        model = new(5);
        word.valid = 4'hF;
        word.ctrl = 4'h0;
        bad = 0;
        for (int cycle = 0; cycle < 400; cycle++) begin
            word.timestamp = 32'd5000 + 32'(cycle);
            value = word.timestamp[15:0];
            word.iq = {4{value, value}};
            if (cycle >= 40 && cycle % 50 == 0) begin
                for (int p = 0; p < 4; p++) begin
                    model.read_target[p] = targets[(cycle / 50 + p) % 6];
                end
            end
            model.step(word, cycle >= 4, 1'b0);
            if (!model.accepted) begin
                continue;
            end
            for (int p = 0; p < 4; p++) begin
                if (model.fill[p] < HISTORY_DEPTH || cycle < 60) begin
                    continue;
                end
                if (model.history[p][0].iq[31:16] != 16'(word.timestamp - 32'(model.corr_int[p]))) begin
                    bad++;
                end
                for (int age = 0; age < HISTORY_DEPTH - 1; age++) begin
                    if (model.history[p][age].valid && model.history[p][age + 1].valid
                        && model.history[p][age].iq[31:16] != model.history[p][age + 1].iq[31:16] + 16'd1) begin
                        bad++;
                    end
                end
            end
        end
        steps_up = 0;
        steps_down = 0;
        for (int p = 0; p < 4; p++) begin
            steps_up += model.shift_zero_count[p];
            steps_down += model.shift_two_count[p];
        end
        expect_true(bad == 0, $sformatf("%0d repeated, skipped or misplaced history entries", bad));
        expect_true(steps_up > 10 && steps_down > 10, "too few integer steps in the ramp check");
    endtask

    // ------------------------------------------------------------------------
    // Correlator and discriminator
    // ------------------------------------------------------------------------

    function automatic logic [31:0] tone_sum(real t);
        real frequency [5] = '{0.031, -0.083, 0.127, -0.176, 0.219};
        real i_sum;
        real q_sum;
        i_sum = 0.0;
        q_sum = 0.0;
        foreach (frequency[k]) begin
            i_sum += 5000.0 * $cos(TWO_PI * frequency[k] * t + real'(k));
            q_sum += 5000.0 * $sin(TWO_PI * frequency[k] * t + real'(k));
        end
        return {16'($rtoi($floor(i_sum + 0.5))), 16'($rtoi($floor(q_sum + 0.5)))};
    endfunction

    task automatic check_correlator(int lags);
        nubrel_model model;
        real         late [9] = '{-3.0, -2.0, -1.0, 0.0, 1.0, 2.0, 3.0, 0.3, -0.3};

        model = new(lags);
        foreach (late[k]) begin
            if (late[k] * late[k] > real'((lags - 1) * (lags - 1)) / 4.0) begin
                continue;
            end
            for (int n = 0; n < WINDOW_LENGTH; n++) begin
                model.window_ref[n] = tone_sum(real'(n));
                model.window_test[n] = tone_sum(real'(n) - late[k]);
            end
            model.correlate();
            if (late[k] == $floor(late[k]) && late[k] != 0.0) begin
                expect_true(model.error_coarse && model.error_value == longint'(4096.0 * late[k]),
                            $sformatf("LAGS %0d, test late by %0.1f gives e = %0d", lags, late[k], model.error_value));
            end else if (late[k] == 0.0) begin
                expect_true(!model.error_coarse && model.error_value * model.error_value < 40000,
                            $sformatf("aligned windows give e = %0d", model.error_value));
            end else begin
                expect_true(!model.error_coarse && (model.error_value > 0) == (late[k] > 0.0),
                            $sformatf("test late by %0.1f gives fine e = %0d", late[k], model.error_value));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        check_farrow();
        check_steps();
        check_correlator(3);
        check_correlator(5);
        check_correlator(7);
        if (failures == 0) begin
            $display("MODEL CHECK PASS");
        end else begin
            $display("MODEL CHECK FAIL: %0d failures", failures);
        end
        $finish;
    end

endmodule
