// ============================================================================
// correlator.sv : window cross-correlation and early-late discriminator
// ============================================================================

module correlator #(
    parameter int LAGS = 5
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        start,
    output logic        window_read,
    output logic [7:0]  window_address,
    input  logic [63:0] window_ref_word,
    input  logic [63:0] window_test_word,
    output logic        error_valid,
    output logic        error_coarse,
    output logic [15:0] error_value
);

    // The reference pair waits DELAY cycles so that the test samples of its
    // highest lag have been read. HISTORY holds every test sample in use.
    localparam int SPAN    = (LAGS - 1) / 2;
    localparam int DELAY   = (SPAN + 1) / 2;
    localparam int HISTORY = 2 * DELAY + SPAN + 2;

    localparam int STREAM_LAST = 258 + DELAY;
    localparam int POWER_LAST  = 2 * LAGS + 2;

    localparam logic [2:0] STATE_IDLE   = 3'd0;
    localparam logic [2:0] STATE_STREAM = 3'd1;
    localparam logic [2:0] STATE_POWER  = 3'd2;
    localparam logic [2:0] STATE_DECIDE = 3'd3;
    localparam logic [2:0] STATE_DIVIDE = 3'd4;
    localparam logic [2:0] STATE_FINISH = 3'd5;

    logic [2:0] state;
    logic [8:0] step;

    // ------------------------------------------------------------------------
    // Window reads
    // ------------------------------------------------------------------------

    logic       read_issued;
    logic [7:0] read_word;

    assign window_read    = state == STATE_STREAM && !step[8];
    assign window_address = step[7:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            read_issued <= 1'b0;
            read_word   <= '0;
        end else begin
            read_issued <= window_read;
            read_word   <= window_address;
        end
    end

    // ------------------------------------------------------------------------
    // Sample unpacking
    // ------------------------------------------------------------------------

    // Only the upper bytes of I and Q are kept. Reference samples outside
    // n = SPAN .. 511 - SPAN are zeroed, so those positions add nothing to
    // the sums. Slots without a read are zeroed as well.
    logic [8:0]  even_number;
    logic [8:0]  odd_number;
    logic        even_in_range;
    logic        odd_in_range;
    logic [15:0] ref_even;
    logic [15:0] ref_odd;
    logic [15:0] test_even;
    logic [15:0] test_odd;

    assign even_number   = {read_word, 1'b0};
    assign odd_number    = {read_word, 1'b1};
    assign even_in_range = read_issued && even_number >= 9'(SPAN) && even_number <= 9'(511 - SPAN);
    assign odd_in_range  = read_issued && odd_number >= 9'(SPAN) && odd_number <= 9'(511 - SPAN);

    assign ref_even  = even_in_range ? {window_ref_word[31:24], window_ref_word[15:8]} : 16'd0;
    assign ref_odd   = odd_in_range ? {window_ref_word[63:56], window_ref_word[47:40]} : 16'd0;
    assign test_even = read_issued ? {window_test_word[31:24], window_test_word[15:8]} : 16'd0;
    assign test_odd  = read_issued ? {window_test_word[63:56], window_test_word[47:40]} : 16'd0;

    // ------------------------------------------------------------------------
    // Correlation pipeline
    // ------------------------------------------------------------------------

    // The bank is cleared by start and runs only while streaming.
    logic stream_clk;
    logic stream_run;

    assign stream_run = start | (state == STATE_STREAM);

    clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (stream_run),
        .test_enable (scan_en),
        .gated_clk   (stream_clk)
    );

    logic [15:0]        history      [HISTORY];
    logic [31:0]        ref_pipe     [DELAY + 1];
    logic signed [17:0] partial_real [LAGS];
    logic signed [17:0] partial_imag [LAGS];
    logic signed [24:0] sum_real     [LAGS];
    logic signed [24:0] sum_imag     [LAGS];

    // Products of the delayed reference pair and the test history
    logic signed [17:0] product_real [LAGS];
    logic signed [17:0] product_imag [LAGS];

    always_comb begin
        for (int lag = 0; lag < LAGS; lag++) begin
            product_real[lag] = '0;
            product_imag[lag] = '0;
            for (int half = 0; half < 2; half++) begin
                logic signed [7:0] ref_i;
                logic signed [7:0] ref_q;
                logic signed [7:0] test_i;
                logic signed [7:0] test_q;

                ref_i  = ref_pipe[DELAY][16*half+8 +: 8];
                ref_q  = ref_pipe[DELAY][16*half +: 8];
                test_i = history[lag + half][15:8];
                test_q = history[lag + half][7:0];

                product_real[lag] = product_real[lag] + ref_i * test_i + ref_q * test_q;
                product_imag[lag] = product_imag[lag] + ref_q * test_i - ref_i * test_q;
            end
        end
    end

    always_ff @(posedge stream_clk) begin
        if (start) begin
            for (int index = 0; index < HISTORY; index++) begin
                history[index] <= '0;
            end
            for (int index = 0; index <= DELAY; index++) begin
                ref_pipe[index] <= '0;
            end
            for (int lag = 0; lag < LAGS; lag++) begin
                partial_real[lag] <= '0;
                partial_imag[lag] <= '0;
                sum_real[lag]     <= '0;
                sum_imag[lag]     <= '0;
            end
        end else begin
            for (int index = 0; index < HISTORY - 2; index++) begin
                history[index] <= history[index + 2];
            end
            history[HISTORY - 2] <= test_even;
            history[HISTORY - 1] <= test_odd;

            ref_pipe[0] <= {ref_odd, ref_even};
            for (int index = 1; index <= DELAY; index++) begin
                ref_pipe[index] <= ref_pipe[index - 1];
            end

            for (int lag = 0; lag < LAGS; lag++) begin
                partial_real[lag] <= product_real[lag];
                partial_imag[lag] <= product_imag[lag];
                sum_real[lag]     <= sum_real[lag] + 25'(partial_real[lag]);
                sum_imag[lag]     <= sum_imag[lag] + 25'(partial_imag[lag]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lag powers
    // ------------------------------------------------------------------------

    // Lags are visited in the order 0, -1, +1, -2, +2 and so on, and a later
    // lag replaces the peak only when strictly larger. This gives the tie
    // rule of smaller |l| first and the negative lag before the positive one.
    logic [2:0]         term_order;
    logic [2:0]         term_lag;
    logic [2:0]         compare_order;
    logic signed [15:0] term;
    logic [15:0]        operand;
    logic [31:0]        square;
    logic [31:0]        power;
    logic [31:0]        peak_power;
    logic [2:0]         peak_order;
    logic [31:0]        power_zero;
    logic [31:0]        power_minus;
    logic [31:0]        power_plus;

    assign term_order    = step[3:1];
    assign compare_order = 3'(step[4:1] - 4'd2);

    assign term = step[0] ? sum_imag[term_lag][24:9] : sum_real[term_lag][24:9];

    always_comb begin
        if (term_order == 3'd0) begin
            term_lag = 3'(SPAN);
        end else if (term_order[0]) begin
            term_lag = 3'(SPAN) - 3'((term_order + 3'd1) >> 1);
        end else begin
            term_lag = 3'(SPAN) + 3'(term_order >> 1);
        end
    end

    always_ff @(posedge clk) begin
        if (state == STATE_POWER) begin
            // Squaring the magnitude needs an unsigned multiplier only
            if (step < 9'(2 * LAGS)) begin
                operand <= term[15] ? 16'(-term) : term;
            end

            square <= operand * operand;

            // A lag's power is complete after its odd term and is compared
            // in the next cycle, while its register takes the next square.
            if (step[0]) begin
                power <= power + square;
            end else begin
                power <= square;
            end

            if (!step[0] && step >= 9'd4) begin
                if (compare_order == 3'd0 || power > peak_power) begin
                    peak_power <= power;
                    peak_order <= compare_order;
                end
                if (compare_order == 3'd0) begin
                    power_zero <= power;
                end
                if (compare_order == 3'd1) begin
                    power_minus <= power;
                end
                if (compare_order == 3'd2) begin
                    power_plus <= power;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fine error division
    // ------------------------------------------------------------------------

    // With P(0) the largest, |num| is at most den / 2, so twelve restoring
    // steps give floor(4096 |num| / den) in at most 12 bits. The three
    // powers hold still while dividing, so den is not registered.
    logic signed [33:0] numerator;
    logic [33:0]        magnitude;
    logic [34:0]        curvature;
    logic [34:0]        denominator;
    logic [35:0]        remainder;
    logic [35:0]        remainder_shifted;
    logic [11:0]        quotient;
    logic               negative;

    assign numerator         = signed'({2'b00, power_plus}) - signed'({2'b00, power_minus});
    assign curvature         = {3'b000, power_zero} + {3'b000, power_zero} - {3'b000, power_plus} - {3'b000, power_minus};
    assign denominator       = curvature << 1;
    assign magnitude         = (numerator < 0) ? 34'(-numerator) : 34'(numerator);
    assign remainder_shifted = remainder << 1;

    always_ff @(posedge clk) begin
        if (state == STATE_DECIDE) begin
            negative    <= numerator < 0;
            remainder   <= {2'b00, magnitude};
            quotient    <= '0;
        end
        if (state == STATE_DIVIDE) begin
            if (remainder_shifted >= {1'b0, denominator}) begin
                remainder <= remainder_shifted - {1'b0, denominator};
                quotient  <= {quotient[10:0], 1'b1};
            end else begin
                remainder <= remainder_shifted;
                quotient  <= {quotient[10:0], 1'b0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence and error
    // ------------------------------------------------------------------------

    logic [2:0]        peak_distance;
    logic signed [3:0] peak_lag;

    assign peak_distance = (peak_order + 3'd1) >> 1;
    assign peak_lag      = peak_order[0] ? -signed'({1'b0, peak_distance}) : signed'({1'b0, peak_distance});

    always_ff @(posedge clk) begin
        if (rst) begin
            state        <= STATE_IDLE;
            step         <= '0;
            error_valid  <= 1'b0;
            error_coarse <= 1'b0;
            error_value  <= '0;
        end else begin
            error_valid <= 1'b0;
            step        <= step + 9'd1;

            case (state)
                STATE_STREAM: begin
                    if (step == 9'(STREAM_LAST)) begin
                        state <= STATE_POWER;
                        step  <= '0;
                    end
                end
                STATE_POWER: begin
                    if (step == 9'(POWER_LAST)) begin
                        state <= STATE_DECIDE;
                    end
                end
                STATE_DECIDE: begin
                    step <= '0;
                    if (peak_order != 3'd0) begin
                        state        <= STATE_IDLE;
                        error_valid  <= 1'b1;
                        error_coarse <= 1'b1;
                        error_value  <= {peak_lag, 12'd0};
                    end else if (denominator == '0) begin
                        state        <= STATE_IDLE;
                        error_valid  <= 1'b1;
                        error_coarse <= 1'b0;
                        error_value  <= '0;
                    end else begin
                        state <= STATE_DIVIDE;
                    end
                end
                STATE_DIVIDE: begin
                    if (step == 9'd11) begin
                        state <= STATE_FINISH;
                    end
                end
                STATE_FINISH: begin
                    state        <= STATE_IDLE;
                    error_valid  <= 1'b1;
                    error_coarse <= 1'b0;
                    error_value  <= negative ? -{4'd0, quotient} : {4'd0, quotient};
                end
                default: begin
                    step <= '0;
                end
            endcase

            if (start) begin
                state <= STATE_STREAM;
                step  <= '0;
            end
        end
    end

endmodule
