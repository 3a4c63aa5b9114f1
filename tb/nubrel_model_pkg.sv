// ============================================================================
// nubrel_model_pkg.sv : clk_div4 cycle model of nubrel_tae
// ============================================================================

`timescale 1ns / 1ps

package nubrel_model_pkg;

    import farrow_coefficients_pkg::*;

    // ------------------------------------------------------------------------
    // Block constants
    // ------------------------------------------------------------------------

    localparam int     PANELS        = 4;
    localparam int     BUFFER_DEPTH  = 512;
    localparam int     HISTORY_DEPTH = 6;
    localparam int     QUEUE_DEPTH   = 16;
    localparam int     WINDOW_LENGTH = 512;
    localparam int     RESYNC_CYCLES = 16;
    localparam longint EGRESS_DELAY  = 6;
    localparam longint COMPUTE_DELAY = 889;
    localparam longint UPDATE_DELAY  = 890;
    localparam longint ARM_DELAY     = 896;
    localparam longint DMAX          = 64'h1FEFFF;

    localparam logic [6:0] ADDR_ID        = 7'h00;
    localparam logic [6:0] ADDR_CTRL      = 7'h01;
    localparam logic [6:0] ADDR_REF_PANEL = 7'h02;
    localparam logic [6:0] ADDR_GAINS     = 7'h03;
    localparam logic [6:0] ADDR_SOS_MASK  = 7'h04;
    localparam logic [6:0] ADDR_SEED      = 7'h08;
    localparam logic [6:0] ADDR_CORR      = 7'h0C;
    localparam logic [6:0] ADDR_STATUS    = 7'h10;
    localparam logic [6:0] ADDR_UPDATES   = 7'h14;

    localparam int BIT_REPLY_OVERFLOW = 0;
    localparam int BIT_PHASE_SLIP     = 1;
    localparam int BIT_SAT            = 2;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    typedef struct {
        logic [127:0] iq;
        logic [3:0]   valid;
        logic [3:0]   ctrl;
        logic [31:0]  timestamp;
    } ingress_word_t;

    // One sample as stored in a buffer, a history or an egress lane. A sos
    // bit is unknown when it comes from a word never written since power-up.
    typedef struct {
        logic [31:0] iq;
        bit          valid;
        bit          sos;
        bit          sos_known;
        bit          written;
    } sample_t;

    typedef struct {
        bit          track_enable;
        bit          report_enable;
        logic [1:0]  ref_panel;
        logic [3:0]  gain_ki;
        logic [3:0]  gain_kp;
        logic [7:0]  sos_mask;
        logic [20:0] seed    [PANELS];
        logic [5:0]  status;
        logic [15:0] updates [PANELS];
    } registers_t;

    typedef enum int {
        ROUND_IDLE,
        ROUND_WAIT,
        ROUND_CAPTURE,
        ROUND_HOLD
    } round_state_t;

    // ------------------------------------------------------------------------
    // Farrow arithmetic, one rail
    // ------------------------------------------------------------------------

    // Aligned subfilter output u(order)
    function automatic longint farrow_term(input longint x [HISTORY_DEPTH], input int order);
        longint v;
        int     shift;

        v = 0;
        for (int age = 0; age < HISTORY_DEPTH; age++) begin
            v += longint'(COEF[order][age]) * x[age];
        end
        shift = COEF_FRAC[order] - GUARD_BITS;
        return (v + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    // Result before the output saturation. A delta adds to the product sum
    // of Horner step `step` (a2, a1 or a0) before its floor, which lets the
    // testbench find windows whose output a carry there would change.
    function automatic longint farrow_rail_raw(input longint x [HISTORY_DEPTH], input int m,
                                               input int step = -1, input longint delta = 0);
        longint a;

        a = farrow_term(x, 3);
        a = farrow_term(x, 2) + ((a * longint'(m) + ((step == 2) ? delta : 0)) >>> MU_BITS);
        a = farrow_term(x, 1) + ((a * longint'(m) + ((step == 1) ? delta : 0)) >>> MU_BITS);
        a = farrow_term(x, 0) + ((a * longint'(m) + ((step == 0) ? delta : 0)) >>> MU_BITS);

        return (a + (longint'(1) <<< (GUARD_BITS - 1))) >>> GUARD_BITS;
    endfunction

    function automatic logic [15:0] farrow_rail(input longint x [HISTORY_DEPTH], input int m,
                                                input int step = -1, input longint delta = 0);
        longint y;
        y = farrow_rail_raw(x, m, step, delta);
        if (y > 32767) begin
            y = 32767;
        end
        if (y < -32768) begin
            y = -32768;
        end
        return y[15:0];
    endfunction

    function automatic longint clamp_correction(input longint value, inout bit saturated);
        if (value < 0) begin
            saturated = 1'b1;
            return 0;
        end
        if (value > DMAX) begin
            saturated = 1'b1;
            return DMAX;
        end
        return value;
    endfunction

    function automatic longint upper_byte(input logic [15:0] rail);
        return longint'($signed(rail[15:8]));
    endfunction

    // ------------------------------------------------------------------------
    // Block model
    // ------------------------------------------------------------------------

    class nubrel_model;

        int     lags;
        longint cycle;

        // Resets
        bit     sync_first_last;
        bit     rst_cfg;
        bit     rst_cfg_last;
        bit     rst_div4;
        bit     rst_div4_last;
        bit     accepted;
        bit     slip_event;
        int     resync_left;

        // Comparison masks
        longint mask_egress_until;
        longint mask_status_until;
        bit     check_egress;
        bit     check_status;

        // Configuration and status
        registers_t  regs;
        registers_t  working;
        bit          seed_pulse      [PANELS];
        logic [20:0] seed_pulse_value [PANELS];
        bit          seed_next       [PANELS];
        logic [20:0] seed_next_value [PANELS];

        // Reply queue and egr_status
        logic [31:0] queue  [$];
        logic [31:0] pushes [$];
        bit          overflow_event;
        logic [31:0] status_register;
        bit          status_register_valid;
        logic [31:0] egr_status;
        bit          egr_status_valid;

        // Alignment buffers
        sample_t     buffer [PANELS][BUFFER_DEPTH];
        int          write_count [PANELS];
        logic [31:0] last_time;
        bit          last_time_valid;

        // Read control and histories
        int          corr_int   [PANELS];
        int          corr_frac  [PANELS];
        longint      read_target [PANELS];
        bit          flush_pending [PANELS];
        sample_t     history [PANELS][HISTORY_DEPTH];
        int          fill [PANELS];

        // Engine results on their way to egress
        sample_t     ring       [8][PANELS];
        longint      ring_cycle [8];
        sample_t     egress     [PANELS];

        // Tracker
        round_state_t round_state;
        int          round_ref;
        int          round_test;
        int          last_test;
        bit          first_round;
        bit          track_enable_last;
        longint      arm_cycle;
        longint      start_cycle;
        int          window_index;
        logic [31:0] window_ref  [WINDOW_LENGTH];
        logic [31:0] window_test [WINDOW_LENGTH];
        longint      error_value;
        bit          error_coarse;
        longint      power [-3:3];
        longint      acc      [PANELS];
        longint      target_d [PANELS];
        longint      computed_acc;
        longint      computed_target;
        bit          computed_saturated;
        bit          seed_in_compute;
        bit          target_load [PANELS];
        longint      target_load_value;
        bit          update_event [PANELS];
        bit          sat_event    [PANELS];
        bit          report_push;
        logic [31:0] report_word;

        // Figures and notes for the testbench
        int          shift_zero_count [PANELS];
        int          shift_two_count  [PANELS];
        int          held_fraction_steps [PANELS];
        int          coarse_updates;
        int          fine_updates;
        int          saturated_updates;
        int          dropped_updates;
        int          positive_clips;
        int          negative_clips;
        int          reports_pushed;
        int          rounds_started;
        int          ambiguities;
        string       ambiguity_text;
        longint      last_update_cycle [PANELS];
        longint      last_seed_cycle [PANELS];
        longint      last_error [PANELS];
        bit          verbose;

        // With lags_value 0 the ID reply carries LAGS = 0 until the
        // testbench sets lags from the design's own reply.
        function new(int lags_value = 0);
            lags = lags_value;
            cycle = -1;
            sync_first_last = 1'b0;
            rst_cfg_last = 1'b1;
            rst_div4_last = 1'b1;
            resync_left = 0;
            mask_egress_until = 3;
            mask_status_until = 3;
            last_time = '0;
            last_time_valid = 1'b0;
            verbose = 1'b0;
            coarse_updates = 0;
            fine_updates = 0;
            saturated_updates = 0;
            dropped_updates = 0;
            positive_clips = 0;
            negative_clips = 0;
            reports_pushed = 0;
            rounds_started = 0;
            ambiguities = 0;
            ambiguity_text = "";
            for (int p = 0; p < PANELS; p++) begin
                for (int x = 0; x < BUFFER_DEPTH; x++) begin
                    buffer[p][x] = '{iq: '0, valid: 1'b0, sos: 1'b0, sos_known: 1'b0, written: 1'b0};
                end
                shift_zero_count[p] = 0;
                shift_two_count[p] = 0;
                held_fraction_steps[p] = 0;
                last_update_cycle[p] = -1;
                last_seed_cycle[p] = -1;
                last_error[p] = 0;
                seed_pulse[p] = 1'b0;
                seed_pulse_value[p] = '0;
                seed_next[p] = 1'b0;
                seed_next_value[p] = '0;
            end
            reset_registers();
            reset_data_path();
            status_register = '0;
            status_register_valid = 1'b0;
            egr_status = '0;
            egr_status_valid = 1'b0;
            for (int p = 0; p < PANELS; p++) begin
                egress[p] = empty_sample();
            end
            track_enable_last = 1'b0;
        endfunction

        // --------------------------------------------------------------------
        // Small functions
        // --------------------------------------------------------------------

        static function sample_t empty_sample();
            sample_t s;
            s.iq = '0;
            s.valid = 1'b0;
            s.sos = 1'b0;
            s.sos_known = 1'b1;
            s.written = 1'b0;
            return s;
        endfunction

        function void note_ambiguity(string text);
            ambiguities++;
            if (ambiguity_text == "") begin
                ambiguity_text = $sformatf("cycle %0d: %s", cycle, text);
            end
        endfunction

        function longint correction(int p);
            return longint'(corr_int[p]) * 4096 + longint'(corr_frac[p]);
        endfunction

        function void reset_registers();
            regs.track_enable = 1'b0;
            regs.report_enable = 1'b0;
            regs.ref_panel = '0;
            regs.gain_ki = 4'h1;
            regs.gain_kp = 4'hF;
            regs.sos_mask = '0;
            regs.status = '0;
            for (int p = 0; p < PANELS; p++) begin
                regs.seed[p] = '0;
                regs.updates[p] = '0;
            end
            queue.delete();
            for (int p = 0; p < PANELS; p++) begin
                seed_next[p] = 1'b0;
            end
        endfunction

        // Data path reset: buffer control, histories, pipeline, egress and
        // tracker. Corrections restart from the stored seeds.
        function void reset_data_path();
            for (int p = 0; p < PANELS; p++) begin
                write_count[p] = 0;
                corr_int[p] = int'(regs.seed[p][20:12]);
                corr_frac[p] = int'(regs.seed[p][11:0]);
                read_target[p] = longint'(regs.seed[p]);
                acc[p] = longint'(regs.seed[p]);
                target_d[p] = longint'(regs.seed[p]);
                flush_pending[p] = 1'b1;
                flush_history(p);
            end
            for (int r = 0; r < 8; r++) begin
                ring_cycle[r] = -100;
            end
            last_time_valid = 1'b0;
            round_state = ROUND_IDLE;
            first_round = 1'b1;
            last_test = 0;
        endfunction

        function void flush_history(int p);
            for (int age = 0; age < HISTORY_DEPTH; age++) begin
                history[p][age] = empty_sample();
            end
            fill[p] = 0;
        endfunction

        // --------------------------------------------------------------------
        // One clk_div4 cycle. word is the ingress word captured at the edge
        // that starts the cycle, rst_n_sample the rst_n level that edge
        // samples, and slip marks the first clk_div4 edge after the holds of
        // a disagreeing div_sync pulse.
        // --------------------------------------------------------------------

        function void step(ingress_word_t word, bit rst_n_sample, bit slip);
            cycle++;

            // Resets of this cycle. rst_n may take four cycles to reach the
            // ports, so they are not compared in that time. The egress of
            // the first cycle of a resynchronisation was loaded at the edge
            // that starts the reset and is not compared either.
            rst_cfg = !sync_first_last;
            if (sync_first_last && !rst_n_sample) begin
                mask_egress_until = cycle + 3;
                mask_status_until = cycle + 3;
            end
            sync_first_last = rst_n_sample;
            slip_event = slip;
            if (slip) begin
                resync_left = RESYNC_CYCLES;
                if (mask_egress_until < cycle) begin
                    mask_egress_until = cycle;
                end
            end
            rst_div4 = rst_cfg_last || (resync_left > 0);
            if (resync_left > 0) begin
                resync_left--;
            end
            accepted = !rst_div4_last && !rst_div4;

            // Port registers, loaded at the edge
            load_egress();
            egr_status = status_register;
            egr_status_valid = status_register_valid;
            check_egress = (cycle > mask_egress_until);
            check_status = (cycle > mask_status_until);

            // Measurement loop on this cycle's egress
            for (int p = 0; p < PANELS; p++) begin
                target_load[p] = 1'b0;
                update_event[p] = 1'b0;
                sat_event[p] = 1'b0;
            end
            report_push = 1'b0;
            if (!rst_div4) begin
                run_tracker();
            end

            // Commands in lane order, then the report
            working = regs;
            pushes.delete();
            overflow_event = 1'b0;
            for (int p = 0; p < PANELS; p++) begin
                seed_next[p] = 1'b0;
            end
            if (accepted && !rst_cfg) begin
                for (int lane = 0; lane < PANELS; lane++) begin
                    if (word.ctrl[lane]) begin
                        run_command(word.iq[32*lane +: 32]);
                    end
                end
            end
            if (report_push) begin
                push(report_word);
                reports_pushed++;
            end

            // Buffers and histories
            if (accepted) begin
                write_and_read(word);
            end

            end_of_cycle();
        endfunction

        // --------------------------------------------------------------------
        // Egress
        // --------------------------------------------------------------------

        function void load_egress();
            int     slot;
            longint source;

            source = cycle - EGRESS_DELAY;
            slot = int'(source & 7);
            for (int p = 0; p < PANELS; p++) begin
                if (!rst_div4_last && source >= 0 && ring_cycle[slot] == source) begin
                    egress[p] = ring[slot][p];
                end else begin
                    egress[p] = empty_sample();
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Commands and registers
        // --------------------------------------------------------------------

        function void push(logic [31:0] entry);
            if (queue.size() + pushes.size() >= QUEUE_DEPTH) begin
                overflow_event = 1'b1;
            end else begin
                pushes.push_back(entry);
            end
        endfunction

        function logic [23:0] read_register(logic [6:0] address);
            logic [23:0] value;
            value = '0;
            case (address)
                ADDR_ID:        value = 24'h7AE110 | 24'(lags);
                ADDR_CTRL:      value = {22'd0, working.report_enable, working.track_enable};
                ADDR_REF_PANEL: value = {22'd0, working.ref_panel};
                ADDR_GAINS:     value = {16'd0, working.gain_kp, working.gain_ki};
                ADDR_SOS_MASK:  value = {16'd0, working.sos_mask};
                ADDR_STATUS:    value = {18'd0, working.status};
                default: begin
                    if (address >= ADDR_SEED && address < ADDR_SEED + 4) begin
                        value = {3'd0, working.seed[int'(address) - int'(ADDR_SEED)]};
                    end else if (address >= ADDR_CORR && address < ADDR_CORR + 4) begin
                        value = 24'(correction(int'(address) - int'(ADDR_CORR)));
                    end else if (address >= ADDR_UPDATES && address < ADDR_UPDATES + 4) begin
                        value = {8'd0, working.updates[int'(address) - int'(ADDR_UPDATES)]};
                    end
                end
            endcase
            return value;
        endfunction

        function void write_register(logic [6:0] address, logic [23:0] data);
            int     p;
            longint value;
            case (address)
                ADDR_CTRL: begin
                    working.track_enable = data[0];
                    working.report_enable = data[1];
                end
                ADDR_REF_PANEL: working.ref_panel = data[1:0];
                ADDR_GAINS: begin
                    working.gain_ki = data[3:0];
                    working.gain_kp = data[7:4];
                end
                ADDR_SOS_MASK: working.sos_mask = data[7:0];
                ADDR_STATUS:   working.status = working.status & ~data[5:0];
                default: begin
                    if (address >= ADDR_SEED && address < ADDR_SEED + 4) begin
                        p = int'(address) - int'(ADDR_SEED);
                        value = longint'(data[20:0]);
                        if (value > DMAX) begin
                            value = DMAX;
                            sat_event[p] = 1'b1;
                        end
                        working.seed[p] = value[20:0];
                        seed_next[p] = 1'b1;
                        seed_next_value[p] = value[20:0];
                    end
                end
            endcase
        endfunction

        function void run_command(logic [31:0] command);
            logic [6:0] address;
            address = command[30:24];
            if (command[31]) begin
                push({1'b0, address, read_register(address)});
            end else begin
                write_register(address, command[23:0]);
            end
        endfunction

        // Register updates at the edge that ends the cycle
        function void end_of_cycle();
            logic [5:0] events;

            if (rst_cfg) begin
                reset_registers();
                status_register = '0;
                status_register_valid = 1'b0;
            end else begin
                events = '0;
                events[BIT_REPLY_OVERFLOW] = overflow_event;
                events[BIT_PHASE_SLIP] = slip_event;
                for (int p = 0; p < PANELS; p++) begin
                    events[BIT_SAT + p] = sat_event[p];
                    if (update_event[p]) begin
                        working.updates[p] = working.updates[p] + 16'd1;
                    end
                end
                working.status = working.status | events;
                regs = working;
                if (queue.size() > 0) begin
                    status_register = queue.pop_front();
                    status_register_valid = 1'b1;
                end else begin
                    status_register = '0;
                    status_register_valid = 1'b0;
                end
                foreach (pushes[k]) begin
                    queue.push_back(pushes[k]);
                end
            end

            for (int p = 0; p < PANELS; p++) begin
                if (seed_pulse[p]) begin
                    acc[p] = longint'(seed_pulse_value[p]);
                    target_d[p] = longint'(seed_pulse_value[p]);
                    last_seed_cycle[p] = cycle;
                end
                seed_pulse[p] = seed_next[p] && !rst_cfg;
                seed_pulse_value[p] = seed_next_value[p];
            end

            if (rst_div4) begin
                reset_data_path();
            end

            rst_cfg_last = rst_cfg;
            rst_div4_last = rst_div4;
        endfunction

        // --------------------------------------------------------------------
        // Buffers, read control and histories
        // --------------------------------------------------------------------

        function void write_and_read(ingress_word_t word);
            logic [31:0] timestamp;
            bit          time_break;
            bit          sos;
            logic [8:0]  address;
            int          shift;
            int          target_int;
            int          target_frac;

            timestamp = word.timestamp;
            time_break = !last_time_valid || (timestamp != last_time + 32'd1);
            last_time = timestamp;
            last_time_valid = 1'b1;
            sos = ((timestamp[7:0] & regs.sos_mask) == 8'd0);

            // Write slot
            for (int p = 0; p < PANELS; p++) begin
                buffer[p][timestamp[8:0]].iq = word.iq[32*p +: 32];
                buffer[p][timestamp[8:0]].valid = word.valid[p] && !word.ctrl[p];
                buffer[p][timestamp[8:0]].sos = sos;
                buffer[p][timestamp[8:0]].sos_known = 1'b1;
                buffer[p][timestamp[8:0]].written = 1'b1;
                if (time_break) begin
                    write_count[p] = 1;
                end else if (write_count[p] < BUFFER_DEPTH) begin
                    write_count[p]++;
                end
            end

            // Read slot
            for (int p = 0; p < PANELS; p++) begin
                if (seed_pulse[p]) begin
                    corr_int[p] = int'(seed_pulse_value[p][20:12]);
                    corr_frac[p] = int'(seed_pulse_value[p][11:0]);
                    read_target[p] = longint'(seed_pulse_value[p]);
                    flush_pending[p] = 1'b1;
                end else if (target_load[p]) begin
                    read_target[p] = target_load_value;
                end

                if (flush_pending[p]) begin
                    flush_history(p);
                    flush_pending[p] = 1'b0;
                    shift = 1;
                end else begin
                    target_int = int'(read_target[p] >>> 12);
                    target_frac = int'(read_target[p] & 64'hFFF);
                    if (corr_int[p] == target_int) begin
                        corr_frac[p] = target_frac;
                        shift = 1;
                    end else if (corr_int[p] < target_int) begin
                        corr_int[p]++;
                        shift = 0;
                        shift_zero_count[p]++;
                    end else begin
                        corr_int[p]--;
                        shift = 2;
                        shift_two_count[p]++;
                    end
                    if (shift != 1 && corr_int[p] == target_int) begin
                        corr_frac[p] = target_frac;
                    end else if (shift != 1 && corr_frac[p] != target_frac) begin
                        held_fraction_steps[p]++;
                    end
                end

                address = timestamp[8:0] - 9'(corr_int[p]);
                if (shift == 2) begin
                    enter_sample(p, address - 9'd1, timestamp);
                end
                if (shift >= 1) begin
                    enter_sample(p, address, timestamp);
                end
                ring[int'(cycle & 7)][p] = window_output(p);
            end
            ring_cycle[int'(cycle & 7)] = cycle;
        endfunction

        function void enter_sample(int p, logic [8:0] address, logic [31:0] timestamp);
            sample_t    stored;
            sample_t    entry;
            logic [8:0] distance;

            stored = buffer[p][address];
            distance = timestamp[8:0] - address;
            entry.valid = (int'(distance) < write_count[p]) && stored.valid;
            entry.iq = entry.valid ? stored.iq : history[p][0].iq;
            entry.sos = stored.sos;
            entry.sos_known = stored.written && stored.sos_known;
            entry.written = stored.written;
            for (int age = HISTORY_DEPTH - 1; age > 0; age--) begin
                history[p][age] = history[p][age - 1];
            end
            history[p][0] = entry;
            if (fill[p] < HISTORY_DEPTH) begin
                fill[p]++;
            end
        endfunction

        function sample_t window_output(int p);
            sample_t out;
            longint  rail_i [HISTORY_DEPTH];
            longint  rail_q [HISTORY_DEPTH];
            logic [15:0] result_i;
            logic [15:0] result_q;

            out.valid = (fill[p] == HISTORY_DEPTH) && history[p][2].valid;
            out.sos = history[p][2].sos;
            out.sos_known = history[p][2].sos_known;
            out.written = 1'b1;
            out.iq = '0;
            if (out.valid) begin
                for (int age = 0; age < HISTORY_DEPTH; age++) begin
                    rail_i[age] = longint'($signed(history[p][age].iq[31:16]));
                    rail_q[age] = longint'($signed(history[p][age].iq[15:0]));
                end
                result_i = farrow_rail(rail_i, corr_frac[p]);
                result_q = farrow_rail(rail_q, corr_frac[p]);
                out.iq = {result_i, result_q};
                if (result_i == 16'h7FFF || result_q == 16'h7FFF) begin
                    positive_clips++;
                end
                if (result_i == 16'h8000 || result_q == 16'h8000) begin
                    negative_clips++;
                end
            end
            return out;
        endfunction

        // --------------------------------------------------------------------
        // Tracker: rounds, capture, correlation and update
        // --------------------------------------------------------------------

        function int next_test_panel(int reference_panel);
            int candidate;
            if (first_round) begin
                for (int p = 0; p < PANELS; p++) begin
                    if (p != reference_panel) begin
                        return p;
                    end
                end
            end
            candidate = last_test;
            for (int k = 0; k < PANELS; k++) begin
                candidate = (candidate + 1) % PANELS;
                if (candidate != reference_panel) begin
                    return candidate;
                end
            end
            return 0;
        endfunction

        function void arm();
            round_ref = int'(regs.ref_panel);
            round_test = next_test_panel(round_ref);
            first_round = 1'b0;
            last_test = round_test;
            arm_cycle = cycle;
            round_state = ROUND_WAIT;
            if (verbose) begin
                $display("MODEL cycle %0d arm ref %0d test %0d", cycle, round_ref, round_test);
            end
        endfunction

        // A round runs to its update once armed, whatever TRACK_EN does.
        function void run_tracker();
            sample_t reference_lane;

            // The panel of the next round is not specified when TRACK_EN
            // rises again before a round armed earlier has ended.
            if (regs.track_enable && !track_enable_last && round_state != ROUND_IDLE) begin
                note_ambiguity("TRACK_EN rose while an earlier round was still running");
            end
            track_enable_last = regs.track_enable;
            if (!regs.track_enable) begin
                first_round = 1'b1;
            end

            // The first round's capture is armed one cycle after TRACK_EN
            // is read
            if (round_state == ROUND_IDLE && regs.track_enable) begin
                arm();
                arm_cycle = cycle + 1;
            end

            if (round_state == ROUND_HOLD) begin
                if (cycle == start_cycle + COMPUTE_DELAY) begin
                    compute_update();
                end
                if (cycle == start_cycle + UPDATE_DELAY) begin
                    apply_update();
                end
                if (cycle == start_cycle + ARM_DELAY) begin
                    if (regs.track_enable) begin
                        arm();
                    end else begin
                        round_state = ROUND_IDLE;
                    end
                end
            end

            if (round_state == ROUND_CAPTURE) begin
                capture_sample();
            end

            if (round_state == ROUND_WAIT) begin
                reference_lane = egress[round_ref];
                if (!reference_lane.sos_known) begin
                    note_ambiguity($sformatf("unknown sos on reference lane %0d while waiting", round_ref));
                end
                if (reference_lane.sos && cycle >= arm_cycle) begin
                    start_cycle = cycle;
                    window_index = 0;
                    rounds_started++;
                    round_state = ROUND_CAPTURE;
                    capture_sample();
                end
            end
        endfunction

        function void capture_sample();
            window_ref[window_index] = egress[round_ref].iq;
            window_test[window_index] = egress[round_test].iq;
            window_index++;
            if (window_index == WINDOW_LENGTH) begin
                correlate();
                round_state = ROUND_HOLD;
            end
        endfunction

        function void correlate();
            int     half;
            longint re;
            longint im;
            longint ri;
            longint rq;
            longint ti;
            longint tq;
            longint best_power;
            int     best_lag;
            int     order [7];
            longint numerator;
            longint denominator;
            longint magnitude;

            half = (lags - 1) / 2;
            for (int lag = -half; lag <= half; lag++) begin
                re = 0;
                im = 0;
                for (int n = half; n <= WINDOW_LENGTH - 1 - half; n++) begin
                    ri = upper_byte(window_ref[n][31:16]);
                    rq = upper_byte(window_ref[n][15:0]);
                    ti = upper_byte(window_test[n + lag][31:16]);
                    tq = upper_byte(window_test[n + lag][15:0]);
                    re += ri * ti + rq * tq;
                    im += rq * ti - ri * tq;
                end
                power[lag] = (re >>> 9) * (re >>> 9) + (im >>> 9) * (im >>> 9);
            end

            // Ties go to the smaller |l|, then to the negative lag
            order = '{0, -1, 1, -2, 2, -3, 3};
            best_lag = 0;
            best_power = -1;
            for (int k = 0; k < 2 * half + 1; k++) begin
                if (power[order[k]] > best_power) begin
                    best_power = power[order[k]];
                    best_lag = order[k];
                end
            end

            if (best_lag != 0) begin
                error_coarse = 1'b1;
                error_value = 4096 * longint'(best_lag);
            end else begin
                error_coarse = 1'b0;
                numerator = power[1] - power[-1];
                denominator = 2 * (2 * power[0] - power[1] - power[-1]);
                if (denominator == 0) begin
                    error_value = 0;
                end else begin
                    magnitude = (4096 * (numerator < 0 ? -numerator : numerator)) / denominator;
                    error_value = (numerator < 0) ? -magnitude : magnitude;
                end
            end
            if (verbose) begin
                $display("MODEL cycle %0d round ref %0d test %0d start %0d P %0d %0d %0d %0d %0d e %0d%s",
                         cycle, round_ref, round_test, start_cycle,
                         power[-2], power[-1], power[0], power[1], power[2],
                         error_value, error_coarse ? " coarse" : "");
            end
        endfunction

        // A seed write is taken to fall in the cycle whose read first uses
        // it, which is the cycle after the one that captured the command.
        // Specification 5.6 does not say which of the two it means.
        function void compute_update();
            int     t;
            longint ki_term;
            longint kp_term;

            t = round_test;
            seed_in_compute = seed_pulse[t];
            computed_saturated = 1'b0;
            if (error_coarse) begin
                computed_acc = clamp_correction(acc[t] - error_value, computed_saturated);
                computed_target = computed_acc;
            end else begin
                ki_term = error_value >>> regs.gain_ki;
                computed_acc = clamp_correction(acc[t] - ki_term, computed_saturated);
                kp_term = error_value >>> regs.gain_kp;
                computed_target = clamp_correction(computed_acc - kp_term, computed_saturated);
            end
        endfunction

        function void apply_update();
            int t;

            t = round_test;
            last_error[t] = error_value;
            if (seed_in_compute || seed_pulse[t]) begin
                dropped_updates++;
                if (verbose) begin
                    $display("MODEL cycle %0d update panel %0d dropped for a seed write", cycle, t);
                end
                return;
            end
            acc[t] = computed_acc;
            target_d[t] = computed_target;
            if (error_coarse) begin
                coarse_updates++;
            end else begin
                fine_updates++;
            end
            if (computed_saturated) begin
                saturated_updates++;
            end
            target_load[t] = 1'b1;
            target_load_value = target_d[t];
            update_event[t] = 1'b1;
            sat_event[t] = sat_event[t] | computed_saturated;
            last_update_cycle[t] = cycle;
            if (regs.report_enable) begin
                report_push = 1'b1;
                report_word = {1'b1, 2'(t), error_coarse, computed_saturated, 6'd0, 21'(target_d[t])};
            end
            if (verbose) begin
                $display("MODEL cycle %0d update panel %0d D %0d.%04d%s%s", cycle, t,
                         target_d[t] >>> 12, ((target_d[t] & 64'hFFF) * 10000) / 4096,
                         error_coarse ? " coarse" : "", computed_saturated ? " saturated" : "");
            end
        endfunction

    endclass

endpackage
