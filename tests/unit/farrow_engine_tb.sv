// ============================================================================
// farrow_engine_tb.sv : unit testbench of farrow_engine and egress
// ============================================================================

`timescale 1ns / 1ps

module farrow_engine_tb;

    // ------------------------------------------------------------------------
    // Coefficients of specification section 4.5.1
    // ------------------------------------------------------------------------

    localparam int GUARD = 5;

    int coefficient [4][6] = '{
        '{  -3,     9,  8184,    -2,     6,    -2},
        '{ 233, -2141, -1276,  4104, -1077,   157},
        '{-154,  1601, -2812,  1398,     8,   -41},
        '{  38,  -531,  1403, -1403,   531,   -38}
    };

    int fraction [4] = '{13, 12, 11, 11};

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------

    logic            clk = 1'b0;
    logic            div4_clk;
    logic [1:0]      count = 2'd0;
    logic            rst = 1'b1;

    logic [4*34-1:0] read_even = '0;
    logic [4*34-1:0] read_odd = '0;
    logic [3:0]      read_newest_odd = '0;
    logic [4*2-1:0]  read_shift = '0;
    logic [4*12-1:0] read_mu = '0;
    logic [4*2-1:0]  read_age_ok = '0;
    logic [3:0]      read_flush = '0;

    logic [1:0]      result_panel;
    logic [31:0]     result_iq;
    logic            result_valid;
    logic            result_sos;

    logic [127:0]    egr_iq;
    logic [3:0]      egr_valid;
    logic [3:0]      lane_sos;

    always #0.5 clk = ~clk;

    clock_gate u_div4_gate (
        .clk         (clk),
        .enable      (count == 2'd0),
        .test_enable (1'b0),
        .gated_clk   (div4_clk)
    );

    farrow_engine u_engine (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .count           (count),
        .read_even       (read_even),
        .read_odd        (read_odd),
        .read_newest_odd (read_newest_odd),
        .read_shift      (read_shift),
        .read_mu         (read_mu),
        .read_age_ok     (read_age_ok),
        .read_flush      (read_flush),
        .result_panel    (result_panel),
        .result_iq       (result_iq),
        .result_valid    (result_valid),
        .result_sos      (result_sos)
    );

    egress u_egress (
        .fs_clk       (clk),
        .div4_clk     (div4_clk),
        .rst_fs       (rst),
        .rst_div4     (rst),
        .scan_en      (1'b0),
        .count        (count),
        .result_panel (result_panel),
        .result_iq    (result_iq),
        .result_valid (result_valid),
        .result_sos   (result_sos),
        .egr_iq       (egr_iq),
        .egr_valid    (egr_valid),
        .lane_sos     (lane_sos)
    );

    // ------------------------------------------------------------------------
    // Reference model of specification section 4.5
    // ------------------------------------------------------------------------

    bit perturb;

    function automatic logic [15:0] farrow(input logic [15:0] x [6], input int mu);
        longint u [4];
        longint a;
        longint y;
        for (int m = 0; m < 4; m++) begin
            longint v;
            int     shift;
            v = 0;
            for (int k = 0; k < 6; k++) begin
                longint c;
                c = longint'(coefficient[m][k]);
                if (perturb && m == 2 && k == 3) begin
                    c = c + 1;
                end
                v = v + c * longint'($signed(x[k]));
            end
            shift = fraction[m] - GUARD;
            u[m] = (v + (longint'(1) <<< (shift - 1))) >>> shift;
        end
        a = u[3];
        for (int m = 2; m >= 0; m--) begin
            a = u[m] + ((a * mu) >>> 12);
        end
        y = (a + (longint'(1) <<< (GUARD - 1))) >>> GUARD;
        if (y > 32767) begin
            y = 32767;
        end
        if (y < -32768) begin
            y = -32768;
        end
        return 16'(y);
    endfunction

    // ------------------------------------------------------------------------
    // Reference model of the histories, section 4.4
    // ------------------------------------------------------------------------

    typedef struct {
        logic [31:0] iq;
        bit          valid;
        bit          sos;
    } entry_t;

    typedef struct {
        logic [33:0] even;
        logic [33:0] odd;
        bit          newest_odd;
        int          shift;
        int          mu;
        bit [1:0]    age_ok;
        bit          flush;
    } bundle_t;

    entry_t  history [4][6];
    int      fill [4];
    int      history_mu [4];
    bundle_t captured [4];
    bundle_t driven [4];

    function automatic void history_clear(input int panel);
        for (int k = 0; k < 6; k++) begin
            history[panel][k] = '{iq: 32'd0, valid: 1'b0, sos: 1'b0};
        end
        fill[panel] = 0;
    endfunction

    function automatic void history_enter(input int panel, input logic [33:0] word, input bit recent);
        entry_t fresh;
        fresh.valid = word[32] && recent;
        fresh.sos = word[33];
        fresh.iq = fresh.valid ? word[31:0] : history[panel][0].iq;
        for (int k = 5; k > 0; k--) begin
            history[panel][k] = history[panel][k-1];
        end
        history[panel][0] = fresh;
        if (fill[panel] < 6) begin
            fill[panel] = fill[panel] + 1;
        end
    endfunction

    function automatic void history_update(input int panel, input bundle_t read);
        logic [33:0] newer;
        logic [33:0] older;
        newer = read.newest_odd ? read.odd : read.even;
        older = read.newest_odd ? read.even : read.odd;
        if (read.flush) begin
            history_clear(panel);
        end
        if (read.shift >= 2) begin
            history_enter(panel, older, read.age_ok[1]);
            history_enter(panel, newer, read.age_ok[0]);
        end else if (read.shift == 1) begin
            history_enter(panel, newer, read.age_ok[0]);
        end
        history_mu[panel] = read.mu;
    endfunction

    // ------------------------------------------------------------------------
    // Expected results by the edge at which they are observed
    // ------------------------------------------------------------------------

    typedef struct {
        longint      loaded;
        int          panel;
        logic [31:0] iq;
        bit          valid;
        bit          sos;
        bit          saturation_case;
    } result_t;

    result_t expected [longint];
    bit      reset_at [longint];
    result_t seen_at  [longint];

    // Register contents after resets, as the device must hold them
    function automatic result_t apply_reset(input result_t result);
        result_t out;
        out = result;
        for (longint e = result.loaded; e < result.loaded + 12; e++) begin
            if (reset_at.exists(e) && reset_at[e]) begin
                out.panel = 0;
                out.valid = 1'b0;
                out.sos = 1'b0;
            end
        end
        return out;
    endfunction

    function automatic bit reset_between(input longint first, input longint last);
        for (longint e = first; e <= last; e++) begin
            if (reset_at.exists(e) && reset_at[e]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int unsigned seed = 1;
    int          reads = 3000;
    bit          directed_saturation;
    int          directed_step = -1;
    bit          released_fresh [4];

    function automatic logic [15:0] random_sample();
        int pick;
        pick = $urandom_range(0, 19);
        if (pick == 0) begin
            return 16'h7fff;
        end
        if (pick == 1) begin
            return 16'h8000;
        end
        return 16'($urandom);
    endfunction

    function automatic bundle_t random_bundle();
        bundle_t read;
        int      pick;
        read.even = {1'($urandom_range(0, 9) == 0), 1'($urandom_range(0, 9) != 0), random_sample(), random_sample()};
        read.odd = {1'($urandom_range(0, 9) == 0), 1'($urandom_range(0, 9) != 0), random_sample(), random_sample()};
        read.newest_odd = 1'($urandom);
        pick = $urandom_range(0, 19);
        read.shift = (pick < 2) ? 0 : (pick < 5) ? 2 : 1;
        pick = $urandom_range(0, 19);
        read.mu = (pick == 0) ? 0 : (pick == 1) ? 4095 : (pick == 2) ? 2048 : int'($urandom_range(0, 4095));
        pick = $urandom_range(0, 19);
        read.age_ok = (pick == 0) ? 2'b00 : (pick == 1) ? 2'b01 : (pick == 2) ? 2'b10 : 2'b11;
        read.flush = ($urandom_range(0, 59) == 0);
        if (read.flush) begin
            read.shift = 1;
        end
        return read;
    endfunction

    function automatic bundle_t idle_bundle();
        bundle_t read;
        read = '{even: '0, odd: '0, newest_odd: 1'b0, shift: 0, mu: 0, age_ok: 2'b00, flush: 1'b0};
        return read;
    endfunction

    // Six full-scale samples, + - + + - + on I and the opposite on Q, mu = 0.5
    function automatic bundle_t saturation_bundle(input int step);
        bundle_t     read;
        logic [15:0] high;
        logic [15:0] low;
        bit          plus;
        plus = (step == 0) || (step == 2) || (step == 3) || (step == 5);
        high = plus ? 16'h7fff : 16'h8000;
        low = plus ? 16'h8000 : 16'h7fff;
        read = '{even: {2'b01, high, low}, odd: '0, newest_odd: 1'b0, shift: 1, mu: 2048, age_ok: 2'b11, flush: step == 0};
        return read;
    endfunction

    task automatic drive(input int panel, input bundle_t read);
        driven[panel] = read;
        read_even[34*panel +: 34] <= read.even;
        read_odd[34*panel +: 34] <= read.odd;
        read_newest_odd[panel] <= read.newest_odd;
        read_shift[2*panel +: 2] <= 2'(read.shift);
        read_mu[12*panel +: 12] <= 12'(read.mu);
        read_age_ok[2*panel +: 2] <= read.age_ok;
        read_flush[panel] <= read.flush;
    endtask

    // ------------------------------------------------------------------------
    // Checking, one process on every clk_fs edge
    // ------------------------------------------------------------------------

    longint  edge_number = 0;
    int      read_number = 0;
    int      reset_cycles = 32;
    int      checks = 0;
    int      failed_checks = 0;
    int      errors = 0;
    int      valid_results = 0;
    int      saturated_results = 0;
    int      saturation_checks = 0;
    int      egress_checks = 0;
    int      shifts [3] = '{0, 0, 0};
    int      flushes = 0;
    int      resets = 0;
    result_t egress_lanes [4];
    bit      egress_known = 1'b0;

    bit      check_failed;

    task automatic fail(input string message);
        errors++;
        check_failed = 1'b1;
        if (errors <= 10) begin
            $display("ERROR edge %0d: %s", edge_number, message);
        end
    endtask

    always @(posedge clk) begin
        logic [1:0] count_before;
        int         panel;
        logic [15:0] taps_i [6];
        logic [15:0] taps_q [6];
        result_t    window;

        count_before = count;
        reset_at[edge_number] = rst;

        // Result register, loaded 12 edges after the window
        if (expected.exists(edge_number)) begin
            result_t want;
            want = apply_reset(expected[edge_number]);
            seen_at[edge_number] = want;
            if (want.loaded >= 4) begin
                checks++;
                check_failed = 1'b0;
                if (result_panel != 2'(want.panel) || result_valid != want.valid || result_sos != want.sos) begin
                    fail($sformatf("tags panel %0d valid %0d sos %0d, expected %0d %0d %0d",
                                   result_panel, result_valid, result_sos, want.panel, want.valid, want.sos));
                end
                if (result_iq !== want.iq) begin
                    fail($sformatf("panel %0d result %h, expected %h", want.panel, result_iq, want.iq));
                end
                if (want.valid) begin
                    valid_results++;
                end
                if (want.iq[31:16] == 16'h7fff || want.iq[31:16] == 16'h8000) begin
                    saturated_results++;
                end
                if (want.saturation_case) begin
                    saturation_checks++;
                    if (want.iq != {16'h7fff, 16'h8000} || result_iq != {16'h7fff, 16'h8000}) begin
                        fail($sformatf("full-scale case gave %h, expected 7fff8000", result_iq));
                    end
                end
                if (check_failed) begin
                    failed_checks++;
                end
            end
            expected.delete(edge_number);
        end

        // Egress ports, held for the whole clk_div4 cycle
        if (egress_known) begin
            check_failed = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                logic [31:0] want_iq;
                want_iq = egress_lanes[lane].valid ? egress_lanes[lane].iq : 32'd0;
                if (egr_iq[32*lane +: 32] !== want_iq || egr_valid[lane] !== egress_lanes[lane].valid
                        || lane_sos[lane] !== egress_lanes[lane].sos) begin
                    fail($sformatf("egress lane %0d %h/%0d/%0d, expected %h/%0d/%0d", lane,
                                   egr_iq[32*lane +: 32], egr_valid[lane], lane_sos[lane],
                                   want_iq, egress_lanes[lane].valid, egress_lanes[lane].sos));
                end
            end
            egress_checks++;
            if (check_failed) begin
                failed_checks++;
            end
        end

        // Window register load at this edge
        panel = int'(2'(count_before + 2'd1));
        for (int k = 0; k < 6; k++) begin
            taps_i[k] = history[panel][k].iq[31:16];
            taps_q[k] = history[panel][k].iq[15:0];
        end
        window.loaded = edge_number;
        window.panel = panel;
        window.iq = {farrow(taps_i, history_mu[panel]), farrow(taps_q, history_mu[panel])};
        window.valid = history[panel][2].valid && fill[panel] == 6;
        window.sos = history[panel][2].sos;
        window.saturation_case = (panel == 0) && (directed_step == 6) && (count_before == 2'd3);
        expected[edge_number + 12] = window;

        // Capture and history registers
        if (rst) begin
            for (int p = 0; p < 4; p++) begin
                captured[p] = idle_bundle();
                history_clear(p);
                history_mu[p] = 0;
            end
        end else if (count_before == 2'd1) begin
            for (int p = 0; p < 4; p++) begin
                captured[p] = driven[p];
            end
        end else if (count_before == 2'd2) begin
            for (int p = 0; p < 4; p++) begin
                history_update(p, captured[p]);
            end
        end

        // Egress port registers at the clk_div4 edge
        if (count_before == 2'd0) begin
            for (int lane = 0; lane < 4; lane++) begin
                longint present;
                present = edge_number - 5 + longint'(lane);
                if (seen_at.exists(present) && !reset_between(present, edge_number)) begin
                    egress_lanes[lane] = seen_at[present];
                end else begin
                    egress_lanes[lane] = '{loaded: 0, panel: 0, iq: 32'd0, valid: 1'b0, sos: 1'b0,
                                           saturation_case: 1'b0};
                end
            end
            egress_known = (edge_number > 40);
            seen_at.delete(edge_number - 8);
            reset_at.delete(edge_number - 24);
        end

        // New read bundles and reset at the clk_div4 edge
        if (count_before == 2'd0) begin
            bit next_reset;
            next_reset = 1'b0;
            if (reset_cycles > 0) begin
                reset_cycles--;
                next_reset = (reset_cycles > 0);
            end else if (read_number > 200 && (directed_step < 0 || directed_step > 6)
                         && $urandom_range(0, 299) == 0) begin
                reset_cycles = $urandom_range(1, 6);
                next_reset = 1'b1;
                resets++;
            end
            rst <= next_reset;

            for (int p = 0; p < 4; p++) begin
                bundle_t read;
                if (rst || next_reset) begin
                    // The buffer issues no read in reset, and flushes on the first one
                    read = idle_bundle();
                    released_fresh[p] = 1'b1;
                end else if (p == 0 && directed_step >= 0 && directed_step < 6) begin
                    read = saturation_bundle(directed_step);
                end else begin
                    read = random_bundle();
                    if (released_fresh[p]) begin
                        read.flush = 1'b1;
                        read.shift = 1;
                        released_fresh[p] = 1'b0;
                    end
                end
                shifts[read.shift]++;
                if (read.flush) begin
                    flushes++;
                end
                drive(p, read);
            end

            if (!rst && !next_reset && directed_step >= 0 && directed_step < 6) begin
                directed_step++;
            end else if (directed_step == 6) begin
                directed_step = 7;
            end
            if (!rst && !next_reset && read_number == reads / 2 && directed_step < 0) begin
                directed_step = 0;
            end
            read_number++;
        end

        count <= count + 2'd1;
        edge_number++;

        if (read_number > reads) begin
            $display("reads %0d, results checked %0d (valid %0d, saturated %0d), egress edges checked %0d",
                     reads, checks, valid_results, saturated_results, egress_checks);
            $display("shifts of 0/1/2: %0d/%0d/%0d, flushes %0d, resets in traffic %0d, full-scale case checks %0d",
                     shifts[0], shifts[1], shifts[2], flushes, resets, saturation_checks);
            if (saturation_checks == 0) begin
                fail("full-scale case not reached");
                failed_checks++;
            end
            $display("%0d passed, %0d failed", checks + egress_checks - failed_checks, failed_checks);
            if (errors == 0) begin
                $display("UNIT PASS");
            end else begin
                $display("UNIT FAIL");
            end
            $finish;
        end
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("reads=%d", reads)) begin
        end
        perturb = $test$plusargs("perturb");
        void'($urandom(seed));
        for (int p = 0; p < 4; p++) begin
            history_clear(p);
            history_mu[p] = 0;
            captured[p] = idle_bundle();
            driven[p] = idle_bundle();
            released_fresh[p] = 1'b1;
        end
    end

endmodule
