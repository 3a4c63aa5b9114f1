// ============================================================================
// activity_top.sv : workload run of a netlist with SAIF output
// ============================================================================

`timescale 1ns / 1ps

module activity_top;

    nubrel_tae_tb tb ();

    initial begin
        string file;
        if (!$value$plusargs("saif=%s", file)) begin
            file = "activity.saif";
        end
        $dumpfile(file);
        $dumpvars(0, tb.dut);
    end

endmodule
