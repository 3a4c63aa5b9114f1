// ============================================================================
// config_regs_tb.sv : config_regs unit testbench
// ============================================================================

module config_regs_tb;

    localparam int          LAGS  = 5;
    localparam logic [20:0] DMAX  = 21'h1FEFFF;

    logic            clk = 1'b0;
    logic            rst = 1'b1;
    logic [3:0]      command_valid = '0;
    logic [127:0]    command_word = '0;
    logic [4*21-1:0] applied_correction = '0;
    logic [3:0]      update_event = '0;
    logic [3:0]      saturation_event = '0;
    logic            slip_event = 1'b0;
    logic            report_push = 1'b0;
    logic [31:0]     report_word = '0;

    logic            track_enable;
    logic            report_enable;
    logic [1:0]      ref_panel;
    logic [3:0]      gain_ki;
    logic [3:0]      gain_kp;
    logic [7:0]      sos_mask;
    logic [3:0]      seed_write;
    logic [4*21-1:0] seed_table;
    logic [31:0]     egr_status;
    logic            egr_status_valid;

    config_regs #(
        .LAGS (LAGS)
    ) dut (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (1'b0),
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

    always #5 clk = ~clk;

    int errors = 0;

    // A model with another queue depth must see the design disagree
    int model_queue_depth = 16;
    int checks = 0;

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    logic [1:0]  model_control;
    logic [1:0]  model_reference;
    logic [7:0]  model_gains;
    logic [7:0]  model_mask;
    logic [20:0] model_seed [4];
    logic [5:0]  model_status;
    logic [15:0] model_updates [4];
    logic [31:0] model_queue [$];
    logic [31:0] model_egr_status;
    logic        model_egr_valid;
    logic [3:0]  model_seed_write;

    function automatic logic [23:0] model_read(input logic [6:0] address);
        if (address == 7'h00) return 24'h7AE110 | 24'(LAGS);
        if (address == 7'h01) return {22'd0, model_control};
        if (address == 7'h02) return {22'd0, model_reference};
        if (address == 7'h03) return {16'd0, model_gains};
        if (address == 7'h04) return {16'd0, model_mask};
        if (address >= 7'h08 && address <= 7'h0B) return {3'd0, model_seed[address - 7'h08]};
        if (address >= 7'h0C && address <= 7'h0F) return {3'd0, applied_correction[21*(address - 7'h0C) +: 21]};
        if (address == 7'h10) return {18'd0, model_status};
        if (address >= 7'h14 && address <= 7'h17) return {8'd0, model_updates[address - 7'h14]};
        return 24'd0;
    endfunction

    task automatic model_reset();
        model_control   = '0;
        model_reference = '0;
        model_gains     = 8'hF1;
        model_mask      = '0;
        model_status    = '0;
        for (int panel = 0; panel < 4; panel++) begin
            model_seed[panel]    = '0;
            model_updates[panel] = '0;
        end
        model_queue.delete();
        model_egr_status = '0;
        model_egr_valid  = 1'b0;
        model_seed_write = '0;
    endtask

    // One clock_div4 cycle of the model, from the inputs of that cycle
    task automatic model_step();
        logic [31:0] pushes [$];
        logic [3:0]  clamped = '0;
        logic        overflow = 1'b0;
        int          space;
        logic [31:0] popped;

        model_seed_write = '0;
        for (int lane = 0; lane < 4; lane++) begin
            logic [31:0] word;
            logic [6:0]  address;
            logic [23:0] data;

            word    = command_word[32*lane +: 32];
            address = word[30:24];
            data    = word[23:0];
            if (command_valid[lane] && word[31]) begin
                pushes.push_back({1'b0, address, model_read(address)});
            end
            if (command_valid[lane] && !word[31]) begin
                if (address == 7'h01) model_control   = data[1:0];
                if (address == 7'h02) model_reference = data[1:0];
                if (address == 7'h03) model_gains     = data[7:0];
                if (address == 7'h04) model_mask      = data[7:0];
                if (address == 7'h10) model_status    = model_status & ~data[5:0];
                if (address >= 7'h08 && address <= 7'h0B) begin
                    int panel = address - 7'h08;
                    logic [20:0] value = data[20:0];
                    if (value > DMAX) begin
                        value = DMAX;
                        clamped[panel] = 1'b1;
                    end
                    model_seed[panel]       = value;
                    model_seed_write[panel] = 1'b1;
                end
            end
        end
        if (report_push) begin
            pushes.push_back(report_word);
        end

        space = model_queue_depth - model_queue.size();
        popped = model_queue.size() > 0 ? model_queue[0] : 32'd0;
        model_egr_valid = model_queue.size() > 0;
        foreach (pushes[index]) begin
            if (index < space) begin
                model_queue.push_back(pushes[index]);
            end else begin
                overflow = 1'b1;
            end
        end
        if (model_egr_valid) begin
            void'(model_queue.pop_front());
        end
        model_egr_status = popped;

        model_status = model_status | {saturation_event | clamped, slip_event, overflow};
        for (int panel = 0; panel < 4; panel++) begin
            model_updates[panel] = model_updates[panel] + 16'(update_event[panel]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Cycle driver
    // ------------------------------------------------------------------------

    task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
        checks++;
        if (seen !== expected) begin
            errors++;
            if (errors <= 20) begin
                $display("config_regs_tb: %s is %h, expected %h at %0t", what, seen, expected, $time);
            end
        end
    endtask

    task automatic compare_model();
        check("egr_status", 64'(egr_status), 64'(model_egr_status));
        check("egr_status_valid", 64'(egr_status_valid), 64'(model_egr_valid));
        check("track_enable", 64'(track_enable), 64'(model_control[0]));
        check("report_enable", 64'(report_enable), 64'(model_control[1]));
        check("ref_panel", 64'(ref_panel), 64'(model_reference));
        check("gains", 64'({gain_kp, gain_ki}), 64'(model_gains));
        check("sos_mask", 64'(sos_mask), 64'(model_mask));
        check("seed_write", 64'(seed_write), 64'(model_seed_write));
        for (int panel = 0; panel < 4; panel++) begin
            check("seed_table", 64'(seed_table[21*panel +: 21]), 64'(model_seed[panel]));
        end
    endtask

    // Inputs are applied at the falling edge. The outputs seen there belong
    // to the cycle that the last rising edge started.
    task automatic cycle();
        compare_model();
        if (rst) begin
            model_reset();
        end else begin
            model_step();
        end
        @(negedge clk);
        command_valid    = '0;
        command_word     = '0;
        update_event     = '0;
        saturation_event = '0;
        slip_event       = 1'b0;
        report_push      = 1'b0;
        report_word      = '0;
    endtask

    function automatic logic [31:0] read_command(input logic [6:0] address);
        return {1'b1, address, 24'd0};
    endfunction

    function automatic logic [31:0] write_command(input logic [6:0] address, input logic [23:0] data);
        return {1'b0, address, data};
    endfunction

    task automatic command(input int lane, input logic [31:0] word);
        command_valid[lane]          = 1'b1;
        command_word[32*lane +: 32] = word;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) cycle();
    endtask

    // Issues one read alone and checks its reply two cycles later
    task automatic expect_read(input logic [6:0] address, input logic [23:0] value);
        command(0, read_command(address));
        cycle();
        check("reply early", 64'(egr_status_valid), 64'(0));
        cycle();
        check("reply valid", 64'(egr_status_valid), 64'(1));
        check("reply word", 64'(egr_status), 64'({1'b0, address, value}));
        cycle();
    endtask

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------

    task automatic case_register_map();
        expect_read(7'h00, 24'h7AE115);
        expect_read(7'h03, 24'h0000F1);
        expect_read(7'h05, 24'h000000);
        expect_read(7'h7F, 24'h000000);

        command(0, write_command(7'h01, 24'hFFFFFF));
        command(1, write_command(7'h02, 24'h000002));
        command(2, write_command(7'h03, 24'h12345A));
        command(3, write_command(7'h04, 24'hABCD3C));
        cycle();
        check("track_enable", 64'(track_enable), 64'(1));
        check("report_enable", 64'(report_enable), 64'(1));
        check("ref_panel", 64'(ref_panel), 64'(2));
        check("gain_ki", 64'(gain_ki), 64'(4'hA));
        check("gain_kp", 64'(gain_kp), 64'(4'h5));
        check("sos_mask", 64'(sos_mask), 64'(8'h3C));
        expect_read(7'h01, 24'h000003);
        expect_read(7'h02, 24'h000002);
        expect_read(7'h03, 24'h00005A);
        expect_read(7'h04, 24'h00003C);

        command(0, write_command(7'h00, 24'h000000));
        command(1, write_command(7'h0C, 24'h000123));
        command(2, write_command(7'h14, 24'h000123));
        command(3, write_command(7'h06, 24'h000123));
        cycle();
        expect_read(7'h00, 24'h7AE115);
        expect_read(7'h06, 24'h000000);

        applied_correction = {21'h1ABCDE, 21'h000001, 21'h100000, 21'h0ABCDE};
        expect_read(7'h0C, 24'h0ABCDE);
        expect_read(7'h0D, 24'h100000);
        expect_read(7'h0E, 24'h000001);
        expect_read(7'h0F, 24'h1ABCDE);
    endtask

    task automatic case_lane_order();
        // Lane 0 reads the old value, lane 1 writes, lane 2 reads the new one
        command(0, write_command(7'h04, 24'h000011));
        cycle();
        idle(1);
        command(0, read_command(7'h04));
        command(1, write_command(7'h04, 24'h000022));
        command(2, read_command(7'h04));
        command(3, write_command(7'h04, 24'h000033));
        cycle();
        cycle();
        check("lane 0 reply", 64'(egr_status), 64'(32'h04000011));
        cycle();
        check("lane 2 reply", 64'(egr_status), 64'(32'h04000022));
        cycle();
        check("queue empty", 64'(egr_status_valid), 64'(0));
        check("last write wins", 64'(sos_mask), 64'(8'h33));

        // Highest lane wins among writes of one register
        command(1, write_command(7'h02, 24'h000001));
        command(3, write_command(7'h02, 24'h000003));
        command(2, write_command(7'h02, 24'h000002));
        cycle();
        check("lane 3 write kept", 64'(ref_panel), 64'(3));

        // A read by a lower lane does not see a higher lane's write
        command(0, read_command(7'h02));
        command(3, write_command(7'h02, 24'h000000));
        cycle();
        cycle();
        check("old value", 64'(egr_status), 64'(32'h02000003));
        idle(2);
    endtask

    task automatic case_seed();
        // Clamp, saturation flag and the one-cycle pulse
        command(2, write_command(7'h09, 24'h1FFFFF));
        cycle();
        check("seed_write", 64'(seed_write), 64'(4'b0010));
        check("seed_table", 64'(seed_table[21 +: 21]), 64'(DMAX));
        cycle();
        check("seed_write pulse", 64'(seed_write), 64'(0));
        expect_read(7'h09, 24'(DMAX));
        expect_read(7'h10, 24'h000008);

        // In range, and with bits 23:21 ignored
        command(0, write_command(7'h0A, 24'h1FEFFF));
        command(1, write_command(7'h0B, 24'hE00010));
        cycle();
        check("seed_write two", 64'(seed_write), 64'(4'b1100));
        check("seed 2", 64'(seed_table[42 +: 21]), 64'(DMAX));
        check("seed 3", 64'(seed_table[63 +: 21]), 64'(21'h10));
        expect_read(7'h10, 24'h000008);

        // A clamped write followed by a smaller one still flags
        command(0, write_command(7'h08, 24'h1FF000));
        command(3, write_command(7'h08, 24'h000100));
        cycle();
        check("seed 0", 64'(seed_table[0 +: 21]), 64'(21'h100));
        expect_read(7'h10, 24'h00000C);
    endtask

    task automatic case_status();
        // Write of one clears
        command(0, write_command(7'h10, 24'h00003F));
        cycle();
        expect_read(7'h10, 24'h000000);

        // Events set, and a clear in the same cycle loses
        slip_event = 1'b1;
        saturation_event = 4'b1000;
        cycle();
        expect_read(7'h10, 24'h000022);
        command(0, write_command(7'h10, 24'h00003F));
        saturation_event = 4'b0001;
        cycle();
        expect_read(7'h10, 24'h000004);

        // A read after a clear in a lower lane of the same cycle
        command(0, write_command(7'h10, 24'h000004));
        command(1, read_command(7'h10));
        saturation_event = 4'b0100;
        cycle();
        cycle();
        check("cleared view", 64'(egr_status), 64'(32'h10000000));
        cycle();
        expect_read(7'h10, 24'h000010);
        command(0, write_command(7'h10, 24'hFFFFFF));
        cycle();
    endtask

    task automatic case_updates();
        for (int index = 0; index < 3; index++) begin
            update_event = 4'b0100;
            cycle();
        end
        update_event = 4'b1111;
        cycle();
        expect_read(7'h16, 24'h000004);
        expect_read(7'h14, 24'h000001);
        for (int index = 0; index < 65535; index++) begin
            update_event = 4'b0001;
            cycle();
        end
        expect_read(7'h14, 24'h000000);
        expect_read(7'h15, 24'h000001);
    endtask

    logic [31:0] expected_replies [$];

    // Checks the status port against the expected words, in order
    task automatic queue_cycle();
        if (egr_status_valid) begin
            check("queue order", 64'(egr_status), 64'(expected_replies.size() > 0 ? expected_replies[0] : 32'hDEADBEEF));
            if (expected_replies.size() > 0) begin
                void'(expected_replies.pop_front());
            end
        end
        cycle();
    endtask

    task automatic case_queue();
        logic [31:0] words [$];

        // Four reads and a report in each of five cycles. Start counts 0, 5,
        // 9, 13 and 15 admit 5, 5, 5, 3 and 1 words.
        for (int round = 0; round < 5; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                words.push_back({1'b0, 7'(lane + 1), model_read(7'(lane + 1))});
            end
            words.push_back(32'h80000000 | 32'(round));
        end
        expected_replies = {words[0:17], words[20]};
        for (int round = 0; round < 5; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                command(lane, read_command(7'(lane + 1)));
            end
            report_push = 1'b1;
            report_word = 32'h80000000 | 32'(round);
            queue_cycle();
        end
        repeat (20) queue_cycle();
        check("queue drained", 64'(expected_replies.size()), 64'(0));
        expect_read(7'h10, 24'h000001);
        command(0, write_command(7'h10, 24'h000001));
        cycle();

        // Fill to 15, then the popped word still holds its place
        for (int round = 0; round < 4; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                command(lane, read_command(7'h00));
            end
            cycle();
        end
        for (int lane = 0; lane < 3; lane++) begin
            command(lane, read_command(7'h00));
        end
        cycle();
        command(0, read_command(7'h00));
        cycle();
        command(0, write_command(7'h10, 24'h000000));
        command(1, read_command(7'h10));
        cycle();
        command(0, read_command(7'h00));
        command(1, read_command(7'h00));
        cycle();
        idle(30);
        expect_read(7'h10, 24'h000001);
        command(0, write_command(7'h10, 24'h000001));
        cycle();
    endtask

    // ------------------------------------------------------------------------
    // Random traffic against the model
    // ------------------------------------------------------------------------

    function automatic logic [6:0] random_address();
        int pick = $urandom_range(0, 9);
        case (pick)
            0: return 7'h00;
            1: return 7'($urandom_range(1, 4));
            2: return 7'($urandom_range(8, 11));
            3: return 7'($urandom_range(12, 15));
            4: return 7'h10;
            5: return 7'($urandom_range(20, 23));
            6: return 7'($urandom_range(0, 127));
            default: return 7'($urandom_range(0, 23));
        endcase
    endfunction

    task automatic case_random(input int cycles);
        for (int index = 0; index < cycles; index++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if ($urandom_range(0, 3) == 0) begin
                    logic [23:0] data = 24'($urandom());
                    if ($urandom_range(0, 1) == 0) begin
                        data = 24'($urandom_range(0, 32'h3FFFFF));
                    end
                    if ($urandom_range(0, 1) == 0) begin
                        command(lane, read_command(random_address()));
                    end else begin
                        command(lane, write_command(random_address(), data));
                    end
                end
            end
            update_event     = 4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15));
            saturation_event = ($urandom_range(0, 15) == 0) ? 4'($urandom_range(0, 15)) : 4'd0;
            slip_event       = $urandom_range(0, 31) == 0;
            report_push      = $urandom_range(0, 3) == 0;
            report_word      = $urandom();
            if ($urandom_range(0, 7) == 0) begin
                applied_correction = {$urandom(), $urandom(), $urandom()};
            end
            cycle();
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("model_queue_depth=%d", model_queue_depth));
        model_reset();
        @(negedge clk);
        idle(3);
        rst = 1'b0;

        case_register_map();
        case_lane_order();
        case_seed();
        case_status();
        case_updates();
        case_queue();
        case_random(20000);

        // Reset in mid-traffic, then a command in the first cycle after it
        case_random(3);
        for (int lane = 0; lane < 4; lane++) begin
            command(lane, read_command(7'h03));
        end
        rst = 1'b1;
        cycle();
        rst = 1'b0;
        check("status port in reset", 64'({egr_status_valid, egr_status}), 64'(0));
        expect_read(7'h03, 24'h0000F1);
        case_random(2000);

        if (errors == 0 && checks > 1000) begin
            $display("config_regs_tb: %0d checks", checks);
            $display("UNIT PASS config_regs");
        end else begin
            $display("config_regs_tb: %0d errors in %0d checks", errors, checks);
            $display("UNIT FAIL config_regs");
        end
        $finish;
    end

endmodule
