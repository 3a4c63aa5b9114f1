// ============================================================================
// reset_sync.sv : reset synchroniser and clock domain copies
// ============================================================================

module reset_sync (
    input  logic       div4_clk,
    input  logic       div2_clk,
    input  logic       fs_clk,
    input  logic [1:0] count,
    input  logic       rst_n,
    input  logic       slip_request,
    output logic       rst_cfg,
    output logic       rst_div4,
    output logic       rst_div2,
    output logic       rst_fs,
    output logic       slip_event
);

    // ------------------------------------------------------------------------
    // External reset
    // ------------------------------------------------------------------------

    logic rst_n_synced;

    sync_cell u_rst_sync (
        .clk      (div4_clk),
        .data_in  (rst_n),
        .data_out (rst_n_synced)
    );

    assign rst_cfg = !rst_n_synced;

    // ------------------------------------------------------------------------
    // Resynchronisation reset
    // ------------------------------------------------------------------------

    logic [3:0] resync_count;

    always_ff @(posedge div4_clk) begin
        if (rst_cfg)
            resync_count <= 4'd0;
        else if (slip_request)
            resync_count <= 4'd15;
        else if (resync_count != 4'd0)
            resync_count <= resync_count - 4'd1;
    end

    always_ff @(posedge div4_clk) begin
        if (rst_cfg)
            slip_event <= 1'b0;
        else
            slip_event <= slip_request;
    end

    // ------------------------------------------------------------------------
    // Domain copies
    // ------------------------------------------------------------------------

    logic rst_next;

    assign rst_next = rst_cfg || slip_request || (resync_count != 4'd0);

    always_ff @(posedge div4_clk) begin
        rst_div4 <= rst_next;
    end

    // Load only at the root edge that is also a clk_div4 edge, so all three
    // copies change together
    always_ff @(posedge div2_clk) begin
        if (count == 2'd0)
            rst_div2 <= rst_next;
    end

    always_ff @(posedge fs_clk) begin
        if (count == 2'd0)
            rst_fs <= rst_next;
    end

endmodule
