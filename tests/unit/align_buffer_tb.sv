// ============================================================================
// align_buffer_tb.sv : alignment buffer, ingress and reset unit test
// ============================================================================

`timescale 1ps/1ps

module align_buffer_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int PERIOD      = 941;
    localparam int HIGH_TIME   = 470;
    localparam int PANEL       = 2;
    localparam int LAUNCH      = 1000;
    localparam int REGISTER    = 100;
    localparam int CHECK       = 600;
    localparam int RESYNC      = 16;
    localparam int DEPTH       = 512;
    localparam int DMAX_INT    = 510;

    int seed;
    int model_offset;
    bit early_seed;

    function automatic int draw(input int low, input int high);
        int value;
        value = $random(seed);
        return low + (value & 32'h7fff_ffff) % (high - low + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic clk_fs    = 1'b0;
    logic scan_clk  = 1'b0;
    logic scan_mode = 1'b0;
    logic scan_en   = 1'b0;
    logic div_sync  = 1'b0;
    logic rst_n     = 1'b0;

    logic       fs_clk;
    logic       div2_clk;
    logic       div4_clk;
    logic [1:0] count;
    logic       slip_request;
    logic       rst_cfg;
    logic       rst_div4;
    logic       rst_div2;
    logic       rst_fs;
    logic       slip_event;

    clock_root u_clock_root (
        .clk_fs       (clk_fs),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .div_sync     (div_sync),
        .fs_clk       (fs_clk),
        .div2_clk     (div2_clk),
        .div4_clk     (div4_clk),
        .count        (count),
        .slip_request (slip_request)
    );

    reset_sync u_reset_sync (
        .div4_clk     (div4_clk),
        .div2_clk     (div2_clk),
        .fs_clk       (fs_clk),
        .count        (count),
        .rst_n        (rst_n),
        .slip_request (slip_request),
        .rst_cfg      (rst_cfg),
        .rst_div4     (rst_div4),
        .rst_div2     (rst_div2),
        .rst_fs       (rst_fs),
        .slip_event   (slip_event)
    );

    logic [127:0]    ing_iq    = '0;
    logic [3:0]      ing_valid = '0;
    logic [3:0]      ing_ctrl  = '0;
    logic [31:0]     ing_time  = '0;
    logic [7:0]      sos_mask  = 8'h0f;

    logic [4*34-1:0] write_sample;
    logic [31:0]     write_time;
    logic            time_break;
    logic            write_enable;
    logic [3:0]      command_valid;
    logic [127:0]    command_word;

    ingress u_ingress (
        .clk           (div4_clk),
        .rst           (rst_div4),
        .ing_iq        (ing_iq),
        .ing_valid     (ing_valid),
        .ing_ctrl      (ing_ctrl),
        .ing_time      (ing_time),
        .sos_mask      (sos_mask),
        .write_sample  (write_sample),
        .write_time    (write_time),
        .time_break    (time_break),
        .write_enable  (write_enable),
        .command_valid (command_valid),
        .command_word  (command_word)
    );

    logic        seed_write   = 1'b0;
    logic [20:0] seed_value   = '0;
    logic [20:0] seed_stored  = '0;
    logic        target_load  = 1'b0;
    logic [20:0] target_value = '0;

    logic [33:0] read_even;
    logic [33:0] read_odd;
    logic        read_newest_odd;
    logic [1:0]  read_shift;
    logic [11:0] read_mu;
    logic [1:0]  read_age_ok;
    logic        read_flush;
    logic [20:0] correction;

    align_buffer u_align_buffer (
        .div4_clk        (div4_clk),
        .div2_clk        (div2_clk),
        .rst_div4        (rst_div4),
        .rst_div2        (rst_div2),
        .scan_en         (scan_en),
        .write_sample    (write_sample[34*PANEL +: 34]),
        .write_time      (write_time),
        .time_break      (time_break),
        .write_enable    (write_enable),
        .seed_write      (seed_write),
        .seed_value      (seed_value),
        .seed_stored     (seed_stored),
        .target_load     (target_load),
        .target_value    (target_value),
        .read_even       (read_even),
        .read_odd        (read_odd),
        .read_newest_odd (read_newest_odd),
        .read_shift      (read_shift),
        .read_mu         (read_mu),
        .read_age_ok     (read_age_ok),
        .read_flush      (read_flush),
        .correction      (correction)
    );

    // Stored seed, cleared by rst_n as the configuration registers are
    always @(posedge div4_clk) begin
        if (rst_n !== 1'b1)
            seed_stored <= '0;
        else if (seed_write)
            seed_stored <= seed_value;
    end

    initial begin
        forever begin
            #(PERIOD - HIGH_TIME) clk_fs = 1'b1;
            #(HIGH_TIME) clk_fs = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Error and coverage counts
    // ------------------------------------------------------------------------

    int errors = 0;

    int covered_reads      = 0;
    int covered_data       = 0;
    int covered_hold       = 0;
    int covered_skip       = 0;
    int covered_double     = 0;
    int covered_flush      = 0;
    int covered_old_denied = 0;
    int covered_new_denied = 0;
    int covered_delay      = 0;
    int covered_resync     = 0;
    int covered_releases   = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0d ps: %s", $time, text);
    endtask

    // ------------------------------------------------------------------------
    // Ingress words, by the clk_div4 edge that captures them
    // ------------------------------------------------------------------------

    localparam int WORDS = 8192;

    int           edge_count = 0;
    logic [127:0] sent_iq    [WORDS];
    logic [3:0]   sent_valid [WORDS];
    logic [3:0]   sent_ctrl  [WORDS];
    logic [31:0]  sent_time  [WORDS];
    logic [7:0]   sent_mask  [WORDS];

    // ------------------------------------------------------------------------
    // Buffer model
    // ------------------------------------------------------------------------

    logic [33:0] model_memory [DEPTH];
    bit          model_known  [DEPTH];
    int          model_written;
    int          model_int;
    int          model_frac;
    int          model_target;
    bit          model_flush_pending;

    bit          expect_ready = 1'b0;
    bit          expect_issue;
    int          expect_shift;
    bit          expect_flush;
    bit [1:0]    expect_age;
    int          expect_int;
    int          expect_frac;
    int          expect_newest;
    logic [33:0] expect_even;
    logic [33:0] expect_odd;
    bit          expect_even_known;
    bit          expect_odd_known;

    function automatic int wrap(input int address);
        return ((address % DEPTH) + DEPTH) % DEPTH;
    endfunction

    // One read of the specification's read control, from the inputs seen
    // during the cycle that this edge ends
    task automatic model_cycle();
        int goal;
        int written_now;
        int next_int;
        int next_frac;
        int newest;
        int older;
        int playout;

        if (rst_div4) begin
            model_written       = 0;
            model_int           = seed_stored[20:12];
            model_frac          = seed_stored[11:0];
            model_target        = seed_stored;
            model_flush_pending = 1'b1;
            expect_issue        = 1'b0;
            expect_shift        = 0;
            expect_flush        = 1'b0;
            expect_age          = 2'b00;
            expect_int          = seed_stored[20:12];
            expect_frac         = seed_stored[11:0];
            return;
        end

        expect_issue = write_enable;

        if (write_enable) begin
            model_memory[write_time[8:0]] = write_sample[34*PANEL +: 34];
            model_known[write_time[8:0]]  = 1'b1;
        end

        if (!write_enable)
            written_now = 0;
        else if (time_break)
            written_now = 1;
        else
            written_now = model_written + 1 > DEPTH ? DEPTH : model_written + 1;
        model_written = written_now;

        next_int  = model_int;
        next_frac = model_frac;
        if (seed_write) begin
            model_target = seed_value;
            next_int     = seed_value[20:12];
            next_frac    = seed_value[11:0];
        end else begin
            if (target_load)
                model_target = target_value;
            goal = model_target;
            if (write_enable) begin
                if (model_int != goal >> 12)
                    next_int = model_int + (goal >> 12 > model_int ? 1 : -1);
                if (next_int == goal >> 12)
                    next_frac = goal & 12'hfff;
            end
        end

        expect_flush = write_enable && (model_flush_pending || seed_write);
        if (write_enable)
            model_flush_pending = 1'b0;

        if (!write_enable)
            expect_shift = 0;
        else if (expect_flush)
            expect_shift = 1;
        else
            expect_shift = 1 - (next_int - model_int);

        playout            = write_time[8:0];
        newest             = wrap(playout - next_int - model_offset);
        older              = wrap(newest - 1);
        expect_newest      = newest;
        expect_age[0]      = next_int < written_now;
        expect_age[1]      = next_int + 1 < written_now;
        expect_even        = model_memory[newest % 2 == 0 ? newest : older];
        expect_odd         = model_memory[newest % 2 == 1 ? newest : older];
        expect_even_known  = model_known[newest % 2 == 0 ? newest : older];
        expect_odd_known   = model_known[newest % 2 == 1 ? newest : older];
        expect_int         = next_int;
        expect_frac        = next_frac;
        model_int          = next_int;
        model_frac         = next_frac;
    endtask

    task automatic check_read();
        if (read_shift !== expect_shift[1:0])
            fail($sformatf("read_shift %0d, expected %0d", read_shift, expect_shift));
        if (read_flush !== expect_flush)
            fail($sformatf("read_flush %b, expected %b", read_flush, expect_flush));
        if (correction !== {expect_int[8:0], expect_frac[11:0]})
            fail($sformatf("correction %h, expected %h", correction, {expect_int[8:0], expect_frac[11:0]}));
        if (read_mu !== expect_frac[11:0])
            fail($sformatf("read_mu %h, expected %h", read_mu, expect_frac[11:0]));
        if (!expect_issue) begin
            if (read_age_ok !== 2'b00)
                fail($sformatf("read_age_ok %b without a read", read_age_ok));
            return;
        end

        covered_reads++;
        if (read_age_ok !== expect_age)
            fail($sformatf("read_age_ok %b, expected %b", read_age_ok, expect_age));
        if (read_newest_odd !== expect_newest[0])
            fail($sformatf("read_newest_odd %b, expected %b", read_newest_odd, expect_newest[0]));
        if (expect_even_known) begin
            covered_data++;
            if (read_even !== expect_even)
                fail($sformatf("read_even %h, expected %h", read_even, expect_even));
        end
        if (expect_odd_known) begin
            covered_data++;
            if (read_odd !== expect_odd)
                fail($sformatf("read_odd %h, expected %h", read_odd, expect_odd));
        end

        if (expect_flush)
            covered_flush++;
        else if (expect_shift == 0)
            covered_skip++;
        else if (expect_shift == 2)
            covered_double++;
        else
            covered_hold++;
        if (!expect_age[0])
            covered_new_denied++;
        else if (!expect_age[1])
            covered_old_denied++;
        if (expect_int > 0 && expect_age[0])
            covered_delay++;
    endtask

    // ------------------------------------------------------------------------
    // Ingress check
    // ------------------------------------------------------------------------

    logic        previous_reset  = 1'bx;
    bit          previous_taken  = 1'b0;
    logic [31:0] previous_time   = '0;

    task automatic check_ingress();
        int          word;
        bit          taken;
        logic [33:0] lane_sample;
        bit          lane_sos;

        word  = edge_count - 1;
        taken = !previous_reset && !rst_div4;

        if (write_enable !== taken)
            fail($sformatf("write_enable %b, expected %b", write_enable, taken));

        if (taken && word >= 0) begin
            if (write_time !== sent_time[word])
                fail($sformatf("write_time %h, expected %h", write_time, sent_time[word]));
            if (time_break !== (!previous_taken || sent_time[word] != previous_time + 32'd1))
                fail($sformatf("time_break %b at time %h", time_break, sent_time[word]));
            lane_sos = (sent_time[word][7:0] & sent_mask[word]) == 8'd0;
            for (int lane = 0; lane < 4; lane++) begin
                lane_sample = {lane_sos, sent_valid[word][lane] && !sent_ctrl[word][lane], sent_iq[word][32*lane +: 32]};
                if (write_sample[34*lane +: 34] !== lane_sample)
                    fail($sformatf("write_sample lane %0d %h, expected %h", lane, write_sample[34*lane +: 34], lane_sample));
            end
            if (command_valid !== sent_ctrl[word])
                fail($sformatf("command_valid %b, expected %b", command_valid, sent_ctrl[word]));
            if (command_word !== sent_iq[word])
                fail("command_word differs from the lane words");
        end else if (write_sample !== '0 || write_time !== '0 || time_break !== 1'b0 ||
                     command_valid !== '0 || command_word !== '0) begin
            fail("ingress outputs not masked in reset");
        end

        previous_reset = rst_div4;
        previous_taken = taken;
        if (taken && word >= 0)
            previous_time = sent_time[word];
    endtask

    // ------------------------------------------------------------------------
    // Reset checks
    // ------------------------------------------------------------------------

    int release_edge    = -1;
    int reset_run       = 0;
    bit reset_external  = 1'b0;
    int slip_events     = 0;
    int slips_expected  = 0;

    task automatic check_reset();
        // Edge at which the synchroniser's first stage loads rst_n high
        if (rst_n === 1'b1 && u_reset_sync.u_rst_sync.stage1 === 1'b0)
            release_edge = edge_count;

        if (write_enable === 1'b1 && release_edge >= 0) begin
            if (edge_count - 1 != release_edge + 3)
                fail($sformatf("first word taken at edge %0d, synchroniser released at edge %0d",
                               edge_count - 1, release_edge));
            else
                covered_releases++;
            release_edge = -1;
        end

        // A reset run without rst_cfg is a resynchronisation reset
        if (rst_div4 === 1'b1) begin
            reset_run++;
            if (rst_cfg !== 1'b0)
                reset_external = 1'b1;
        end else if (reset_run > 0) begin
            if (!reset_external) begin
                covered_resync++;
                if (reset_run != RESYNC)
                    fail($sformatf("resynchronisation reset lasted %0d cycles", reset_run));
            end
            reset_run      = 0;
            reset_external = 1'b0;
        end

        if (slip_event === 1'b1) begin
            slip_events++;
            if (rst_cfg !== 1'b0)
                fail("slip_event in external reset");
        end
    endtask

    // Every copy of the reset changes on one root edge. The copies are
    // unknown until the divider has taken its phase.
    bit resets_known = 1'b0;

    always @(negedge clk_fs) begin
        if (!$isunknown({rst_div4, rst_div2, rst_fs}))
            resets_known = 1'b1;
        if (resets_known && (rst_div4 !== rst_div2 || rst_div4 !== rst_fs))
            fail($sformatf("reset copies differ: div4 %b div2 %b fs %b", rst_div4, rst_div2, rst_fs));
    end

    // No macro is selected while its clock domain is in reset
    always @(posedge div2_clk) begin
        if (rst_div2 === 1'b1 && (u_align_buffer.even_chip_enable !== 1'b0 || u_align_buffer.odd_chip_enable !== 1'b0))
            fail("macro selected in reset");
        if (u_align_buffer.read_slot === 1'b0 && u_align_buffer.even_chip_enable === 1'b1 &&
            u_align_buffer.odd_chip_enable === 1'b1)
            fail("both macros selected in a write slot");
    end

    // Input contract: config_regs raises seed_write in the cycle after an
    // accepted command, and that cycle takes a word too unless rst_div4 is
    // high. Sampled mid-cycle, since all three change at the clk_div4 edge.
    int seeds_checked = 0;

    always @(negedge div4_clk) begin
        if (expect_ready && rst_div4 === 1'b0 && seed_write !== 1'b0) begin
            seeds_checked++;
            if (write_enable !== 1'b1)
                fail($sformatf("seed_write %b with write_enable %b out of reset", seed_write, write_enable));
        end
    end

    // ------------------------------------------------------------------------
    // Edge monitor
    // ------------------------------------------------------------------------

    // Checks start once the divider and the reset are known
    always @(posedge div4_clk) begin
        expect_ready = div4_clk === 1'b1 && !$isunknown(rst_div4) && !$isunknown(previous_reset);
        if (expect_ready) begin
            check_ingress();
            check_reset();
            model_cycle();
        end else if (div4_clk === 1'b1 && !$isunknown(rst_div4)) begin
            previous_reset = rst_div4;
        end
        edge_count++;
        #(CHECK);
        if (expect_ready)
            check_read();
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic [31:0] next_time    = 32'd1000;
    int          command_rate = 0;

    // The deframer launches one word after every clk_div4 edge
    always @(posedge div4_clk) begin
        int word;
        #(LAUNCH);
        word = edge_count;
        for (int lane = 0; lane < 4; lane++) begin
            ing_iq[32*lane +: 32] = $random(seed);
            ing_valid[lane]       = draw(0, 15) != 0;
            ing_ctrl[lane]        = command_rate > 0 && draw(0, command_rate) == 0;
        end
        ing_time  = next_time;
        next_time = next_time + 32'd1;
        if (word < WORDS) begin
            sent_iq[word]    = ing_iq;
            sent_valid[word] = ing_valid;
            sent_ctrl[word]  = ing_ctrl;
            sent_time[word]  = ing_time;
            sent_mask[word]  = sos_mask;
        end
    end

    // One clk_div4 cycle of side-band pulses, driven as if from registers. A
    // seed waits for a cycle that takes a word.
    task automatic cycle(input bit seed_pulse, input int seed_word,
                         input bit target_pulse, input int target_word);
        @(posedge div4_clk);
        #(REGISTER);
        while (seed_pulse && write_enable !== 1'b1) begin
            seed_write  = 1'b0;
            target_load = 1'b0;
            @(posedge div4_clk);
            #(REGISTER);
        end
        seed_write   = seed_pulse;
        seed_value   = seed_word[20:0];
        target_load  = target_pulse;
        target_value = target_word[20:0];
    endtask

    task automatic run(input int cycles);
        repeat (cycles)
            cycle(1'b0, 0, 1'b0, 0);
    endtask

    task automatic seed_to(input int value);
        cycle(1'b1, value, 1'b0, 0);
    endtask

    task automatic target_to(input int value);
        cycle(1'b0, 0, 1'b1, value);
    endtask

    function automatic int correction_of(input int whole, input int fraction);
        return whole * 4096 + fraction;
    endfunction

    // rst_n falls and rises at random points of a cycle
    task automatic reset_pulse(input int cycles);
        fork
            begin
                #(draw(0, 3000));
                rst_n = 1'b0;
                #(cycles * 4 * PERIOD + draw(0, 3000));
                rst_n = 1'b1;
            end
        join_none
    endtask

    // A div_sync pulse sampled one clk_fs edge after a clk_div4 edge finds
    // count = 2
    task automatic slip_pulse();
        @(posedge div4_clk);
        #(420);
        div_sync = 1'b1;
        #(PERIOD);
        div_sync = 1'b0;
        slips_expected++;
    endtask

    // ------------------------------------------------------------------------
    // Scenario
    // ------------------------------------------------------------------------

    initial begin
        int goal;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("model_offset=%d", model_offset))
            model_offset = 0;
        early_seed = $test$plusargs("early_seed");
        $display("align_buffer unit test: seed %0d, model offset %0d, early seed %0b", seed, model_offset, early_seed);

        // Power-up phase, then reset release at a random point
        #(10 * PERIOD + 420);
        div_sync = 1'b1;
        #(PERIOD);
        div_sync = 1'b0;
        run(8);
        #(draw(0, 3000));
        rst_n = 1'b1;

        // Zero delay
        run(24);

        // Seed with delay 5, then steps of one up and down
        seed_to(correction_of(5, 12'h123));
        run(12);
        target_to(correction_of(6, 12'h200));
        run(6);
        target_to(correction_of(5, 12'h300));
        run(6);
        target_to(correction_of(5, 12'h3ff));
        run(4);

        // Several steps up, then redirected down while stepping
        target_to(correction_of(11, 12'h0ab));
        run(3);
        target_to(correction_of(2, 12'h7ff));
        run(14);

        // Timestamp jump with delay 2
        next_time = next_time + 32'd100;
        run(10);

        // Seed during stepping, and seed against target in one cycle
        target_to(correction_of(30, 12'h001));
        run(4);
        seed_to(correction_of(1, 12'h456));
        run(6);
        cycle(1'b1, correction_of(3, 12'h010), 1'b1, correction_of(40, 0));
        run(8);

        // Reset in mid-traffic, with a seed in the first cycle that takes a
        // word after it (+early_seed: in the cycle before, which breaks the
        // input contract)
        reset_pulse(5);
        wait (rst_div4 === 1'b1);
        wait (rst_div4 === 1'b0);
        if (!early_seed)
            wait (write_enable === 1'b1);
        #(REGISTER);
        seed_write = 1'b1;
        seed_value = correction_of(4, 12'h0c0);
        run(16);

        // Divider phase change in mid-traffic
        slip_pulse();
        run(RESYNC + 10);

        // Deepest delay, valid only once the buffer is full, held past the
        // point where a count without saturation would wrap
        command_rate = 4;
        seed_to(correction_of(DMAX_INT, 12'hfff));
        run(2 * DEPTH + 8);

        // Random targets with commands and gaps
        command_rate = 6;
        seed_to(correction_of(0, 0));
        for (int k = 0; k < 40; k++) begin
            goal = correction_of(draw(0, 24), draw(0, 4095));
            target_to(goal);
            run(draw(0, 12));
            if (draw(0, 9) == 0)
                next_time = next_time + draw(2, 600);
        end
        run(30);

        report();
        $finish;
    end

    initial begin
        #(40_000_000);
        $display("ERROR watchdog");
        $display("UNIT FAIL");
        $finish;
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task automatic report();
        bit covered;

        $display("reads %0d, data words %0d, flush %0d, one in %0d, none in %0d, two in %0d",
                 covered_reads, covered_data, covered_flush, covered_hold, covered_skip, covered_double);
        $display("delayed reads %0d, newest denied %0d, older denied %0d, releases %0d, resync runs %0d, slip events %0d of %0d",
                 covered_delay, covered_new_denied, covered_old_denied, covered_releases, covered_resync,
                 slip_events, slips_expected);
        $display("seed_write cycles checked %0d", seeds_checked);

        covered = covered_data > 1000 && covered_flush >= 6 && covered_hold > 500 && covered_skip >= 10 &&
                  covered_double >= 10 && covered_delay > 600 && covered_new_denied >= 10 &&
                  covered_old_denied >= 3 && covered_releases == 2 && covered_resync == slips_expected &&
                  slip_events == slips_expected && seeds_checked == 6;
        if (!covered)
            fail("scenario coverage not reached");

        $display("errors %0d", errors);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
    endtask

endmodule
