// ============================================================================
// correlator_tb.sv : capture and correlator unit testbench
// ============================================================================

module correlator_tb #(
    parameter int LAGS = 5
);

    localparam int SPAN = (LAGS - 1) / 2;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [127:0] egr_iq = '0;
    logic [3:0]   egr_valid = '0;
    logic [3:0]   lane_sos = '0;
    logic         arm = 1'b0;
    logic [1:0]   ref_panel = '0;
    logic [1:0]   test_panel = '0;

    logic         window_start;
    logic         window_done;
    logic         window_read;
    logic [7:0]   window_address;
    logic [63:0]  window_ref_word;
    logic [63:0]  window_test_word;
    logic         error_valid;
    logic         error_coarse;
    logic [15:0]  error_value;

    capture u_capture (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .egr_iq           (egr_iq),
        .egr_valid        (egr_valid),
        .lane_sos         (lane_sos),
        .arm              (arm),
        .ref_panel        (ref_panel),
        .test_panel       (test_panel),
        .window_start     (window_start),
        .window_done      (window_done),
        .window_read      (window_read),
        .window_address   (window_address),
        .window_ref_word  (window_ref_word),
        .window_test_word (window_test_word)
    );

    correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .start            (window_done),
        .window_read      (window_read),
        .window_address   (window_address),
        .window_ref_word  (window_ref_word),
        .window_test_word (window_test_word),
        .error_valid      (error_valid),
        .error_coarse     (error_coarse),
        .error_value      (error_value)
    );

    always #5 clk = ~clk;

    int errors = 0;
    int checks = 0;
    int now = 0;
    int longest_error = 0;

    // A model that pairs the samples one lag apart must see the design
    // disagree
    int model_lag_offset = 0;

    task automatic check(input string what, input longint seen, input longint expected);
        checks++;
        if (seen != expected) begin
            errors++;
            if (errors <= 20) begin
                $display("correlator_tb: %s is %0d, expected %0d at cycle %0d", what, seen, expected, now);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Behavioural correlation and discriminator
    // ------------------------------------------------------------------------

    logic [31:0] window_ref  [512];
    logic [31:0] window_test [512];

    longint power [-3:3];
    int     expected_lag;
    bit     expected_coarse;
    longint expected_error;

    function automatic longint upper_i(input logic [31:0] sample);
        return longint'(signed'(sample[31:24]));
    endfunction

    function automatic longint upper_q(input logic [31:0] sample);
        return longint'(signed'(sample[15:8]));
    endfunction

    task automatic reference_error();
        for (int lag = -SPAN; lag <= SPAN; lag++) begin
            longint real_sum = 0;
            longint imag_sum = 0;
            for (int n = SPAN; n <= 511 - SPAN; n++) begin
                longint ri = upper_i(window_ref[n]);
                longint rq = upper_q(window_ref[n]);
                int     shifted = n + lag + model_lag_offset;
                longint ti = (shifted >= 0 && shifted < 512) ? upper_i(window_test[shifted]) : 0;
                longint tq = (shifted >= 0 && shifted < 512) ? upper_q(window_test[shifted]) : 0;
                real_sum += ri * ti + rq * tq;
                imag_sum += rq * ti - ri * tq;
            end
            power[lag] = (real_sum >>> 9) * (real_sum >>> 9) + (imag_sum >>> 9) * (imag_sum >>> 9);
        end

        expected_lag = 0;
        for (int distance = 1; distance <= SPAN; distance++) begin
            if (power[-distance] > power[expected_lag]) expected_lag = -distance;
            if (power[distance] > power[expected_lag]) expected_lag = distance;
        end

        expected_coarse = expected_lag != 0;
        if (expected_coarse) begin
            expected_error = 4096 * expected_lag;
        end else begin
            longint numerator   = power[1] - power[-1];
            longint denominator = 2 * (2 * power[0] - power[1] - power[-1]);
            longint magnitude   = numerator < 0 ? -numerator : numerator;
            if (denominator == 0) begin
                expected_error = 0;
            end else begin
                expected_error = (4096 * magnitude) / denominator;
                if (numerator < 0) expected_error = -expected_error;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Window drive
    // ------------------------------------------------------------------------

    logic [31:0] lane_ref  [512];
    logic [31:0] lane_test [512];
    logic        valid_ref  [512];
    logic        valid_test [512];

    task automatic random_traffic();
        egr_iq    = {$urandom(), $urandom(), $urandom(), $urandom()};
        egr_valid = 4'($urandom());
        lane_sos  = 4'($urandom()) & 4'($urandom());
    endtask

    task automatic step();
        @(negedge clk);
        now++;
        arm = 1'b0;
        random_traffic();
    endtask

    // Arms, starts the window after sos_delay cycles and waits for the error
    task automatic run_window(input int reference, input int test, input int sos_delay, input string name);
        int start_cycle;
        int done_cycle = -1;
        int error_cycle = -1;

        step();
        arm        = 1'b1;
        ref_panel  = 2'(reference);
        test_panel = 2'(test);
        for (int offset = 0; offset < sos_delay; offset++) begin
            lane_sos[reference] = 1'b0;
            #1;
            check("no early window_start", window_start, 0);
            step();
            ref_panel  = 2'($urandom());
            test_panel = 2'($urandom());
        end

        start_cycle = now;
        for (int index = 0; index < 512; index++) begin
            lane_sos[reference] = (index == 0) ? 1'b1 : 1'($urandom());
            egr_valid[reference] = valid_ref[index];
            egr_valid[test]      = valid_test[index];
            egr_iq[32*reference +: 32] = lane_ref[index];
            egr_iq[32*test +: 32]      = lane_test[index];
            window_ref[index]  = valid_ref[index] ? lane_ref[index] : 32'd0;
            window_test[index] = valid_test[index] ? lane_test[index] : 32'd0;
            #1;
            check("window_start", window_start, index == 0);
            check("window_done during the window", window_done, 0);
            step();
        end

        while (error_cycle < 0 && now < start_cycle + 2000) begin
            #1;
            if (window_done) begin
                check("window_done cycle", now - start_cycle, 512);
                done_cycle = now;
            end
            if (error_valid) begin
                error_cycle = now;
            end
            step();
        end
        check("window_done seen", done_cycle >= 0, 1);
        check("error before n_s + 880", error_cycle >= 0 && error_cycle - start_cycle < 880, 1);
        if (error_cycle - start_cycle > longest_error) longest_error = error_cycle - start_cycle;

        reference_error();
        check({name, " error_coarse"}, error_coarse, expected_coarse);
        check({name, " error_value"}, longint'(signed'(error_value)), expected_error);
    endtask

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------

    task automatic fill_random(input int valid_percent);
        for (int index = 0; index < 512; index++) begin
            lane_ref[index]   = $urandom();
            lane_test[index]  = $urandom();
            valid_ref[index]  = $urandom_range(0, 99) < valid_percent;
            valid_test[index] = $urandom_range(0, 99) < valid_percent;
        end
    endtask

    task automatic fill_zero();
        for (int index = 0; index < 512; index++) begin
            lane_ref[index]   = '0;
            lane_test[index]  = '0;
            valid_ref[index]  = 1'b1;
            valid_test[index] = 1'b1;
        end
    endtask

    function automatic logic [31:0] sample(input int i_byte, input int q_byte);
        return {8'(i_byte), 8'($urandom()), 8'(q_byte), 8'($urandom())};
    endfunction

    // Band-limited complex signal; the test lane is late by delay samples
    task automatic fill_delayed(input real delay);
        real frequency [6];
        real phase     [6];
        real amplitude [6];
        real total = 0.0;

        for (int tone = 0; tone < 6; tone++) begin
            frequency[tone] = (real'($urandom_range(0, 1000)) / 1000.0 - 0.5) * 0.12;
            phase[tone]     = real'($urandom_range(0, 6283)) / 1000.0;
            amplitude[tone] = 0.2 + real'($urandom_range(0, 1000)) / 1000.0;
            total += amplitude[tone];
        end
        for (int index = 0; index < 512; index++) begin
            real ref_i = 0.0;
            real ref_q = 0.0;
            real test_i = 0.0;
            real test_q = 0.0;
            for (int tone = 0; tone < 6; tone++) begin
                real scale = 30000.0 * amplitude[tone] / total;
                real angle = 6.283185307179586 * frequency[tone] * real'(index) + phase[tone];
                real late  = angle - 6.283185307179586 * frequency[tone] * delay;
                ref_i  += scale * $cos(angle);
                ref_q  += scale * $sin(angle);
                test_i += scale * $cos(late);
                test_q += scale * $sin(late);
            end
            lane_ref[index]   = {16'($rtoi(ref_i)), 16'($rtoi(ref_q))};
            lane_test[index]  = {16'($rtoi(test_i)), 16'($rtoi(test_q))};
            valid_ref[index]  = 1'b1;
            valid_test[index] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int reference;
        int test;

        void'($value$plusargs("model_lag_offset=%d", model_lag_offset));
        repeat (4) step();
        rst = 1'b0;
        repeat (2) step();

        // Random windows with gaps
        for (int trial = 0; trial < 12; trial++) begin
            reference = $urandom_range(0, 3);
            test = (reference + $urandom_range(1, 3)) % 4;
            fill_random(trial < 4 ? 100 : 85);
            run_window(reference, test, $urandom_range(0, 40), "random");
        end

        // Ties and edge values
        fill_zero();
        run_window(0, 1, 0, "zero window");
        check("zero window coarse", error_coarse, 0);
        check("zero window error", longint'(signed'(error_value)), 0);

        fill_zero();
        lane_ref[200]  = sample(127, 0);
        lane_test[199] = sample(127, 0);
        lane_test[201] = sample(127, 0);
        run_window(2, 3, 5, "tie -1 and +1");
        check("tie -1 and +1", longint'(signed'(error_value)), -4096);

        fill_zero();
        lane_ref[300]  = sample(-128, 100);
        lane_test[300] = sample(-128, 100);
        lane_test[301] = sample(-128, 100);
        run_window(3, 0, 1, "tie 0 and +1");
        check("tie 0 and +1", longint'(signed'(error_value)), 2048);

        fill_zero();
        lane_ref[100] = sample(90, -90);
        lane_test[99] = sample(90, -90);
        lane_test[100] = sample(90, -90);
        run_window(1, 0, 0, "tie 0 and -1");
        check("tie 0 and -1", longint'(signed'(error_value)), -2048);

        if (SPAN >= 2) begin
            fill_zero();
            lane_ref[256]  = sample(127, 127);
            lane_test[254] = sample(127, 127);
            lane_test[258] = sample(127, 127);
            run_window(0, 3, 2, "tie -2 and +2");
            check("tie -2 and +2", longint'(signed'(error_value)), -8192);

            fill_zero();
            lane_ref[256]  = sample(127, 127);
            lane_test[254] = sample(127, 127);
            lane_test[257] = sample(127, 127);
            run_window(0, 3, 2, "tie -2 and +1");
            check("tie -2 and +1", longint'(signed'(error_value)), 4096);
        end

        // Window edges: the first and last samples in the sums
        fill_zero();
        lane_ref[SPAN]        = sample(127, 0);
        lane_test[0]          = sample(127, 0);
        lane_ref[511 - SPAN]  = sample(0, 127);
        lane_test[511]        = sample(0, 127);
        run_window(1, 2, 3, "window edges");

        // Known delays: peak and sign
        for (int trial = 0; trial < 14; trial++) begin
            int  whole = $urandom_range(0, 2 * SPAN) - SPAN;
            real fraction = (real'($urandom_range(0, 600)) / 1000.0) - 0.3;
            real delay = real'(whole) + fraction;
            reference = $urandom_range(0, 3);
            test = (reference + $urandom_range(1, 3)) % 4;
            fill_delayed(delay);
            run_window(reference, test, $urandom_range(0, 10), "delayed");
            if (whole != 0) begin
                check("delayed peak coarse", error_coarse, 1);
                check("delayed peak lag", longint'(signed'(error_value)), 4096 * whole);
            end else if (fraction > 0.1 || fraction < -0.1) begin
                check("delayed fine", error_coarse, 0);
                check("delayed sign", signed'(error_value) > 0, fraction > 0.0);
            end
        end

        // Reset during a window, then a window in the first cycle after it
        fill_random(100);
        step();
        arm = 1'b1;
        ref_panel = 2'd0;
        test_panel = 2'd1;
        lane_sos[0] = 1'b1;
        repeat (100) step();
        rst = 1'b1;
        step();
        rst = 1'b0;
        check("window_done after reset", window_done, 0);
        run_window(0, 1, 0, "after reset");

        if (errors == 0 && checks > 1000) begin
            $display("correlator_tb: LAGS %0d, %0d checks, error at most %0d cycles after window_start",
                     LAGS, checks, longest_error);
            $display("UNIT PASS correlator");
        end else begin
            $display("correlator_tb: LAGS %0d, %0d errors in %0d checks", LAGS, errors, checks);
            $display("UNIT FAIL correlator");
        end
        $finish;
    end

endmodule
