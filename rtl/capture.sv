// ============================================================================
// capture.sv : reference and test window capture
// ============================================================================

module capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [127:0] egr_iq,
    input  logic [3:0]   egr_valid,
    input  logic [3:0]   lane_sos,
    input  logic         arm,
    input  logic [1:0]   ref_panel,
    input  logic [1:0]   test_panel,
    output logic         window_start,
    output logic         window_done,
    input  logic         window_read,
    input  logic [7:0]   window_address,
    output logic [63:0]  window_ref_word,
    output logic [63:0]  window_test_word
);

    logic       armed;
    logic       filling;
    logic [8:0] sample_index;
    logic [1:0] ref_latched;
    logic [1:0] test_latched;

    // ------------------------------------------------------------------------
    // Window start
    // ------------------------------------------------------------------------

    // In the arm cycle the panels come straight from the tracker, so a window
    // can start in the cycle of its arm.
    logic [1:0] ref_select;
    logic [1:0] test_select;

    assign ref_select   = arm ? ref_panel : ref_latched;
    assign test_select  = arm ? test_panel : test_latched;
    assign window_start = (arm | armed) & lane_sos[ref_select];

    always_ff @(posedge clk) begin
        if (rst) begin
            armed        <= 1'b0;
            filling      <= 1'b0;
            sample_index <= '0;
            ref_latched  <= '0;
            test_latched <= '0;
            window_done  <= 1'b0;
        end else begin
            if (arm) begin
                ref_latched  <= ref_panel;
                test_latched <= test_panel;
            end

            if (window_start) begin
                armed        <= 1'b0;
                filling      <= 1'b1;
                sample_index <= 9'd1;
            end else if (arm) begin
                armed        <= 1'b1;
                filling      <= 1'b0;
            end else if (filling) begin
                sample_index <= sample_index + 9'd1;
                filling      <= sample_index != 9'd511;
            end

            window_done <= filling && sample_index == 9'd511 && !arm;
        end
    end

    // ------------------------------------------------------------------------
    // Sample selection
    // ------------------------------------------------------------------------

    logic        in_window;
    logic [8:0]  index;
    logic [31:0] ref_sample;
    logic [31:0] test_sample;

    assign in_window   = window_start | (filling & ~arm);
    assign index       = window_start ? 9'd0 : sample_index;
    assign ref_sample  = egr_valid[ref_select] ? egr_iq[32*ref_select +: 32] : 32'd0;
    assign test_sample = egr_valid[test_select] ? egr_iq[32*test_select +: 32] : 32'd0;

    // ------------------------------------------------------------------------
    // Even sample hold
    // ------------------------------------------------------------------------

    logic        even_load;
    logic        even_clk;
    logic [31:0] ref_even;
    logic [31:0] test_even;

    assign even_load = in_window & ~index[0];

    clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_load),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
        ref_even  <= ref_sample;
        test_even <= test_sample;
    end

    // ------------------------------------------------------------------------
    // Window macros
    // ------------------------------------------------------------------------

    // An odd sample is written straight from the egress registers together
    // with the held even sample. Writes take the port over correlator reads.
    logic       write;
    logic       chip_enable;
    logic [7:0] address;

    assign write       = in_window & index[0];
    assign chip_enable = write | window_read;
    assign address     = write ? index[8:1] : window_address;

    sram_256x64 u_sram_ref (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .test_enable  (scan_en),
        .write_enable (write),
        .address      (address),
        .write_data   ({ref_sample, ref_even}),
        .read_data    (window_ref_word)
    );

    sram_256x64 u_sram_test (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .test_enable  (scan_en),
        .write_enable (write),
        .address      (address),
        .write_data   ({test_sample, test_even}),
        .read_data    (window_test_word)
    );

endmodule
