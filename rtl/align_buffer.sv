// ============================================================================
// align_buffer.sv : one panel's alignment buffer and read control
// ============================================================================

module align_buffer (
    input  logic        div4_clk,
    input  logic        div2_clk,
    input  logic        rst_div4,
    input  logic        rst_div2,
    input  logic        scan_en,
    input  logic [33:0] write_sample,
    input  logic [31:0] write_time,
    input  logic        time_break,
    input  logic        write_enable,
    input  logic        seed_write,
    input  logic [20:0] seed_value,
    input  logic [20:0] seed_stored,
    input  logic        target_load,
    input  logic [20:0] target_value,
    output logic [33:0] read_even,
    output logic [33:0] read_odd,
    output logic        read_newest_odd,
    output logic [1:0]  read_shift,
    output logic [11:0] read_mu,
    output logic [1:0]  read_age_ok,
    output logic        read_flush,
    output logic [20:0] correction
);

    // ------------------------------------------------------------------------
    // Written-age count
    // ------------------------------------------------------------------------

    logic [9:0] written;
    logic [9:0] written_now;

    always_comb begin
        if (!write_enable)
            written_now = 10'd0;
        else if (time_break)
            written_now = 10'd1;
        else if (written == 10'd512)
            written_now = 10'd512;
        else
            written_now = written + 10'd1;
    end

    always_ff @(posedge div4_clk) begin
        if (rst_div4)
            written <= 10'd0;
        else
            written <= written_now;
    end

    // ------------------------------------------------------------------------
    // Target
    // ------------------------------------------------------------------------

    logic        target_update;
    logic        target_clk;
    logic [20:0] target;
    logic [20:0] goal;
    logic [8:0]  goal_int;
    logic [11:0] goal_frac;

    assign target_update = rst_div4 || seed_write || target_load;

    clock_gate u_gate_target (
        .clk         (div4_clk),
        .enable      (target_update),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk) begin
        if (rst_div4)
            target <= seed_stored;
        else if (seed_write)
            target <= seed_value;
        else
            target <= target_value;
    end

    assign goal      = target_load ? target_value : target;
    assign goal_int  = goal[20:12];
    assign goal_frac = goal[11:0];

    // ------------------------------------------------------------------------
    // Correction step
    // ------------------------------------------------------------------------

    logic        read_issue;
    logic [8:0]  applied_int;
    logic [11:0] applied_frac;
    logic [8:0]  step_int;
    logic [11:0] step_frac;
    logic [8:0]  seed_int;
    logic [11:0] seed_frac;

    // A read is issued with every accepted word, so never in reset
    assign read_issue = write_enable;
    assign seed_int   = seed_value[20:12];
    assign seed_frac  = seed_value[11:0];

    always_comb begin
        step_int  = applied_int;
        step_frac = applied_frac;
        if (seed_write) begin
            step_int  = seed_int;
            step_frac = seed_frac;
        end else if (read_issue) begin
            if (applied_int < goal_int)
                step_int = applied_int + 9'd1;
            else if (applied_int > goal_int)
                step_int = applied_int - 9'd1;
            if (step_int == goal_int)
                step_frac = goal_frac;
        end
    end

    // ------------------------------------------------------------------------
    // Flush and history shift
    // ------------------------------------------------------------------------

    logic       flush_pending;
    logic       flush_now;
    logic [1:0] shift_now;

    assign flush_now = read_issue && (flush_pending || seed_write);

    // seed_write is high only in the cycle after an accepted command, when
    // read_issue is the inverse of rst_div4. A seed then flushes through
    // flush_now, or reset sets flush_pending (doc/design_review.rst, CR-17)
    always_ff @(posedge div4_clk) begin
        if (rst_div4)
            flush_pending <= 1'b1;
        else if (read_issue)
            flush_pending <= 1'b0;
    end

    always_comb begin
        if (!read_issue)
            shift_now = 2'd0;
        else if (flush_now)
            shift_now = 2'd1;
        else if (step_int == applied_int)
            shift_now = 2'd1;
        else if (step_int > applied_int)
            shift_now = 2'd0;
        else
            shift_now = 2'd2;
    end

    // ------------------------------------------------------------------------
    // Read address and age
    // ------------------------------------------------------------------------

    logic [8:0] newest_address;
    logic [8:0] older_address;
    logic [9:0] older_distance;
    logic [1:0] age_ok_now;

    assign newest_address = write_time[8:0] - step_int;
    assign older_address  = newest_address - 9'd1;
    assign older_distance = {1'b0, step_int} + 10'd1;

    assign age_ok_now[0] = {1'b0, step_int} < written_now;
    assign age_ok_now[1] = older_distance < written_now;

    // ------------------------------------------------------------------------
    // Read side band
    // ------------------------------------------------------------------------

    // Loaded at the edge that also clocks the read, so they stand beside the
    // macro data during the next cycle
    always_ff @(posedge div4_clk) begin
        if (rst_div4) begin
            applied_int     <= seed_stored[20:12];
            applied_frac    <= seed_stored[11:0];
            read_newest_odd <= 1'b0;
            read_shift      <= 2'd0;
            read_age_ok     <= 2'd0;
            read_flush      <= 1'b0;
        end else begin
            applied_int     <= step_int;
            applied_frac    <= step_frac;
            read_newest_odd <= newest_address[0];
            read_shift      <= shift_now;
            read_age_ok     <= age_ok_now;
            read_flush      <= flush_now;
        end
    end

    assign read_mu    = applied_frac;
    assign correction = {applied_int, applied_frac};

    // ------------------------------------------------------------------------
    // Macro slots
    // ------------------------------------------------------------------------

    logic       read_slot;
    logic       slot_read_enable;
    logic [7:0] slot_even_address;
    logic [7:0] slot_odd_address;

    // Low in the first clk_div2 cycle of a clk_div4 cycle (write), high in
    // the second (read). rst_div2 ends on a clk_div4 edge, which fixes the
    // phase.
    always_ff @(posedge div2_clk) begin
        if (rst_div2)
            read_slot <= 1'b0;
        else
            read_slot <= !read_slot;
    end

    // Loaded at both clk_div2 edges from values that are steady for the whole
    // clk_div4 cycle, so the read inputs come straight from registers
    always_ff @(posedge div2_clk) begin
        if (rst_div2) begin
            slot_read_enable  <= 1'b0;
            slot_even_address <= 8'd0;
            slot_odd_address  <= 8'd0;
        end else begin
            slot_read_enable  <= read_issue;
            slot_even_address <= newest_address[8:1];
            slot_odd_address  <= older_address[8:1];
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic       even_chip_enable;
    logic       odd_chip_enable;
    logic       macro_write;
    logic [7:0] even_address;
    logic [7:0] odd_address;

    // One mux level from register to macro pin keeps room for the hold
    // buffers that the 55 ps macro hold needs
    assign macro_write      = !read_slot;
    assign even_chip_enable = read_slot ? slot_read_enable : (write_enable && !write_time[0]);
    assign odd_chip_enable  = read_slot ? slot_read_enable : (write_enable && write_time[0]);
    assign even_address     = read_slot ? slot_even_address : write_time[8:1];
    assign odd_address      = read_slot ? slot_odd_address : write_time[8:1];

    sram_256x34 u_sram_even (
        .clk          (div2_clk),
        .chip_enable  (even_chip_enable),
        .test_enable  (scan_en),
        .write_enable (macro_write),
        .address      (even_address),
        .write_data   (write_sample),
        .read_data    (read_even)
    );

    sram_256x34 u_sram_odd (
        .clk          (div2_clk),
        .chip_enable  (odd_chip_enable),
        .test_enable  (scan_en),
        .write_enable (macro_write),
        .address      (odd_address),
        .write_data   (write_sample),
        .read_data    (read_odd)
    );

endmodule
