// ============================================================================
// divider_tb.sv : divider phase against a neighbour divider model
// ============================================================================

`timescale 1ps/1ps

module divider_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int PERIOD       = 941;
    localparam int HIGH_TIME    = 470;
    localparam int FIRST_EDGE   = PERIOD - HIGH_TIME;
    localparam int SYNC_DELAY   = 420;
    localparam int PULSES       = 10;
    localparam int EDGES        = 2048;
    localparam int DIV2_EDGES   = 2;
    localparam int DIV4_EDGES   = 4;
    localparam int SETTLE_EDGES = 5;

    int seed;
    int neighbour_lag;
    int start_count;
    int start_phase;

    // ------------------------------------------------------------------------
    // Clock root
    // ------------------------------------------------------------------------

    logic       clk_fs    = 1'b0;
    logic       scan_clk  = 1'b0;
    logic       scan_mode = 1'b0;
    logic       scan_en   = 1'b0;
    logic       div_sync  = 1'b0;
    logic       fs_clk;
    logic       div2_clk;
    logic       div4_clk;
    logic [1:0] count;
    logic       slip_request;

    clock_root dut (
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

    initial begin
        forever begin
            #(FIRST_EDGE) clk_fs = 1'b1;
            #(HIGH_TIME) clk_fs = 1'b0;
        end
    end

    function automatic int edge_time(input int index);
        return FIRST_EDGE + index * PERIOD;
    endfunction

    function automatic int edge_index(input int at_time);
        return (at_time - FIRST_EDGE) / PERIOD;
    endfunction

    function automatic bit on_edge(input int at_time);
        return at_time >= FIRST_EDGE && (at_time - FIRST_EDGE) % PERIOD == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    logic [1:0] count_after [EDGES];
    bit         div4_rise   [EDGES];
    logic       slip_seen   [EDGES];
    int         pulse_edge  [PULSES];
    int         errors      = 0;
    int         known_from  = FIRST_EDGE;

    // count as sampled at edge n is the value left by edge n - 1
    always @(posedge clk_fs) begin
        int index;
        index = edge_index($time);
        if (index > 0 && index < EDGES)
            count_after[index - 1] = count;
    end

    // ------------------------------------------------------------------------
    // Divided clock checks
    // ------------------------------------------------------------------------

    logic div2_level = 1'b0;
    logic div4_level = 1'b0;
    int   div2_last  = -1;
    int   div4_last  = -1;

    always @(div2_clk) begin
        int index;
        if (div2_clk === 1'b1 && div2_level === 1'b0) begin
            index = edge_index($time);
            if (!on_edge($time)) begin
                $display("ERROR clk_div2 rises at %0d ps, off a clk_fs rising edge", $time);
                errors++;
            end else if (div2_last >= 0 && index - div2_last < DIV2_EDGES) begin
                $display("ERROR clk_div2 period of %0d ps at edge %0d", (index - div2_last) * PERIOD, index);
                errors++;
            end
            div2_last = index;
        end else if (div2_clk !== 1'b0 && div2_clk !== 1'b1 && $time >= known_from) begin
            $display("ERROR clk_div2 unknown at %0d ps", $time);
            errors++;
        end
        div2_level = div2_clk;
    end

    always @(div4_clk) begin
        int index;
        if (div4_clk === 1'b1 && div4_level === 1'b0) begin
            index = edge_index($time);
            if (!on_edge($time)) begin
                $display("ERROR clk_div4 rises at %0d ps, off a clk_fs rising edge", $time);
                errors++;
            end else begin
                if (div4_last >= 0 && index - div4_last < DIV4_EDGES) begin
                    $display("ERROR clk_div4 period of %0d ps at edge %0d", (index - div4_last) * PERIOD, index);
                    errors++;
                end
                if (index < EDGES) begin
                    div4_rise[index] = 1'b1;
                    slip_seen[index] = slip_request;
                end
            end
            div4_last = index;
        end else if (div4_clk !== 1'b0 && div4_clk !== 1'b1 && $time >= known_from) begin
            $display("ERROR clk_div4 unknown at %0d ps", $time);
            errors++;
        end
        div4_level = div4_clk;
    end

    // ------------------------------------------------------------------------
    // Neighbour divider model
    // ------------------------------------------------------------------------

    // An ideal divider that jumps to the new phase: clk_div4 rises on the
    // edge after the one that samples div_sync, and every fourth edge after
    // it. neighbour_lag other than 1 models a divider of another contract.
    function automatic bit neighbour_rise(input int index, input int sync_edge);
        return index >= sync_edge + neighbour_lag && (index - sync_edge - neighbour_lag) % 4 == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function automatic int draw(input int low, input int high);
        int value;
        value = $random(seed);
        return low + (value & 32'h7fff_ffff) % (high - low + 1);
    endfunction

    task automatic pulse_at(input int sample_edge);
        #(edge_time(sample_edge - 1) + SYNC_DELAY - $time);
        div_sync = 1'b1;
        #(PERIOD);
        div_sync = 1'b0;
    endtask

    int offsets [PULSES];

    // The first four pulses after the first take offsets 0 to 3 in a random
    // order, the rest are drawn freely, so every hold length is exercised
    task automatic draw_offsets();
        int swap;
        int other;
        for (int k = 0; k < PULSES; k++)
            offsets[k] = draw(0, 3);
        for (int k = 1; k < 5; k++)
            offsets[k] = k - 1;
        for (int k = 1; k < 5; k++) begin
            other = 1 + draw(0, 3);
            swap = offsets[k];
            offsets[k] = offsets[other];
            offsets[other] = swap;
        end
    endtask

    // ------------------------------------------------------------------------
    // Judgement of one pulse
    // ------------------------------------------------------------------------

    int aligned = 0;

    task automatic judge(input int k, input int window_end);
        int         sync_edge;
        int         holds;
        int         slips;
        int         unknown_slips;
        int         mismatches;
        int         early_rises;
        int         first_rise;
        int         rises;
        int         matched;
        logic [1:0] found;
        string      found_text;
        string      verdict_text;
        bit         ok;

        sync_edge       = pulse_edge[k];
        found           = count_after[sync_edge];
        holds           = 0;
        slips           = 0;
        unknown_slips   = 0;
        mismatches      = 0;
        early_rises     = 0;
        first_rise      = -1;
        rises           = 0;
        matched         = 0;

        for (int n = sync_edge + 1; n <= window_end; n++) begin
            if (count_after[n] === 2'd3 && count_after[n - 1] === 2'd3)
                holds++;
            if (div4_rise[n]) begin
                rises++;
                if (neighbour_rise(n, sync_edge))
                    matched++;
                if (slip_seen[n] === 1'b1)
                    slips++;
                else if (slip_seen[n] !== 1'b0)
                    unknown_slips++;
                if (first_rise < 0)
                    first_rise = n;
            end
            if (n < sync_edge + SETTLE_EDGES) begin
                if (div4_rise[n] && !neighbour_rise(n, sync_edge))
                    early_rises++;
            end else if (div4_rise[n] != neighbour_rise(n, sync_edge)) begin
                mismatches++;
            end
        end

        ok = mismatches == 0 && early_rises == 0 && first_rise >= 0;

        // A known count must hold exactly its offset and raise one slip
        if (!$isunknown(found)) begin
            if (holds != found)
                ok = 1'b0;
            if (slips != (found != 2'd0) || unknown_slips != 0)
                ok = 1'b0;
        end

        if (ok) begin
            aligned++;
            verdict_text = "aligned";
        end else begin
            verdict_text = "NOT ALIGNED";
        end

        if ($isunknown(found))
            found_text = "x";
        else
            found_text = $sformatf("%0d", found);

        $display("pulse %0d  sampled at edge %0d  count %s  holds %0d  slip samples %0d  first rise %0d  on neighbour edges %0d of %0d  %s",
                 k + 1, sync_edge, found_text, holds, slips, first_rise, matched, rises, verdict_text);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int    next_edge;
        string start_text;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("neighbour_lag=%d", neighbour_lag))
            neighbour_lag = 1;
        if (!$value$plusargs("start_count=%d", start_count))
            start_count = -1;
        if (!$value$plusargs("start_phase=%d", start_phase))
            start_phase = 0;

        // The divider has no reset. A start without a deposit leaves count
        // unknown, and the first pulse must resolve it.
        if (start_count >= 0) begin
            force dut.count = start_count[1:0];
            force dut.sync_phase = start_phase[1:0];
            #1;
            release dut.count;
            release dut.sync_phase;
        end

        if (start_count >= 0)
            start_text = $sformatf("%0d", start_count);
        else
            start_text = "x";
        $display("divider run: seed %0d, start count %s, neighbour lag %0d", seed, start_text, neighbour_lag);

        draw_offsets();

        next_edge = 9 + draw(0, 3);
        for (int k = 0; k < PULSES; k++) begin
            if (k > 0)
                next_edge = pulse_edge[k - 1] + 4 * draw(6, 15) + offsets[k];
            pulse_edge[k] = next_edge;
            if (k == 0 && start_count < 0)
                known_from = edge_time(next_edge + SETTLE_EDGES) - HIGH_TIME;
            pulse_at(next_edge);
        end

        #(edge_time(pulse_edge[PULSES - 1] + 42) - $time);

        for (int k = 0; k < PULSES; k++)
            judge(k, k + 1 < PULSES ? pulse_edge[k + 1] : pulse_edge[k] + 39);

        $display("FIGURE divider_pulses_aligned %0d", aligned);
        if (errors == 0 && aligned == PULSES)
            $display("DIVIDER PASS");
        else
            $display("DIVIDER FAIL");
        $finish;
    end

endmodule
