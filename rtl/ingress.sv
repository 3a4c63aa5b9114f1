// ============================================================================
// ingress.sv : ingress port registers and lane split
// ============================================================================

module ingress (
    input  logic            clk,
    input  logic            rst,
    input  logic [127:0]    ing_iq,
    input  logic [3:0]      ing_valid,
    input  logic [3:0]      ing_ctrl,
    input  logic [31:0]     ing_time,
    input  logic [7:0]      sos_mask,
    output logic [4*34-1:0] write_sample,
    output logic [31:0]     write_time,
    output logic            time_break,
    output logic            write_enable,
    output logic [3:0]      command_valid,
    output logic [127:0]    command_word
);

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic [127:0] port_iq;
    logic [3:0]   port_valid;
    logic [3:0]   port_ctrl;
    logic [31:0]  port_time;
    logic         port_live;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_iq    <= '0;
            port_valid <= '0;
            port_ctrl  <= '0;
            port_time  <= '0;
            port_live  <= 1'b0;
        end else begin
            port_iq    <= ing_iq;
            port_valid <= ing_valid;
            port_ctrl  <= ing_ctrl;
            port_time  <= ing_time;
            port_live  <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Timestamp run
    // ------------------------------------------------------------------------

    logic [31:0] previous_time;
    logic        previous_live;

    always_ff @(posedge clk) begin
        if (rst) begin
            previous_time <= '0;
            previous_live <= 1'b0;
        end else begin
            previous_time <= port_time;
            previous_live <= write_enable;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // A word captured at the edge where rst rises is dropped as well, so no
    // word is passed on in any cycle with rst high
    assign write_enable = port_live && !rst;

    logic time_follows;
    logic sos;

    assign time_follows = previous_live && (port_time == previous_time + 32'd1);
    assign time_break   = write_enable && !time_follows;
    assign write_time   = write_enable ? port_time : 32'd0;
    assign sos          = (port_time[7:0] & sos_mask) == 8'd0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic sample_valid;

        assign sample_valid = port_valid[lane] && !port_ctrl[lane];

        assign write_sample[34*lane +: 34] = write_enable ? {sos, sample_valid, port_iq[32*lane +: 32]} : 34'd0;
        assign command_valid[lane]         = write_enable && port_ctrl[lane];
        assign command_word[32*lane +: 32] = write_enable ? port_iq[32*lane +: 32] : 32'd0;
    end

endmodule
