module eq_lms (
    input  wire         clk,
    input  wire         rst,
    input  wire         ce,
    input  wire         phase,

    // n mod 8 of the update two periods ahead
    input  wire [2:0]   schedule,
    input  wire [23:0]  error,
    input  wire [95:0]  regressors,

    // control of the update period, valid from phase 1 of the period before
    input  wire         update_enable,
    input  wire [4:0]   mu,
    input  wire [3:0]   beta,
    input  wire         evaluate,
    input  wire [3:0]   tau,

    input  wire [31:0]  delays,
    input  wire [3:0]   warming,
    input  wire [3:0]   blocked,
    input  wire [3:0]   searching,
    input  wire [3:0]   switch_next,
    input  wire [3:0]   switch_clear_next,
    input  wire [11:0]  switch_shift_next,

    output wire [543:0] weights,
    output wire [7:0]   weight_offset,
    output wire [15:0]  weight_zero,
    output reg  [3:0]   recenter_go,
    output reg  [3:0]   refuse,
    output reg  signed [2:0] recenter_shift
);

    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    // Tap k of entry j sits in slot (k + offset_j) mod 4, so a re-centering
    // moves the offset and flags the vacated slots as zero instead of copying
    // weights. Reset sets every zero flag, so the extended weights and energies
    // need no reset and sit in small RAMs.
    reg signed [23:0] weight_i [0:15];
    reg signed [23:0] weight_q [0:15];
    reg        [31:0] energy   [0:15];
    reg        [33:0] multiplier_weight [0:15];
    reg        [1:0]  offset   [0:3];
    reg        [15:0] zero_weight;
    reg        [15:0] zero_energy;

    function [3:0] slot;
        input [1:0] entry;
        input [1:0] tap;
        slot = {entry, tap + offset[entry]};
    endfunction

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : weight_out
            assign weights[g*34 +: 34] = multiplier_weight[g];
        end
        for (g = 0; g < 4; g = g + 1) begin : offset_out
            assign weight_offset[g*2 +: 2] = offset[g];
        end
    endgenerate

    assign weight_zero = zero_weight;

    // the entries' switches, taken a period ahead so that no path from the
    // entries reaches the slot of the early weight read
    reg [3:0]  switch_now;
    reg [3:0]  switch_clear;
    reg [11:0] switch_shift;

    always @(posedge clk or posedge rst)
        if (rst) begin
            switch_now <= 4'd0;
            switch_clear <= 4'd0;
            switch_shift <= 12'd0;
        end else if (ce & phase) begin
            switch_now <= switch_next;
            switch_clear <= switch_clear_next;
            switch_shift <= switch_shift_next;
        end

    // switch at the end of this phase 1: the new offset of each entry and the
    // slots it vacates, all four for a cleared window, else the taps k with
    // k + s outside 0..3
    reg [1:0]  next_offset [0:3];
    reg [15:0] vacated_mask;
    reg [15:0] vacated_after;
    reg [3:0]  vacated;
    integer entry, tap;
    always @* begin
        vacated_mask = 16'd0;
        vacated_after = 16'd0;
        vacated = 4'd0;
        tap = 0;
        for (entry = 0; entry < 4; entry = entry + 1) begin
            next_offset[entry] = offset[entry];
            case (switch_shift[entry*3 +: 3])
                3'b001: vacated = 4'b1000;
                3'b010: vacated = 4'b1100;
                3'b111: vacated = 4'b0001;
                3'b110: vacated = 4'b0011;
                default: vacated = 4'b0000;
            endcase
            if (switch_clear[entry])
                vacated = 4'b1111;
            else
                next_offset[entry] = offset[entry] + switch_shift[entry*3 +: 2];
            if (c1 & switch_now[entry]) begin
                for (tap = 0; tap < 4; tap = tap + 1)
                    if (vacated[tap]) begin
                        vacated_mask[{entry[1:0], tap[1:0] + next_offset[entry]}] = 1'b1;
                        vacated_after[{entry[1:0], tap[1:0]}] = 1'b1;
                    end
            end else begin
                next_offset[entry] = offset[entry];
            end
        end
    end

    // One slot of the mask above, found from the tap the slot holds before
    // the switch. The stages look up their tags here to avoid a 16-way select
    // after the mask and the adders of its slot numbers. Every state comes in
    // as an argument, so that a continuous assignment follows it in simulation.
    wire [3:0] switching = switch_now & {4{c1}};

    function vacated_slot;
        input [3:0]  position;
        input [3:0]  active;
        input [3:0]  clear;
        input [11:0] shift;
        input [7:0]  offsets;
        reg   [1:0]  entry_offset;
        reg   [1:0]  held;
        reg          leaving;
        begin
            entry_offset = offsets[position[3:2]*2 +: 2];
            held = {position[1] ^ entry_offset[1] ^ (~position[0] & entry_offset[0]), position[0] ^ entry_offset[0]};
            case (shift[position[3:2]*3 +: 3])
                3'b001: leaving = held == 2'd0;
                3'b010: leaving = ~held[1];
                3'b111: leaving = held == 2'd3;
                3'b110: leaving = held[1];
                default: leaving = 1'b0;
            endcase
            vacated_slot = active[position[3:2]] & (clear[position[3:2]] | leaving);
        end
    endfunction

    // select, tap k in phase 0 and k + 1 in phase 1
    wire [1:0]  select_entry = schedule[2:1];
    wire [1:0]  select_tap = {schedule[0], phase};
    wire [23:0] regressor = regressors[select_entry*24 +: 24];
    wire signed [11:0] r_i = regressor[11:0];
    wire signed [11:0] r_q = regressor[23:12];

    wire signed [11:0] e_i = error[11:0];
    wire signed [11:0] e_q = error[23:12];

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

    reg signed [26:0] c_i, c_q;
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

            c_i <= product_1 + product_2;
            c_q <= product_1 + product_3;
            c_tag <= product_tag;
        end

    // step: rnd(c, mu) as asr(c, mu) plus the bit below the cut, which one
    // extra bit of the shifter carries
    reg signed [26:0] step_i, step_q;
    reg               round_i, round_q;
    reg        [3:0]  step_tag;
    reg               step_update;
    reg        [3:0]  step_beta;
    reg               step_evaluate;
    reg        [3:0]  step_tau;
    reg        [3:0]  step_slot;
    reg signed [23:0] step_old_i, step_old_q;

    // the slot uses the offset in force from the next clock on, since a switch
    // may fall at the end of this one
    wire [3:0] step_slot_now = {c_tag[3:2], c_tag[1:0] + next_offset[c_tag[3:2]]};

    // The zero flag of the slot is taken as it will stand after this clock, so
    // a search switch at the end of this clock still clears the old weight. A
    // re-centering switch never falls in the step stage, because an entry is
    // not updated within three periods of its own switch.
    wire [3:0] step_zero_group = zero_weight[c_tag[3:2]*4 +: 4];
    wire       step_written = step_update & (step_slot == step_slot_now);
    wire       step_zero_now = vacated_after[c_tag] | (step_zero_group[step_slot_now[1:0]] & ~step_written);

    // set by reset along with every zero flag
    reg step_zero;
    always @(posedge clk or posedge rst)
        if (rst)
            step_zero <= 1'b1;
        else if (ce)
            step_zero <= step_zero_now;

    wire signed [27:0] shifted_i = $signed({c_i, 1'b0}) >>> mu;
    wire signed [27:0] shifted_q = $signed({c_q, 1'b0}) >>> mu;

    // a step without update is zero, so the sum passes the old weight
    always @(posedge clk)
        if (ce) begin
            step_i <= update_enable ? shifted_i[27:1] : 27'sd0;
            step_q <= update_enable ? shifted_q[27:1] : 27'sd0;
            round_i <= update_enable & shifted_i[0];
            round_q <= update_enable & shifted_q[0];
            step_tag <= c_tag;
            step_slot <= step_slot_now;
            step_old_i <= weight_i[step_slot_now];
            step_old_q <= weight_q[step_slot_now];
            step_update <= update_enable;
            step_beta <= beta;
            step_evaluate <= ~phase & c_tag[0] & evaluate & ~warming[c_tag[3:2]] & ~blocked[c_tag[3:2]] &
                             ~searching[c_tag[3:2]];
            step_tau <= tau;
        end

    // weight update
    function signed [23:0] saturate_24;
        input signed [27:0] value;
        begin
            if (~value[27] & |value[26:23])
                saturate_24 = 24'h7fffff;
            else if (value[27] & ~&value[26:23])
                saturate_24 = 24'h800000;
            else
                saturate_24 = value[23:0];
        end
    endfunction

    // old + step + round as one carry chain: 2 old + 1 + 2 step + round, halved
    wire [3:0]         update_index = step_slot;
    wire signed [23:0] old_i = step_zero ? 24'sd0 : step_old_i;
    wire signed [23:0] old_q = step_zero ? 24'sd0 : step_old_q;
    wire        [28:0] total_i = {{4{old_i[23]}}, old_i, 1'b1} + {step_i[26], step_i, round_i};
    wire        [28:0] total_q = {{4{old_q[23]}}, old_q, 1'b1} + {step_q[26], step_q, round_q};
    wire signed [23:0] new_i = saturate_24(total_i[28:1]);
    wire signed [23:0] new_q = saturate_24(total_q[28:1]);

    // tap energies
    function [8:0] magnitude;
        input signed [23:0] value;
        reg   signed [16:0] w;
        reg          [16:0] absolute;
        begin
            w = value[23:7];
            absolute = w[16] ? -w : w;
            magnitude = absolute[16:7] > 10'd511 ? 9'd511 : absolute[15:7];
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
    reg  [3:0] latch_tag;
    reg  [1:0] latch_logical;
    reg signed [23:0] latch_i, latch_q;
    reg  [3:0] latch_beta;
    reg        latch_evaluate;
    reg  [3:0] latch_tau;

    reg        magnitude_valid;
    reg  [3:0] magnitude_tag;
    reg  [1:0] magnitude_logical;
    reg  [8:0] magnitude_i, magnitude_q;
    reg  [3:0] magnitude_beta;
    reg        magnitude_evaluate;
    reg  [3:0] magnitude_tau;

    reg        square_valid;
    reg  [3:0] square_tag;
    reg  [1:0] square_logical;
    reg [18:0] square_sum;
    reg  [3:0] square_beta;
    reg        square_evaluate;
    reg  [3:0] square_tau;
    reg [31:0] square_old;

    // an energy still in flight for a slot that a switch vacates is dropped
    always @(posedge clk or posedge rst)
        if (rst) begin
            latch_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            square_valid <= 1'b0;
            latch_evaluate <= 1'b0;
            magnitude_evaluate <= 1'b0;
            square_evaluate <= 1'b0;
        end else if (ce) begin
            latch_valid <= ~vacated_slot(update_index, switching, switch_clear, switch_shift, weight_offset);
            latch_evaluate <= step_evaluate;
            magnitude_valid <= latch_valid & ~vacated_slot(latch_tag, switching, switch_clear, switch_shift, weight_offset);
            magnitude_evaluate <= latch_evaluate;
            square_valid <= magnitude_valid & ~vacated_slot(magnitude_tag, switching, switch_clear, switch_shift, weight_offset);
            square_evaluate <= magnitude_evaluate;
        end

    always @(posedge clk)
        if (ce) begin
            latch_tag <= update_index;
            latch_logical <= step_tag[1:0];
            latch_i <= new_i;
            latch_q <= new_q;
            latch_beta <= step_beta;
            latch_tau <= step_tau;

            magnitude_tag <= latch_tag;
            magnitude_logical <= latch_logical;
            magnitude_i <= magnitude(latch_i);
            magnitude_q <= magnitude(latch_q);
            magnitude_beta <= latch_beta;
            magnitude_tau <= latch_tau;

            square_tag <= magnitude_tag;
            square_old <= zero_energy[magnitude_tag] ? 32'd0 : energy[magnitude_tag];
            square_logical <= magnitude_logical;
            square_sum <= {1'b0, square(magnitude_i)} + {1'b0, square(magnitude_q)};
            square_beta <= magnitude_beta;
            square_tau <= magnitude_tau;
        end

    // read a stage early: two energies in a row are never of one tap
    wire        [31:0] energy_old = square_old;
    wire signed [32:0] energy_diff = {2'b00, square_sum, 12'd0} - {1'b0, energy_old};
    wire signed [32:0] energy_step = energy_diff >>> square_beta;
    wire        [31:0] energy_new = energy_old + energy_step[31:0];
    wire               energy_write = square_valid & ~vacated_slot(square_tag, switching, switch_clear, switch_shift, weight_offset);

    // weights and energies
    always @(posedge clk)
        if (ce) begin
            if (step_update) begin
                weight_i[update_index] <= new_i;
                weight_q[update_index] <= new_q;
            end
            if (energy_write)
                energy[square_tag] <= energy_new;
        end

    integer index;
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (index = 0; index < 16; index = index + 1)
                multiplier_weight[index] <= 34'd0;
        end else if (ce & step_update) begin
            multiplier_weight[update_index] <= {new_q[23:7], new_i[23:7]};
        end

    // offsets and zero flags
    integer flag;
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (flag = 0; flag < 4; flag = flag + 1)
                offset[flag] <= 2'd0;
            zero_weight <= 16'hffff;
            zero_energy <= 16'hffff;
        end else if (ce) begin
            for (flag = 0; flag < 4; flag = flag + 1)
                offset[flag] <= next_offset[flag];
            for (flag = 0; flag < 16; flag = flag + 1) begin
                if (vacated_mask[flag]) begin
                    zero_weight[flag] <= 1'b1;
                    zero_energy[flag] <= 1'b1;
                end else begin
                    if (step_update & (update_index == flag[3:0]))
                        zero_weight[flag] <= 1'b0;
                    // a write to a vacated slot never reaches this branch
                    if (square_valid & (square_tag == flag[3:0]))
                        zero_energy[flag] <= 1'b0;
                end
            end
        end

    // re-centering
    // The four energies of an entry leave the smoothing in tap order in four
    // consecutive clocks, so S and C are summed as they pass. The decision
    // reaches the entry at the end of phase 1, four periods after its sample,
    // early enough for the first warm-up read the switch needs.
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

    reg        compare_valid;
    reg  [1:0] compare_entry;
    reg signed [34:0] compare_q;
    reg [35:0] compare_a;
    reg        compare_left_possible;
    reg        compare_full;
    reg        compare_zero;
    reg        compare_far;

    // floor(tau S / 4) from the two-bit halves of tau, sharing 3 S with Q
    wire [35:0] triple_s = {2'b00, sum_s} + {1'b0, sum_s, 1'b0};
    wire [35:0] tau_low = sum_tau[1:0] == 2'd0 ? 36'd0 :
                          sum_tau[1:0] == 2'd1 ? {2'b00, sum_s} :
                          sum_tau[1:0] == 2'd2 ? {1'b0, sum_s, 1'b0} : triple_s;
    wire [35:0] tau_high = sum_tau[3:2] == 2'd0 ? 36'd0 :
                           sum_tau[3:2] == 2'd1 ? {2'b00, sum_s} :
                           sum_tau[3:2] == 2'd2 ? {1'b0, sum_s, 1'b0} : triple_s;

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
            passing_logical <= square_logical;
            passing_tau <= square_tau;
            passing_energy <= energy_new;

            sum_entry <= passing_entry;
            sum_tau <= passing_tau;
            sum_s <= (passing_logical == 2'd0 ? 34'd0 : sum_s) + {2'b00, passing_energy};
            sum_u <= passing_logical == 2'd0 ? 35'd0 : sum_u + {1'b0, sum_s};
            sum_full <= passing_logical == 2'd3;
            sum_far <= passing_logical == 2'd0 ? passing_zero : sum_far & (passing_zero | passing_logical == 2'd3);
            sum_zero <= passing_logical == 2'd0 ? 1'b1 : sum_zero & passing_zero;

            compare_entry <= sum_entry;
            compare_q <= triple_s[34:0] - {sum_u[33:0], 1'b0};
            compare_a <= tau_high + {2'b00, tau_low[35:2]};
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
    wire       legal = go_right ? (compare_far ? compare_delay <= 8'd253 : compare_delay <= 8'd254) :
                                  (compare_zero ? compare_delay >= 8'd6 : compare_delay >= 8'd5);
    wire       decide = compare_valid & (go_right | go_left);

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
