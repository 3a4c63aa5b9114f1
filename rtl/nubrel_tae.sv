// ============================================================================
// nubrel_tae.sv : four-panel fronthaul time-alignment engine, top level
// ============================================================================

module nubrel_tae #(
    parameter int LAGS = 3
) (
    input  logic         clk_fs,
    input  logic         div_sync,
    input  logic         rst_n,

    input  logic [127:0] ing_iq,
    input  logic [3:0]   ing_valid,
    input  logic [3:0]   ing_ctrl,
    input  logic [31:0]  ing_time,

    output logic [127:0] egr_iq,
    output logic [3:0]   egr_valid,
    output logic [31:0]  egr_status,
    output logic         egr_status_valid,

    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic       fs_clk;
    logic       div2_clk;
    logic       div4_clk;
    logic [1:0] count;
    logic       slip_request;

    logic       rst_cfg;
    logic       rst_div4;
    logic       rst_div2;
    logic       rst_fs;
    logic       slip_event;

    clock_root u_clock_root (
        .clk_fs       (clk_fs),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .div_sync     (div_sync),
        .fs_clk       (fs_clk),
        .div2_clk     (div2_clk),
        .div4_clk     (div4_clk),
        .count        (count),
        .slip_request (slip_request)
    );

    reset_sync u_reset_sync (
        .div4_clk     (div4_clk),
        .div2_clk     (div2_clk),
        .fs_clk       (fs_clk),
        .count        (count),
        .rst_n        (rst_n),
        .slip_request (slip_request),
        .rst_cfg      (rst_cfg),
        .rst_div4     (rst_div4),
        .rst_div2     (rst_div2),
        .rst_fs       (rst_fs),
        .slip_event   (slip_event)
    );

    // ------------------------------------------------------------------------
    // Ingress and configuration
    // ------------------------------------------------------------------------

    logic [4*34-1:0] write_sample;
    logic [31:0]     write_time;
    logic            time_break;
    logic            write_enable;
    logic [3:0]      command_valid;
    logic [127:0]    command_word;

    logic            track_enable;
    logic            report_enable;
    logic [1:0]      ref_panel;
    logic [3:0]      gain_ki;
    logic [3:0]      gain_kp;
    logic [7:0]      sos_mask;
    logic [3:0]      seed_write;
    logic [4*21-1:0] seed_table;
    logic [4*21-1:0] applied_correction;

    logic [3:0]      update_event;
    logic [3:0]      saturation_event;
    logic            report_push;
    logic [31:0]     report_word;

    ingress u_ingress (
        .clk           (div4_clk),
        .rst           (rst_div4),
        .ing_iq        (ing_iq),
        .ing_valid     (ing_valid),
        .ing_ctrl      (ing_ctrl),
        .ing_time      (ing_time),
        .sos_mask      (sos_mask),
        .write_sample  (write_sample),
        .write_time    (write_time),
        .time_break    (time_break),
        .write_enable  (write_enable),
        .command_valid (command_valid),
        .command_word  (command_word)
    );

    config_regs #(
        .LAGS (LAGS)
    ) u_config_regs (
        .clk                (div4_clk),
        .rst                (rst_cfg),
        .scan_en            (scan_en),
        .command_valid      (command_valid),
        .command_word       (command_word),
        .applied_correction (applied_correction),
        .update_event       (update_event),
        .saturation_event   (saturation_event),
        .slip_event         (slip_event),
        .report_push        (report_push),
        .report_word        (report_word),
        .track_enable       (track_enable),
        .report_enable      (report_enable),
        .ref_panel          (ref_panel),
        .gain_ki            (gain_ki),
        .gain_kp            (gain_kp),
        .sos_mask           (sos_mask),
        .seed_write         (seed_write),
        .seed_table         (seed_table),
        .egr_status         (egr_status),
        .egr_status_valid   (egr_status_valid)
    );

    // ------------------------------------------------------------------------
    // Alignment buffers
    // ------------------------------------------------------------------------

    logic [3:0]      target_load;
    logic [20:0]     target_value;

    logic [4*34-1:0] read_even;
    logic [4*34-1:0] read_odd;
    logic [3:0]      read_newest_odd;
    logic [4*2-1:0]  read_shift;
    logic [4*12-1:0] read_mu;
    logic [4*2-1:0]  read_age_ok;
    logic [3:0]      read_flush;

    for (genvar panel = 0; panel < 4; panel++) begin : g_buffer
        align_buffer u_align_buffer (
            .div4_clk      (div4_clk),
            .div2_clk      (div2_clk),
            .rst_div4      (rst_div4),
            .rst_div2      (rst_div2),
            .scan_en       (scan_en),
            .write_sample  (write_sample[34*panel +: 34]),
            .write_time    (write_time),
            .time_break    (time_break),
            .write_enable  (write_enable),
            .seed_write    (seed_write[panel]),
            .seed_value    (seed_table[21*panel +: 21]),
            .seed_stored   (seed_table[21*panel +: 21]),
            .target_load   (target_load[panel]),
            .target_value  (target_value),
            .read_even     (read_even[34*panel +: 34]),
            .read_odd      (read_odd[34*panel +: 34]),
            .read_newest_odd (read_newest_odd[panel]),
            .read_shift    (read_shift[2*panel +: 2]),
            .read_mu       (read_mu[12*panel +: 12]),
            .read_age_ok   (read_age_ok[2*panel +: 2]),
            .read_flush    (read_flush[panel]),
            .correction    (applied_correction[21*panel +: 21])
        );
    end

    // ------------------------------------------------------------------------
    // Farrow engine and egress
    // ------------------------------------------------------------------------

    logic [1:0]  result_panel;
    logic [31:0] result_iq;
    logic        result_valid;
    logic        result_sos;
    logic [3:0]  lane_sos;

    farrow_engine u_farrow_engine (
        .clk             (fs_clk),
        .rst             (rst_fs),
        .scan_en         (scan_en),
        .count           (count),
        .read_even       (read_even),
        .read_odd        (read_odd),
        .read_newest_odd (read_newest_odd),
        .read_shift      (read_shift),
        .read_mu         (read_mu),
        .read_age_ok     (read_age_ok),
        .read_flush      (read_flush),
        .result_panel    (result_panel),
        .result_iq       (result_iq),
        .result_valid    (result_valid),
        .result_sos      (result_sos)
    );

    egress u_egress (
        .fs_clk       (fs_clk),
        .div4_clk     (div4_clk),
        .rst_fs       (rst_fs),
        .rst_div4     (rst_div4),
        .scan_en      (scan_en),
        .count        (count),
        .result_panel (result_panel),
        .result_iq    (result_iq),
        .result_valid (result_valid),
        .result_sos   (result_sos),
        .egr_iq       (egr_iq),
        .egr_valid    (egr_valid),
        .lane_sos     (lane_sos)
    );

    // ------------------------------------------------------------------------
    // Measurement loop
    // ------------------------------------------------------------------------

    logic        capture_arm;
    logic [1:0]  capture_ref;
    logic [1:0]  capture_test;
    logic        window_start;
    logic        window_done;
    logic        window_read;
    logic [7:0]  window_address;
    logic [63:0] window_ref_word;
    logic [63:0] window_test_word;

    logic        error_valid;
    logic        error_coarse;
    logic [15:0] error_value;

    capture u_capture (
        .clk              (div4_clk),
        .rst              (rst_div4),
        .scan_en          (scan_en),
        .egr_iq           (egr_iq),
        .egr_valid        (egr_valid),
        .lane_sos         (lane_sos),
        .arm              (capture_arm),
        .ref_panel        (capture_ref),
        .test_panel       (capture_test),
        .window_start     (window_start),
        .window_done      (window_done),
        .window_read      (window_read),
        .window_address   (window_address),
        .window_ref_word  (window_ref_word),
        .window_test_word (window_test_word)
    );

    correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk              (div4_clk),
        .rst              (rst_div4),
        .scan_en          (scan_en),
        .start            (window_done),
        .window_read      (window_read),
        .window_address   (window_address),
        .window_ref_word  (window_ref_word),
        .window_test_word (window_test_word),
        .error_valid      (error_valid),
        .error_coarse     (error_coarse),
        .error_value      (error_value)
    );

    tracker u_tracker (
        .clk              (div4_clk),
        .rst              (rst_div4),
        .scan_en          (scan_en),
        .track_enable     (track_enable),
        .report_enable    (report_enable),
        .ref_panel        (ref_panel),
        .gain_ki          (gain_ki),
        .gain_kp          (gain_kp),
        .seed_write       (seed_write),
        .seed_table       (seed_table),
        .capture_arm      (capture_arm),
        .capture_ref      (capture_ref),
        .capture_test     (capture_test),
        .window_start     (window_start),
        .error_valid      (error_valid),
        .error_coarse     (error_coarse),
        .error_value      (error_value),
        .target_load      (target_load),
        .target_value     (target_value),
        .update_event     (update_event),
        .saturation_event (saturation_event),
        .report_push      (report_push),
        .report_word      (report_word)
    );

    // Chains are stitched by the flow
    assign scan_out = '0;

endmodule
