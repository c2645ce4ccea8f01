module eq_acquire (
    input  wire         clk,
    input  wire         rst,
    input  wire         ce,
    input  wire         phase,

    // error of the symbol instant L periods back in phase 0: e_I + e_Q and
    // e_Q - e_I of the update's error operands, and the signs of e_I and e_Q
    input  wire [12:0]  error_sum,
    input  wire [12:0]  error_difference,
    input  wire [1:0]   error_signs,

    // fields of the update period, valid from phase 1 of that period
    input  wire [4:0]   mu,
    input  wire [4:0]   mu_track,
    input  wire         track,
    input  wire         stair_count,
    input  wire [4:0]   first_stage,
    input  wire         first_runs,
    input  wire [16:0]  rule,

    // TRACK starts at the end of the period before
    input  wire         start,

    output wire [4:0]   step_mu,
    output reg  [4:0]   stage,
    output reg          running
);

    wire c0 = ce & ~phase;

    // error magnitude of the symbol instant m = n - L, taken in phase 0 of n
    // |e_I| + |e_Q| is |e_I + e_Q| when the signs agree and |e_Q - e_I| when
    // they differ, and either has the sign of e_Q. Its ones' complement is
    // kept, and the sign is added as the carry of the block sum.
    wire        signs_differ = error_signs[0] ^ error_signs[1];
    wire [12:0] error_pick = signs_differ ? error_difference : error_sum;

    reg  [11:0] error_size;
    reg         error_carry;

    always @(posedge clk)
        if (c0) begin
            error_size <= error_pick[11:0] ^ {12{error_signs[1]}};
            error_carry <= error_signs[1];
        end

    // rule latched at the start of the stage: the block length as a mask of
    // count bits 12:6, the ratio, and the least and most blocks less one
    reg  [6:0] rule_block;
    reg  [1:0] rule_ratio;
    reg  [3:0] rule_min;
    reg  [3:0] rule_max;

    reg  [25:0] block_sum;
    reg  [12:0] symbols;
    reg  [3:0]  blocks;
    reg         blocks_enough;
    reg         block_end;

    // A block of 2^(6 + block) symbols ends with the symbol that finds the
    // count's low 6 + block bits set.
    wire        block_last = &(symbols | ~{rule_block, 6'h3f});
    wire        stage_below = stage < mu_track;
    wire        counting = running & stage_below & stair_count;

    assign step_mu = track & running & stage_below ? stage : mu;
    wire [26:0] block_total = {block_sum, 1'b1} + {14'd0, error_size, error_carry};

    // The threshold B' - asr(B', 2 + ratio) of the next block end is formed
    // in place of B', one bit with each of the first 26 symbols of the block,
    // because the comparison is needed only once per block. Bit j of the
    // register holds bit j + k of B' after k symbols, and the upper bits take
    // the result, so bit j + 2 + ratio of B' is read while j + 2 + ratio < 26.
    reg  [25:0] threshold;
    reg         serial_borrow;

    wire        serial_step = symbols[12:5] == 8'd0 & symbols[4:0] < 5'd26;
    wire        serial_inside = symbols[4:0] <= 5'd23 - {3'd0, rule_ratio};
    reg         serial_pick;

    always @*
        case (rule_ratio)
            2'd0: serial_pick = threshold[2];
            2'd1: serial_pick = threshold[3];
            2'd2: serial_pick = threshold[4];
            default: serial_pick = threshold[5];
        endcase

    wire        serial_tap = serial_inside & serial_pick;
    wire        serial_bit = threshold[0] ^ serial_tap ^ serial_borrow;
    wire        serial_carry = (~threshold[0] & (serial_tap | serial_borrow)) | (serial_tap & serial_borrow);

    // stage end
    // blocks counts the blocks of the stage before this one, from 0 to the
    // most less one at most, so both limits are found by equality and the
    // least one is kept once reached.
    wire        min_reached = blocks_enough | blocks == rule_min;
    wire        level = min_reached & block_sum > threshold;
    wire        stage_end = level | blocks == rule_max;
    wire [4:0]  stage_raised = stage + 5'd1;
    wire [4:0]  stage_next = stage_raised > first_stage ? stage_raised : first_stage;

    // A write of mu_track at or below the stage ends the staircase in any mode.
    // The next stage is never above mu_track, so the staircase ends there when
    // they are equal.
    // Core reset clears the stage and the flags. The sums, counts and the rule
    // are loaded at every start before they are read, so they take no reset.
    // The threshold is not cleared at a start, because the first block end of
    // a stage never reaches the least count and loads it before any compare.
    always @(posedge clk or posedge rst)
        if (rst) begin
            stage <= 5'd0;
            running <= 1'b0;
            block_end <= 1'b0;
        end else if (ce) begin
            // count in phase 1, decide at the end of the next phase 0
            if (phase) begin
                if (~stage_below)
                    running <= 1'b0;
                block_end <= counting & block_last;
            end else begin
                block_end <= 1'b0;
                if (start) begin
                    stage <= first_stage;
                    running <= first_runs;
                end else if (block_end) begin
                    if (stage_end) begin
                        stage <= stage_next;
                        running <= stage_next != mu_track;
                    end
                end
            end
        end

    always @(posedge clk)
        if (ce) begin
            if (phase) begin
                if (counting) begin
                    block_sum <= block_total[26:1];
                    symbols <= block_last ? 13'd0 : symbols + 13'd1;
                    if (serial_step) begin
                        threshold <= {serial_bit, threshold[25:1]};
                        serial_borrow <= serial_carry;
                    end
                end
            end else if (start) begin
                block_sum <= 26'd0;
                symbols <= 13'd0;
                blocks <= 4'd0;
                blocks_enough <= 1'b0;
                {rule_max, rule_min, rule_ratio, rule_block} <= rule;
            end else if (block_end) begin
                threshold <= block_sum;
                serial_borrow <= 1'b0;
                block_sum <= 26'd0;
                blocks <= stage_end ? 4'd0 : blocks + 4'd1;
                blocks_enough <= ~stage_end & min_reached;
                if (stage_end)
                    {rule_max, rule_min, rule_ratio, rule_block} <= rule;
            end
        end

endmodule
