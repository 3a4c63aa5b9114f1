// ============================================================================
// neighbour_divider.sv : neighbour clk_div4 from the phase contract
// ============================================================================

`timescale 1ps/1ps

module neighbour_divider (
    input  logic clk_fs,
    input  logic div_sync,
    input  int   lag,
    input  int   power_up_edges,
    output logic div4_clk
);

    // Edges since the one that sampled div_sync high. Before the first
    // pulse the neighbour runs from its own power-up phase.
    int since_sample = -1;

    initial begin
        div4_clk = 1'b0;
    end

    // clk_div4 rises one edge after the sampling edge, then every fourth
    // edge. The sampling edge itself still belongs to the old phase. A lag
    // other than 1 gives a neighbour of another phase.
    always @(posedge clk_fs) begin
        if (since_sample < 0)
            since_sample = power_up_edges;
        else
            since_sample = since_sample + 1;

        if (since_sample >= lag && (since_sample - lag) % 4 == 0)
            div4_clk = 1'b1;

        if (div_sync === 1'b1)
            since_sample = 0;
    end

    always @(negedge clk_fs) begin
        div4_clk = 1'b0;
    end

endmodule
