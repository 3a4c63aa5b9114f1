// ============================================================================
// tracker_tb.sv : tracker unit testbench
// ============================================================================

module tracker_tb;

    localparam int DMAX = 21'h1FEFFF;

    logic            clk = 1'b0;
    logic            rst = 1'b1;
    logic            track_enable = 1'b0;
    logic            report_enable = 1'b0;
    logic [1:0]      ref_panel = '0;
    logic [3:0]      gain_ki = 4'd1;
    logic [3:0]      gain_kp = 4'd15;
    logic [3:0]      seed_write = '0;
    logic [4*21-1:0] seed_table = '0;
    logic            window_start = 1'b0;
    logic            error_valid = 1'b0;
    logic            error_coarse = 1'b0;
    logic [15:0]     error_value = '0;

    logic            capture_arm;
    logic [1:0]      capture_ref;
    logic [1:0]      capture_test;
    logic [3:0]      target_load;
    logic [20:0]     target_value;
    logic [3:0]      update_event;
    logic [3:0]      saturation_event;
    logic            report_push;
    logic [31:0]     report_word;

    tracker dut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .track_enable     (track_enable),
        .report_enable    (report_enable),
        .ref_panel        (ref_panel),
        .gain_ki          (gain_ki),
        .gain_kp          (gain_kp),
        .seed_write       (seed_write),
        .seed_table       (seed_table),
        .capture_arm      (capture_arm),
        .capture_ref      (capture_ref),
        .capture_test     (capture_test),
        .window_start     (window_start),
        .error_valid      (error_valid),
        .error_coarse     (error_coarse),
        .error_value      (error_value),
        .target_load      (target_load),
        .target_value     (target_value),
        .update_event     (update_event),
        .saturation_event (saturation_event),
        .report_push      (report_push),
        .report_word      (report_word)
    );

    always #5 clk = ~clk;

    int errors = 0;
    int checks = 0;
    int now = 0;

    task automatic check(input string what, input longint seen, input longint expected);
        checks++;
        if (seen != expected) begin
            errors++;
            if (errors <= 20) begin
                $display("tracker_tb: %s is %0d (0x%0h), expected %0d (0x%0h) at cycle %0d",
                         what, seen, seen, expected, expected, now);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    int  accumulator [4];
    int  last_test = 0;
    bit  restart = 1;
    bit  round_busy = 0;
    bit  arm_due = 0;
    int  expected_test = 0;
    int  expected_ref = 0;
    bit  capture_armed = 0;
    int  start_cycle = -1;
    int  window_cycle = -1;
    int  error_cycle = -1;
    int  round_test = 0;
    int  round_ref = 0;
    int  round_error = 0;
    bit  round_coarse = 0;
    bit  error_given = 0;

    int  rounds = 0;
    int  rounds_ended = 0;
    int  updates = 0;
    int  dropped = 0;
    int  saturations = 0;
    int  panel_order [$];

    // Update formed in cycle n_s + 889
    bit  computed = 0;
    bit  computed_seed = 0;
    int  computed_integrator = 0;
    int  computed_target = 0;
    bit  computed_saturation = 0;

    // A model that runs this many cycles late must see the tracker disagree
    int  model_offset = 0;

    // A directed round takes these at its arm
    bit  pending = 0;
    int  pending_delay = 0;
    int  pending_error = 0;
    bit  pending_coarse = 0;
    int  pending_seed = -1;
    int  pending_seed_cycle = -1;
    int  pending_gains_cycle = -1;
    int  pending_gains = 0;
    bit  pending_no_error = 0;
    int  arms = 0;
    int  directed_id = -1;
    int  directed_panel = 0;
    int  directed_updates = 0;
    int  directed_dropped = 0;
    int  directed_saturations = 0;
    int  directed_seed_value = 0;

    bit  round_directed = 0;
    int  round_seed_cycle = -1;
    int  round_gains_cycle = -1;
    int  round_gains = 0;
    bit  round_no_error = 0;
    bit  vary_gains = 0;
    int  manual_seed_panel = -1;
    int  manual_seed_value = 0;

    function automatic int clamp(input int value, output bit acted);
        acted = 0;
        if (value < 0) begin
            acted = 1;
            return 0;
        end
        if (value > DMAX) begin
            acted = 1;
            return DMAX;
        end
        return value;
    endfunction

    function automatic int lowest_panel(input int reference);
        return reference == 0 ? 1 : 0;
    endfunction

    function automatic int following_panel(input int last, input int reference);
        int panel = (last + 1) % 4;
        if (panel == reference) begin
            panel = (panel + 1) % 4;
        end
        return panel;
    endfunction

    task automatic model_reset();
        for (int panel = 0; panel < 4; panel++) begin
            accumulator[panel] = int'(seed_table[21*panel +: 21]);
        end
        restart       = 1;
        round_busy    = 0;
        arm_due       = 0;
        capture_armed = 0;
        start_cycle   = -1;
        window_cycle  = -1;
        error_cycle   = -1;
        computed      = 0;
    endtask

    // ------------------------------------------------------------------------
    // Cycle
    // ------------------------------------------------------------------------

    // Inputs of the cycle are driven at the falling edge and the outputs,
    // registered and combinational, are checked after them.
    task automatic cycle_inputs();
        window_start = 1'b0;
        error_valid  = 1'b0;
        seed_write   = '0;

        // The capture unit can start a window in the cycle of its arm
        if (capture_arm) begin
            arms++;
            capture_armed  = 1;
            round_directed = pending;
            if (pending) begin
                pending             = 0;
                directed_id         = arms;
                directed_panel      = capture_test;
                start_cycle         = now + pending_delay;
                round_error         = pending_error;
                round_coarse        = pending_coarse;
                round_seed_cycle    = pending_seed_cycle;
                round_gains_cycle   = pending_gains_cycle;
                round_gains         = pending_gains;
                round_no_error      = pending_no_error;
                if (pending_seed >= 0) begin
                    manual_seed_panel = capture_test;
                    manual_seed_value = pending_seed;
                end
            end else begin
                start_cycle = now + $urandom_range(0, 255);
            end
        end

        if (capture_armed && now == start_cycle) begin
            window_start  = 1'b1;
            capture_armed = 0;
            window_cycle  = now;
            if (round_directed) begin
                error_cycle = round_no_error ? -1 : now + 600;
            end else begin
                error_cycle  = ($urandom_range(0, 19) == 0) ? -1 : now + $urandom_range(520, 879);
                round_coarse = $urandom_range(0, 2) == 0;
                if (round_coarse) begin
                    round_error = 4096 * ($urandom_range(0, 1) ? 1 : -1) * $urandom_range(1, 3);
                end else begin
                    round_error = $urandom_range(0, 4096) - 2048;
                end
            end
            error_given = 0;
        end

        if (now == error_cycle) begin
            error_valid  = 1'b1;
            error_coarse = round_coarse;
            error_value  = 16'(round_error);
            error_given  = 1;
        end else if ($urandom_range(0, 1) == 0) begin
            error_coarse = 1'($urandom());
            error_value  = 16'($urandom());
        end

        // Seeds, now and then in the cycles around the update of the test
        // panel
        if (window_cycle >= 0 && round_directed && now == window_cycle + round_seed_cycle) begin
            seed_write[round_test] = 1'b1;
        end else if (window_cycle >= 0 && !round_directed && now >= window_cycle + 888 && now <= window_cycle + 891
                     && $urandom_range(0, 15) == 0) begin
            seed_write[round_test] = 1'b1;
        end else if (!round_directed && $urandom_range(0, 199) == 0) begin
            seed_write[$urandom_range(0, 3)] = 1'b1;
        end

        // Gains, now and then changed in the cycles around the update
        if (window_cycle >= 0 && round_directed && now == window_cycle + round_gains_cycle) begin
            {gain_kp, gain_ki} = 8'(round_gains);
        end else if (vary_gains && window_cycle >= 0 && now >= window_cycle + 888 && now <= window_cycle + 890
                     && $urandom_range(0, 7) == 0) begin
            {gain_kp, gain_ki} = 8'($urandom());
        end
        for (int panel = 0; panel < 4; panel++) begin
            if (seed_write[panel]) begin
                int value = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 9000) : $urandom_range(0, DMAX);
                if ($urandom_range(0, 3) == 0) begin
                    value = DMAX - $urandom_range(0, 9000);
                end
                seed_table[21*panel +: 21] = 21'(value);
            end
        end
        if (window_cycle >= 0 && round_directed && now == window_cycle + round_seed_cycle) begin
            directed_seed_value = int'(seed_table[21*round_test +: 21]);
        end
        if (manual_seed_panel >= 0) begin
            seed_write[manual_seed_panel] = 1'b1;
            seed_table[21*manual_seed_panel +: 21] = 21'(manual_seed_value);
            manual_seed_panel = -1;
        end
    endtask

    task automatic cycle_check();
        int         expected_value = 0;
        bit         expected_saturation = 0;
        bit         applying;
        logic [3:0] expected_load;
        bit         acted_integrator;
        bit         acted_target;

        // Arm
        check("capture_arm", capture_arm, arm_due);
        if (capture_arm && arm_due) begin
            check("capture_ref", capture_ref, expected_ref);
            check("capture_test", capture_test, expected_test);
            round_test    = expected_test;
            round_ref     = expected_ref;
            round_busy    = 1;
            rounds++;
            panel_order.push_back(expected_test);
        end

        // Update formed in cycle n_s + 889 from the gains and integrator of
        // that cycle
        if (round_busy && window_cycle >= 0 && now == window_cycle + 889 + model_offset) begin
            computed      = error_given;
            computed_seed = seed_write[round_test];
            if (round_coarse) begin
                computed_integrator = clamp(accumulator[round_test] - round_error, acted_integrator);
                computed_target     = computed_integrator;
                acted_target        = 0;
            end else begin
                computed_integrator = clamp(accumulator[round_test] - (round_error >>> gain_ki), acted_integrator);
                computed_target     = clamp(computed_integrator - (round_error >>> gain_kp), acted_target);
            end
            computed_saturation = acted_integrator | acted_target;
        end

        // Applied in cycle n_s + 890 unless a seed of the test panel came in
        // either cycle
        applying = round_busy && window_cycle >= 0 && now == window_cycle + 890 + model_offset && computed;
        expected_load = '0;
        if (applying && !computed_seed && !seed_write[round_test]) begin
            accumulator[round_test]   = computed_integrator;
            expected_value            = computed_target;
            expected_saturation       = computed_saturation;
            expected_load[round_test] = 1'b1;
            updates++;
            saturations += int'(expected_saturation);
            if (round_directed) begin
                directed_updates++;
                directed_saturations += int'(expected_saturation);
            end
            check("target_value", target_value, expected_value);
            check("report_word", report_word,
                  {1'b1, 2'(round_test), round_coarse, expected_saturation, 6'd0, 21'(expected_value)});
        end else if (applying) begin
            dropped++;
            directed_dropped += int'(round_directed);
        end
        if (applying) begin
            computed = 0;
        end
        check("target_load", target_load, expected_load);
        check("update_event", update_event, expected_load);
        check("saturation_event", saturation_event, expected_saturation ? expected_load : 4'd0);
        check("report_push", report_push, (expected_load != 0) && report_enable);
        check("reference untouched", target_load[round_ref], 0);
    endtask

    // Closes a cycle with the inputs it ended with, which directed code may
    // have changed after the check
    task automatic cycle_finish();
        for (int panel = 0; panel < 4; panel++) begin
            if (seed_write[panel]) begin
                accumulator[panel] = int'(seed_table[21*panel +: 21]);
            end
        end

        // Round end, and the arm of the next cycle
        if (round_busy && window_cycle >= 0 && now == window_cycle + 895) begin
            round_busy   = 0;
            window_cycle = -1;
            rounds_ended++;
        end
        arm_due = !round_busy && track_enable;
        if (arm_due) begin
            expected_ref  = ref_panel;
            expected_test = restart ? lowest_panel(ref_panel) : following_panel(last_test, ref_panel);
            last_test     = expected_test;
            restart       = 0;
        end
        if (!track_enable) begin
            restart = 1;
        end
    endtask

    task automatic cycle();
        if (rst) begin
            model_reset();
        end else if (now > 0) begin
            cycle_finish();
        end

        @(negedge clk);
        now++;
        if (now > 600000) begin
            $display("tracker_tb: time-out at cycle %0d, %0d errors", now, errors);
            $display("UNIT FAIL tracker");
            $finish;
        end
        cycle_inputs();
        #1;
        cycle_check();
    endtask

    task automatic run_until_rounds(input int count);
        int target = rounds + count;
        while (rounds < target) begin
            cycle();
        end
    endtask

    // ------------------------------------------------------------------------
    // Directed rounds
    // ------------------------------------------------------------------------

    // The next round armed gets a chosen delay, error and seed.
    // seed_cycle and gains_cycle count from n_s, and -1 leaves them out.
    task automatic plan_round(input int delay, input int error, input bit coarse, input int seed_value,
                              input int seed_cycle, input int gains_cycle, input int gains,
                              input bit no_error);
        pending_delay       = delay;
        pending_error       = error;
        pending_coarse      = coarse;
        pending_seed        = seed_value;
        pending_seed_cycle  = seed_cycle;
        pending_gains_cycle = gains_cycle;
        pending_gains       = gains;
        pending_no_error    = no_error;
        pending             = 1;
    endtask

    task automatic directed_round(input int delay, input int error, input bit coarse, input int seed_value,
                                  input int seed_cycle, input int gains_cycle, input int gains,
                                  input bit no_error);
        plan_round(delay, error, coarse, seed_value, seed_cycle, gains_cycle, gains, no_error);
        while (pending) begin
            cycle();
        end
        while (rounds_ended < directed_id) begin
            cycle();
        end
    endtask

    // Test panels of the rounds since panel_order was cleared
    task automatic check_order(input string what, input int expected [$]);
        check({what, ", rounds"}, panel_order.size() >= expected.size(), 1);
        foreach (expected[index]) begin
            check(what, panel_order[index], expected[index]);
        end
    endtask

    task automatic case_order();
        int expected [$];

        ref_panel = 2'd2;
        track_enable = 1'b1;
        panel_order.delete();
        run_until_rounds(7);
        expected = {0, 1, 3, 0, 1, 3, 0};
        check_order("round order, reference 2", expected);

        // Enable low mid-round: the round completes, the next one restarts
        plan_round(40, 300, 1'b0, -1, -1, -1, 0, 1'b0);
        while (pending || window_cycle < 0) cycle();
        repeat (100) cycle();
        track_enable = 1'b0;
        begin
            int seen_updates = updates;
            int seen_rounds  = rounds;
            repeat (1500) cycle();
            check("round completed without enable", updates - seen_updates, 1);
            check("no round without enable", rounds - seen_rounds, 0);
        end
        ref_panel = 2'd0;
        repeat (3) cycle();
        track_enable = 1'b1;
        panel_order.delete();
        run_until_rounds(4);
        expected = {1, 2, 3, 1};
        check_order("round order, reference 0", expected);
    endtask

    task automatic case_clamps();
        bit acted;

        directed_updates     = 0;
        directed_dropped     = 0;
        directed_saturations = 0;
        ref_panel = 2'd0;
        gain_ki = 4'd0;
        gain_kp = 4'd0;

        // Seeded to 100 and pulled below 0
        directed_round(0, 4096, 1'b1, 100, -1, -1, 0, 1'b0);
        check("coarse update", directed_updates, 1);
        check("coarse clamp at 0", directed_saturations, 1);
        check("accumulator at 0", accumulator[directed_panel], 0);

        // Pushed past DMAX by a fine step
        directed_round(17, -2048, 1'b0, DMAX - 10, -1, -1, 0, 1'b0);
        check("fine update", directed_updates, 2);
        check("fine clamp at DMAX", directed_saturations, 2);
        check("accumulator at DMAX", accumulator[directed_panel], DMAX);

        // Seeded in the compute cycle and in the apply cycle
        directed_round(255, 1000, 1'b0, -1, 889, -1, 0, 1'b0);
        check("seed in the compute cycle wins", directed_dropped, 1);
        directed_round(31, 1000, 1'b0, -1, 890, -1, 0, 1'b0);
        check("seed in the apply cycle wins", directed_dropped, 2);
        check("no update under a seed", directed_updates, 2);

        // Seeded just before and just after them
        directed_round(5, -700, 1'b0, 3000, 888, -1, 0, 1'b0);
        check("update from a seed of the cycle before", directed_updates, 3);
        check("integrator from the seed", accumulator[directed_panel], clamp(directed_seed_value + 700, acted));
        directed_round(9, 1500, 1'b0, 3000, 891, -1, 0, 1'b0);
        check("update before a seed of the cycle after", directed_updates, 4);
        check("integrator from the seed after the update", accumulator[directed_panel], directed_seed_value);
        check("no drop next to a seed", directed_dropped, 2);

        // No error from the correlator
        directed_round(3, 1000, 1'b0, -1, -1, -1, 0, 1'b1);
        check("no update without error", directed_updates, 4);

        // A plain fine step with the default gains
        gain_ki = 4'd1;
        gain_kp = 4'd15;
        directed_round(100, 1001, 1'b0, 50000, -1, -1, 0, 1'b0);
        check("fine update, default gains", directed_updates, 5);
        check("integrator 50000 - (1001 >>> 1)", accumulator[directed_panel], 49500);

        // Gains that change in the compute cycle are used, in the apply
        // cycle they are not
        directed_round(60, 1001, 1'b0, 50000, -1, 889, 8'h03, 1'b0);
        check("integrator 50000 - (1001 >>> 3)", accumulator[directed_panel], 49875);
        gain_ki = 4'd1;
        gain_kp = 4'd15;
        directed_round(61, 1001, 1'b0, 50000, -1, 890, 8'h03, 1'b0);
        check("integrator 50000 - (1001 >>> 1), gains of the apply cycle", accumulator[directed_panel], 49500);
        check("gain updates", directed_updates, 7);
    endtask

    // A resynchronisation reset whose first cycle is the apply cycle: the
    // data path reset rises at the edge that starts cycle n_s + 890, after
    // apply_due was loaded, and the update is applied to no read. No target
    // load, update, saturation or report leaves the tracker in that cycle
    // (specification 3.2 and 5.6).
    task automatic case_reset_in_apply();
        ref_panel     = 2'd0;
        gain_ki       = 4'd0;
        gain_kp       = 4'd0;
        report_enable = 1'b1;

        // Seeded to 100 and pulled below 0, so the held update is clamped
        plan_round(12, 4096, 1'b1, 100, -1, -1, 0, 1'b0);
        while (pending || window_cycle < 0 || now < window_cycle + 889) begin
            cycle();
        end

        cycle_finish();
        @(negedge clk);
        now++;
        window_start = 1'b0;
        error_valid  = 1'b0;
        seed_write   = '0;
        rst          = 1'b1;
        #1;
        check("reset in the apply cycle: update due", dut.apply_due, 1);
        check("reset in the apply cycle: clamped update held", dut.saturated_held, 1);
        check("reset in the apply cycle: target_load", target_load, 0);
        check("reset in the apply cycle: update_event", update_event, 0);
        check("reset in the apply cycle: saturation_event", saturation_event, 0);
        check("reset in the apply cycle: report_push", report_push, 0);

        repeat (15) cycle();
        rst = 1'b0;
        gain_ki = 4'd1;
        gain_kp = 4'd15;
    endtask

    task automatic case_random(input int count);
        vary_gains = 1;
        for (int index = 0; index < count; index++) begin
            if ($urandom_range(0, 9) == 0 && !round_busy) begin
                ref_panel = 2'($urandom_range(0, 3));
            end
            gain_ki       = 4'($urandom_range(0, 15));
            gain_kp       = 4'($urandom_range(0, 15));
            report_enable = 1'($urandom());
            if ($urandom_range(0, 14) == 0) begin
                track_enable = 1'b0;
                repeat ($urandom_range(1, 2000)) cycle();
                track_enable = 1'b1;
            end
            run_until_rounds(1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int expected [$];

        void'($value$plusargs("model_offset=%d", model_offset));
        for (int panel = 0; panel < 4; panel++) begin
            seed_table[21*panel +: 21] = 21'(1000 * panel + 5000);
        end
        repeat (3) cycle();
        rst = 1'b0;

        case_order();
        case_clamps();
        case_reset_in_apply();
        report_enable = 1'b1;
        case_random(150);

        // Reset in mid-round: integrators restart from the seeds
        while (window_cycle < 0) cycle();
        repeat (300) cycle();
        rst = 1'b1;
        repeat (4) cycle();
        rst = 1'b0;
        panel_order.delete();
        ref_panel = 2'd1;
        run_until_rounds(2);
        expected = {0, 2};
        check_order("round order after reset", expected);
        case_random(30);

        $display("tracker_tb: %0d rounds, %0d updates, %0d dropped for seeds, %0d saturated",
                 rounds, updates, dropped, saturations);
        if (errors == 0 && updates > 100 && dropped > 0 && saturations > 0) begin
            $display("UNIT PASS tracker");
        end else begin
            $display("tracker_tb: %0d errors in %0d checks", errors, checks);
            $display("UNIT FAIL tracker");
        end
        $finish;
    end

endmodule
