// ============================================================================
// nubrel_tae_tb.sv : self-checking top-level testbench of nubrel_tae
// ============================================================================

`timescale 1ns / 1ps

module nubrel_tae_tb;

    import nubrel_model_pkg::*;
    import farrow_coefficients_pkg::*;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk_fs;
    logic         div_sync;
    logic         rst_n;
    logic [127:0] ing_iq;
    logic [3:0]   ing_valid;
    logic [3:0]   ing_ctrl;
    logic [31:0]  ing_time;
    logic [127:0] egr_iq;
    logic [3:0]   egr_valid;
    logic [31:0]  egr_status;
    logic         egr_status_valid;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    nubrel_tae dut (
        .clk_fs           (clk_fs),
        .div_sync         (div_sync),
        .rst_n            (rst_n),
        .ing_iq           (ing_iq),
        .ing_valid        (ing_valid),
        .ing_ctrl         (ing_ctrl),
        .ing_time         (ing_time),
        .egr_iq           (egr_iq),
        .egr_valid        (egr_valid),
        .egr_status       (egr_status),
        .egr_status_valid (egr_status_valid),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    string  test_name;
    real    period_ns;
    real    high_ns;
    real    low_ns;
    bit     verbose;
    longint watchdog_cycles;

    nubrel_model model;

    int     errors;
    int     mismatches;
    int     checks_failed;

    // LAGS as the ID register reports it
    int     lags = 0;
    bit     lags_known = 1'b0;

    initial begin
        test_name = "workload";
        period_ns = 0.941;
        verbose = 1'b0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        if ($test$plusargs("verbose")) begin
            verbose = 1'b1;
        end
        high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns = period_ns - high_ns;
        errors = 0;
        mismatches = 0;
        checks_failed = 0;
        model = new();
        model.verbose = verbose;
    end

    // ------------------------------------------------------------------------
    // Clocks and static inputs
    // ------------------------------------------------------------------------

    initial begin
        clk_fs = 1'b0;
        #1;
        forever begin
            #(low_ns) clk_fs = 1'b1;
            #(high_ns) clk_fs = 1'b0;
        end
    end

    initial begin
        scan_clk = 1'b0;
        forever begin
            #5 scan_clk = ~scan_clk;
        end
    end

    initial begin
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    // ------------------------------------------------------------------------
    // Neighbour divider and the block's divider
    // ------------------------------------------------------------------------

    // The neighbour reloads its count on div_sync, as the phase contract
    // describes. The second counter follows the block's divider, which holds
    // at count 3 instead of jumping, and tells which clk_fs edges are the
    // block's clk_div4 edges.
    int     neighbour_count   = 0;
    int     block_count       = 0;
    int     block_hold        = 0;
    bit     block_known       = 1'b0;
    bit     slip_pending      = 1'b0;
    bit     neighbour_edge    = 1'b0;
    bit     block_edge        = 1'b0;
    longint edge_index        = 0;
    longint slip_edge_index   = -1;
    int     slips_seen        = 0;
    int     pulses_in_phase   = 0;

    always @(posedge clk_fs) begin
        bit            pulse;
        bit            slip;
        ingress_word_t word;

        pulse = div_sync;
        neighbour_edge = (neighbour_count == 0);
        block_edge = block_known && (block_count == 0);
        slip = block_edge && slip_pending;
        if (neighbour_edge) begin
            edge_index++;
        end

        neighbour_count = pulse ? 0 : (neighbour_count + 1) % 4;

        if (block_count == 3 && block_hold > 0) begin
            block_hold--;
        end else begin
            block_count = (block_count + 1) % 4;
        end
        if (pulse) begin
            if (!block_known) begin
                block_count = 3;
                block_hold = 3;
                block_known = 1'b1;
            end else if (block_count != 0) begin
                block_hold = block_count;
                slip_pending = 1'b1;
            end else begin
                pulses_in_phase++;
            end
        end

        if (block_edge) begin
            if (slip) begin
                slip_pending = 1'b0;
                slip_edge_index = edge_index;
                slips_seen++;
            end
            word.iq = ing_iq;
            word.valid = ing_valid;
            word.ctrl = ing_ctrl;
            word.timestamp = ing_time;
            model.step(word, rst_n, slip);
        end
    end

    // ------------------------------------------------------------------------
    // Output checker
    // ------------------------------------------------------------------------

    logic [127:0] last_egr_iq;
    logic [3:0]   last_egr_valid;
    logic [31:0]  last_egr_status;
    logic         last_egr_status_valid;
    bit           port_watch = 1'b0;

    // Figures
    bit           measure_samples = 1'b0;
    longint       measured_cycles = 0;
    longint       measured_samples = 0;
    bit           latency_armed [4];
    longint       latency_launch [4];
    longint       latency_seen [4];
    bit           measure_refresh = 1'b0;
    longint       last_report_cycle [4];
    longint       longest_refresh = 0;
    int           refresh_intervals [4];
    int           reports_seen [4];
    logic [31:0]  reports_log [$];
    logic [31:0]  replies_log [$];

    initial begin
        for (int p = 0; p < 4; p++) begin
            latency_armed[p] = 1'b0;
            latency_launch[p] = 0;
            latency_seen[p] = -1;
            last_report_cycle[p] = -1;
            refresh_intervals[p] = 0;
            reports_seen[p] = 0;
        end
        last_egr_iq = '0;
        last_egr_valid = '0;
        last_egr_status = '0;
        last_egr_status_valid = 1'b0;
    end

    function void mismatch(string text);
        mismatches++;
        if (mismatches <= 20) begin
            $display("MISMATCH cycle %0d (edge %0d, %0t): %s", model.cycle, edge_index, $time, text);
        end
    endfunction

    function void check(bit condition, string text);
        if (!condition) begin
            checks_failed++;
            $display("CHECK FAILED at cycle %0d: %s", model.cycle, text);
        end
    endfunction

    // The first ID reply of a run gives LAGS to the model. Its fixed bits
    // are still compared, and only 3, 5 and 7 are accepted.
    function void learn_lags();
        if (egr_status_valid === 1'b1 && egr_status[31:4] === model.egr_status[31:4]
            && (egr_status[3:0] === 4'd3 || egr_status[3:0] === 4'd5 || egr_status[3:0] === 4'd7)) begin
            lags = int'(egr_status[3:0]);
            $display("ID reports LAGS = %0d", lags);
        end else begin
            mismatch($sformatf("ID reply %08h does not give LAGS of 3, 5 or 7", egr_status));
            lags = 5;
        end
        model.lags = lags;
        lags_known = 1'b1;
    endfunction

    always @(negedge clk_fs) begin
        sample_t expected;
        int      panel;

        if (block_edge) begin
            if (model.check_egress) begin
                for (int p = 0; p < 4; p++) begin
                    expected = model.egress[p];
                    if (egr_valid[p] !== expected.valid || egr_iq[32*p +: 32] !== expected.iq) begin
                        mismatch($sformatf("lane %0d expected valid %0b iq %08h, got valid %0b iq %08h",
                                           p, expected.valid, expected.iq, egr_valid[p], egr_iq[32*p +: 32]));
                    end
                end
            end
            if (model.check_status && !lags_known && model.egr_status_valid
                && model.egr_status[30:24] == ADDR_ID) begin
                learn_lags();
            end else if (model.check_status) begin
                if (egr_status_valid !== model.egr_status_valid || egr_status !== model.egr_status) begin
                    mismatch($sformatf("egr_status expected %0b %08h, got %0b %08h",
                                       model.egr_status_valid, model.egr_status, egr_status_valid, egr_status));
                end
            end

            if (egr_status_valid === 1'b1) begin
                if (egr_status[31]) begin
                    panel = int'(egr_status[30:29]);
                    reports_log.push_back(egr_status);
                    reports_seen[panel]++;
                    if (measure_refresh && last_report_cycle[panel] >= 0) begin
                        refresh_intervals[panel]++;
                        if (model.cycle - last_report_cycle[panel] > longest_refresh) begin
                            longest_refresh = model.cycle - last_report_cycle[panel];
                        end
                    end
                    last_report_cycle[panel] = model.cycle;
                end else begin
                    replies_log.push_back(egr_status);
                end
            end

            if (measure_samples) begin
                measured_cycles++;
                for (int p = 0; p < 4; p++) begin
                    measured_samples += longint'(egr_valid[p] === 1'b1);
                end
            end
            for (int p = 0; p < 4; p++) begin
                if (latency_armed[p] && egr_valid[p] === 1'b1) begin
                    latency_seen[p] = edge_index - latency_launch[p];
                    latency_armed[p] = 1'b0;
                end
            end
        end

        // Egress ports may change only on the block's clk_div4 edges, which
        // must also be the neighbour's.
        if (port_watch) begin
            if (!block_edge && (egr_iq !== last_egr_iq || egr_valid !== last_egr_valid
                                || egr_status !== last_egr_status
                                || egr_status_valid !== last_egr_status_valid)) begin
                mismatch("egress changed away from a clk_div4 edge");
            end
            if (block_edge && !neighbour_edge) begin
                mismatch("block clk_div4 edge is not a neighbour clk_div4 edge");
            end
        end
        last_egr_iq = egr_iq;
        last_egr_valid = egr_valid;
        last_egr_status = egr_status;
        last_egr_status_valid = egr_status_valid;
    end

    // ------------------------------------------------------------------------
    // Panel signals
    // ------------------------------------------------------------------------

    localparam int  TONES = 8;
    localparam real TWO_PI = 6.283185307179586;

    typedef enum int {
        SIGNAL_TONES,
        SIGNAL_FULL_SCALE,
        SIGNAL_ECHO,
        SIGNAL_PROBE
    } signal_kind_t;

    signal_kind_t signal_kind = SIGNAL_TONES;
    real    tone_frequency [TONES] = '{0.0213, -0.0577, 0.0931, -0.1307, 0.1709, -0.2143, 0.2591, -0.0349};
    real    tone_phase [TONES]     = '{0.3, 1.9, 4.1, 2.2, 5.5, 0.9, 3.3, 2.8};
    real    tone_amplitude = 2600.0;
    bit     silent [4] = '{0, 0, 0, 0};

    // True delay of each panel in samples. It moves by its slope per sample
    // from delay_start on, and turns back delay_turn samples later.
    real    delay_base  [4] = '{0.0, 0.0, 0.0, 0.0};
    real    delay_slope [4] = '{0.0, 0.0, 0.0, 0.0};
    longint delay_start = 0;
    longint delay_turn [4] = '{0, 0, 0, 0};

    function automatic real panel_delay(int p, longint timestamp);
        longint elapsed;
        longint turn;
        elapsed = timestamp - delay_start;
        if (elapsed < 0) begin
            elapsed = 0;
        end
        turn = delay_turn[p];
        if (turn > 0 && elapsed > turn) begin
            return delay_base[p] + delay_slope[p] * real'(turn) - delay_slope[p] * real'(elapsed - turn);
        end
        return delay_base[p] + delay_slope[p] * real'(elapsed);
    endfunction

    function automatic logic [15:0] to_rail(real value);
        real rounded;
        rounded = $floor(value + 0.5);
        if (rounded > 32767.0) begin
            rounded = 32767.0;
        end
        if (rounded < -32768.0) begin
            rounded = -32768.0;
        end
        return 16'($rtoi(rounded));
    endfunction

    // Signs of the window that drives the Farrow sum furthest at mu = 0.5
    int full_scale_signs [6] = '{1, -1, 1, 1, -1, 1};

    // Echo signals give exact correlator ties. The reference carries u(t)
    // on I and Q, and a test panel the sum of u over its taps, scaled by
    // one weight on I and another on Q. A rail value v is sent as
    // 256 v + 128, so at mu = 0 the upper byte of the output is exactly v,
    // because the fit error stays below 128 LSB. u is 0 within 8 samples of
    // every multiple of 256, so a window that starts on an sos bit has no
    // edge terms, and two taps give two lags of exactly equal power.
    int echo_taps      [4][2];
    int echo_tap_count [4] = '{1, 1, 1, 1};
    int echo_align     [4] = '{0, 0, 0, 0};
    int echo_weight_i  [4] = '{1, 1, 1, 1};
    int echo_weight_q  [4] = '{1, 1, 1, 1};

    function automatic int echo_base(longint timestamp);
        logic [31:0] hash;
        if (timestamp % 256 < 8 || timestamp % 256 >= 248) begin
            return 0;
        end
        hash = 32'(timestamp) * 32'h9E37_79B1;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h85EB_CA6B;
        hash = hash ^ (hash >> 13);
        return int'(hash % 32'd49) - 24;
    endfunction

    // Probe windows for the carries of Horner step a1. The oldest sample
    // is set so that a2 m lies 4095, 4094, 0 or 1 above a multiple of 4096,
    // where a carry of one or two, or a borrow of one or two, into the floor
    // of that step moves a1 by one. Only windows where that changes the
    // output are kept. Each panel has its own odd m, so the partial
    // products differ between panels.
    localparam int PROBE_WINDOWS = 8;

    int          probe_m [4] = '{4095, 2731, 1365, 3583};
    logic [15:0] probe_stream [4][2][6 * PROBE_WINDOWS];
    longint      probe_start = 0;
    int          probe_found [4][2];

    function automatic longint horner_a2(longint x [HISTORY_DEPTH], int m);
        return farrow_term(x, 2) + ((farrow_term(x, 3) * longint'(m)) >>> MU_BITS);
    endfunction

    function automatic void find_probe_windows(int p, int rail);
        longint x [HISTORY_DEPTH];
        longint residue [4] = '{4095, 4094, 0, 1};
        longint delta [4] = '{1, 2, -1, -2};
        int     count [4] = '{0, 0, 0, 0};
        longint inverse;
        longint base;
        longint target;
        longint estimate;
        real    slope;
        int     kind;
        int     tries;

        inverse = 1;
        while ((inverse * longint'(probe_m[p])) % 4096 != 1) begin
            inverse += 2;
        end
        probe_found[p][rail] = 0;
        tries = 0;
        while (probe_found[p][rail] < PROBE_WINDOWS && tries < 20000) begin
            tries++;
            kind = 0;
            for (int k = 1; k < 4; k++) begin
                if (count[k] < count[kind]) begin
                    kind = k;
                end
            end

            // a2 falls by about one per unit of the oldest sample
            for (int age = 0; age < HISTORY_DEPTH - 1; age++) begin
                x[age] = longint'($urandom_range(0, 16000)) - 8000;
            end
            x[5] = 1000;
            slope = real'(horner_a2(x, probe_m[p]));
            x[5] = 0;
            base = horner_a2(x, probe_m[p]);
            slope = (slope - real'(base)) / 1000.0;
            target = base + (((residue[kind] * inverse) % 4096 - base) % 4096 + 4096) % 4096;
            if (target - base > 2048) begin
                target -= 4096;
            end
            estimate = longint'($rtoi(real'(target - base) / slope));
            for (longint oldest = estimate - 4; oldest <= estimate + 4; oldest++) begin
                x[5] = oldest;
                if (horner_a2(x, probe_m[p]) == target) begin
                    break;
                end
            end
            if (horner_a2(x, probe_m[p]) == target
                && farrow_rail(x, probe_m[p], 1, delta[kind]) != farrow_rail(x, probe_m[p])
                && farrow_rail_raw(x, probe_m[p]) < 32000 && farrow_rail_raw(x, probe_m[p]) > -32000) begin
                for (int age = 0; age < HISTORY_DEPTH; age++) begin
                    probe_stream[p][rail][6 * probe_found[p][rail] + 5 - age] = 16'(x[age]);
                end
                probe_found[p][rail]++;
                count[kind]++;
            end
        end
    endfunction

    function automatic logic [31:0] panel_sample(int p, longint timestamp);
        real t;
        real i_sum;
        real q_sum;
        real phase;
        int  sign;
        int  sum;

        if (signal_kind == SIGNAL_PROBE) begin
            if (timestamp < probe_start || timestamp >= probe_start + 6 * PROBE_WINDOWS) begin
                return 32'h0080_0080;
            end
            return {probe_stream[p][0][timestamp - probe_start], probe_stream[p][1][timestamp - probe_start]};
        end

        if (signal_kind == SIGNAL_ECHO) begin
            sum = 0;
            for (int k = 0; k < echo_tap_count[p]; k++) begin
                sum += echo_base(timestamp + longint'(echo_align[p] - echo_taps[p][k]));
            end
            return {16'(echo_weight_i[p] * sum * 256 + 128), 16'(echo_weight_q[p] * sum * 256 + 128)};
        end

        if (signal_kind == SIGNAL_FULL_SCALE) begin
            if (p == 3) begin
                return {($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000,
                        ($urandom_range(0, 1) == 1) ? 16'h7FFF : 16'h8000};
            end
            sign = full_scale_signs[int'((timestamp + longint'(p)) % 64'd6)];
            return (sign > 0) ? {16'h7FFF, 16'h8000} : {16'h8000, 16'h7FFF};
        end

        if (silent[p]) begin
            return '0;
        end

        t = real'(timestamp) - panel_delay(p, timestamp);
        i_sum = 0.0;
        q_sum = 0.0;
        for (int k = 0; k < TONES; k++) begin
            phase = TWO_PI * tone_frequency[k] * t + tone_phase[k];
            i_sum += tone_amplitude * $cos(phase);
            q_sum += tone_amplitude * $sin(phase);
        end
        return {to_rail(i_sum), to_rail(q_sum)};
    endfunction

    // ------------------------------------------------------------------------
    // Ingress driver
    // ------------------------------------------------------------------------

    logic [31:0] timestamp = 32'h0001_0000;
    longint      launch_edge = 0;
    longint      capture_cycle = 0;
    bit          rst_level = 1'b0;
    bit          command_pending [4] = '{0, 0, 0, 0};
    logic [31:0] command_word [4];
    bit          gap [4] = '{0, 0, 0, 0};
    int          quiet_launches = 0;
    bit          all_invalid = 1'b0;
    int          gap_per_mille = 0;
    logic [31:0] next_jump = 32'd1;

    initial begin
        rst_n = 1'b0;
        div_sync = 1'b0;
        ing_iq = '0;
        ing_valid = '0;
        ing_ctrl = '0;
        ing_time = '0;
    end

    // Inputs change on the falling clk_fs edge after a neighbour clk_div4
    // edge, half a clk_fs period after it, so no capture edge can race them.
    task automatic wait_launch();
        do begin
            @(negedge clk_fs);
        end while (!neighbour_edge);
    endtask

    task automatic launch();
        logic [127:0] iq;
        logic [3:0]   valid;
        logic [3:0]   ctrl;
        bit           invalid_now;

        wait_launch();
        invalid_now = all_invalid || (quiet_launches > 0);
        for (int p = 0; p < 4; p++) begin
            if (command_pending[p]) begin
                iq[32*p +: 32] = command_word[p];
                ctrl[p] = 1'b1;
                valid[p] = 1'($urandom_range(0, 1));
            end else begin
                iq[32*p +: 32] = panel_sample(p, longint'(timestamp));
                ctrl[p] = 1'b0;
                valid[p] = !(invalid_now || gap[p] || (gap_per_mille > 0 && $urandom_range(0, 999) < gap_per_mille));
            end
            command_pending[p] = 1'b0;
            gap[p] = 1'b0;
        end
        ing_iq = iq;
        ing_valid = valid;
        ing_ctrl = ctrl;
        ing_time = timestamp;
        rst_n = rst_level;
        launch_edge = edge_index;
        capture_cycle = model.cycle + 1;
        for (int p = 0; p < 4; p++) begin
            if (valid[p] && !ctrl[p] && latency_armed[p] && latency_launch[p] < 0) begin
                latency_launch[p] = launch_edge;
            end
        end
        timestamp = timestamp + next_jump;
        next_jump = 32'd1;
        if (quiet_launches > 0) begin
            quiet_launches--;
        end
    endtask

    task automatic run(int count);
        repeat (count) begin
            launch();
        end
    endtask

    // The next launch is captured in the given cycle
    task automatic run_until_cycle(longint target);
        while (capture_cycle + 1 < target) begin
            launch();
        end
    endtask

    function automatic logic [31:0] write_command(logic [6:0] address, logic [23:0] data);
        return {1'b0, address, data};
    endfunction

    function automatic logic [31:0] read_command(logic [6:0] address);
        return {1'b1, address, 24'(($urandom_range(0, 255)) << 8)};
    endfunction

    function automatic void put(int lane, logic [31:0] word);
        command_pending[lane] = 1'b1;
        command_word[lane] = word;
    endfunction

    task automatic write_register(logic [6:0] address, logic [23:0] data, int lane = 0);
        put(lane, write_command(address, data));
        launch();
    endtask

    task automatic read_register(logic [6:0] address, int lane = 0);
        put(lane, read_command(address));
        launch();
    endtask

    // Reads every listed register, one a cycle on rotating lanes
    task automatic read_map();
        logic [6:0] addresses [17] = '{7'h00, 7'h01, 7'h02, 7'h03, 7'h04, 7'h08, 7'h09, 7'h0A, 7'h0B,
                                       7'h0C, 7'h0D, 7'h0E, 7'h0F, 7'h10, 7'h14, 7'h15, 7'h16};
        foreach (addresses[k]) begin
            read_register(addresses[k], k % 4);
        end
        read_register(7'h17, 1);
    endtask

    function automatic logic [23:0] correction_value(real samples);
        return 24'($rtoi($floor(samples * 4096.0 + 0.5)));
    endfunction

    function automatic logic [6:0] seed_address(int p);
        return ADDR_SEED + 7'(p);
    endfunction

    function automatic logic [6:0] corr_address(int p);
        return ADDR_CORR + 7'(p);
    endfunction

    function automatic logic [6:0] updates_address(int p);
        return ADDR_UPDATES + 7'(p);
    endfunction

    // Runs until every queued reply has left on egr_status
    task automatic drain();
        do begin
            launch();
        end while (model.queue.size() > 0 || model.status_register_valid || model.egr_status_valid);
        run(2);
    endtask

    function automatic logic [31:0] last_reply(logic [6:0] address);
        for (int k = replies_log.size() - 1; k >= 0; k--) begin
            if (replies_log[k][30:24] == address) begin
                return replies_log[k];
            end
        end
        return 32'hFFFF_FFFF;
    endfunction

    // ------------------------------------------------------------------------
    // Power-up, reset and div_sync
    // ------------------------------------------------------------------------

    bit pulse_request = 1'b0;
    int pulse_offset = 0;
    bit pulse_high = 1'b0;

    // div_sync is raised for one clk_fs cycle before the edge whose count,
    // after a normal advance, equals the requested offset.
    always @(negedge clk_fs) begin
        if (pulse_high) begin
            div_sync <= 1'b0;
            pulse_high <= 1'b0;
        end else if (pulse_request && ((neighbour_count + 1) % 4) == pulse_offset) begin
            div_sync <= 1'b1;
            pulse_high <= 1'b1;
            pulse_request <= 1'b0;
        end
    end

    // Used before traffic starts only, since it launches nothing
    task automatic send_pulse(int offset);
        pulse_offset = offset;
        pulse_request = 1'b1;
        wait (pulse_high == 1'b1);
        wait (pulse_high == 1'b0);
    endtask

    function automatic void request_pulse(int offset);
        pulse_offset = offset;
        pulse_request = 1'b1;
    endfunction

    // Writes CTRL so that the reference output in the arming cycle comes
    // from a timestamp at the given phase of the sos period. A first round
    // is armed two cycles after the capture of its CTRL write, and the
    // output of cycle n carries the word captured in cycle n - 8 - c.
    task automatic enable_tracking_at(logic [23:0] ctrl, int lane, int reference_int, logic [7:0] mask,
                                      logic [7:0] phase);
        while ((8'(timestamp - 32'd6 - 32'(reference_int)) & mask) != phase) begin
            launch();
        end
        write_register(ADDR_CTRL, ctrl, lane);
    endtask

    task automatic run_until_rounds(int rounds);
        while (model.rounds_started < rounds) begin
            launch();
        end
    endtask

    task automatic power_up(logic [31:0] first_time);
        timestamp = first_time;
        rst_level = 1'b0;
        repeat (16) @(negedge clk_fs);
        send_pulse(2);
        repeat (8) @(negedge clk_fs);
        port_watch = 1'b1;
        run(24);
        release_reset();

        // LAGS sizes the model and the scenarios
        read_register(ADDR_ID, 0);
        while (!lags_known) begin
            launch();
        end
        run(2);
    endtask

    // Raises rst_n with the next word. The third word after it is the first
    // that the block accepts, and it is the next one launched on return.
    task automatic release_reset();
        rst_level = 1'b1;
        launch();
        run(2);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic test_workload();
        real    true_delay [4] = '{5.60, 2.35, 3.90, 0.20};

        // Reference panel 0 at zero programmed delay, the others earlier
        // than it by their corrections.
        for (int p = 0; p < 4; p++) begin
            delay_base[p] = true_delay[p];
        end
        delay_slope[3] = 0.12 / 10000.0;
        power_up(32'h0002_0000 - 32'd141);
        delay_start = longint'(timestamp);

        put(0, write_command(ADDR_SOS_MASK, 24'hFF));
        put(1, write_command(ADDR_GAINS, 24'h21));
        put(2, write_command(seed_address(1), correction_value(3.0)));
        all_invalid = 1'b1;
        launch();
        put(0, write_command(seed_address(2), correction_value(2.0)));
        put(1, write_command(ADDR_REF_PANEL, 24'h0));
        launch();
        write_register(seed_address(3), correction_value(5.0), 3);
        run(8);
        write_register(ADDR_CTRL, 24'h3, 2);
        all_invalid = 1'b0;

        // Latency from the first valid word of each lane
        for (int p = 0; p < 4; p++) begin
            latency_armed[p] = 1'b1;
            latency_launch[p] = -1;
        end
        run(60);
        measure_samples = 1'b1;
        measure_refresh = 1'b1;
        run(9200);
        measure_samples = 1'b0;
        measure_refresh = 1'b0;

        read_register(corr_address(1), 0);
        read_register(corr_address(2), 1);
        read_register(corr_address(3), 2);
        read_register(ADDR_STATUS, 3);
        read_register(updates_address(1), 0);
        read_register(updates_address(2), 1);
        read_register(updates_address(3), 2);
        drain();

        check(latency_seen[0] == 9, $sformatf("latency of lane 0 is %0d", latency_seen[0]));
        check(latency_seen[1] == 12 && latency_seen[2] == 11 && latency_seen[3] == 14,
              $sformatf("latency of lanes 1 to 3 is %0d %0d %0d, expected 9 plus the seed",
                        latency_seen[1], latency_seen[2], latency_seen[3]));
        for (int p = 1; p < 4; p++) begin
            check(refresh_intervals[p] >= 2, $sformatf("panel %0d refreshed %0d times in the window", p, refresh_intervals[p]));
        end
        check(model.ambiguities == 0, model.ambiguity_text);
        for (int p = 1; p < 4; p++) begin
            check(((model.correction(p) - longint'((true_delay[0] - panel_delay(p, longint'(timestamp))) * 4096.0)) ** 2) < 64'd1000000,
                  $sformatf("panel %0d correction %0d is not near its true offset", p, model.correction(p)));
        end

        $display("FIGURE samples_per_cycle %0.3f", real'(measured_samples) / real'(measured_cycles));
        $display("FIGURE latency_cycles %0d", latency_seen[0]);
        $display("FIGURE refresh_cycles %0d", longest_refresh);
    endtask

    task automatic test_div_sync();
        int     offsets [10] = '{0, 0, 0, 1, 1, 2, 2, 3, 3, 3};
        int     swap;
        int     pick;
        int     last_slip;
        longint slip_edge;
        longint first_accepted_edge;
        int     expected_slips;
        int     reports_before;

        delay_base = '{4.55, 1.7, 2.2, 3.1};
        power_up(32'h0003_1234);

        // Non-default configuration, a saturated seed and an overflow
        put(0, write_command(ADDR_SOS_MASK, 24'h3F));
        put(1, write_command(ADDR_GAINS, 24'h52));
        put(2, write_command(ADDR_REF_PANEL, 24'h2));
        launch();
        write_register(seed_address(0), correction_value(1.25), 0);
        write_register(seed_address(1), 24'h1FFFFF, 1);
        write_register(seed_address(2), correction_value(4.0), 2);
        write_register(seed_address(3), correction_value(0.75), 3);
        write_register(seed_address(1), correction_value(3.5), 2);
        run(20);
        write_register(ADDR_CTRL, 24'h3, 3);
        for (int k = 0; k < 6; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                put(lane, read_command(7'(k * 4 + lane)));
            end
            launch();
        end

        // Every buffer word is written before the first pulse, so words read
        // too old after a resynchronisation carry known sos bits.
        run(600);

        // Shuffle the offsets, keeping an out-of-phase pulse last
        for (int k = 8; k > 0; k--) begin
            pick = $urandom_range(0, k);
            swap = offsets[k];
            offsets[k] = offsets[pick];
            offsets[pick] = swap;
        end
        last_slip = 9;
        expected_slips = 0;
        for (int k = 0; k < 10; k++) begin
            if (offsets[k] != 0) begin
                last_slip = k;
            end
        end

        for (int k = 0; k < 10; k++) begin
            run($urandom_range(60, 140));
            if (k % 3 == 1) begin
                for (int lane = 0; lane < 4; lane++) begin
                    put(lane, read_command(seed_address(lane)));
                end
                launch();
                run(3);
            end
            if (offsets[k] == 0) begin
                request_pulse(0);
                run(40);
            end else begin
                expected_slips++;
                quiet_launches = 1000;
                request_pulse(offsets[k]);
                while (slips_seen < expected_slips) begin
                    launch();
                end
                slip_edge = slip_edge_index;
                first_accepted_edge = slip_edge + 17;
                if (k == last_slip) begin
                    reports_before = reports_log.size();

                    // First accepted word after the resynchronisation reset
                    while (edge_index < first_accepted_edge - 2) begin
                        launch();
                    end
                    quiet_launches = 0;
                    put(0, read_command(ADDR_GAINS));
                    put(1, read_command(corr_address(0)));
                    put(2, write_command(ADDR_SOS_MASK, 24'h1F));
                    put(3, read_command(corr_address(3)));
                    launch();
                end else begin
                    while (edge_index < slip_edge + 24) begin
                        launch();
                    end
                    quiet_launches = 0;
                end
                run(20);
                read_map();
                if (k == 4) begin
                    write_register(ADDR_STATUS, 24'h02, 3);
                end
            end
        end
        run(40);
        read_map();

        // The first round after the last resynchronisation measures panel 0
        while (reports_log.size() == reports_before && model.cycle < 4000) begin
            launch();
        end
        drain();

        check(slips_seen == expected_slips && pulses_in_phase == 3, "pulse count");
        check(reports_log.size() > reports_before && reports_log[reports_before][30:29] == 2'd0,
              "first round after the last resynchronisation");
        check(last_reply(ADDR_STATUS)[5:0] == 6'b001011, $sformatf("STATUS after the pulses %06b", last_reply(ADDR_STATUS)[5:0]));
        check(last_reply(ADDR_GAINS)[23:0] == 24'h52 && last_reply(ADDR_REF_PANEL)[23:0] == 24'h2
              && last_reply(seed_address(2))[23:0] == correction_value(4.0),
              "configuration kept through the pulses");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_reset();
        delay_base = '{0.0, 1.2, 2.6, 0.5};
        power_up(32'h0004_2000);

        put(0, write_command(seed_address(2), correction_value(50.0)));
        put(2, write_command(ADDR_GAINS, 24'h33));
        put(3, write_command(ADDR_SOS_MASK, 24'h0F));
        launch();
        put(1, write_command(ADDR_CTRL, 24'h2));
        put(2, write_command(seed_address(1), correction_value(3.5)));
        launch();
        run(600);
        for (int k = 0; k < 3; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                put(lane, read_command(7'(8 + lane)));
            end
            launch();
        end
        run(3);

        // rst_n in mid-traffic with replies still queued
        rst_level = 1'b0;
        run(10);
        rst_level = 1'b1;
        launch();
        run(2);

        // First accepted word: a seed, a read of it, and two samples
        put(0, write_command(seed_address(2), correction_value(200.0)));
        put(1, read_command(seed_address(2)));
        launch();
        read_register(corr_address(2), 3);
        read_map();
        run(240);
        read_map();
        drain();

        check(last_reply(seed_address(2))[23:0] == correction_value(200.0), "seed written in the first accepted cycle");
        check(last_reply(ADDR_GAINS)[23:0] == 24'hF1, "GAINS back at its reset value");
        check(last_reply(ADDR_CTRL)[23:0] == 24'h0, "CTRL back at its reset value");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_time_jump();
        delay_base = '{0.3, 1.1, 0.6, 2.0};
        power_up(32'h0000_1300);
        put(0, write_command(seed_address(1), correction_value(3.25)));
        put(3, write_command(ADDR_SOS_MASK, 24'h07));
        launch();
        write_register(seed_address(2), correction_value(7.5), 1);
        write_register(seed_address(3), correction_value(12.0), 2);
        run(700);

        measure_samples = 1'b1;
        next_jump = 32'd101;
        run(60);
        next_jump = 32'd513;
        run(60);
        next_jump = -32'd37;
        run(60);
        next_jump = 32'd0;
        run(40);
        gap = '{1, 0, 1, 0};
        next_jump = 32'd512;
        launch();
        run(40);
        timestamp = 32'hFFFF_FFF8;
        run(40);
        measure_samples = 1'b0;
        read_map();
        drain();

        check(measured_samples < 4 * measured_cycles - 100, "the timestamp steps left too few outputs invalid");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_pull_in();
        longint round_start;
        int     span;
        real    late [4];
        real    jump [4];

        // Panels 1 and 2 later than the reference, panel 3 earlier, all
        // within the pull-in range of (LAGS - 1)/2 samples. The jumps give
        // coarse steps of two where that range allows it.
        power_up(32'h0005_0000 - 32'd57);
        span = (lags - 1) / 2;
        if (span >= 2) begin
            late = '{0.0, 1.4, 2.1, -0.7};
            jump = '{0.0, -2.2, -2.3, 2.4};
        end else begin
            late = '{0.0, 1.0, 0.8, -0.7};
            jump = '{0.0, -1.0, -0.9, 1.0};
        end
        for (int p = 0; p < 4; p++) begin
            delay_base[p] = 1.0 + late[p];
        end

        put(0, write_command(ADDR_SOS_MASK, 24'h7F));
        put(1, write_command(seed_address(0), correction_value(10.0)));
        put(2, write_command(ADDR_GAINS, 24'h11));
        launch();
        for (int p = 1; p < 4; p++) begin
            write_register(seed_address(p), correction_value(10.0), p);
        end
        run(20);
        write_register(ADDR_CTRL, 24'h3, 1);

        // Three coarse rounds, then a fine round of each panel
        run_until_rounds(4);
        run_until_cycle(model.start_cycle + 900);
        check((model.correction(1) - longint'((10.0 - late[1]) * 4096.0)) ** 2 < longint'(0.25 * 4096.0) ** 2,
              $sformatf("panel 1 did not lock: correction %0d", model.correction(1)));
        check(model.coarse_updates == 3, $sformatf("%0d coarse updates with room below the reference", model.coarse_updates));
        check(model.shift_two_count[2] >= ((span >= 2) ? 2 : 1), "panel 2 did not step down");

        // Jumps of about two samples, or one at LAGS = 3, are pulled in
        // again. A coarse step of two keeps the old fraction on its first
        // step.
        run_until_rounds(6);
        run_until_cycle(model.start_cycle + 891);
        for (int p = 1; p < 4; p++) begin
            delay_base[p] += jump[p];
        end
        run_until_rounds(9);
        round_start = model.start_cycle;
        run_until_cycle(round_start + 600);
        write_register(ADDR_CTRL, 24'h2, 2);
        run_until_cycle(round_start + 900);
        check(model.coarse_updates == 6, $sformatf("%0d coarse updates after the jumps", model.coarse_updates));
        if (span >= 2) begin
            for (int p = 1; p < 4; p++) begin
                check(model.held_fraction_steps[p] >= 1, $sformatf("panel %0d made no step that keeps its fraction", p));
            end
        end
        read_register(corr_address(1), 0);
        read_register(corr_address(2), 3);
        read_register(ADDR_STATUS, 1);
        drain();

        // Zero seeds leave no room, so panel 1 saturates at 0
        for (int p = 0; p < 4; p++) begin
            delay_base[p] -= jump[p];
            write_register(seed_address(p), 24'h0, 3 - p);
        end
        run(30);
        write_register(ADDR_CTRL, 24'h3, 0);
        run_until_rounds(10);
        round_start = model.start_cycle;
        run_until_cycle(round_start + 900);
        read_register(ADDR_STATUS, 2);
        read_register(corr_address(1), 1);
        drain();

        check(model.saturated_updates >= 1, "no saturated update with zero seeds");
        check(last_reply(ADDR_STATUS)[3] == 1'b1, "SAT(1) not set with zero seeds");
        check(model.correction(1) == 0, "panel 1 not held at zero");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_steps();
        // Panel 1 drifts later, panel 2 earlier then back, panel 3 starts
        // a sample off its seed.
        delay_base = '{1.0, 3.30, 1.60, -0.50};
        delay_slope = '{0.0, -1.0 / 8000.0, 1.0 / 8000.0, 0.0};
        delay_turn = '{0, 0, 5400, 0};
        power_up(32'h0006_0000 - 32'd77);
        delay_start = longint'(timestamp);

        put(0, write_command(ADDR_SOS_MASK, 24'h7F));
        put(1, write_command(seed_address(0), correction_value(8.0)));
        launch();
        put(1, write_command(ADDR_GAINS, 24'hF0));
        put(2, write_command(seed_address(1), correction_value(6.30)));
        launch();
        write_register(seed_address(2), correction_value(6.80), 3);
        write_register(seed_address(3), correction_value(10.2), 0);
        run(20);
        write_register(ADDR_CTRL, 24'h3, 2);
        run_until_rounds(10);
        run(40);
        read_map();
        drain();

        for (int p = 1; p < 4; p++) begin
            $display("panel %0d: %0d reads with no new sample, %0d with two", p,
                     model.shift_zero_count[p], model.shift_two_count[p]);
        end
        check(model.shift_zero_count[1] + model.shift_zero_count[2] + model.shift_zero_count[3] >= 2,
              "too few upward integer steps");
        check(model.shift_two_count[1] + model.shift_two_count[2] + model.shift_two_count[3] >= 2,
              "too few downward integer steps");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_commands_gaps();
        logic [6:0] address;
        int         lane_choice;

        delay_base = '{2.1, 1.5, 0.8, 1.9};
        power_up(32'h0007_0000 - 32'd29);

        put(0, write_command(ADDR_SOS_MASK, 24'h7F));
        put(1, write_command(ADDR_REF_PANEL, 24'h1));
        put(2, write_command(seed_address(1), correction_value(4.0)));
        launch();
        write_register(seed_address(0), correction_value(3.4), 3);
        write_register(seed_address(2), correction_value(4.7), 0);
        write_register(seed_address(3), correction_value(3.6), 1);
        run(20);
        write_register(ADDR_CTRL, 24'h3, 3);

        gap_per_mille = 25;
        repeat (3100) begin
            for (int lane = 0; lane < 4; lane++) begin
                if ($urandom_range(0, 999) < 15) begin
                    lane_choice = $urandom_range(0, 5);
                    case (lane_choice)
                        0: put(lane, write_command(ADDR_SOS_MASK, 24'h7F));
                        1: put(lane, write_command(ADDR_GAINS, 24'hF1));
                        2: put(lane, write_command(ADDR_CTRL, 24'h3));
                        3: put(lane, write_command(7'h05, 24'($urandom())));
                        default: begin
                            address = 7'($urandom_range(0, 23));
                            put(lane, read_command(address));
                        end
                    endcase
                end
            end
            launch();
        end
        gap_per_mille = 0;
        read_map();
        drain();

        check(model.rounds_started >= 3, "fewer than three rounds");
        check(model.fine_updates + model.coarse_updates >= 2, "fewer than two updates");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_registers();
        longint round_start;
        logic [23:0] pattern;
        int          panel;

        delay_base = '{0.0, 0.2, 0.1, 0.3};
        silent[0] = 1'b1;
        power_up(32'h0008_0000 - 32'd19);

        // Whole map at reset, one read a cycle
        for (int address = 0; address < 128; address++) begin
            read_register(7'(address), address % 4);
        end
        drain();
        check(last_reply(ADDR_ID) == {8'h00, 24'h7AE110 | 24'(lags)}, $sformatf("ID reads %08h", last_reply(ADDR_ID)));
        check(last_reply(ADDR_GAINS) == 32'h0300_00F1, "GAINS reset value");

        // Each register written and read back from every lane, with
        // alternating bit patterns
        for (int lane = 0; lane < 4; lane++) begin
            pattern = (lane % 2 == 0) ? 24'hAAAAAA : 24'h555555;
            write_register(ADDR_CTRL, pattern & 24'hFFFFFE, lane);
            write_register(ADDR_REF_PANEL, pattern, lane);
            write_register(ADDR_GAINS, pattern, lane);
            write_register(ADDR_SOS_MASK, pattern, lane);
            for (int k = 0; k < 4; k++) begin
                panel = (lane % 2 == 0) ? 3 - k : k;
                write_register(seed_address(panel), (k % 2 == 0 ? pattern : ~pattern) & 24'h1FFFFF, lane);
            end
            read_map();
        end

        // Every bit written, read-only and unlisted registers too
        put(0, write_command(ADDR_CTRL, 24'hFFFFFE));
        put(1, write_command(ADDR_REF_PANEL, 24'hFFFFFF));
        put(2, write_command(ADDR_GAINS, 24'hFFFFFF));
        put(3, write_command(ADDR_SOS_MASK, 24'hFFFFFF));
        launch();
        put(0, write_command(ADDR_ID, 24'hFFFFFF));
        put(1, write_command(corr_address(1), 24'hFFFFFF));
        put(2, write_command(updates_address(2), 24'hFFFFFF));
        put(3, write_command(7'h7F, 24'hFFFFFF));
        launch();
        put(0, write_command(seed_address(3), 24'h1FFFFF));
        put(2, write_command(seed_address(1), 24'hE12345));
        put(3, read_command(seed_address(1)));
        launch();
        read_map();
        read_register(7'h7F, 2);
        drain();
        check(last_reply(ADDR_CTRL)[23:0] == 24'h2, "CTRL keeps only bits 1:0");
        check(last_reply(ADDR_REF_PANEL)[23:0] == 24'h3, "REF_PANEL keeps only bits 1:0");
        check(last_reply(seed_address(3))[23:0] == 24'h1FEFFF, "seed above DMAX is clamped");
        check(last_reply(seed_address(1))[23:0] == 24'h012345, "seed bits 23:21 ignored");
        check(last_reply(ADDR_STATUS)[3] == 1'b0, "seed with bits 23:21 set counted as clamped");
        check(last_reply(ADDR_STATUS)[5] == 1'b1, "clamped seed sets SAT(3)");

        // Four writes of one register in one cycle
        put(0, write_command(ADDR_GAINS, 24'h11));
        put(1, write_command(ADDR_GAINS, 24'h22));
        put(2, write_command(ADDR_GAINS, 24'h33));
        put(3, write_command(ADDR_GAINS, 24'h44));
        launch();
        read_register(ADDR_GAINS, 1);

        // Read and write of one register in one cycle, both orders
        put(0, write_command(ADDR_SOS_MASK, 24'h3C));
        put(1, read_command(ADDR_SOS_MASK));
        put(2, read_command(ADDR_GAINS));
        put(3, write_command(ADDR_GAINS, 24'h55));
        launch();
        read_register(ADDR_GAINS, 0);
        drain();
        check(last_reply(ADDR_GAINS)[23:0] == 24'h55, "GAINS after the collisions");
        check(last_reply(ADDR_SOS_MASK)[23:0] == 24'h3C, "read sees the lower lane's write");

        // W1C of every bit, then the queue overflows
        write_register(ADDR_STATUS, 24'hFFFFFF, 2);
        read_register(ADDR_STATUS, 0);
        drain();
        check(last_reply(ADDR_STATUS)[5:0] == 6'd0, "STATUS cleared by W1C");
        for (int k = 0; k < 6; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                put(lane, read_command(seed_address(lane)));
            end
            launch();
        end
        run(20);

        // W1C of REPLY_OVERFLOW in the cycle of a new overflow, and a read
        // of STATUS after the W1C in the same cycle
        for (int k = 0; k < 5; k++) begin
            for (int lane = 0; lane < 4; lane++) begin
                put(lane, read_command(ADDR_CTRL));
            end
            launch();
        end
        put(0, write_command(ADDR_STATUS, 24'h01));
        put(1, read_command(ADDR_STATUS));
        put(2, read_command(ADDR_ID));
        put(3, read_command(ADDR_ID));
        launch();
        drain();
        read_register(ADDR_STATUS, 3);
        drain();
        check(last_reply(ADDR_STATUS)[0] == 1'b1, "REPLY_OVERFLOW stays set against its own W1C");

        // SAT W1C in the cycle of a clamped seed
        put(0, write_command(seed_address(3), 24'h1FFFFF));
        put(1, write_command(ADDR_STATUS, 24'h3F));
        launch();
        read_register(ADDR_STATUS, 2);
        drain();
        check(last_reply(ADDR_STATUS)[5:0] == 6'b100000, "SAT(3) stays set against its own W1C");

        // One round with a report that meets four replies. The reference
        // panel is silent, so every lag has zero power.
        write_register(seed_address(0), 24'h0, 2);
        write_register(seed_address(1), correction_value(0.25), 3);
        put(0, write_command(ADDR_SOS_MASK, 24'h7F));
        put(1, write_command(ADDR_REF_PANEL, 24'h0));
        put(2, write_command(ADDR_GAINS, 24'h31));
        launch();
        run(30);
        write_register(ADDR_CTRL, 24'h3, 1);
        run_until_rounds(1);
        round_start = model.start_cycle;
        run_until_cycle(round_start + 890);
        for (int lane = 0; lane < 4; lane++) begin
            put(lane, read_command(updates_address(lane)));
        end
        launch();

        // The next round's update meets a seed write of its own panel
        run_until_rounds(2);
        round_start = model.start_cycle;
        run_until_cycle(round_start + 300);
        write_register(ADDR_REF_PANEL, 24'h3, 0);
        run_until_cycle(round_start + 889);
        write_register(seed_address(2), correction_value(1.75), 2);

        // The third round measures the silent panel against panel 3
        run_until_rounds(3);
        check(model.round_test == 0 && model.round_ref == 3, "round after the REF_PANEL write");
        round_start = model.start_cycle;
        run_until_cycle(round_start + 900);
        read_map();
        drain();



        check(reports_seen[1] == 1 && reports_seen[2] == 0 && reports_seen[0] == 1,
              $sformatf("reports of panels 0 to 2: %0d %0d %0d", reports_seen[0], reports_seen[1], reports_seen[2]));
        check(model.dropped_updates == 1, "the update that met a seed was not dropped");
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    // Interface section 6 applies the commands of one cycle in lane order,
    // so seed writes to several panels in one cycle must all take effect.
    // Each panel in turn takes the first or the last lane with one bit
    // pattern, and the other lanes carry its complement.
    task automatic test_seed_collision();
        logic [23:0] value [4];
        logic [23:0] pattern;
        int          lane;
        int          panel;

        delay_base = '{0.0, 0.4, 0.9, 1.3};
        power_up(32'h000A_0000);
        run(520);

        for (int step = 0; step < 16; step++) begin
            pattern = (step % 2 == 0) ? 24'h0AAAAA : 24'h155555;
            for (int k = 0; k < 4; k++) begin
                panel = (step / 4 + k) % 4;
                lane = ((step / 2) % 2 == 0) ? k : 3 - k;
                value[panel] = (k == 0) ? pattern : (pattern ^ 24'h1FFFFF);
                put(lane, write_command(seed_address(panel), value[panel]));
            end
            launch();
            run(2);
            for (int p = 0; p < 4; p++) begin
                read_register(corr_address(p), p);
                read_register(seed_address(p), 3 - p);
            end
            drain();
            for (int p = 0; p < 4; p++) begin
                check(last_reply(corr_address(p))[23:0] == value[p] && last_reply(seed_address(p))[23:0] == value[p],
                      $sformatf("seed of panel %0d from a shared cycle, step %0d", p, step));
            end
        end

        // Two writes of one seed in one cycle, with another panel between
        put(1, write_command(seed_address(1), correction_value(2.25)));
        put(2, write_command(seed_address(3), correction_value(0.5)));
        put(3, write_command(seed_address(1), correction_value(8.0)));
        launch();
        run(40);
        read_register(corr_address(1), 0);
        read_register(corr_address(3), 1);
        drain();
        check(last_reply(corr_address(1))[23:0] == correction_value(8.0)
              && last_reply(corr_address(3))[23:0] == correction_value(0.5),
              "highest lane's seed kept");

        // A seed write and reads of the other seeds on higher lanes of the
        // same cycle. Every bit of the written value differs from the
        // stored seeds, so a write that leaks into another seed shows.
        for (int polarity = 0; polarity < 2; polarity++) begin
            pattern = (polarity == 0) ? 24'h0AAAAA : 24'h155555;
            for (int writer = 0; writer < 3; writer++) begin
                for (int written = 0; written < 4; written++) begin
                    for (int p = 0; p < 4; p++) begin
                        put(p, write_command(seed_address(p), pattern));
                    end
                    launch();
                    put(writer, write_command(seed_address(written), pattern ^ 24'h1FFFFF));
                    for (lane = writer + 1; lane < 4; lane++) begin
                        put(lane, read_command(seed_address((written + lane - writer) % 4)));
                    end
                    launch();
                    drain();
                    for (lane = writer + 1; lane < 4; lane++) begin
                        panel = (written + lane - writer) % 4;
                        check(last_reply(seed_address(panel))[23:0] == pattern,
                              $sformatf("seed %0d read after a write of seed %0d on lane %0d", panel, written, writer));
                    end
                end
            end
        end

        update_boundaries();
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    // ------------------------------------------------------------------------
    // Seed and GAINS writes next to the update
    // ------------------------------------------------------------------------

    // The update is computed in cycle n_s + 889 and applied in n_s + 890. A
    // command captured in cycle i takes effect in cycle i + 1, so each write
    // below is captured one cycle before the cycle that it aims at. The
    // rounds run from one table through one call, which keeps the build of
    // the testbench small.
    typedef struct {
        int          panel;
        int          seed_cycle;
        logic [23:0] seed;
        int          gains_cycle;
        logic [7:0]  gains;
        int          clamp;
        bit          reseed;
        bit          stop;
    } boundary_plan_t;

    typedef struct {
        longint      cycle;
        int          lane;
        logic [31:0] word;
    } timed_command_t;

    longint      boundary_integrator [4];
    logic [7:0]  boundary_gains;
    int          boundary_updates [4];
    int          boundary_rounds;

    // Integrator and target after one update, as specification 5.6 gives them
    function automatic longint pi_step(inout longint integrator, input longint error, input bit coarse,
                                       input logic [7:0] gains, output bit saturated);
        saturated = 1'b0;
        if (coarse) begin
            integrator = clamp_correction(integrator - error, saturated);
            return integrator;
        end
        integrator = clamp_correction(integrator - (error >>> gains[3:0]), saturated);
        return clamp_correction(integrator - (error >>> gains[7:4]), saturated);
    endfunction

    function automatic logic [31:0] last_report(int p);
        for (int k = reports_log.size() - 1; k >= 0; k--) begin
            if (reports_log[k][30:29] == 2'(p)) begin
                return reports_log[k];
            end
        end
        return '0;
    endfunction

    function automatic void schedule(ref timed_command_t list [$], input longint cycle, input int lane,
                                     input logic [31:0] word);
        timed_command_t entry;
        int             index;
        entry.cycle = cycle;
        entry.lane = lane;
        entry.word = word;
        index = list.size();
        while (index > 0 && list[index - 1].cycle > cycle) begin
            index--;
        end
        list.insert(index, entry);
    endfunction

    // seed_cycle and gains_cycle count from n_s, and -1 leaves the write out
    task automatic boundary_round(boundary_plan_t plan);
        timed_command_t commands [$];
        longint         start;
        longint         integrator;
        longint         other_integrator;
        longint         target;
        longint         other_target;
        bit             saturated;
        bit             other_saturated;
        bit             dropped;
        logic [7:0]     used_gains;
        logic [31:0]    report;
        int             reports_before;
        int             dropped_before;
        int             panel;

        panel = plan.panel;
        boundary_rounds++;
        run_until_rounds(boundary_rounds);
        start = model.start_cycle;
        check(model.round_test == panel, $sformatf("round at %0d measures panel %0d, not %0d", start, model.round_test, panel));
        reports_before = reports_seen[panel];
        dropped_before = model.dropped_updates;
        dropped = (plan.seed_cycle == 889 || plan.seed_cycle == 890);
        run_until_cycle(start + 600);

        // The update expected, and the one that the other reading of the
        // rule would give
        used_gains = (plan.gains_cycle >= 0 && plan.gains_cycle <= 889) ? plan.gains : boundary_gains;
        integrator = (plan.seed_cycle >= 0 && plan.seed_cycle <= 888) ? longint'(plan.seed) : boundary_integrator[panel];
        other_integrator = integrator;
        target = pi_step(integrator, model.error_value, model.error_coarse, used_gains, saturated);
        if (plan.seed_cycle == 888) begin
            other_integrator = boundary_integrator[panel];
            other_target = pi_step(other_integrator, model.error_value, model.error_coarse, used_gains, other_saturated);
            check(other_target != target, "a seed in cycle n_s + 888 does not change the update");
        end
        if (plan.gains_cycle == 889 || plan.gains_cycle == 890) begin
            other_target = pi_step(other_integrator, model.error_value, model.error_coarse,
                                   (plan.gains_cycle == 889) ? boundary_gains : plan.gains, other_saturated);
            check(!model.error_coarse && other_target != target, "the GAINS write does not change the update");
        end
        if (dropped) begin
            check(saturated, "the dropped update would not saturate");
        end

        // STATUS is cleared after the window, so a SAT bit can only come
        // from this update. The reads follow the update, and a reseed
        // follows the round.
        schedule(commands, start + 600, panel, write_command(ADDR_STATUS, 24'h3C));
        if (plan.gains_cycle >= 0) begin
            schedule(commands, start + plan.gains_cycle - 1, panel, write_command(ADDR_GAINS, 24'(plan.gains)));
        end
        if (plan.seed_cycle >= 0) begin
            schedule(commands, start + plan.seed_cycle - 1, panel, write_command(seed_address(panel), plan.seed));
        end
        schedule(commands, start + 893, panel, read_command(ADDR_STATUS));
        schedule(commands, start + 894, panel, read_command(corr_address(panel)));
        schedule(commands, start + 895, panel, read_command(updates_address(panel)));
        if (plan.reseed) begin
            schedule(commands, start + 896, panel, write_command(seed_address(panel), correction_value(1.25)));
        end
        if (plan.stop) begin
            schedule(commands, start + 892, panel, write_command(ADDR_CTRL, 24'h2));
        end
        foreach (commands[k]) begin
            run_until_cycle(commands[k].cycle);
            check(capture_cycle + 1 == commands[k].cycle, $sformatf("command %08h not captured in cycle %0d",
                                                                     commands[k].word, commands[k].cycle));
            put(commands[k].lane, commands[k].word);
            launch();
        end
        drain();

        if (plan.gains_cycle >= 0) begin
            boundary_gains = plan.gains;
        end
        if (plan.seed_cycle >= 0) begin
            check(model.last_seed_cycle[panel] == start + plan.seed_cycle,
                  $sformatf("seed of panel %0d took effect in n_s + %0d", panel, model.last_seed_cycle[panel] - start));
        end
        report = last_report(panel);
        if (dropped) begin
            check(reports_seen[panel] == reports_before && model.dropped_updates == dropped_before + 1,
                  $sformatf("update of panel %0d with a seed in n_s + %0d was not dropped", panel, plan.seed_cycle));
            check(last_reply(ADDR_STATUS)[BIT_SAT + panel] == 1'b0, "SAT bit from a dropped update");
        end else begin
            boundary_updates[panel]++;
            check(reports_seen[panel] == reports_before + 1 && model.dropped_updates == dropped_before,
                  $sformatf("update of panel %0d with a seed in n_s + %0d was dropped", panel, plan.seed_cycle));
            check(report[20:0] == 21'(target) && report[27] == saturated && report[28] == model.error_coarse,
                  $sformatf("report %08h of panel %0d, expected D %06h saturated %0b", report, panel, target, saturated));
            check(last_reply(ADDR_STATUS)[BIT_SAT + panel] == saturated, "SAT bit of the update");
        end
        check(last_reply(updates_address(panel))[15:0] == 16'(boundary_updates[panel]), "UPDATES after the round");
        if (plan.clamp != 0) begin
            check(!dropped && !model.error_coarse && saturated
                  && target == ((plan.clamp > 0) ? DMAX : 0), $sformatf("fine update of panel %0d not clamped", panel));
        end

        // A seed that dropped the update, or came after it, is what remains
        if (plan.seed_cycle >= 889) begin
            integrator = longint'(plan.seed);
            check(last_reply(corr_address(panel))[23:0] == plan.seed, "seed written next to the update is not applied");
        end
        if (plan.reseed) begin
            integrator = longint'(correction_value(1.25));
        end
        boundary_integrator[panel] = integrator;
    endtask

    function automatic boundary_plan_t boundary_entry(int panel, int seed_cycle, logic [23:0] seed, int gains_cycle,
                                                      logic [7:0] gains, int clamp, bit reseed);
        boundary_plan_t entry;
        entry.panel = panel;
        entry.seed_cycle = seed_cycle;
        entry.seed = seed;
        entry.gains_cycle = gains_cycle;
        entry.gains = gains;
        entry.clamp = clamp;
        entry.reseed = reseed;
        entry.stop = 1'b0;
        return entry;
    endfunction

    // The reference is seeded at 2.0. At a correction of 0 panel 1 lags it
    // by 0.3 samples, and at DMAX panel 3 leads it by 0.3, so their fine
    // updates clamp the integrator and the target. Panel 2 is aligned at 1.6
    // and seeded at 1.25 or 1.5, so its errors are fine and not small.
    task automatic update_boundaries();
        boundary_plan_t plan [$];
        logic [23:0]    seeds [4];

        plan.push_back(boundary_entry(1, -1,  24'h0,                   -1,  8'h00, -1, 0));
        plan.push_back(boundary_entry(2, 888, correction_value(1.5),    -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(3, -1,  24'h0,                   -1,  8'h00, 1,  0));
        plan.push_back(boundary_entry(1, 889, correction_value(0.25),   -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(2, 891, correction_value(1.25),   -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(3, 890, correction_value(510.75), -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(1, -1,  24'h0,                   -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(2, -1,  24'h0,                   889, 8'h03, 0,  1));
        plan.push_back(boundary_entry(3, -1,  24'h0,                   -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(1, -1,  24'h0,                   -1,  8'h00, 0,  0));
        plan.push_back(boundary_entry(2, -1,  24'h0,                   890, 8'h21, 0,  0));

        seeds[0] = correction_value(2.0);
        seeds[1] = 24'h0;
        seeds[2] = correction_value(1.25);
        seeds[3] = 24'(DMAX);

        delay_base = '{0.0, 2.3, 0.4, -509.3};
        put(0, write_command(ADDR_SOS_MASK, 24'h0F));
        put(1, write_command(ADDR_GAINS, 24'h21));
        put(2, write_command(ADDR_REF_PANEL, 24'h0));
        launch();
        for (int p = 0; p < 4; p++) begin
            put(p, write_command(seed_address(p), seeds[p]));
            boundary_integrator[p] = longint'(seeds[p]);
            boundary_updates[p] = 0;
        end
        launch();
        boundary_gains = 8'h21;
        boundary_rounds = model.rounds_started;
        run(40);
        write_register(ADDR_CTRL, 24'h3, 0);

        // TRACK_EN falls before the last round would arm the next one
        plan[plan.size() - 1].stop = 1'b1;
        foreach (plan[k]) begin
            boundary_round(plan[k]);
        end
        run(20);
        check(model.round_state == ROUND_IDLE, "a round after TRACK_EN fell");
    endtask

    // ------------------------------------------------------------------------
    // Round schedule and correlator ties
    // ------------------------------------------------------------------------

    // A test panel's echo for one round: two taps that tie, or one tap
    // (winner equal to loser). align is the panel's integer correction less
    // the reference's during the window.
    typedef struct {
        int winner;
        int loser;
        bit negative;
        int align;
        bit reseed;
    } round_plan_t;

    function automatic round_plan_t plan_entry(int winner, int loser, bit negative, int align, bit reseed);
        round_plan_t entry;
        entry.winner = winner;
        entry.loser = loser;
        entry.negative = negative;
        entry.align = align;
        entry.reseed = reseed;
        return entry;
    endfunction

    // Weights (-2, -1) make both parts of the tied correlations negative
    // and (2, 1) positive, so a low bit lost in one lag's sums moves its
    // power up in one of the two rounds and down in the other.
    function automatic void echo_setup(int p, round_plan_t entry);
        echo_taps[p][0] = entry.winner;
        echo_taps[p][1] = entry.loser;
        echo_tap_count[p] = (entry.winner == entry.loser) ? 1 : 2;
        echo_align[p] = entry.align;
        echo_weight_i[p] = entry.negative ? -2 : 2;
        echo_weight_q[p] = entry.negative ? -1 : 1;
    endfunction

    function automatic void check_round(round_plan_t entry, int round);
        int span;
        span = (lags - 1) / 2;
        if (entry.winner == entry.loser) begin
            check(model.error_coarse && model.error_value == 4096 * entry.winner,
                  $sformatf("round %0d: single echo at lag %0d gives e = %0d", round, entry.winner, model.error_value));
            return;
        end
        check(model.power[entry.winner] == model.power[entry.loser] && model.power[entry.winner] > 0,
              $sformatf("round %0d: lags %0d and %0d do not tie (%0d, %0d)", round, entry.winner, entry.loser,
                        model.power[entry.winner], model.power[entry.loser]));
        for (int lag = -span; lag <= span; lag++) begin
            if (lag != entry.winner && lag != entry.loser) begin
                check(model.power[lag] < model.power[entry.winner],
                      $sformatf("round %0d: lag %0d is not below the tie", round, lag));
            end
        end
        if (entry.winner == 0) begin
            check(!model.error_coarse && model.error_value == ((entry.loser > 0) ? 2048 : -2048),
                  $sformatf("round %0d: tie of lags 0 and %0d gives e = %0d", round, entry.loser, model.error_value));
        end else begin
            check(model.error_coarse && model.error_value == 4096 * entry.winner,
                  $sformatf("round %0d: tie won by lag %0d gives e = %0d", round, entry.winner, model.error_value));
        end
    endfunction

    task automatic test_rounds();
        round_plan_t plan [$];
        int          span;
        int          panel;
        longint      round_start;
        longint      mask_cycle;
        int          rounds_before;
        int          reports_before;

        signal_kind = SIGNAL_ECHO;
        power_up(32'h000B_0000 - 32'd45);
        span = (lags - 1) / 2;

        // Rounds 0 to 2 tie lags 0 and -1 without a reseed, so with zero
        // gains each panel leaves its round at 11.0 with an integrator of
        // 10.5. Rounds 3 to 5 are a single echo one sample late, whose
        // coarse update takes the panel to 9.5, a step of two at any LAGS.
        plan.push_back(plan_entry(0, -1, 1, 0, 0));
        plan.push_back(plan_entry(0, -1, 0, 0, 0));
        plan.push_back(plan_entry(0, -1, 1, 0, 0));
        for (int p = 1; p < 4; p++) begin
            plan.push_back(plan_entry(1, 1, 1, 1, 1));
        end
        plan.push_back(plan_entry(0, 1, 1, 0, 1));
        plan.push_back(plan_entry(-1, 1, 1, 0, 1));
        plan.push_back(plan_entry(0, 1, 0, 0, 1));
        plan.push_back(plan_entry(-1, 1, 0, 0, 1));
        for (int distance = 1; distance < span; distance++) begin
            for (int negative = 1; negative >= 0; negative--) begin
                plan.push_back(plan_entry(distance, distance + 1, 1'(negative), 0, 1));
                plan.push_back(plan_entry(-distance, -distance - 1, 1'(negative), 0, 1));
            end
        end

        put(0, write_command(ADDR_SOS_MASK, 24'hFF));
        put(1, write_command(ADDR_GAINS, 24'h00));
        launch();
        for (int p = 0; p < 4; p++) begin
            put(p, write_command(seed_address(p), correction_value(10.0)));
        end
        launch();
        for (int p = 1; p < 4; p++) begin
            echo_setup(p, plan[p - 1]);
        end
        run(40);

        // Windows start on timestamps that are multiples of 256, so every
        // update reads samples away from the quiet ones. The first window
        // starts in its arming cycle. Commands during a window go on lanes
        // outside the round.
        enable_tracking_at(24'h3, 3, 10, 8'hFF, 8'h00);
        run_until_rounds(1);
        check(model.start_cycle == model.arm_cycle, "first window did not start in its arming cycle");

        // Planned rounds. Each test panel is reseeded and set up for its next
        // round while the round after it lies between window and update.
        for (int round = 0; round < plan.size(); round++) begin
            run_until_rounds(round + 1);
            round_start = model.start_cycle;
            panel = 1 + round % 3;
            check(model.round_test == panel && model.round_ref == 0, $sformatf("round %0d measures panel %0d", round, model.round_test));
            run_until_cycle(round_start + 600);
            check_round(plan[round], round);
            if (round > 0) begin
                if (plan[round - 1].reseed) begin
                    write_register(seed_address(1 + (round - 1) % 3), correction_value(10.0), 0);
                end
                if (round + 2 < plan.size()) begin
                    echo_setup(1 + (round - 1) % 3, plan[round + 2]);
                end
            end
        end
        run_until_cycle(round_start + 892);
        put(0, write_command(seed_address(panel), correction_value(10.0)));
        put(1, write_command(ADDR_CTRL, 24'h2));
        launch();
        for (int p = 1; p < 4; p++) begin
            check(model.shift_two_count[p] >= 2 && model.held_fraction_steps[p] >= 1,
                  $sformatf("panel %0d made no step of two that keeps its fraction", p));
        end

        // SOS_MASK 0xEC written in the word of timestamp 0x12. Both 0x12
        // and 0x13 are sos bits under the new mask and neither is under the
        // old one, so the window must start on 0x13.
        run(40);
        write_register(ADDR_SOS_MASK, 24'hFF, 0);
        rounds_before = model.rounds_started;
        while (timestamp[7:0] != 8'h12) begin
            launch();
        end
        write_register(ADDR_SOS_MASK, 24'hEC, 2);
        mask_cycle = capture_cycle;
        launch();
        write_register(ADDR_CTRL, 24'h3, 3);
        run_until_rounds(rounds_before + 1);
        check(model.round_test == 1, "first round after TRACK_EN rose is not panel 1");
        check(model.start_cycle == mask_cycle + 19, "window did not start on the first word under the new SOS_MASK");

        // TRACK_EN cleared while the next round waits for its sos bit. The
        // round still runs and reports, and no round follows it.
        round_start = model.start_cycle;
        reports_before = reports_seen[2];
        run_until_cycle(round_start + ARM_DELAY + 20);
        check(model.round_state == ROUND_WAIT && model.round_test == 2, "second round is not waiting for its window");
        write_register(ADDR_CTRL, 24'h2, 3);
        run_until_rounds(rounds_before + 2);
        round_start = model.start_cycle;
        run_until_cycle(round_start + 1100);
        check(model.rounds_started == rounds_before + 2 && model.round_state == ROUND_IDLE, "rounds after TRACK_EN fell");
        check(reports_seen[2] == reports_before + 1, "the round that waited gave no report");

        // GAINS and the test panel's seed written between window and update
        put(0, write_command(ADDR_SOS_MASK, 24'hFF));
        for (int p = 1; p < 4; p++) begin
            put(p, write_command(seed_address(p), correction_value(10.0)));
        end
        launch();
        echo_setup(1, plan_entry(0, 1, 1, 0, 1));
        echo_setup(2, plan_entry(0, 1, 1, 0, 1));
        run(40);

        // An sos bit in the cycle before the arming cycle is missed
        rounds_before = model.rounds_started;
        enable_tracking_at(24'h3, 2, 10, 8'hFF, 8'h01);
        run_until_rounds(rounds_before + 1);
        check(model.round_test == 1 && model.start_cycle == model.arm_cycle + 255, "first round after TRACK_EN rose again");
        round_start = model.start_cycle;
        run_until_cycle(round_start + 600);
        check_round(plan_entry(0, 1, 1, 0, 1), plan.size());
        run_until_cycle(round_start + 700);
        write_register(ADDR_GAINS, 24'h21, 1);
        run_until_rounds(rounds_before + 2);
        round_start = model.start_cycle;
        run_until_cycle(round_start + 700);
        write_register(seed_address(2), correction_value(10.25), 3);
        run_until_cycle(round_start + 892);
        write_register(ADDR_CTRL, 24'h2, 0);
        run(20);

        for (int lane = 0; lane < 4; lane++) begin
            put(lane, read_command(updates_address(lane)));
        end
        launch();
        put(0, read_command(ADDR_STATUS));
        for (int lane = 1; lane < 4; lane++) begin
            put(lane, read_command(corr_address(lane)));
        end
        launch();
        drain();
        check(model.ambiguities == 0, model.ambiguity_text);
    endtask

    task automatic test_saturation();
        signal_kind = SIGNAL_FULL_SCALE;
        power_up(32'h0009_0000);
        write_register(seed_address(0), correction_value(2.5), 0);
        write_register(seed_address(1), correction_value(0.5), 1);
        write_register(seed_address(2), correction_value(3.5), 2);
        write_register(seed_address(3), correction_value(1.25), 3);
        run(300);
        write_register(seed_address(3), correction_value(4.5), 1);
        run(300);
        read_map();
        drain();
        $display("full-scale outputs: %0d positive, %0d negative", model.positive_clips, model.negative_clips);
        check(model.positive_clips > 0 && model.negative_clips > 0, "no saturated Farrow output");

        // Carry probes of Horner step a1, each panel at c = 2 and its own m
        for (int p = 0; p < 4; p++) begin
            find_probe_windows(p, 0);
            find_probe_windows(p, 1);
            check(probe_found[p][0] == PROBE_WINDOWS && probe_found[p][1] == PROBE_WINDOWS,
                  $sformatf("panel %0d: too few probe windows", p));
            put(p, write_command(seed_address(p), 24'(2 * 4096 + probe_m[p])));
        end
        launch();
        probe_start = longint'(timestamp) + 10;
        signal_kind = SIGNAL_PROBE;
        run(6 * PROBE_WINDOWS + 30);
        drain();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        #2;
        case (test_name)
            "workload": watchdog_cycles = 10500;
            "steps":    watchdog_cycles = 10500;
            "pull_in":  watchdog_cycles = 11500;
            "rounds":   watchdog_cycles = 32000;
            "seed_collision": watchdog_cycles = 14000;
            default:    watchdog_cycles = 4500;
        endcase
        #(real'(watchdog_cycles) * 4.0 * period_ns);
        $display("watchdog: %s did not finish within %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        int seed;
        seed = 20260101;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #2;
        case (test_name)
            "workload":      test_workload();
            "div_sync":      test_div_sync();
            "reset":         test_reset();
            "time_jump":     test_time_jump();
            "pull_in":       test_pull_in();
            "steps":         test_steps();
            "commands_gaps": test_commands_gaps();
            "registers":     test_registers();
            "saturation":    test_saturation();
            "seed_collision": test_seed_collision();
            "rounds":        test_rounds();
            default: begin
                $display("unknown test %s", test_name);
                errors++;
            end
        endcase

        $display("%s: %0d cycles, %0d mismatches, %0d failed checks", test_name, model.cycle, mismatches, checks_failed);
        if (errors == 0 && mismatches == 0 && checks_failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
