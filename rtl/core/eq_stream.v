module eq_stream (
    input  wire        clk,
    input  wire        ce,
    input  wire        phase,

    input  wire [127:0] pair_i,
    input  wire [127:0] pair_q,

    output reg  [31:0] y
);

    // tap pairs 0-1 arrive in phase 1, pairs 2-3 in the following phase 0
    // An entry's pair sum lies within +-2^29, so its low 31 bits carry it. The
    // entries are added two at a time in the clock they arrive, because a sum
    // of more than two terms in one stage is built from LUT adders.
    reg signed [31:0] half_i [0:1];
    reg signed [31:0] half_q [0:1];
    reg signed [32:0] held_i, held_q;
    reg signed [33:0] acc_i, acc_q;

    wire signed [30:0] entry_i [0:3];
    wire signed [30:0] entry_q [0:3];

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : entries
            assign entry_i[j] = pair_i[j*32 +: 31];
            assign entry_q[j] = pair_q[j*32 +: 31];
        end
    endgenerate

    always @(posedge clk)
        if (ce) begin
            half_i[0] <= entry_i[0] + entry_i[1];
            half_i[1] <= entry_i[2] + entry_i[3];
            half_q[0] <= entry_q[0] + entry_q[1];
            half_q[1] <= entry_q[2] + entry_q[3];
        end

    wire signed [32:0] sum_i = half_i[0] + half_i[1];
    wire signed [32:0] sum_q = half_q[0] + half_q[1];

    // rnd(acc, 12) is acc >>> 12 plus the bit below the cut. Only the low 16
    // bits are incremented, so a positive value that the increment carries
    // into bit 15 saturates, and a negative one never needs to.
    function [15:0] round_saturate;
        input signed [33:0] value;
        reg          [15:0] rounded;
        begin
            rounded = value[27:12] + {15'd0, value[11]};
            if ((value[33:27] == 7'h00 && !rounded[15]) || value[33:27] == 7'h7f)
                round_saturate = rounded;
            else
                round_saturate = value[33] ? 16'h8000 : 16'h7fff;
        end
    endfunction

    always @(posedge clk)
        if (ce & ~phase) begin
            held_i <= sum_i;
            held_q <= sum_q;
            y <= {round_saturate(acc_q), round_saturate(acc_i)};
        end else if (ce & phase) begin
            acc_i <= held_i + sum_i;
            acc_q <= held_q + sum_q;
        end

endmodule
