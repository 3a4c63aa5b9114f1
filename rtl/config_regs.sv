// ============================================================================
// config_regs.sv : command decode, register file and status port
// ============================================================================

module config_regs #(
    parameter int LAGS = 5
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            scan_en,
    input  logic [3:0]      command_valid,
    input  logic [127:0]    command_word,
    input  logic [4*21-1:0] applied_correction,
    input  logic [3:0]      update_event,
    input  logic [3:0]      saturation_event,
    input  logic            slip_event,
    input  logic            report_push,
    input  logic [31:0]     report_word,
    output logic            track_enable,
    output logic            report_enable,
    output logic [1:0]      ref_panel,
    output logic [3:0]      gain_ki,
    output logic [3:0]      gain_kp,
    output logic [7:0]      sos_mask,
    output logic [3:0]      seed_write,
    output logic [4*21-1:0] seed_table,
    output logic [31:0]     egr_status,
    output logic            egr_status_valid
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [6:0]  ADDRESS_ID        = 7'h00;
    localparam logic [6:0]  ADDRESS_CTRL      = 7'h01;
    localparam logic [6:0]  ADDRESS_REF_PANEL = 7'h02;
    localparam logic [6:0]  ADDRESS_GAINS     = 7'h03;
    localparam logic [6:0]  ADDRESS_SOS_MASK  = 7'h04;
    localparam logic [6:0]  ADDRESS_SEED      = 7'h08;
    localparam logic [6:0]  ADDRESS_CORR      = 7'h0C;
    localparam logic [6:0]  ADDRESS_STATUS    = 7'h10;
    localparam logic [6:0]  ADDRESS_UPDATES   = 7'h14;

    localparam logic [23:0] ID_VALUE          = 24'h7AE110 | 24'(LAGS);
    localparam logic [7:0]  GAINS_RESET       = 8'hF1;
    localparam logic [20:0] DMAX              = 21'h1FEFFF;

    logic [1:0]  control;
    logic [1:0]  reference;
    logic [7:0]  gains;
    logic [7:0]  mask;
    logic [20:0] seed      [4];
    logic [5:0]  status;
    logic [15:0] updates   [4];

    // ------------------------------------------------------------------------
    // Lane-order decode
    // ------------------------------------------------------------------------

    // Each lane reads the registers as left by the lower lanes of the same
    // cycle. Events of the cycle are not visible to its reads.
    logic [1:0]  control_next;
    logic [1:0]  reference_next;
    logic [7:0]  gains_next;
    logic [7:0]  mask_next;
    logic [20:0] seed_next [4];
    logic [5:0]  status_view;
    logic        settings_written;
    logic [3:0]  seed_written;
    logic [3:0]  seed_clamped;
    logic [3:0]  reply_valid;
    logic [31:0] reply_word [4];

    always_comb begin
        control_next     = control;
        reference_next   = reference;
        gains_next       = gains;
        mask_next        = mask;
        status_view      = status;
        settings_written = 1'b0;
        seed_written     = '0;
        seed_clamped     = '0;
        for (int panel = 0; panel < 4; panel++) begin
            seed_next[panel] = seed[panel];
        end

        for (int lane = 0; lane < 4; lane++) begin
            logic        is_read;
            logic        is_write;
            logic [6:0]  address;
            logic [23:0] data;
            logic [23:0] read_data;
            logic [20:0] clamped;

            is_read  = command_valid[lane] && command_word[32*lane+31];
            is_write = command_valid[lane] && !command_word[32*lane+31];
            address  = command_word[32*lane+24 +: 7];
            data     = command_word[32*lane +: 24];
            clamped  = (data[20:0] > DMAX) ? DMAX : data[20:0];

            // Register read
            read_data = '0;
            case (address)
                ADDRESS_ID:        read_data = ID_VALUE;
                ADDRESS_CTRL:      read_data = {22'd0, control_next};
                ADDRESS_REF_PANEL: read_data = {22'd0, reference_next};
                ADDRESS_GAINS:     read_data = {16'd0, gains_next};
                ADDRESS_SOS_MASK:  read_data = {16'd0, mask_next};
                ADDRESS_STATUS:    read_data = {18'd0, status_view};
                default:           read_data = '0;
            endcase
            if (address[6:2] == ADDRESS_SEED[6:2]) begin
                read_data = {3'd0, seed_next[address[1:0]]};
            end
            if (address[6:2] == ADDRESS_CORR[6:2]) begin
                read_data = {3'd0, applied_correction[21*address[1:0] +: 21]};
            end
            if (address[6:2] == ADDRESS_UPDATES[6:2]) begin
                read_data = {8'd0, updates[address[1:0]]};
            end
            reply_valid[lane] = is_read;
            reply_word[lane]  = {1'b0, address, read_data};

            // Register write
            if (is_write) begin
                case (address)
                    ADDRESS_CTRL: begin
                        control_next     = data[1:0];
                        settings_written = 1'b1;
                    end
                    ADDRESS_REF_PANEL: begin
                        reference_next   = data[1:0];
                        settings_written = 1'b1;
                    end
                    ADDRESS_GAINS: begin
                        gains_next       = data[7:0];
                        settings_written = 1'b1;
                    end
                    ADDRESS_SOS_MASK: begin
                        mask_next        = data[7:0];
                        settings_written = 1'b1;
                    end
                    ADDRESS_STATUS: begin
                        status_view      = status_view & ~data[5:0];
                    end
                    default: begin
                    end
                endcase
                if (address[6:2] == ADDRESS_SEED[6:2]) begin
                    seed_next[address[1:0]]    = clamped;
                    seed_written[address[1:0]] = 1'b1;
                    seed_clamped[address[1:0]] = seed_clamped[address[1:0]] | (data[20:0] > DMAX);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic settings_clk;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (settings_written | rst),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        if (rst) begin
            control   <= '0;
            reference <= '0;
            gains     <= GAINS_RESET;
            mask      <= '0;
        end else begin
            control   <= control_next;
            reference <= reference_next;
            gains     <= gains_next;
            mask      <= mask_next;
        end
    end

    assign track_enable  = control[0];
    assign report_enable = control[1];
    assign ref_panel     = reference;
    assign gain_ki       = gains[3:0];
    assign gain_kp       = gains[7:4];
    assign sos_mask      = mask;

    // ------------------------------------------------------------------------
    // Seeds
    // ------------------------------------------------------------------------

    for (genvar panel = 0; panel < 4; panel++) begin : g_seed
        logic seed_clk;

        clock_gate u_seed_gate (
            .clk         (clk),
            .enable      (seed_written[panel] | rst),
            .test_enable (scan_en),
            .gated_clk   (seed_clk)
        );

        logic [20:0] stored;

        always_ff @(posedge seed_clk) begin
            if (rst) begin
                stored <= '0;
            end else begin
                stored <= seed_next[panel];
            end
        end

        assign seed[panel]                = stored;
        assign seed_table[21*panel +: 21] = stored;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            seed_write <= '0;
        end else begin
            seed_write <= seed_written;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // Clears are applied before the events, so a bit set in the cycle of its
    // clear stays set.
    logic reply_overflow;
    logic [5:0] status_set;

    assign status_set = {saturation_event | seed_clamped, slip_event, reply_overflow};

    always_ff @(posedge clk) begin
        if (rst) begin
            status <= '0;
        end else begin
            status <= status_view | status_set;
        end
    end

    // ------------------------------------------------------------------------
    // Update counters
    // ------------------------------------------------------------------------

    for (genvar panel = 0; panel < 4; panel++) begin : g_updates
        logic updates_clk;

        clock_gate u_updates_gate (
            .clk         (clk),
            .enable      (update_event[panel] | rst),
            .test_enable (scan_en),
            .gated_clk   (updates_clk)
        );

        logic [15:0] count;

        always_ff @(posedge updates_clk) begin
            if (rst) begin
                count <= '0;
            end else begin
                count <= count + 16'd1;
            end
        end

        assign updates[panel] = count;
    end

    // ------------------------------------------------------------------------
    // Reply queue
    // ------------------------------------------------------------------------

    config_reply_queue u_reply_queue (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .push_valid   ({report_push, reply_valid}),
        .push_word    ({report_word, reply_word[3], reply_word[2], reply_word[1], reply_word[0]}),
        .overflow     (reply_overflow),
        .status_word  (egr_status),
        .status_valid (egr_status_valid)
    );

endmodule
