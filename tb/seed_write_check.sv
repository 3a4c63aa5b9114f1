// ============================================================================
// seed_write_check.sv : seed_write input contract of each alignment buffer
// ============================================================================

// tb/run_bench.sh binds this to every align_buffer. The sign-off bench leaves
// it out, because a bench there may not reach inside the design, and a
// netlist has no align_buffer to bind to.
module seed_write_check (
    input logic div4_clk,
    input logic rst_div4,
    input logic write_enable,
    input logic seed_write
);

    bit reset_seen = 1'b0;
    int seeds      = 0;

    // All three come from clk_div4 registers, so they are sampled at the
    // falling edge, clear of the edge that loads them
    always @(negedge div4_clk) begin
        if (rst_div4 === 1'b1) begin
            reset_seen = 1'b1;
        end else if (reset_seen && seed_write !== 1'b0) begin
            seeds++;
            if (write_enable !== 1'b1) begin
                $display("seed_write_check FAILED at %0t in %m: seed_write %b with write_enable %b out of reset",
                         $time, seed_write, write_enable);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    final begin
        $display("- %m: %0d seed_write cycles out of reset checked", seeds);
    end

endmodule

bind align_buffer seed_write_check u_seed_write_check (
    .div4_clk     (div4_clk),
    .rst_div4     (rst_div4),
    .write_enable (write_enable),
    .seed_write   (seed_write)
);
