module eq_cordic (
    input  wire        clk,
    input  wire        ce,

    input  wire [16:0] in_i,
    input  wire [15:0] in_q,
    input  wire        negated,
    input  wire        inverted,
    input  wire [15:0] angle,
    input  wire        in_error,

    output reg  [15:0] out_i,
    output reg  [15:0] out_q,
    output reg         out_error
);

    // atan(2^-k) in units of 2 pi / 2^18
    function integer arctan;
        input integer k;
        case (k)
            1: arctan = 19344;
            2: arctan = 10221;
            3: arctan = 5188;
            4: arctan = 2604;
            5: arctan = 1303;
            6: arctan = 652;
            7: arctan = 326;
            8: arctan = 163;
            9: arctan = 81;
            10: arctan = 41;
            default: arctan = 20;
        endcase
    endfunction

    // bits that hold z after iteration k, from its range over every angle
    function integer z_width;
        input integer k;
        case (k)
            1: z_width = 16;
            2: z_width = 15;
            3: z_width = 14;
            4: z_width = 13;
            5: z_width = 12;
            6: z_width = 11;
            7: z_width = 10;
            8: z_width = 9;
            9: z_width = 8;
            default: z_width = 7;
        endcase
    endfunction

    // quadrant: swap for odd quadrants, then negate
    // in_i arrives negated and in_q in ones' complement when flagged, which
    // folds into the inversion and carry of the negation
    wire        swap = angle[14];
    wire        negate_i = angle[15] ^ angle[14];
    wire        negate_q = angle[15];
    wire [16:0] in_q_wide = {in_q[15], in_q};
    wire [16:0] pick_i = swap ? in_q_wide : in_i;
    wire [16:0] pick_q = swap ? in_i : in_q_wide;
    wire        mask_i = negate_i ^ (swap ? inverted : negated);
    wire        mask_q = negate_q ^ (swap ? negated : inverted);
    wire        carry_i = negate_i ^ (~swap & negated);
    wire        carry_q = negate_q ^ (swap & negated);
    wire [16:0] a1 = (pick_i ^ {17{mask_i}}) + carry_i;

    // b1 is held without its carry, which enters both adders of iteration 0
    reg  [16:0] a_reg, b_reg;
    reg         b_carry;
    reg  [13:0] r_reg;
    reg         error_reg;

    always @(posedge clk)
        if (ce) begin
            a_reg <= a1;
            b_reg <= pick_q ^ {17{mask_q}};
            b_carry <= carry_q;
            r_reg <= angle[13:0];
            error_reg <= in_error;
        end

    // x and y stay within 20 bits: 4 * 32768 * sqrt(2) times the gain of
    // 1.647 is below 2^19
    // x is held in ones' complement ahead of every clockwise iteration. Each
    // x step is then a subtraction and each y step an addition with the
    // direction as carry, and only a change of direction inverts x.
    wire [20*12-1:0] x_chain, y_chain;
    wire [16*11-1:0] z_chain;
    wire [11:0]      down_chain;

    // z is 4 * r >= 0 ahead of iteration 0, so that iteration always turns
    // the same way and leaves 4 * r - 32768
    wire [18:0] lowered = {a_reg[16], a_reg, 1'b0} - {b_reg[16], b_reg, b_carry};
    wire [17:0] difference = lowered[18:1];
    wire [17:0] sum = {a_reg[16], a_reg} + {b_reg[16], b_reg} + b_carry;

    assign x_chain[19:0] = {difference, 2'b00};
    assign y_chain[19:0] = {sum, 2'b00};
    assign z_chain[15:0] = {~r_reg[13], r_reg[12:0], 2'b00};
    assign down_chain[0] = 1'b0;

    genvar k;
    generate
        for (k = 1; k < 12; k = k + 1) begin : iterations
            localparam integer ZW = z_width(k);

            wire [19:0] x_held, y_in;
            wire [15:0] z_in;
            wire        down_held;

            if (k % 3 == 0) begin : stage
                reg [19:0] x_reg, y_reg;
                reg [15:0] z_reg;
                reg        down_reg;

                always @(posedge clk)
                    if (ce) begin
                        x_reg <= x_chain[20*(k-1) +: 20];
                        y_reg <= y_chain[20*(k-1) +: 20];
                        z_reg <= z_chain[16*(k-1) +: 16];
                        down_reg <= down_chain[k-1];
                    end

                assign x_held = x_reg;
                assign y_in = y_reg;
                assign z_in = z_reg;
                assign down_held = down_reg;
            end else begin : chain
                assign x_held = x_chain[20*(k-1) +: 20];
                assign y_in = y_chain[20*(k-1) +: 20];
                assign z_in = z_chain[16*(k-1) +: 16];
                assign down_held = down_chain[k-1];
            end

            wire        down = z_in[15];
            wire [19:0] x_in = x_held ^ {20{down_held ^ down}};
            wire [19:0] dx = $signed(y_in) >>> k;
            wire [19:0] dy = $signed(x_in) >>> k;
            localparam integer STEP = arctan(k);
            localparam integer NEGATIVE_STEP = -arctan(k);

            assign down_chain[k] = down;
            assign x_chain[20*k +: 20] = x_in - dx;
            assign y_chain[20*k +: 20] = y_in + dy + down;

            if (k < 11) begin : residue
                // the step is added as a constant of either sign, so that
                // the low zero bits of z in the first steps need no adder
                wire [ZW-1:0] z_next = z_in[ZW-1:0] + (down ? STEP[ZW-1:0] : NEGATIVE_STEP[ZW-1:0]);

                assign z_chain[16*k +: 16] = {{(16-ZW){z_next[ZW-1]}}, z_next};
            end
        end
    endgenerate

    reg [19:0] x_last, y_last;
    reg        x_inverted;
    reg [3:0]  error_line;

    always @(posedge clk)
        if (ce) begin
            x_last <= x_chain[20*11 +: 20];
            y_last <= y_chain[20*11 +: 20];
            x_inverted <= down_chain[11];
            error_line <= {error_line[2:0], error_reg};
        end

    wire error_last = error_line[3];

    // the rounding of an inverted x is the inverse of (x >> 2) - 1 + x[1]
    wire [17:0] x_rounded = (x_last[19:2] + {18{x_inverted}} + x_last[1]) ^ {18{x_inverted}};
    wire [17:0] y_rounded = y_last[19:2] + y_last[1];

    // saturate to 12 bits for the error and 16 bits otherwise
    function [15:0] saturate;
        input [17:0] rounded;
        input        narrow;
        reg          over;
        begin
            if (narrow)
                over = rounded[17:11] != {7{rounded[17]}};
            else
                over = rounded[17:15] != {3{rounded[17]}};
            if (over)
                saturate = {rounded[17], {4{narrow ? rounded[17] : ~rounded[17]}}, {11{~rounded[17]}}};
            else if (narrow)
                saturate = {{4{rounded[11]}}, rounded[11:0]};
            else
                saturate = rounded[15:0];
        end
    endfunction

    always @(posedge clk)
        if (ce) begin
            out_i <= saturate(x_rounded, error_last);
            out_q <= saturate(y_rounded, error_last);
            out_error <= error_last;
        end

endmodule
