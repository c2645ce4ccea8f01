module eq_search (
    input             clk,
    input             rst,
    input             ce,
    input             phase,

    // period inputs, sampled on the phase-0 clock
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] sample_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input             sample_marker,
    input             sample_restart,
    input             hold_active,
    input             pass_request,
    input      [6:0]  search_ratio,

    // history read, port A in phase 1
    output reg [11:0] rd_addr,
    output     [3:0]  rd_entry,
    input      [23:0] rd_data,

    output reg        busy,
    output reg [3:0]  current_entry,
    output reg        entry_start,

    output reg        result_valid,
    output reg [3:0]  result_entry,
    output reg        result_pass,
    output reg        result_frame,
    output reg [7:0]  result_delay,
    output reg [5:0]  result_lag,
    output reg [47:0] result_weight,
    output reg        result_half,
    output reg        result_bin,
    output reg        pass_done
);

localparam [7:0] LAST_DELAY = 8'd127;
localparam SEARCH_SPAN   = 3520;
localparam MARKER_AGE    = 4;
localparam LAST_READ     = 573;
localparam FIRST_CAPTURE = 512;
localparam LAST_CAPTURE  = FIRST_CAPTURE + 63;
localparam DECIDE_COUNT  = 606;

wire clock_0 = ce & ~phase;
wire clock_1 = ce & phase;

// marker tracking
reg  [3:0]  marker_recent;
reg         marker_valid;
reg  [11:0] marker_addr;
reg  [11:0] marker_age;

wire        marker_old = marker_recent[3];
wire        marker_valid_now = marker_valid | marker_old;
wire [11:0] marker_addr_now = marker_old ? sample_n[11:0] - MARKER_AGE : marker_addr;
wire [11:0] marker_age_now = marker_old ? MARKER_AGE :
                             (marker_age == 12'hfff) ? marker_age : marker_age + 1'b1;

always @(posedge clk or posedge rst)
    if (rst) begin
        marker_recent <= 4'd0;
        marker_valid <= 1'b0;
        marker_addr <= 12'd0;
        marker_age <= 12'd0;
    end else if (clock_0) begin
        marker_recent <= {marker_recent[2:0], sample_marker};
        marker_valid <= marker_valid_now;
        marker_addr <= marker_addr_now;
        marker_age <= marker_age_now;
    end

// pass and entry sequencing
reg        pending;
reg        active;
reg        frame;
reg  [9:0] count;

wire held = hold_active | sample_restart;
wire start_pass = ~busy & (pending | pass_request) & ~held;
wire start_entry = start_pass | (busy & ~active & ~held);
wire abort = active & sample_restart;
wire decide = active & ~sample_restart & (count == DECIDE_COUNT);
wire clear;

// the window clear reaches about 3,000 registers
lib_global_buffer clear_buffer (
    .signal_in  (clock_0 & start_entry),
    .signal_out (clear)
);

always @(posedge clk or posedge rst)
    if (rst) begin
        pending <= 1'b0;
        busy <= 1'b0;
        active <= 1'b0;
        frame <= 1'b0;
        count <= 10'd0;
        current_entry <= 4'd0;
        rd_addr <= 12'd0;
        entry_start <= 1'b0;
        result_valid <= 1'b0;
        pass_done <= 1'b0;
    end else if (clock_0) begin
        pending <= ~start_pass & (pending | pass_request);
        entry_start <= start_entry;
        result_valid <= decide;
        pass_done <= decide & (current_entry == 4'd15);

        if (abort) begin
            active <= 1'b0;
        end else if (start_entry) begin
            busy <= 1'b1;
            active <= 1'b1;
            count <= 10'd0;
            frame <= marker_valid_now & (marker_age_now <= SEARCH_SPAN);
            rd_addr <= marker_addr_now;
            if (start_pass)
                current_entry <= 4'd0;
        end else if (decide) begin
            active <= 1'b0;
        end else if (active) begin
            count <= count + 1'b1;
            rd_addr <= rd_addr + 1'b1;
        end
    end else if (clock_1) begin
        pending <= pending | pass_request;
        entry_start <= 1'b0;
        result_valid <= 1'b0;
        pass_done <= 1'b0;

        // the entry advances after its result has been presented
        if (result_valid) begin
            if (pass_done)
                busy <= 1'b0;
            else
                current_entry <= current_entry + 1'b1;
        end
    end

assign rd_entry = current_entry;

// sample capture
wire [1:0] stream = current_entry[3:2];
wire [7:0] pilot_symbols;

eq_pilot_table pilot_table (
    .index   (count[8:1]),
    .symbols (pilot_symbols)
);

wire sample_in = active & (count <= LAST_READ);
// one pilot symbol on every second sample
wire pilot_in = sample_in & (count < 10'd512) & ~count[0];
wire pilot_i = pilot_symbols[{stream, 1'b0}];
wire pilot_q = pilot_symbols[{stream, 1'b1}];

reg signed [11:0] operand;
reg signed [11:0] sample_q;
reg               sample_valid;
reg        [9:0]  sample_index;

always @(posedge clk)
    if (clock_0) begin
        operand <= rd_data[11:0];
        sample_q <= rd_data[23:12];
    end else if (clock_1) begin
        operand <= sample_q;
    end

always @(posedge clk or posedge rst)
    if (rst) begin
        sample_valid <= 1'b0;
        sample_index <= 10'd0;
    end else if (clock_0) begin
        sample_valid <= sample_in;
        sample_index <= count;
    end

// pilot gates per lag
// stage l holds the pilot bits that lag l applies to the current sample
// (gate_i = b_I, gate_q = b_Q, gate_n = not b_Q), all zero outside its window
reg [63:0] gate_i;
reg [63:0] gate_q;
reg [63:0] gate_n;

always @(posedge clk or posedge rst)
    if (rst) begin
        gate_i <= 64'd0;
        gate_q <= 64'd0;
        gate_n <= 64'd0;
    end else if (clear) begin
        gate_i <= 64'd0;
        gate_q <= 64'd0;
        gate_n <= 64'd0;
    end else if (clock_0) begin
        gate_i <= {gate_i[62:0], pilot_in & pilot_i};
        gate_q <= {gate_q[62:0], pilot_in & pilot_q};
        gate_n <= {gate_n[62:0], pilot_in & ~pilot_q};
    end

// lag accumulators
// with p = 1 - 2b the correlation is a = W - 2A, where W is the window sum of I + Q
// and A adds I and Q under the pilot bits, so every lag adds the one shared operand
// under its own clock enable (I in phase 1, Q in phase 0)
//   A_I = sum b_I I + b_Q Q           a_I = W - 2 A_I
//   A_Q = sum (1 - b_Q) I + b_I Q     a_Q = W - 2 A_Q
// a finished lag is copied into its readout register while the token sits on it,
// and every other readout register is held at zero, so an OR tree replaces the mux
reg  [63:0]      readout_token;
wire [64*21-1:0] readout_i;
wire [64*21-1:0] readout_q;

genvar lag;
generate
    for (lag = 0; lag < 64; lag = lag + 1) begin : lags
        reg signed [20:0] sum_i;
        reg signed [20:0] sum_q;
        reg        [20:0] hold_i;
        reg        [20:0] hold_q;

        wire enable_i = phase ? gate_i[lag] : gate_q[lag];
        wire enable_q = phase ? gate_n[lag] : gate_i[lag];

        always @(posedge clk)
            if (clear) begin
                sum_i <= 21'd0;
                sum_q <= 21'd0;
            end else if (ce) begin
                if (enable_i)
                    sum_i <= sum_i + {{9{operand[11]}}, operand};
                if (enable_q)
                    sum_q <= sum_q + {{9{operand[11]}}, operand};
            end

        always @(posedge clk)
            if (ce) begin
                if (readout_token[lag]) begin
                    hold_i <= sum_i;
                    hold_q <= sum_q;
                end else begin
                    hold_i <= 21'd0;
                    hold_q <= 21'd0;
                end
            end

        assign readout_i[lag*21 +: 21] = hold_i;
        assign readout_q[lag*21 +: 21] = hold_q;
    end
endgenerate

reg [20:0] readout_any_i;
reg [20:0] readout_any_q;
integer index;
always @* begin
    readout_any_i = 21'd0;
    readout_any_q = 21'd0;
    for (index = 0; index < 64; index = index + 1) begin
        readout_any_i = readout_any_i | readout_i[index*21 +: 21];
        readout_any_q = readout_any_q | readout_q[index*21 +: 21];
    end
end

// lag l is complete after the phase-0 clock of count l + 512
always @(posedge clk or posedge rst)
    if (rst)
        readout_token <= 64'd0;
    else if (clear)
        readout_token <= 64'd0;
    else if (clock_1)
        readout_token <= {readout_token[62:0], active & (count == FIRST_CAPTURE - 1)};

// window sums
// a lag takes every second sample, so the running and leaving sums are kept per
// parity of the sample index, and lag l uses the pair of the parity of l
reg signed [21:0] running_sum [0:1];
reg signed [21:0] leaving_sum [0:1];
reg signed [21:0] window_sum;
reg        [12:0] window_fifo [0:63];
wire signed [12:0] sample_sum = operand + sample_q;
wire window_take = clock_1 & active & (count >= FIRST_CAPTURE) & (count <= LAST_CAPTURE);
wire fifo_shift = clock_1 & ((sample_valid & (sample_index < 10'd64)) | window_take);
wire window_parity = count[0];

always @(posedge clk)
    if (clear) begin
        running_sum[0] <= 22'd0;
        running_sum[1] <= 22'd0;
        leaving_sum[0] <= 22'd0;
        leaving_sum[1] <= 22'd0;
    end else if (clock_1) begin
        if (sample_valid)
            running_sum[sample_index[0]] <= running_sum[sample_index[0]] + {{9{sample_sum[12]}}, sample_sum};
        if (window_take) begin
            leaving_sum[window_parity] <= leaving_sum[window_parity] + {{9{window_fifo[63][12]}}, window_fifo[63]};
            window_sum <= running_sum[window_parity] - leaving_sum[window_parity];
        end
    end

integer stage;
always @(posedge clk)
    if (fifo_shift) begin
        window_fifo[0] <= sample_sum;
        for (stage = 1; stage < 64; stage = stage + 1)
            window_fifo[stage] <= window_fifo[stage - 1];
    end

// lag power pipeline
wire capture = clock_0 & active & (count >= FIRST_CAPTURE) & (count <= LAST_CAPTURE);
wire [5:0] capture_lag = count[5:0] - FIRST_CAPTURE[5:0];

reg               captured;
reg        [5:0]  captured_lag;
reg signed [20:0] captured_i;
reg signed [20:0] captured_q;
reg signed [21:0] captured_window;

reg               corrected;
reg        [5:0]  corrected_lag;
reg signed [21:0] correlation_i;
reg signed [21:0] correlation_q;

reg               scaled;
reg        [5:0]  scaled_lag;
reg        [17:0] magnitude_i;
reg        [17:0] magnitude_q;
reg signed [21:0] scaled_i;
reg signed [21:0] scaled_q;

reg               squared;
reg        [5:0]  squared_lag;
reg        [35:0] square_i;
reg        [35:0] square_q;
reg signed [21:0] squared_i;
reg signed [21:0] squared_q;

reg               powered;
reg        [5:0]  power_lag;
reg        [35:0] power;
reg signed [21:0] power_i;
reg signed [21:0] power_q;

wire        [18:0] shifted_i = correlation_i[21:3];
wire        [18:0] shifted_q = correlation_q[21:3];
wire        [17:0] absolute_i = shifted_i[18] ? -shifted_i[17:0] : shifted_i[17:0];
wire        [17:0] absolute_q = shifted_q[18] ? -shifted_q[17:0] : shifted_q[17:0];

always @(posedge clk)
    if (ce) begin
        if (capture) begin
            captured_lag <= capture_lag;
            captured_i <= readout_any_i;
            captured_q <= readout_any_q;
            captured_window <= window_sum;
        end

        corrected_lag <= captured_lag;
        correlation_i <= captured_window - {captured_i, 1'b0};
        correlation_q <= captured_window - {captured_q, 1'b0};

        scaled_lag <= corrected_lag;
        magnitude_i <= absolute_i;
        magnitude_q <= absolute_q;
        scaled_i <= correlation_i;
        scaled_q <= correlation_q;

        squared_lag <= scaled_lag;
        square_i <= magnitude_i * magnitude_i;
        square_q <= magnitude_q * magnitude_q;
        squared_i <= scaled_i;
        squared_q <= scaled_q;

        power_lag <= squared_lag;
        power <= square_i + square_q;
        power_i <= squared_i;
        power_q <= squared_q;
    end

always @(posedge clk or posedge rst)
    if (rst) begin
        captured <= 1'b0;
        corrected <= 1'b0;
        scaled <= 1'b0;
        squared <= 1'b0;
        powered <= 1'b0;
    end else if (clear) begin
        captured <= 1'b0;
        corrected <= 1'b0;
        scaled <= 1'b0;
        squared <= 1'b0;
        powered <= 1'b0;
    end else if (ce) begin
        captured <= capture;
        corrected <= captured;
        scaled <= corrected;
        squared <= scaled;
        powered <= squared;
    end

// peak, its neighbors and total
// the lags arrive in order, so the power before a new peak is the previous one and
// the power after it is the next to arrive, and both stay zero past either end
reg [35:0] peak;
reg [5:0]  peak_lag;
reg signed [21:0] peak_i;
reg signed [21:0] peak_q;
reg [41:0] total;
reg [35:0] previous_power;
reg [35:0] before_power;
reg [35:0] after_power;
reg        after_due;

wire new_peak = power > peak;

always @(posedge clk)
    if (clear) begin
        peak <= 36'd0;
        peak_lag <= 6'd0;
        total <= 42'd0;
        previous_power <= 36'd0;
        before_power <= 36'd0;
        after_power <= 36'd0;
        after_due <= 1'b0;
    end else if (ce & powered) begin
        if (new_peak) begin
            peak <= power;
            peak_lag <= power_lag;
            peak_i <= power_i;
            peak_q <= power_q;
            before_power <= previous_power;
            after_power <= 36'd0;
        end else if (after_due) begin
            after_power <= power;
        end
        after_due <= new_peak;
        previous_power <= power;
        total <= total + {6'd0, power};
    end

// a tie keeps the peak on tap 1
wire later_half = after_power > before_power;

// load bin: fractional when the larger neighbour has at least 23/32 of the
// peak's power, never at lag 0 or 63
// The powers are final long before the decision, so the compare is taken
// from registers of its own.
reg  [40:0] neighbour_scaled;
reg  [40:0] peak_scaled;
reg         peak_inner;
reg         fraction_bin;

always @(posedge clk)
    if (ce) begin
        neighbour_scaled <= {later_half ? after_power : before_power, 5'd0};
        peak_scaled <= {peak, 4'd0} + {1'b0, peak, 3'd0} - {5'd0, peak};
        peak_inner <= (peak_lag != 6'd0) & (peak_lag != 6'd63);
        fraction_bin <= peak_inner & (neighbour_scaled >= peak_scaled);
    end

// ratio threshold
// the largest passing ratio floor(64 peak / total) is found by restoring division
// after the last lag, so the decision only compares it with the ratio in force
reg               summed;
reg               dividing;
reg        [2:0]  divide_step;
reg        [48:0] remainder;
reg        [48:0] divisor;
reg        [6:0]  ratio_limit;
wire       [48:0] difference = remainder - divisor;

always @(posedge clk or posedge rst)
    if (rst) begin
        summed <= 1'b0;
        dividing <= 1'b0;
        divide_step <= 3'd0;
    end else if (clear) begin
        summed <= 1'b0;
        dividing <= 1'b0;
        divide_step <= 3'd0;
    end else if (ce) begin
        summed <= powered & (power_lag == 6'd63);
        if (summed) begin
            dividing <= 1'b1;
            divide_step <= 3'd6;
        end else if (dividing) begin
            divide_step <= divide_step - 1'b1;
            if (divide_step == 3'd0)
                dividing <= 1'b0;
        end
    end

always @(posedge clk)
    if (ce) begin
        if (summed) begin
            remainder <= {7'd0, peak, 6'd0};
            divisor <= {1'b0, total, 6'd0};
            ratio_limit <= 7'd0;
        end else if (dividing) begin
            if (~difference[48]) begin
                remainder <= difference;
                ratio_limit[divide_step] <= 1'b1;
            end
            divisor <= divisor >> 1;
        end
    end

// peak-weight scale q = min(floor(C_init / P), 2^24 - 1) with C_init = 11 2^42
// The dividend is 11 2^18 times 2^24, so the quotient needs more than 24 bits
// exactly when P <= 11 2^18. Otherwise its 24 bits come out one per clock,
// most significant first, and each goes straight into the product with
// conj(a), which is formed by shift and add as the bits arrive.
localparam [35:0] SCALE_HIGH = 36'd2883584;

reg               scaling;
reg        [4:0]  scale_step;
reg        [36:0] scale_rest;
reg               scale_full;
reg signed [46:0] weight_i;
reg signed [46:0] weight_q;

wire [37:0] scale_trial = {scale_rest, 1'b0} - {2'b00, peak};
wire        scale_bit = scale_full | ~scale_trial[37];
wire signed [22:0] addend_i = {peak_i[21], peak_i};
wire signed [22:0] addend_q = -$signed({peak_q[21], peak_q});

always @(posedge clk or posedge rst)
    if (rst) begin
        scaling <= 1'b0;
        scale_step <= 5'd0;
    end else if (clear) begin
        scaling <= 1'b0;
        scale_step <= 5'd0;
    end else if (ce) begin
        if (summed) begin
            scaling <= 1'b1;
            scale_step <= 5'd23;
        end else if (scaling) begin
            scale_step <= scale_step - 1'b1;
            if (scale_step == 5'd0)
                scaling <= 1'b0;
        end
    end

always @(posedge clk)
    if (ce) begin
        if (summed) begin
            scale_rest <= {1'b0, SCALE_HIGH};
            scale_full <= peak <= SCALE_HIGH;
            weight_i <= 47'sd0;
            weight_q <= 47'sd0;
        end else if (scaling) begin
            if (~scale_full)
                scale_rest <= scale_trial[37] ? {scale_rest[35:0], 1'b0} : scale_trial[36:0];
            weight_i <= {weight_i[45:0], 1'b0} + (scale_bit ? {{24{addend_i[22]}}, addend_i} : 47'sd0);
            weight_q <= {weight_q[45:0], 1'b0} + (scale_bit ? {{24{addend_q[22]}}, addend_q} : 47'sd0);
        end
    end

// sat_24(rnd(conj(a) q, 16))
// the argument is the product without its 15 low bits
function [23:0] scale_round;
    input signed [31:0] value;
    reg   signed [30:0] rounded;
    begin
        rounded = value[31:1] + {30'd0, value[0]};
        if (rounded[30:23] == {8{rounded[23]}})
            scale_round = rounded[23:0];
        else
            scale_round = rounded[30] ? 24'h800000 : 24'h7fffff;
    end
endfunction

// result
// the test is strict, so a silent antenna (peak and total zero) fails
wire ratio_pass = (peak != 36'd0) &
                  ((search_ratio < ratio_limit) | ((search_ratio == ratio_limit) & (remainder != 49'd0)));

always @(posedge clk or posedge rst)
    if (rst) begin
        result_entry <= 4'd0;
        result_pass <= 1'b0;
        result_frame <= 1'b0;
        result_lag <= 6'd0;
        result_delay <= 8'd0;
        result_weight <= 48'd0;
        result_half <= 1'b0;
        result_bin <= 1'b0;
    end else if (clock_0 & decide) begin
        result_entry <= current_entry;
        result_frame <= frame;
        result_pass <= frame & ratio_pass;
        result_lag <= peak_lag;
        result_delay <= LAST_DELAY - {2'b00, peak_lag} - {7'd0, later_half};
        result_weight <= {scale_round(weight_q[46:15]), scale_round(weight_i[46:15])};
        result_half <= later_half;
        result_bin <= fraction_bin;
    end

endmodule
