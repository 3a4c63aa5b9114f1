// ============================================================================
// sram_256x64.sv : capture window macro wrapper
// ============================================================================

module sram_256x64 (
    input  logic        clk,
    input  logic        chip_enable,
    input  logic        test_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic gated_clk;

    // The macro draws its clock-pin energy on every edge, enabled or not,
    // so its clock stops in the cycles where it is not enabled
    clock_gate u_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (gated_clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
