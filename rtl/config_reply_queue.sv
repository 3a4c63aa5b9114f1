// ============================================================================
// config_reply_queue.sv : 16-entry reply and report queue
// ============================================================================

module config_reply_queue (
    input  logic           clk,
    input  logic           rst,
    input  logic           scan_en,
    input  logic [4:0]     push_valid,
    input  logic [5*32-1:0] push_word,
    output logic           overflow,
    output logic [31:0]    status_word,
    output logic           status_valid
);

    localparam int DEPTH   = 16;
    localparam int SOURCES = 5;

    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [4:0]  count;
    logic [31:0] entry [DEPTH];

    // ------------------------------------------------------------------------
    // Push admission
    // ------------------------------------------------------------------------

    // A word popped in this cycle still holds its place, so the free space is
    // taken from the count at the start of the cycle.
    logic [4:0]         space;
    logic [3:0]         position [SOURCES];
    logic [SOURCES-1:0] accepted;
    logic [2:0]         accepted_count;

    assign space = 5'(DEPTH) - count;

    always_comb begin
        accepted_count = '0;
        for (int source = 0; source < SOURCES; source++) begin
            position[source] = write_pointer + 4'(accepted_count);
            accepted[source] = push_valid[source] && (5'(accepted_count) < space);
            accepted_count = accepted_count + 3'(accepted[source]);
        end
    end

    assign overflow = |(push_valid & ~accepted);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    logic [DEPTH-1:0] entry_load;
    logic [31:0]      entry_data [DEPTH];

    always_comb begin
        for (int index = 0; index < DEPTH; index++) begin
            entry_load[index] = 1'b0;
            entry_data[index] = '0;
            for (int source = 0; source < SOURCES; source++) begin
                if (accepted[source] && position[source] == 4'(index)) begin
                    entry_load[index] = 1'b1;
                    entry_data[index] = push_word[32*source +: 32];
                end
            end
        end
    end

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic entry_clk;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (entry_load[index]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [31:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= entry_data[index];
        end

        assign entry[index] = stored;
    end

    // ------------------------------------------------------------------------
    // Pointers and status port
    // ------------------------------------------------------------------------

    logic pop;

    assign pop = count != 5'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            status_word   <= '0;
            status_valid  <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 4'(accepted_count);
            read_pointer  <= read_pointer + 4'(pop);
            count         <= count - 5'(pop) + 5'(accepted_count);
            status_word   <= pop ? entry[read_pointer] : 32'd0;
            status_valid  <= pop;
        end
    end

endmodule
