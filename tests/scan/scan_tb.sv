// ============================================================================
// scan_tb.sv : shift test through every scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_tb;

    localparam int CHAINS           = 8;
    localparam int MAX_CYCLES       = 32768;
    localparam int ALTERNATING_BITS = 32;
    localparam int EXTRA_BITS       = 256;
    localparam int LEAST_COMPARED   = 64;

    logic         scan_clk = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic [127:0] egr_iq;
    logic [3:0]   egr_valid;
    logic [31:0]  egr_status;
    logic         egr_status_valid;

    // Shift mode: scan_clk reaches every register and every flop loads SI
    nubrel_tae dut (
        .clk_fs           (1'b0),
        .div_sync         (1'b0),
        .rst_n            (1'b1),
        .ing_iq           (128'd0),
        .ing_valid        (4'd0),
        .ing_ctrl         (4'd0),
        .ing_time         (32'd0),
        .egr_iq           (egr_iq),
        .egr_valid        (egr_valid),
        .egr_status       (egr_status),
        .egr_status_valid (egr_status_valid),
        .scan_clk         (scan_clk),
        .scan_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // 100 MHz
    always #5000 scan_clk = ~scan_clk;

    // ------------------------------------------------------------------------
    // Chains from the netlist
    // ------------------------------------------------------------------------

    int expected_length   [CHAINS];
    int expected_inverted [CHAINS];
    int cycles;

    logic sent     [CHAINS][MAX_CYCLES];
    logic received [CHAINS][MAX_CYCLES];

    // ------------------------------------------------------------------------
    // Comparison
    // ------------------------------------------------------------------------

    // Scan_out sampled in cycle t must be the bit driven in cycle t - length.
    // Bits before that come from the unknown start contents and are skipped.
    function automatic bit fits(int chain, int length, bit inverted);
        for (int t = length; t < cycles; t++)
            if (received[chain][t] !== (sent[chain][t - length] ^ inverted))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int unknown_bits(int chain, int length);
        int count = 0;
        for (int t = length; t < cycles; t++)
            if ($isunknown(received[chain][t]))
                count++;
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    logic [30:0] prbs;
    int          value_length;
    int          value_inverted;
    int          longest;
    int          passed;
    int          flops;
    int          found;
    int          seen_length;
    bit          seen_inverted;
    bit          ok;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value_length) ||
                !$value$plusargs($sformatf("inverted%0d=%%d", chain), value_inverted)) begin
                $display("no length or polarity given for chain %0d", chain);
                $display("SHIFT FAIL");
                $finish;
            end
            expected_length[chain] = value_length;
            expected_inverted[chain] = value_inverted;
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end
        cycles = longest + EXTRA_BITS;
        if (cycles > MAX_CYCLES) begin
            $display("chain of %0d flip-flops is longer than the testbench holds", longest);
            $display("SHIFT FAIL");
            $finish;
        end

        // Alternating bits, then PRBS31 with its own start on each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            prbs = 31'h1 + 31'(chain * 7919);
            for (int t = 0; t < cycles; t++) begin
                if (t < ALTERNATING_BITS) begin
                    sent[chain][t] = (t + chain) % 2;
                end else begin
                    sent[chain][t] = prbs[30];
                    prbs = {prbs[29:0], prbs[30] ^ prbs[27]};
                end
            end
        end

        // scan_in changes and scan_out is sampled on the falling edge
        for (int t = 0; t < cycles; t++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][t] = scan_out[chain];
                scan_in[chain] = sent[chain][t];
            end
        end

        // ----------------------------------------------------------------
        // Length and polarity seen at scan_out
        // ----------------------------------------------------------------

        passed = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            found = 0;
            seen_length = -1;
            seen_inverted = 1'b0;
            for (int length = 0; length <= cycles - LEAST_COMPARED; length++)
                for (int inverted = 0; inverted < 2; inverted++)
                    if (fits(chain, length, inverted[0])) begin
                        found++;
                        seen_length = length;
                        seen_inverted = inverted[0];
                    end
            ok = found == 1 && seen_length == expected_length[chain] &&
                 seen_inverted == expected_inverted[chain][0];
            if (ok) begin
                passed++;
                flops += seen_length;
                $display("chain %0d  length %5d  %-12s  pass", chain, seen_length,
                         seen_inverted ? "inverted" : "not inverted");
            end else if (found == 1) begin
                $display("chain %0d  length %5d  %-12s  FAIL, netlist gives length %0d %s", chain,
                         seen_length, seen_inverted ? "inverted" : "not inverted",
                         expected_length[chain], expected_inverted[chain] ? "inverted" : "not inverted");
            end else begin
                $display("chain %0d  no single length fits (%0d do), netlist gives length %0d %s, %0d unknown bits after it",
                         chain, found, expected_length[chain],
                         expected_inverted[chain] ? "inverted" : "not inverted",
                         expected_length[chain] < 0 ? 0 : unknown_bits(chain, expected_length[chain]));
            end
        end

        $display("FIGURE scan_chains_passed %0d of %0d, %0d flip-flops, %0d shift cycles", passed, CHAINS, flops, cycles);
        if (passed == CHAINS)
            $display("SHIFT PASS");
        else
            $display("SHIFT FAIL");
        $finish;
    end

endmodule
