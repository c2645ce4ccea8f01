module eq_entry #(
    parameter ENTRY = 0
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               ce,
    input  wire               phase,

    input  wire [11:0]        read_index,
    input  wire [8:0]         read_age,
    // u mod 8 of the update two periods ahead, valid in phase 1
    input  wire [2:0]         regress_schedule,

    output reg  [11:0]        read_addr,
    input  wire [23:0]        read_data,

    input  wire [135:0]       weights,
    output reg  signed [31:0] pair_i,
    output reg  signed [31:0] pair_q,
    output wire [23:0]        regressor,

    input  wire               recenter_go,
    input  wire signed [2:0]  recenter_shift,
    input  wire               refuse,
    input  wire               search_block,
    input  wire               search_abort,
    input  wire               unblock,
    input  wire               search_result,
    input  wire               search_pass,
    input  wire               search_frame,
    input  wire [7:0]         search_delay,
    input  wire [5:0]         search_lag,
    input  wire               search_move,
    input  wire               search_load,
    input  wire               flags_clear,

    output reg  [7:0]         delay,
    output reg                warming,
    output reg  [4:0]         warm_left,
    output reg                blocked,
    output reg                searching,
    output reg                failed,
    output reg                refused,
    output reg  [5:0]         last_lag,
    output wire               switch_now,
    output wire               switch_next,
    output wire [7:0]         switch_delay,
    output reg                switch_search,
    output reg                switch_peak,
    output wire signed [2:0]  switch_shift
);

    localparam [7:0] D_DEF = 8'd95;

    // Phase 1 always follows phase 0 in the next clock. The window registers
    // and the regressor port rely on it.
    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    // warm-up and switch state, advanced at the end of each period
    // warm_left is 2 in the period at whose end the algorithm switches, and
    // the entry follows one period later, where it reads the next sample
    reg  [7:0] target;

    assign switch_now = warming & (warm_left == 5'd1);
    assign switch_next = warming & (warm_left == 5'd2);
    assign switch_delay = target;
    wire [7:0] shift_full = target - delay;
    assign switch_shift = shift_full[2:0];

    wire near_switch = warming & (warm_left == 5'd1 | warm_left == 5'd2);
    wire       search_switch = search_result & search_move;

    always @(posedge clk or posedge rst)
        if (rst) begin
            delay <= D_DEF;
            target <= D_DEF;
            warming <= 1'b0;
            warm_left <= 5'd0;
            switch_search <= 1'b0;
            switch_peak <= 1'b0;
            blocked <= 1'b0;
            searching <= 1'b0;
            failed <= 1'b0;
            refused <= 1'b0;
            last_lag <= 6'd0;
        end else if (c1) begin
            if (switch_now) begin
                delay <= target;
                warming <= 1'b0;
            end else if (warming) begin
                warm_left <= warm_left - 1'b1;
            end

            // the decision reaches the entry five periods after the
            // algorithm takes it, a search result one period after
            if (recenter_go) begin
                warming <= 1'b1;
                warm_left <= 5'd18;
                target <= recenter_target;
                switch_search <= 1'b0;
                switch_peak <= 1'b0;
            end

            // a searched entry is held from re-centering while its search runs,
            // and after a peak load until the mode next enters TRACK
            if (search_block) begin
                blocked <= 1'b1;
                searching <= 1'b1;
            end
            if (search_abort)
                searching <= 1'b0;
            if (search_result) begin
                searching <= 1'b0;
                blocked <= search_switch & search_load;
                if (search_switch) begin
                    warming <= 1'b1;
                    warm_left <= 5'd22;
                    target <= search_delay;
                    switch_search <= 1'b1;
                    switch_peak <= search_load;
                end
                if (~search_pass)
                    failed <= 1'b1;
                if (search_frame)
                    last_lag <= search_lag;
            end
            if (unblock)
                blocked <= 1'b0;

            if (flags_clear) begin
                failed <= 1'b0;
                refused <= 1'b0;
            end else if (refuse) begin
                refused <= 1'b1;
            end
        end

    // read addresses
    // phase 1 prepares the entry read of the next phase 0, phase 0 the warm-up
    // read of phase 1; samples older than the core reset read as zero
    // The re-centering decision arrives a period after it is made, so the
    // first warm-up read takes its delay straight from the decision.
    wire [7:0] recenter_target = delay + {{5{recenter_shift[2]}}, recenter_shift};
    wire [7:0] read_delay = phase ? (near_switch ? target : delay) :
                            (recenter_go ? recenter_target : target);
    wire       read_negative = {3'd0, read_age} < {4'd0, read_delay};

    reg main_negative;
    reg main_negative_q;
    reg warm_negative;
    reg warm_negative_q;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_addr <= 12'd0;
            main_negative <= 1'b1;
            main_negative_q <= 1'b1;
            warm_negative <= 1'b1;
            warm_negative_q <= 1'b1;
        end else if (ce) begin
            read_addr <= read_index - {4'd0, read_delay};
            if (phase) begin
                main_negative <= read_negative;
                warm_negative_q <= warm_negative;
            end else begin
                warm_negative <= read_negative;
                main_negative_q <= main_negative;
            end
        end

    wire [23:0] main_sample = main_negative_q ? 24'd0 : read_data;
    wire [23:0] warm_sample = warm_negative_q ? 24'd0 : read_data;

    // delay lines
    // The other line takes the warm-up reads half a period ahead of the active
    // one and becomes active at the switch, where it also takes the entry read
    // made at the new delay, so no tap is copied. Taps 0 to 4 are registers.
    reg         active;
    reg  [23:0] line_a [0:4];
    reg  [23:0] line_b [0:4];

    wire next_active = active ^ switch_now;
    wire shift_a = (c1 & ~next_active) | (c0 & active & warming);
    wire shift_b = (c1 & next_active) | (c0 & ~active & warming);
    wire [23:0] line_input = phase ? main_sample : warm_sample;

    integer tap;
    always @(posedge clk or posedge rst)
        if (rst) begin
            active <= 1'b0;
            for (tap = 0; tap < 5; tap = tap + 1) begin
                line_a[tap] <= 24'd0;
                line_b[tap] <= 24'd0;
            end
        end else begin
            if (c1)
                active <= next_active;
            if (shift_a) begin
                line_a[0] <= line_input;
                for (tap = 1; tap < 5; tap = tap + 1)
                    line_a[tap] <= line_a[tap - 1];
            end
            if (shift_b) begin
                line_b[0] <= line_input;
                for (tap = 1; tap < 5; tap = tap + 1)
                    line_b[tap] <= line_b[tap - 1];
            end
        end

    wire [23:0] active_2 = active ? line_b[2] : line_a[2];
    wire [23:0] active_3 = active ? line_b[3] : line_a[3];

    // window samples of the next phase
    // The taps that the next phase multiplies are known at the end of the
    // phase before, so they are taken there: taps 0 and 1 of the line that
    // is active after the shift, or taps 2 and 3 of the active line.
    reg  [23:0] window_x [0:1];

    always @(posedge clk or posedge rst)
        if (rst) begin
            window_x[0] <= 24'd0;
            window_x[1] <= 24'd0;
        end else if (ce) begin
            window_x[0] <= phase ? line_input : active_2;
            window_x[1] <= phase ? (next_active ? line_b[0] : line_a[0]) : active_3;
        end

    // taps 5 to 20 in a ring
    // Tap t of a line is ring entry head - (t - 4). An entry that has not been
    // written since the core reset reads as zero, like the register taps.
    reg  [23:0] ring_a [0:15];
    reg  [23:0] ring_b [0:15];
    reg  [3:0]  head_a;
    reg  [3:0]  head_b;
    reg         full_a;
    reg         full_b;

    always @(posedge clk) begin
        if (shift_a)
            ring_a[head_a] <= line_a[4];
        if (shift_b)
            ring_b[head_b] <= line_b[4];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_a <= 4'd0;
            head_b <= 4'd0;
            full_a <= 1'b0;
            full_b <= 1'b0;
        end else begin
            if (shift_a) begin
                head_a <= head_a + 1'b1;
                full_a <= full_a | &head_a;
            end
            if (shift_b) begin
                head_b <= head_b + 1'b1;
                full_b <= full_b | &head_b;
            end
        end

    // regressors for the update two periods ahead
    // Taps 13 + 3b and 14 + 3b of the line in use hold them at the end of
    // phase 1, where b is 1 for the later pair of a symbol, which takes the
    // error and its samples one period older. From two periods before the
    // switch the line in use is the other line, which shifts in phase 0
    // instead of at the end of phase 1. The first one is fetched in phase 1,
    // and the second one in the next phase 0 from the ring entry that held it
    // in phase 1. The port holds each for the phase that follows its fetch.
    wire        regress_upper = regress_schedule[0];
    wire        recentering = warming & ~switch_search;
    wire        near_next = warming & ~(recenter_go | search_switch) &
                            (warm_left == 5'd2 | warm_left == 5'd3);
    wire        regress_line = next_active ^ near_next;
    wire        early_upper = recentering & regress_upper & (warm_left == 5'd3);
    wire        late_upper = recentering & regress_upper & (warm_left == 5'd2);

    // oldest samples of a re-centering window
    // The decision reaches the entry too late for the warm-up to load the two
    // oldest samples that the last upper fetches before the switch need, so
    // these read taps 16 + s and 17 + s of the old line instead. The ring
    // entry written when warm_left is 15 + s holds the first of them, and the
    // old line shifts too few times before the switch to overwrite either.
    wire [4:0]  oldest_left = 5'd15 + {{2{switch_shift[2]}}, switch_shift};
    reg  [3:0]  oldest_entry;

    always @(posedge clk)
        if (c1 & recentering & (warm_left == oldest_left))
            oldest_entry <= active ? head_b : head_a;

    wire [3:0]  regress_head = regress_line ? head_b : head_a;
    wire        regress_full = regress_line ? full_b : full_a;
    wire [3:0]  first_entry = early_upper ? oldest_entry :
                              regress_head - (regress_upper ? 4'd12 : 4'd9);
    wire        first_valid = early_upper | regress_full |
                              (regress_head >= (regress_upper ? 4'd12 : 4'd9));
    wire        first_line = early_upper ? active : regress_line;

    reg         second_line;
    reg  [3:0]  second_entry;
    reg         second_valid;

    always @(posedge clk or posedge rst)
        if (rst) begin
            second_line <= 1'b0;
            second_entry <= 4'd0;
            second_valid <= 1'b0;
        end else if (c1) begin
            second_line <= late_upper ? active : first_line;
            second_entry <= late_upper ? oldest_entry : first_entry - 1'b1;
            second_valid <= early_upper | late_upper | regress_full |
                            (regress_head >= (regress_upper ? 4'd13 : 4'd10));
        end

    wire        fetch_line = phase ? first_line : second_line;
    wire [3:0]  fetch_entry = phase ? first_entry : second_entry;
    wire        fetch_valid = phase ? first_valid : second_valid;
    wire [23:0] fetch_a = ring_a[fetch_entry];
    wire [23:0] fetch_b = ring_b[fetch_entry];
    reg  [23:0] fetched;

    always @(posedge clk or posedge rst)
        if (rst)
            fetched <= 24'd0;
        else if (ce)
            fetched <= ~fetch_valid ? 24'd0 : fetch_line ? fetch_b : fetch_a;

    assign regressor = fetched;

`ifndef SYNTHESIS
    // The checks wait for a clock edge inside this entry's first reset, because its
    // state is arbitrary until then and core_clk can run long before core_rst.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // Positions of each line loaded since its warm-up began. An update of this
    // entry must never fetch a regressor from a position that the warm-up has
    // not loaded.
    reg [17:0] loaded_a;
    reg [17:0] loaded_b;

    always @(posedge clk or posedge rst)
        if (rst) begin
            loaded_a <= {18{1'b1}};
            loaded_b <= {18{1'b1}};
        end else begin
            if (c1 & (recenter_go | search_switch)) begin
                if (active)
                    loaded_a <= 18'd0;
                else
                    loaded_b <= 18'd0;
            end
            if (shift_a)
                loaded_a <= {loaded_a[16:0], 1'b1};
            if (shift_b)
                loaded_b <= {loaded_b[16:0], 1'b1};
        end

    wire [17:0] loaded_used = regress_line ? loaded_b : loaded_a;
    wire        fetch_0 = early_upper | (regress_upper ? loaded_used[16] : loaded_used[13]);
    wire        fetch_1 = early_upper | late_upper | (regress_upper ? loaded_used[17] : loaded_used[14]);

    always @(posedge clk)
        if (reset_seen & ~rst & c1 & (regress_schedule[2:1] == ENTRY) & ~(fetch_0 & fetch_1))
            $fatal(1, "%m: the regressors of the update two periods ahead come from unloaded line positions");

    // The oldest samples are also taken from tap 3 of the old line as they
    // pass, to check that the ring still holds them where they are fetched.
    reg  [23:0] oldest_0;
    reg  [23:0] oldest_1;
    reg         oldest_fetch;
    reg  [23:0] oldest_second;
    wire [4:0]  oldest_last = 5'd16 + {{2{switch_shift[2]}}, switch_shift};

    always @(posedge clk or posedge rst)
        if (rst) begin
            oldest_0 <= 24'd0;
            oldest_1 <= 24'd0;
            oldest_fetch <= 1'b0;
            oldest_second <= 24'd0;
        end else begin
            if (c1 & ~(recentering & (warm_left < oldest_last))) begin
                oldest_0 <= active_3;
                oldest_1 <= oldest_0;
            end
            if (c1) begin
                oldest_fetch <= early_upper | late_upper;
                oldest_second <= early_upper ? oldest_1 : oldest_0;
            end
            if (reset_seen & c1 & early_upper & (fetch_valid ? (fetch_line ? fetch_b : fetch_a) : 24'd0) != oldest_0)
                $fatal(1, "%m: the ring no longer holds the oldest sample of the old window");
            if (reset_seen & c0 & oldest_fetch & (fetch_valid ? (fetch_line ? fetch_b : fetch_a) : 24'd0) != oldest_second)
                $fatal(1, "%m: the ring no longer holds the second oldest sample of the old window");
        end
`endif

    // multiplier operands
    // All four weights are taken in phase 0, because an update written in
    // this period belongs to the next sample. Taps 0 and 1 are multiplied in
    // phase 0, taps 2 and 3 in phase 1.
    wire signed [16:0] weight_i [0:3];
    wire signed [16:0] weight_q [0:3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : weight_split
            assign weight_i[k] = weights[k*34 +: 17];
            assign weight_q[k] = weights[k*34 + 17 +: 17];
        end
    endgenerate

    reg signed [16:0] held_i [0:1];
    reg signed [16:0] held_q [0:1];

    always @(posedge clk)
        if (c0) begin
            held_i[0] <= weight_i[2];
            held_q[0] <= weight_q[2];
            held_i[1] <= weight_i[3];
            held_q[1] <= weight_q[3];
        end

    wire signed [16:0] slot_wi [0:1];
    wire signed [16:0] slot_wq [0:1];

    assign slot_wi[0] = phase ? held_i[0] : weight_i[0];
    assign slot_wq[0] = phase ? held_q[0] : weight_q[0];
    assign slot_wi[1] = phase ? held_i[1] : weight_i[1];
    assign slot_wq[1] = phase ? held_q[1] : weight_q[1];

    // three-multiplier product per tap
    // re = x_r (w_r + w_i) - w_i (x_r + x_i), im = x_r (w_r + w_i) + w_r (x_i - x_r)
    reg signed [11:0] op_xr  [0:1];
    reg signed [12:0] op_xs  [0:1];
    reg signed [12:0] op_xd  [0:1];
    reg signed [17:0] op_ws  [0:1];
    reg signed [16:0] op_wr  [0:1];
    reg signed [16:0] op_wi  [0:1];

    // product sums
    // A slot's real part lies within +-(2^28 - 2^11) and its imaginary part
    // within +-2^28, so the real sums are taken modulo 2^30 and the imaginary
    // ones modulo 2^31. The slot sums are formed behind the multipliers,
    // because a sum of more than two terms in one stage is built from LUT
    // adders.
    reg signed [30:0] sum_1, sum_3;
    reg signed [29:0] sum_2;

    generate
        for (k = 0; k < 2; k = k + 1) begin : slots
            wire signed [11:0] xr = window_x[k][11:0];
            wire signed [11:0] xi = window_x[k][23:12];

            always @(posedge clk)
                if (ce) begin
                    op_xr[k] <= xr;
                    op_xs[k] <= xr + xi;
                    op_xd[k] <= xi - xr;
                    op_ws[k] <= slot_wi[k] + slot_wq[k];
                    op_wr[k] <= slot_wi[k];
                    op_wi[k] <= slot_wq[k];
                end
        end
    endgenerate

    always @(posedge clk)
        if (ce) begin
            sum_1 <= op_xr[0] * op_ws[0] + op_xr[1] * op_ws[1];
            sum_2 <= op_wi[0] * op_xs[0] + op_wi[1] * op_xs[1];
            sum_3 <= op_wr[0] * op_xd[0] + op_wr[1] * op_xd[1];
        end

    wire [29:0] real_sum = sum_1[29:0] - sum_2;
    wire [30:0] imag_sum = sum_1 + sum_3;

    always @(posedge clk)
        if (ce) begin
            pair_i <= {{2{real_sum[29]}}, real_sum};
            pair_q <= {imag_sum[30], imag_sum};
        end

endmodule
