// ============================================================================
// divider_top_tb.sv : block divider against a neighbour during traffic
// ============================================================================

`timescale 1ps/1ps

module divider_top_tb;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int PERIOD        = 941;
    localparam int HIGH_TIME     = 470;
    localparam int FIRST_EDGE    = PERIOD - HIGH_TIME;
    localparam int SYNC_DELAY    = 420;
    localparam int DIV2_PERIOD   = 2 * PERIOD;
    localparam int DIV4_PERIOD   = 4 * PERIOD;
    localparam int PULSES        = 10;
    localparam int EDGES         = 4096;
    localparam int SETTLE_EDGES  = 4;
    localparam int RESET_CYCLES  = 24;
    localparam int GAP_LOW       = 30;
    localparam int GAP_HIGH      = 50;
    localparam int TAIL_EDGES    = 160;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------

    logic         clk_fs           = 1'b0;
    logic         div_sync         = 1'b0;
    logic         rst_n            = 1'b0;
    logic [127:0] ing_iq           = '0;
    logic [3:0]   ing_valid        = '0;
    logic [3:0]   ing_ctrl         = '0;
    logic [31:0]  ing_time         = '0;
    logic [127:0] egr_iq;
    logic [3:0]   egr_valid;
    logic [31:0]  egr_status;
    logic         egr_status_valid;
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
        .scan_clk         (1'b0),
        .scan_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (8'h00),
        .scan_out         (scan_out)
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
    // Divided clocks and power-up state of the block
    // ------------------------------------------------------------------------

    // The run script writes the include for the RTL or for a netlist. It
    // assigns the two divided clock nets, names them in DIVIDED_NETS, and
    // deposits power_up_count and power_up_phase into the divider, which
    // has no reset, from power_up_step 1 until step 2 at the latest.
    logic       div2_clock;
    logic       div4_clock;
    logic [1:0] power_up_count;
    logic [1:0] power_up_phase;
    int         power_up_step = 0;

    `include "divider_target.svh"

    // ------------------------------------------------------------------------
    // Neighbour divider
    // ------------------------------------------------------------------------

    logic neighbour_div4;
    int   neighbour_lag;
    int   neighbour_power_up;

    neighbour_divider u_neighbour (
        .clk_fs         (clk_fs),
        .div_sync       (div_sync),
        .lag            (neighbour_lag),
        .power_up_edges (neighbour_power_up),
        .div4_clk       (neighbour_div4)
    );

    // ------------------------------------------------------------------------
    // Random draws
    // ------------------------------------------------------------------------

    // A fixed generator, so the RTL and netlist simulators draw the same
    // schedule and data from one seed
    int          seed;
    logic [31:0] state;

    function automatic logic [31:0] next_word();
        state = state * 32'd1664525 + 32'd1013904223;
        return state;
    endfunction

    function automatic int draw(input int low, input int high);
        logic [31:0] word;
        word = next_word();
        return low + int'((word >> 8) % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Edge records
    // ------------------------------------------------------------------------

    bit block_rise     [EDGES];
    bit neighbour_rise [EDGES];
    bit clock_fault    [EDGES];
    int period_at      [2][EDGES];
    int errors         = 0;
    int checks_from    = EDGES * PERIOD;
    int known_from     = EDGES * PERIOD;

    always @(posedge neighbour_div4) begin
        int index;
        index = edge_index($time);
        if (index >= 0 && index < EDGES)
            neighbour_rise[index] = 1'b1;
    end

    task automatic clock_error(input int index, input string text);
        errors++;
        if (index >= 0 && index < EDGES)
            clock_fault[index] = 1'b1;
        if (errors <= 20)
            $display("ERROR %s", text);
    endtask

    // ------------------------------------------------------------------------
    // Divided clock checks
    // ------------------------------------------------------------------------

    // Index 0 is clk_div2 and 1 is clk_div4. A gated clock is high for one
    // clk_fs high phase, so its nominal low phase is its period less that.
    logic level     [2];
    int   last_rise [2];
    int   last_fall [2];
    bit   egress_pending = 1'b0;

    initial begin
        for (int clock = 0; clock < 2; clock++) begin
            level[clock]     = 1'bx;
            last_rise[clock] = -1;
            last_fall[clock] = -1;
        end
    end

    task automatic divided_edge(input int clock, input logic value);
        int    now;
        int    index;
        int    nominal;
        string name;

        now     = $time;
        index   = edge_index(now);
        if (clock == 0) begin
            nominal = DIV2_PERIOD;
            name    = "clk_div2";
        end else begin
            nominal = DIV4_PERIOD;
            name    = "clk_div4";
        end

        if (value !== 1'b0 && value !== 1'b1) begin
            if (now >= known_from)
                clock_error(index, $sformatf("%s unknown at %0d ps", name, now));
        end else if (value === 1'b1 && level[clock] === 1'b0) begin
            if (now < checks_from) begin
                if (clock == 1 && index >= 0)
                    block_rise[index] = 1'b1;
            end else if (!on_edge(now)) begin
                clock_error(index, $sformatf("%s rises at %0d ps, off a clk_fs rising edge", name, now));
            end else begin
                if (clock == 1 && index < EDGES) begin
                    block_rise[index] = 1'b1;
                    egress_pending = 1'b1;
                end
                if (last_rise[clock] >= 0) begin
                    if (index < EDGES)
                        period_at[clock][index] = now - last_rise[clock];
                    if (now - last_rise[clock] < nominal)
                        clock_error(index, $sformatf("%s period of %0d ps at edge %0d", name, now - last_rise[clock], index));
                end
                if (last_fall[clock] >= 0 && now - last_fall[clock] < nominal - HIGH_TIME)
                    clock_error(index, $sformatf("%s low for %0d ps before edge %0d", name, now - last_fall[clock], index));
            end
            last_rise[clock] = now;
        end else if (value === 1'b0 && level[clock] === 1'b1) begin
            if (now >= checks_from && last_rise[clock] >= 0 && now - last_rise[clock] < HIGH_TIME)
                clock_error(index, $sformatf("%s high for %0d ps after edge %0d", name, now - last_rise[clock], index));
            last_fall[clock] = now;
        end
        level[clock] = value;
    endtask

    always @(div2_clock) begin
        divided_edge(0, div2_clock);
    end

    always @(div4_clock) begin
        divided_edge(1, div4_clock);
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    // The deframer launches a word on every neighbour clk_div4 edge. The
    // word changes on the falling clk_fs edge after it, so no capture edge
    // races it in a zero-delay simulation.
    bit launch_pending = 1'b0;
    int words_sent     = 0;
    int words_received = 0;
    int words_unknown  = 0;

    always @(posedge neighbour_div4) begin
        launch_pending = 1'b1;
    end

    always @(negedge clk_fs) begin
        if (launch_pending) begin
            for (int lane = 0; lane < 4; lane++)
                ing_iq[32*lane +: 32] = next_word();
            ing_valid = 4'hf;
            ing_ctrl  = 4'h0;
            ing_time  = ing_time + 32'd1;
            words_sent++;
        end
        launch_pending = 1'b0;

        if (egress_pending && egr_valid === 4'hf)
            words_received++;
        if (egress_pending && rst_n && $isunknown(egr_valid))
            words_unknown++;
        egress_pending = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Pulse 0 sets the phase during reset, as the top does at power-up.
    // Pulses 1 to 10 come during traffic, each a random number of clk_div4
    // cycles after the one before plus an offset of 0 to 3 clk_fs cycles.
    // Every offset is drawn at least once.
    int sync_edge [PULSES + 1];
    int offsets   [PULSES + 1];
    int release_edge;
    int last_edge;

    task automatic schedule();
        int other;
        int swap;

        for (int k = 1; k <= PULSES; k++)
            offsets[k] = draw(0, 3);
        for (int k = 1; k <= 4; k++)
            offsets[k] = k - 1;
        for (int k = PULSES; k > 1; k--) begin
            other = draw(1, k);
            swap = offsets[k];
            offsets[k] = offsets[other];
            offsets[other] = swap;
        end

        sync_edge[0] = 8 + draw(0, 3);
        release_edge = sync_edge[0] + 4 * RESET_CYCLES;
        sync_edge[1] = release_edge + 4 * draw(GAP_LOW, GAP_HIGH) + offsets[1];
        for (int k = 2; k <= PULSES; k++)
            sync_edge[k] = sync_edge[k - 1] + 4 * draw(GAP_LOW, GAP_HIGH) + offsets[k];
        last_edge = sync_edge[PULSES] + TAIL_EDGES;
    endtask

    // div_sync rises SYNC_DELAY after the edge before the sampling edge,
    // which is the port's input delay, and stays high for one clk_fs cycle
    task automatic pulse_at(input int sample_edge);
        #(edge_time(sample_edge - 1) + SYNC_DELAY - $time);
        div_sync = 1'b1;
        #(PERIOD);
        div_sync = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Judgement of one pulse
    // ------------------------------------------------------------------------

    int passed = 0;
    int judged = 0;

    function automatic int last_neighbour_rise(input int index);
        for (int n = index; n >= 0; n--)
            if (neighbour_rise[n])
                return n;
        return -1;
    endfunction

    // Right-aligned text, since the two simulators pad %Nd differently
    function automatic string pad(input string text, input int width);
        string padded;
        padded = text;
        while (padded.len() < width)
            padded = {" ", padded};
        return padded;
    endfunction

    function automatic string number(input int value, input int width);
        return pad($sformatf("%0d", value), width);
    endfunction

    task automatic judge(input int k);
        int    sample;
        int    window_end;
        int    offset;
        int    first_rise;
        int    rises;
        int    matched;
        int    mismatches;
        int    faults;
        int    shortest [2];
        int    longest  [2];
        string offset_text;
        string rise_text;
        string verdict;

        sample     = sync_edge[k];
        window_end = k < PULSES ? sync_edge[k + 1] : last_edge;
        offset     = -1;
        first_rise = -1;
        rises      = 0;
        matched    = 0;
        mismatches = 0;
        faults     = 0;
        for (int clock = 0; clock < 2; clock++) begin
            shortest[clock] = 0;
            longest[clock]  = 0;
        end

        // Offset against the neighbour's count: 0 is in phase, d moves
        // the neighbour's next clk_div4 edge d clk_fs cycles later
        if (last_neighbour_rise(sample) >= 0)
            offset = (sample - last_neighbour_rise(sample) + 1) % 4;

        // The block may miss the neighbour edge at E + 1 while it holds,
        // and must then match the neighbour edge for edge
        for (int n = sample + 1; n <= window_end; n++) begin
            if (block_rise[n]) begin
                rises++;
                if (neighbour_rise[n])
                    matched++;
                if (first_rise < 0)
                    first_rise = n;
            end
            if (n <= sample + SETTLE_EDGES) begin
                if (block_rise[n] && !neighbour_rise[n])
                    mismatches++;
            end else if (block_rise[n] != neighbour_rise[n]) begin
                mismatches++;
            end
            if (clock_fault[n])
                faults++;
            for (int clock = 0; clock < 2; clock++) begin
                if (period_at[clock][n] > 0) begin
                    if (shortest[clock] == 0 || period_at[clock][n] < shortest[clock])
                        shortest[clock] = period_at[clock][n];
                    if (period_at[clock][n] > longest[clock])
                        longest[clock] = period_at[clock][n];
                end
            end
        end

        judged++;
        if (mismatches == 0 && faults == 0 && first_rise >= 0 && first_rise <= sample + SETTLE_EDGES + 1
                && shortest[0] >= DIV2_PERIOD && shortest[1] >= DIV4_PERIOD) begin
            passed++;
            verdict = "pass";
        end else begin
            verdict = "FAIL";
        end

        if (offset < 0)
            offset_text = "?";
        else
            offset_text = $sformatf("%0d", offset);
        if (first_rise < 0)
            rise_text = "none";
        else
            rise_text = $sformatf("E+%0d", first_rise - sample);
        $display("pulse %s  edge %s  offset %s  first clk_div4 %s  on neighbour edges %s of %s  clk_div4 %s to %s ps  clk_div2 %s to %s ps  faults %0d  %s",
                 number(k, 2), number(sample, 4), offset_text, pad(rise_text, 4), number(matched, 2), number(rises, 2),
                 number(shortest[1], 4), number(longest[1], 4), number(shortest[0], 4), number(longest[0], 4), faults, verdict);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    int start_count;
    int start_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("neighbour_lag=%d", neighbour_lag))
            neighbour_lag = 1;
        state = seed;
        void'(next_word());

        if (!$value$plusargs("start_count=%d", start_count))
            start_count = draw(0, 3);
        if (!$value$plusargs("start_phase=%d", start_phase))
            start_phase = draw(0, 3);
        neighbour_power_up = draw(0, 3);
        schedule();

        power_up_count = start_count[1:0];
        power_up_phase = start_phase[1:0];
        power_up_step  = 1;
        // A netlist deposit holds the count over the first edges, so the
        // divided clocks are judged from the edge that samples pulse 0
        checks_from    = edge_time(sync_edge[0]);
        known_from     = edge_time(sync_edge[0] + SETTLE_EDGES + 1) - HIGH_TIME;

        $display("divider %s: seed %0d, start count %0d, start phase %0d, neighbour lag %0d",
                 TARGET, seed, start_count, start_phase, neighbour_lag);
        $display("divided clocks measured at %s", DIVIDED_NETS);

        repeat (4) @(posedge clk_fs);
        #100;
        power_up_step = 2;

        pulse_at(sync_edge[0]);
        #(edge_time(release_edge) + HIGH_TIME - $time);
        rst_n = 1'b1;
        $display("pulse  0  edge %s  in reset, rst_n released after edge %0d", number(sync_edge[0], 4), release_edge);

        for (int k = 1; k <= PULSES; k++)
            pulse_at(sync_edge[k]);
        #(edge_time(last_edge) + HIGH_TIME - $time);

        for (int k = 1; k <= PULSES; k++)
            judge(k);

        $display("traffic: %0d ingress words sent, %0d block clk_div4 cycles with every egress lane valid, %0d with an unknown valid",
                 words_sent, words_received, words_unknown);
        $display("FIGURE divider_pulses_aligned %0d", passed);
        if (errors == 0 && judged == PULSES && passed == PULSES)
            $display("DIVIDER PASS %0d of %0d pulses", passed, PULSES);
        else
            $display("DIVIDER FAIL %0d of %0d pulses, %0d judged, %0d clock errors", passed, PULSES, judged, errors);
        $finish;
    end

    // A run that overruns its schedule fails
    initial begin
        #(edge_time(EDGES - 1));
        $display("time-out at %0d ps", $time);
        $display("DIVIDER FAIL %0d of %0d pulses, %0d judged, time-out", passed, PULSES, judged);
        $finish;
    end

endmodule
