module eq_lms (
    input  wire         clk,
    input  wire         rst,
    input  wire         ce,
    input  wire         phase,

    // u mod 8 of the update one period ahead
    input  wire [2:0]   schedule,
    input  wire [47:0]  error,
    input  wire [95:0]  regressors,

    // control of the update period, valid from phase 1 of that period
    input  wire         update_enable,
    input  wire         step_enable,
    input  wire [4:0]   mu,
    input  wire         track,
    input  wire         leak,
    input  wire [3:0]   beta,
    input  wire         evaluate,
    input  wire [3:0]   tau,

    input  wire [31:0]  delays,
    input  wire [3:0]   blocked,
    input  wire [3:0]   searching,
    input  wire [3:0]   warming,
    input  wire [19:0]  warm_left,
    input  wire [11:0]  switch_shift,
    input  wire [3:0]   switch_search,
    input  wire [3:0]   switch_peak,

    // peak weight of the latest search result of this stream
    input  wire         peak_valid,
    input  wire [47:0]  peak_weight,
    input  wire         peak_half,
    input  wire         peak_bin,

    // first acquisition stage: the start at the end of the period before,
    // and the count of the update period
    input  wire         start,
    input  wire         stage_count,
    input  wire [4:0]   mu_track,
    input  wire [4:0]   first_step,
    input  wire         first_runs,
    input  wire [11:0]  stage_length,
    output wire [4:0]   stage_step,
    output wire         running,

    output wire [543:0] weights,
    output reg  [3:0]   recenter_go,
    output reg  [3:0]   refuse,
    output reg  signed [2:0] recenter_shift
);

    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    // Extended weights and energies sit in small RAMs, tap k of entry j at
    // 4j + k. Reset sets every zero flag, so the RAMs need no reset. The
    // multiplier weights are registers, because the entries read all of them.
    reg signed [23:0] weight_i [0:15];
    reg signed [23:0] weight_q [0:15];
    reg        [31:0] energy   [0:15];
    reg        [33:0] multiplier_weight [0:15];
    reg        [15:0] zero_weight;
    reg        [15:0] zero_energy;

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : weight_out
            assign weights[g*34 +: 34] = multiplier_weight[g];
        end
    endgenerate

    // warm-up state of the entries
    // warm_left is 2 in the period at whose end the algorithm switches, so the
    // updates of the six periods up to it are dropped while it is 2 to 7
    wire [4:0] left [0:3];
    wire [3:0] freeze;

    generate
        for (g = 0; g < 4; g = g + 1) begin : entry_state
            assign left[g] = warm_left[g*5 +: 5];
            assign freeze[g] = warming[g] & ~|left[g][4:3] & |left[g][2:1];
        end
    endgenerate

    // select, tap k in phase 0 and k + 1 in phase 1
    wire [1:0]  select_entry = schedule[2:1];
    wire [1:0]  select_tap = {schedule[0], phase};
    wire [23:0] regressor = regressors[select_entry*24 +: 24];
    wire signed [11:0] r_i = regressor[11:0];
    wire signed [11:0] r_q = regressor[23:12];

    // the later pair of a symbol period takes the error one period older
    wire [23:0] error_used = schedule[0] ? error[47:24] : error[23:0];
    wire signed [11:0] e_i = error_used[11:0];
    wire signed [11:0] e_q = error_used[23:12];

    // c = e conj(r) with three products:
    // re = e_i (r_i - r_q) + r_q (e_i + e_q), im = e_i (r_i - r_q) + r_i (e_q - e_i)
    reg signed [11:0] op_1a;
    reg signed [12:0] op_1b;
    reg signed [12:0] op_2a;
    reg signed [12:0] op_2b;
    reg signed [11:0] op_3a;
    reg signed [12:0] op_3b;
    reg        [3:0]  select_tag;

    reg signed [25:0] product_1, product_2, product_3;
    reg        [3:0]  product_tag;

    // e conj(r) of 12-bit operands is at most 2^23 in each component, so c
    // keeps 25 bits
    reg signed [24:0] c_i, c_q;
    reg        [3:0]  c_tag;

    // the error operands are taken in phase 0 and serve both taps of the period
    always @(posedge clk)
        if (c0) begin
            op_1a <= e_i;
            op_2b <= e_i + e_q;
            op_3b <= e_q - e_i;
        end

    always @(posedge clk)
        if (ce) begin
            op_1b <= r_i - r_q;
            op_2a <= {r_q[11], r_q};
            op_3a <= r_i;
            select_tag <= {select_entry, select_tap};

            product_1 <= op_1a * op_1b;
            product_2 <= op_2a * op_2b;
            product_3 <= op_3a * op_3b;
            product_tag <= select_tag;

            c_i <= product_1[24:0] + product_2[24:0];
            c_q <= product_1[24:0] + product_3[24:0];
            c_tag <= product_tag;
        end

    // step: rnd(c, mu) as asr(c, mu) plus the bit below the cut, which one
    // extra bit of the shifter carries
    reg signed [25:0] step_i, step_q;
    reg               round_i, round_q;
    reg        [3:0]  step_tag;
    reg               step_valid;
    reg               step_load;
    reg        [3:0]  step_beta;
    reg               step_evaluate;
    reg        [3:0]  step_tau;
    reg signed [23:0] step_old_i, step_old_q;

    // The first tap of a period enters the step stage at the end of its phase
    // 1 and the second at the end of the next phase 0, after the entries have
    // counted down, so the second takes the freeze flags held from the first.
    reg  [3:0] freeze_held;

    always @(posedge clk or posedge rst)
        if (rst)
            freeze_held <= 4'd0;
        else if (c1)
            freeze_held <= freeze;

    wire [3:0] freeze_now = phase ? freeze : freeze_held;
    wire       valid_now = step_enable & ~freeze_now[c_tag[3:2]];

    // weights and energy marks left by a switch, taken in place of the RAM
    // until the tap's first step after the switch
    wire        [3:0]  pending;
    wire        [1:0]  pending_entry;
    wire signed [23:0] switched_i;
    wire signed [23:0] switched_q;
    reg         [15:0] load_mark;

    wire        pending_hit = pending[c_tag[1:0]] & (pending_entry == c_tag[3:2]);
    wire signed [23:0] ram_i = zero_weight[c_tag] ? 24'sd0 : weight_i[c_tag];
    wire signed [23:0] ram_q = zero_weight[c_tag] ? 24'sd0 : weight_q[c_tag];
    wire signed [23:0] old_weight_i = pending_hit ? switched_i : ram_i;
    wire signed [23:0] old_weight_q = pending_hit ? switched_q : ram_q;

    // leakage, taken off c before the step's shift and rounding
    // |c| <= 2^23 and |l| < 2^13, so c - l keeps 25 bits.
    localparam LEAK_SHIFT = 10;

    // The leakage flag and the zero flag gate the RAM word together, so that
    // each bit of l takes one gate.
    wire               leak_taken = pending_hit ? leak : leak & ~zero_weight[c_tag];
    wire signed [13:0] leak_i = (pending_hit ? switched_i[23:LEAK_SHIFT] : weight_i[c_tag][23:LEAK_SHIFT]) &
                                {14{leak_taken}};
    wire signed [13:0] leak_q = (pending_hit ? switched_q[23:LEAK_SHIFT] : weight_q[c_tag][23:LEAK_SHIFT]) &
                                {14{leak_taken}};
    wire signed [24:0] reduced_i = c_i - {{11{leak_i[13]}}, leak_i};
    wire signed [24:0] reduced_q = c_q - {{11{leak_q[13]}}, leak_q};

    // step in force, from the stream's first stage
    wire [4:0] step_mu;

    eq_acquire first_stage (
        .clk          (clk),
        .rst          (rst),
        .ce           (ce),
        .phase        (phase),
        .mu           (mu),
        .mu_track     (mu_track),
        .track        (track),
        .stage_count  (stage_count),
        .first_step   (first_step),
        .first_runs   (first_runs),
        .stage_length (stage_length),
        .start        (start),
        .step_mu      (step_mu),
        .step         (stage_step),
        .running      (running)
    );

    wire signed [25:0] shifted_i = $signed({reduced_i, 1'b0}) >>> step_mu;
    wire signed [25:0] shifted_q = $signed({reduced_q, 1'b0}) >>> step_mu;

    // a step without update is zero, so the sum passes the old weight
    // The clear is written ahead of the clock enable, so that it maps to the
    // flip-flops' own synchronous reset and not to a gate in front of each bit.
    wire step_clear = ce & ~update_enable;

    always @(posedge clk)
        if (step_clear) begin
            step_i <= 26'sd0;
            step_q <= 26'sd0;
            round_i <= 1'b0;
            round_q <= 1'b0;
        end else if (ce) begin
            step_i <= {shifted_i[25], shifted_i[25:1]};
            step_q <= {shifted_q[25], shifted_q[25:1]};
            round_i <= shifted_i[0];
            round_q <= shifted_q[0];
        end

    always @(posedge clk)
        if (ce) begin
            step_tag <= c_tag;
            step_old_i <= old_weight_i;
            step_old_q <= old_weight_q;
            step_load <= load_mark[c_tag];
            step_beta <= beta;
            step_evaluate <= ~phase & c_tag[0] & evaluate & ~running & ~blocked[c_tag[3:2]] & ~|searching;
            step_tau <= tau;
        end

    always @(posedge clk or posedge rst)
        if (rst)
            step_valid <= 1'b0;
        else if (ce)
            step_valid <= valid_now;

    // weight update
    function signed [23:0] saturate_24;
        input signed [25:0] value;
        begin
            if (~value[25] & |value[24:23])
                saturate_24 = 24'h7fffff;
            else if (value[25] & ~&value[24:23])
                saturate_24 = 24'h800000;
            else
                saturate_24 = value[23:0];
        end
    endfunction

    // old + step + round as one carry chain: 2 old + 1 + 2 step + round, halved
    wire        [3:0]  update_index = step_tag;
    wire        [26:0] total_i = {{2{step_old_i[23]}}, step_old_i, 1'b1} + {step_i, round_i};
    wire        [26:0] total_q = {{2{step_old_q[23]}}, step_old_q, 1'b1} + {step_q, round_q};
    wire signed [23:0] new_i = saturate_24(total_i[26:1]);
    wire signed [23:0] new_q = saturate_24(total_q[26:1]);

    // switch of an entry
    // The weights that a switch uses are final six periods before it, after
    // the entry's last update, and the new ones are due for the first sample
    // after it, twelve clocks later. One unit per stream forms them in that
    // time. It reads the four taps, multiplies each tap that leaves the window
    // with its column of P_s, one product per clock and component, and starts
    // each row from its carried tap and the rounding bit, so that the new
    // weight is the saturated row sum shifted down.
    wire [3:0] job_due;

    generate
        for (g = 0; g < 4; g = g + 1) begin : job_entries
            assign job_due[g] = warming[g] & (left[g] == 5'd7);
        end
    endgenerate

    wire       job_start = c1 & |job_due;
    wire [1:0] due_entry = job_due[0] ? 2'd0 : job_due[1] ? 2'd1 : job_due[2] ? 2'd2 : 2'd3;

    reg        job_active;
    reg  [3:0] job_clock;
    reg  [1:0] job_entry;
    reg  [2:0] job_shift;
    reg        job_peak;
    reg        job_tap;
    reg        job_bin;

    // shift index of the table, and the first tap that leaves the window
    function [1:0] shift_index;
        input [2:0] shift;
        shift_index = {~shift[2], shift[2] ? shift[0] : shift[1]};
    endfunction

    function [1:0] leaving_tap;
        input [2:0] shift;
        leaving_tap = shift[2] ? {1'b1, shift[0]} : 2'd0;
    endfunction

    wire [2:0] read_shift = job_start ? switch_shift[due_entry*3 +: 3] : job_shift;
    wire [1:0] read_entry = job_start ? due_entry : job_entry;
    wire [1:0] read_tap = leaving_tap(read_shift) + (job_start ? 2'd0 : job_clock[1:0] + 2'd1);
    wire [3:0] read_index = {read_entry, read_tap};
    wire       read_taken = job_start | (job_active & (job_clock <= 4'd2));

    // a tap written in the clock of its read is taken from the write
    wire       read_bypass = step_valid & (update_index == read_index);
    wire signed [23:0] read_i = read_bypass ? new_i : zero_weight[read_index] ? 24'sd0 : weight_i[read_index];
    wire signed [23:0] read_q = read_bypass ? new_q : zero_weight[read_index] ? 24'sd0 : weight_q[read_index];

    reg signed [23:0] old_i [0:3];
    reg signed [23:0] old_q [0:3];

    always @(posedge clk)
        if (ce & read_taken) begin
            old_i[read_tap] <= read_i;
            old_q[read_tap] <= read_q;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            job_active <= 1'b0;
            job_clock <= 4'd0;
            job_entry <= 2'd0;
            job_shift <= 3'd0;
            job_peak <= 1'b0;
        end else if (ce) begin
            if (job_start) begin
                job_active <= 1'b1;
                job_clock <= 4'd0;
                job_entry <= due_entry;
                job_shift <= switch_shift[due_entry*3 +: 3];
                job_peak <= switch_peak[due_entry];
            end else if (job_active) begin
                job_clock <= job_clock + 1'b1;
                if (job_clock == 4'd11)
                    job_active <= 1'b0;
            end
        end

    // peak weight of the latest search result, kept for its switch
    reg signed [23:0] peak_i, peak_q;

    always @(posedge clk)
        if (ce & peak_valid) begin
            peak_i <= peak_weight[23:0];
            peak_q <= peak_weight[47:24];
            job_tap <= peak_half;
            job_bin <= peak_bin;
        end

    // products, the first leaving tap in clocks 0 to 3 and the second in 4 to 7
    // A peak load passes its weight through the same path, times the factor
    // of its bin and peak tap for each tap, and carries no tap over.
    wire       two_leave = ~job_peak & job_shift[1] & ~job_shift[0];
    wire       product_due = job_active & (job_clock <= (two_leave ? 4'd7 : 4'd3));
    wire [1:0] product_tap = leaving_tap(job_shift) + {1'b0, job_clock[2]};
    wire [15:0] table_value;

    eq_projection_table projection (
        .index ({shift_index(job_shift), job_clock[1:0], product_tap}),
        .value (table_value)
    );

    wire [15:0] load_value;

    eq_load_table load (
        .index ({job_bin, job_tap, job_clock[1:0]}),
        .value (load_value)
    );

    reg signed [15:0] factor;
    reg signed [23:0] factor_i, factor_q;
    reg               factor_valid, factor_first;
    reg        [1:0]  factor_row;

    reg signed [39:0] product_i, product_q;
    reg               product_valid, product_first;
    reg        [1:0]  product_row;

    always @(posedge clk)
        if (ce) begin
            factor <= job_peak ? load_value : table_value;
            factor_i <= job_peak ? peak_i : old_i[product_tap];
            factor_q <= job_peak ? peak_q : old_q[product_tap];
            factor_row <= job_clock[1:0];
            factor_first <= ~job_clock[2];

            product_i <= factor * factor_i;
            product_q <= factor * factor_q;
            product_row <= factor_row;
            product_first <= factor_first;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            factor_valid <= 1'b0;
            product_valid <= 1'b0;
        end else if (ce) begin
            factor_valid <= product_due;
            product_valid <= factor_valid;
        end

    // rows, each started from its carried tap and the rounding bit
    // The products of a job come row by row, four rows a round, so the rows
    // pass through a four-stage line, where each meets its next product, and
    // row k stands in stage 3 - k after the last one.
    reg signed [41:0] row_i [0:3];
    reg signed [41:0] row_q [0:3];

    wire [1:0]  carried_tap = product_row + job_shift[1:0];
    wire [2:0]  carried_position = {1'b0, product_row} + job_shift;
    wire        carried = ~job_peak & ~carried_position[2];
    wire signed [41:0] start_i = {carried ? {{5{old_i[carried_tap][23]}}, old_i[carried_tap]} : 29'd0, 13'h1000};
    wire signed [41:0] start_q = {carried ? {{5{old_q[carried_tap][23]}}, old_q[carried_tap]} : 29'd0, 13'h1000};
    wire signed [41:0] row_sum_i = (product_first ? start_i : row_i[3]) + {{2{product_i[39]}}, product_i};
    wire signed [41:0] row_sum_q = (product_first ? start_q : row_q[3]) + {{2{product_q[39]}}, product_q};

    function signed [23:0] row_weight;
        input signed [41:0] value;
        begin
            if (value[41:36] == {6{value[36]}})
                row_weight = value[36:13];
            else
                row_weight = value[41] ? 24'h800000 : 24'h7fffff;
        end
    endfunction

    // Each row is saturated once as it leaves the adder. The multiplier words
    // of the rows run in a line beside the rows, and the whole weights go
    // round a four-word RAM, where word row_pointer + k holds what the line
    // holds for tap k, so the first step of a tap reads it by address.
    reg        [16:0] row_word_i [0:3];
    reg        [16:0] row_word_q [0:3];
    reg signed [23:0] row_store_i [0:3];
    reg signed [23:0] row_store_q [0:3];
    reg        [1:0]  row_pointer;

    wire signed [23:0] row_sum_weight_i = row_weight(row_sum_i);
    wire signed [23:0] row_sum_weight_q = row_weight(row_sum_q);

    integer line;
    always @(posedge clk)
        if (ce & product_valid) begin
            row_i[0] <= row_sum_i;
            row_q[0] <= row_sum_q;
            row_word_i[0] <= row_sum_weight_i[23:7];
            row_word_q[0] <= row_sum_weight_q[23:7];
            for (line = 1; line < 4; line = line + 1) begin
                row_i[line] <= row_i[line - 1];
                row_q[line] <= row_q[line - 1];
                row_word_i[line] <= row_word_i[line - 1];
                row_word_q[line] <= row_word_q[line - 1];
            end
            row_store_i[row_pointer] <= row_sum_weight_i;
            row_store_q[row_pointer] <= row_sum_weight_q;
            row_pointer <= row_pointer + 2'd1;
        end

    // The new weights are written in the two clocks of the period after the
    // switch, where the entry still multiplies its last old sample at the start
    // and the first new one at the end. An update writes one tap per clock,
    // so each tap of the switch is written in the clock that leaves it free.
    wire switch_write = ce & job_active & (job_clock >= 4'd10);
    wire [1:0] update_tap = update_index[1:0];

    wire [1:0] store_tap = row_pointer + c_tag[1:0];
    assign switched_i = row_store_i[store_tap];
    assign switched_q = row_store_q[store_tap];

    reg [3:0]  pending_taps;
    assign pending = pending_taps;
    assign pending_entry = job_entry;

    wire switch_mark = job_active & (job_clock == 4'd10);

    integer mark_index;
    always @(posedge clk or posedge rst)
        if (rst) begin
            pending_taps <= 4'd0;
            load_mark <= 16'd0;
        end else if (ce) begin
            for (mark_index = 0; mark_index < 4; mark_index = mark_index + 1)
                if (valid_now & pending_hit & (c_tag[1:0] == mark_index[1:0]))
                    pending_taps[mark_index] <= 1'b0;
                else if (switch_mark)
                    pending_taps[mark_index] <= 1'b1;
            for (mark_index = 0; mark_index < 16; mark_index = mark_index + 1)
                if (valid_now & (c_tag == mark_index[3:0]))
                    load_mark[mark_index] <= 1'b0;
                else if (switch_mark & (job_entry == mark_index[3:2]))
                    load_mark[mark_index] <= 1'b1;
        end

`ifndef SYNTHESIS
    // The check waits for a clock edge inside the first reset, because the switch
    // state is arbitrary until then and core_clk can run long before core_rst.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // one switch per stream at a time
    always @(posedge clk)
        if (reset_seen & ~rst & job_start & (job_active | (|pending_taps & (pending_entry != due_entry))))
            $fatal(1, "%m: the switch of entry %0d starts while the switch of entry %0d is in progress",
                   due_entry, job_entry);
`endif

    // weights and energies
    integer index;
    always @(posedge clk)
        if (ce) begin
            if (step_valid) begin
                weight_i[update_index] <= new_i;
                weight_q[update_index] <= new_q;
            end
            if (energy_write)
                energy[square_tag] <= energy_new;
        end

    // one data word per tap position, shared by the four entries
    wire [33:0] tap_data [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : tap_words
            assign tap_data[g] = step_valid & (update_tap == g) ? {new_q[23:7], new_i[23:7]} :
                                                                  {row_word_q[3 - g], row_word_i[3 - g]};
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (index = 0; index < 16; index = index + 1)
                multiplier_weight[index] <= 34'd0;
        end else if (ce) begin
            for (index = 0; index < 16; index = index + 1)
                if ((step_valid & (update_index == index[3:0])) |
                    (switch_write & (job_entry == index[3:2]) & ~(step_valid & (update_tap == index[1:0]))))
                    multiplier_weight[index] <= tap_data[index % 4];
        end

    integer zero_index;
    always @(posedge clk or posedge rst)
        if (rst) begin
            zero_weight <= 16'hffff;
            zero_energy <= 16'hffff;
        end else if (ce) begin
            for (zero_index = 0; zero_index < 16; zero_index = zero_index + 1) begin
                if (step_valid & (update_index == zero_index[3:0]))
                    zero_weight[zero_index] <= 1'b0;
                if (energy_write & (square_tag == zero_index[3:0]))
                    zero_energy[zero_index] <= 1'b0;
            end
        end

    // tap energies
    // |w| >> 7 as the ones' complement of w[16:7] plus the carry out of the low bits
    function [8:0] magnitude;
        input signed [23:0] value;
        reg          [9:0] absolute;
        begin
            absolute = (value[23:14] ^ {10{value[23]}}) + {9'd0, value[23] & ~|value[13:7]};
            magnitude = absolute[9] ? 9'd511 : absolute[8:0];
        end
    endfunction

    // a table keeps these squares off the multipliers
    function [9:0] table_square;
        input [4:0] value;
        integer n;
        begin
            table_square = 10'd0;
            for (n = 1; n < 32; n = n + 1)
                table_square = table_square | (value == n[4:0] ? n[9:0] * n[9:0] : 10'd0);
        end
    endfunction

    // v^2 = 256 h^2 + 32 h l + l^2 with h = v[8:4] and l = v[3:0]
    function [17:0] square;
        input [8:0] v;
        reg   [9:0] low;
        reg   [8:0] middle;
        begin
            low = table_square({1'b0, v[3:0]});
            middle = (v[0] ? {4'd0, v[8:4]}       : 9'd0) + (v[1] ? {3'd0, v[8:4], 1'b0} : 9'd0) +
                    (v[2] ? {2'd0, v[8:4], 2'b0} : 9'd0) + (v[3] ? {1'd0, v[8:4], 3'b0} : 9'd0);
            square = {table_square(v[8:4]), low[7:0]} + {4'd0, middle, 5'd0};
        end
    endfunction

    reg        latch_valid;
    reg        latch_load;
    reg  [3:0] latch_tag;
    reg signed [23:0] latch_i, latch_q;
    reg  [3:0] latch_beta;
    reg        latch_evaluate;
    reg  [3:0] latch_tau;

    reg        magnitude_valid;
    reg        magnitude_load;
    reg  [3:0] magnitude_tag;
    reg  [8:0] magnitude_i, magnitude_q;
    reg  [3:0] magnitude_beta;
    reg        magnitude_evaluate;
    reg  [3:0] magnitude_tau;

    reg        square_valid;
    reg  [3:0] square_tag;
    reg [18:0] square_sum;
    reg  [3:0] square_beta;
    reg        square_evaluate;
    reg  [3:0] square_tau;
    reg [31:0] square_old;

    always @(posedge clk or posedge rst)
        if (rst) begin
            latch_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            square_valid <= 1'b0;
            latch_evaluate <= 1'b0;
            magnitude_evaluate <= 1'b0;
            square_evaluate <= 1'b0;
        end else if (ce) begin
            latch_valid <= step_valid;
            latch_evaluate <= step_evaluate;
            magnitude_valid <= latch_valid;
            magnitude_evaluate <= latch_evaluate;
            square_valid <= magnitude_valid;
            square_evaluate <= magnitude_evaluate;
        end

    always @(posedge clk)
        if (ce) begin
            latch_tag <= update_index;
            latch_load <= step_load;
            latch_i <= new_i;
            latch_q <= new_q;
            latch_beta <= step_beta;
            latch_tau <= step_tau;

            magnitude_tag <= latch_tag;
            magnitude_load <= latch_load;
            magnitude_i <= magnitude(latch_i);
            magnitude_q <= magnitude(latch_q);
            magnitude_beta <= latch_beta;
            magnitude_tau <= latch_tau;

            square_tag <= magnitude_tag;
            square_old <= zero_energy[magnitude_tag] | magnitude_load ? 32'd0 : energy[magnitude_tag];
            square_sum <= {1'b0, square(magnitude_i)} + {1'b0, square(magnitude_q)};
            square_beta <= magnitude_load ? 4'd0 : magnitude_beta;
            square_tau <= magnitude_tau;
        end

    // read a stage early: two energies in a row are never of one tap
    // The first step after a switch loads the energy instead of smoothing it.
    // The load clears the old energy and the shift one stage early, so the
    // smoothing itself returns 4096 en.
    wire        [31:0] energy_old = square_old;
    wire signed [32:0] energy_diff = {2'b00, square_sum, 12'd0} - {1'b0, energy_old};
    wire signed [32:0] energy_step = energy_diff >>> square_beta;
    wire        [31:0] energy_new = energy_old + energy_step[31:0];
    wire               energy_write = square_valid;

    // re-centering
    // The four energies of an entry leave the smoothing in tap order in four
    // consecutive clocks, so S and C are summed as they pass. The decision
    // is registered at the end of phase 1, four periods after its sample.
    wire [1:0]  square_entry = square_tag[3:2];

    reg        passing_valid;
    reg        passing_evaluate;
    reg  [1:0] passing_entry;
    reg  [1:0] passing_logical;
    reg  [3:0] passing_tau;
    reg [31:0] passing_energy;

    reg        sum_valid;
    reg  [1:0] sum_entry;
    reg  [3:0] sum_tau;
    reg [33:0] sum_s;
    reg [33:0] sum_carry;
    reg [33:0] sum_tau_s [0:3];
    integer    tau_bit;
    reg [34:0] sum_u;
    reg        sum_full;
    reg        sum_far;
    reg        sum_zero;

    // With s_k the running sum after tap k, U = s_0 + s_1 + s_2 = 3 S - C,
    // so 8 C - 12 S = 4 Q with Q = 3 S - 2 U. The energies are never negative,
    // so C >= 3 S holds exactly when E0 to E2 are zero and C = 0 when E1 to E3
    // are. In the other phase 1 the shift output carries the sums up to tap 1,
    // for which 8 C > (12 + tau) S never holds, so go_right is forced low there.
    wire passing_zero = passing_energy == 32'd0;

    // The running sum is kept a second time, cleared when tap 0 enters the
    // passing stage, so that the clear costs no gate in front of the adder.
    wire [33:0] sum_next = sum_carry + {2'b00, passing_energy};

    reg        compare_valid;
    reg  [1:0] compare_entry;
    reg signed [34:0] compare_q;
    reg [35:0] compare_a;
    reg        compare_left_possible;
    reg        compare_full;
    reg        compare_zero;
    reg        compare_far;

    // floor(tau S / 4) from the two-bit halves of tau
    // sum_tau_s[k] holds S where bit k of tau is set and 0 elsewhere, which
    // costs only a synchronous clear. 3 S and the high half are formed four
    // times too large and cut, because yosys merges a sum that feeds only
    // another sum into LUT full adders, and a cut below bit 0 prevents it.
    wire [37:0] triple_x4 = {2'b00, sum_s, 2'b00} + {1'b0, sum_s, 3'b000};
    wire [35:0] triple_s = triple_x4[37:2];
    wire [35:0] tau_low = {2'b00, sum_tau_s[0]} + {1'b0, sum_tau_s[1], 1'b0};
    wire [37:0] tau_high = {2'b00, sum_tau_s[2], 2'b00} + {1'b0, sum_tau_s[3], 3'b000};

    always @(posedge clk or posedge rst)
        if (rst) begin
            passing_valid <= 1'b0;
            passing_evaluate <= 1'b0;
            sum_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else if (ce) begin
            passing_valid <= energy_write;
            passing_evaluate <= energy_write & square_evaluate;
            sum_valid <= passing_valid & passing_evaluate;
            compare_valid <= sum_valid;
        end

    always @(posedge clk)
        if (ce) begin
            passing_entry <= square_entry;
            passing_logical <= square_tag[1:0];
            passing_tau <= square_tau;
            passing_energy <= energy_new;

            sum_entry <= passing_entry;
            sum_tau <= passing_tau;
            sum_s <= sum_next;
            sum_carry <= square_tag[1:0] == 2'd0 ? 34'd0 : sum_next;
            for (tau_bit = 0; tau_bit < 4; tau_bit = tau_bit + 1)
                sum_tau_s[tau_bit] <= passing_tau[tau_bit] ? sum_next : 34'd0;
            sum_u <= passing_logical == 2'd0 ? 35'd0 : sum_u + {1'b0, sum_s};
            sum_full <= passing_logical == 2'd3;
            sum_far <= passing_logical == 2'd0 ? passing_zero : sum_far & (passing_zero | passing_logical == 2'd3);
            sum_zero <= passing_logical == 2'd0 ? 1'b1 : sum_zero & passing_zero;

            compare_entry <= sum_entry;
            compare_q <= triple_s[34:0] - {sum_u[33:0], 1'b0};
            compare_a <= tau_high[37:2] + {2'b00, tau_low[35:2]};
            compare_left_possible <= sum_tau <= 4'd12;
            compare_full <= sum_full;
            compare_zero <= sum_zero;
            compare_far <= sum_far;
        end

    wire signed [36:0] right_margin = {{2{compare_q[34]}}, compare_q} - $signed({1'b0, compare_a});
    wire signed [36:0] left_margin = {{2{compare_q[34]}}, compare_q} + $signed({1'b0, compare_a});
    wire go_right = compare_full & (right_margin > 37'sd0);
    wire go_left = compare_left_possible & left_margin[36];
    wire signed [2:0] shift = go_right ? (compare_far ? 3'sd2 : 3'sd1) :
                                         (compare_zero ? -3'sd2 : -3'sd1);

    wire [7:0] compare_delay = delays[compare_entry*8 +: 8];
    wire       room_right_2 = ~&compare_delay[7:1];
    wire       room_right_1 = ~&compare_delay;
    wire       room_left_2 = |compare_delay[7:3] | &compare_delay[2:1];
    wire       room_left_1 = |compare_delay[7:3] | (compare_delay[2] & |compare_delay[1:0]);
    wire       legal = go_right ? (compare_far ? room_right_2 : room_right_1) : (compare_zero ? room_left_2 : room_left_1);

    // spacing of the switches of this stream
    // A switch blocks the evaluations of its stream from the period after its
    // decision to N_gap periods after the switch, W + N_gap periods in all.
    // The count runs in the periods of the compare stage, so a search switch,
    // which the entry takes a period after its decision, starts it three
    // periods after the entry.
    localparam [11:0] GAP_SPAN = 12'd2073;

    reg  [11:0] gap_left;
    wire [3:0]  search_warming;

    generate
        for (g = 0; g < 4; g = g + 1) begin : search_started
            assign search_warming[g] = warming[g] & switch_search[g] & (left[g] == 5'd20);
        end
    endgenerate

    wire gap_clear = gap_left == 12'd0;
    wire decide = compare_valid & (go_right | go_left) & gap_clear;

    always @(posedge clk or posedge rst)
        if (rst)
            gap_left <= 12'd0;
        else if (c1) begin
            if ((decide & legal) | |search_warming)
                gap_left <= GAP_SPAN;
            else if (~gap_clear)
                gap_left <= gap_left - 1'b1;
        end

    // the decision is held for one period and taken by the entry at its end
    integer e;
    always @(posedge clk or posedge rst)
        if (rst) begin
            recenter_go <= 4'd0;
            refuse <= 4'd0;
            recenter_shift <= 3'sd0;
        end else if (c1) begin
            for (e = 0; e < 4; e = e + 1) begin
                recenter_go[e] <= decide & legal & (compare_entry == e[1:0]);
                refuse[e] <= decide & ~legal & (compare_entry == e[1:0]);
            end
            recenter_shift <= shift;
        end

endmodule
