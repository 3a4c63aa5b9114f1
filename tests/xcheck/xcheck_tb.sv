// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ps/1ps

module xcheck_tb;

    localparam int  RESET_CYCLES = 24;
    localparam int  TRAFFIC_CYCLES = 400;

    logic         clk_fs = 1'b0;
    logic         div_sync = 1'b0;
    logic         rst_n = 1'b0;
    logic [127:0] ing_iq = '0;
    logic [3:0]   ing_valid = '0;
    logic [3:0]   ing_ctrl = '0;
    logic [31:0]  ing_time = '0;
    logic [127:0] egr_iq;
    logic [3:0]   egr_valid;
    logic [31:0]  egr_status;
    logic         egr_status_valid;
    logic         scan_clk = 1'b0;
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
        .scan_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (8'h00),
        .scan_out         (scan_out)
    );

    // 941 ps period
    always begin
        #470 clk_fs = 1'b1;
        #471 clk_fs = 1'b0;
    end

    always #5000 scan_clk = ~scan_clk;

    // Power-up values of the divider registers, which have no reset
    // A run with +no_power_up leaves the divider unknown and must fail
    `include "power_up.svh"


    // Neighbour divider, in phase with the block after the div_sync pulse
    int edge_count = 0;
    logic neighbour_div4 = 1'b0;

    always @(posedge clk_fs) begin
        edge_count <= edge_count + 1;
    end

    int errors = 0;
    int checked = 0;
    int valid_outputs = 0;
    bit checking = 1'b0;

    // Control outputs must be known on every clk_fs edge once reset has acted
    always @(negedge clk_fs) begin
        if (checking) begin
            checked++;
            if ($isunknown(egr_valid) || $isunknown(egr_status_valid) || $isunknown(scan_out)) begin
                errors++;
                if (errors <= 10)
                    $display("unknown control output at %0t: egr_valid %b egr_status_valid %b scan_out %b",
                             $time, egr_valid, egr_status_valid, scan_out);
            end
            if ((egr_valid & 4'hf) != 0) begin
                valid_outputs++;
                for (int lane = 0; lane < 4; lane++) begin
                    if (egr_valid[lane] === 1'b1 && $isunknown(egr_iq[32*lane +: 32])) begin
                        errors++;
                        if (errors <= 10)
                            $display("unknown data on valid lane %0d at %0t", lane, $time);
                    end
                end
            end
        end
    end

    int sync_edge;
    int cycle;

    initial begin
        // div_sync, sampled on clk_fs edge 8, sets clk_div4 on edges 9 + 4k
        sync_edge = 8;
        repeat (sync_edge) @(posedge clk_fs);
        #200 div_sync = 1'b1;
        @(posedge clk_fs);
        #200 div_sync = 1'b0;

        // Reset held over the first pulses of the divider
        repeat (4 * RESET_CYCLES) @(posedge clk_fs);
        #1300 rst_n = 1'b1;

        // Checks start once the synchroniser and the domain copies have acted
        repeat (4 * 4) @(posedge clk_fs);
        checking = 1'b1;

        // Traffic on the block's clk_div4 edges
        for (cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
            while ((edge_count - (sync_edge + 1)) % 4 != 0)
                @(posedge clk_fs);
            #100;
            for (int lane = 0; lane < 4; lane++)
                ing_iq[32*lane +: 32] = $urandom;
            ing_valid = 4'hf;
            ing_ctrl  = (cycle % 37 == 5) ? 4'b0010 : 4'b0000;
            if (ing_ctrl[1])
                ing_iq[63:32] = 32'h8000_0000;
            ing_time  = ing_time + 1;
            @(posedge clk_fs);
        end

        $display("checked %0d edges, %0d with valid lanes, %0d errors", checked, valid_outputs, errors);
        if (errors == 0 && checked > 1000 && valid_outputs > 500)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
