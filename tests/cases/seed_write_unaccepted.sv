// ============================================================================
// seed_write_unaccepted.sv : seed_write forced into a cycle without a word
// ============================================================================

`timescale 1ns / 1ps

// The first clk_div4 cycle after rst_div4 falls takes no word, because the
// ingress port registers are still empty. A seed_write pulse to panel 2 is
// forced into that cycle, once, which the seed_write check must report.
module seed_write_unaccepted;

    nubrel_tae_tb bench ();

    initial begin
        @(negedge bench.dut.rst_div4);
        force bench.dut.seed_write = 4'b0100;
        @(posedge bench.dut.div4_clk);
        release bench.dut.seed_write;
    end

endmodule
