module eq_phase (
    input  wire        clk,
    input  wire        rst,
    input  wire        ce,
    input  wire        phase,

    input  wire [31:0] y,

    // slicer control of the sample leaving the rotator
    // the port name is flagged by verilator whenever it stops inlining this
    // module, which depends on the module's size alone
    /* verilator lint_off SYMRSVDWORD */
    input  wire        reference,
    /* verilator lint_on SYMRSVDWORD */
    input  wire        pilot_block,
    input  wire [1:0]  pilot_bits,

    // loop control of the period being closed
    input  wire        loop_step,
    input  wire        loop_enable,
    input  wire [3:0]  kp,
    input  wire [4:0]  ki,

    output reg  [19:0] out_sample,
    output wire [47:0] error,

    output reg  [31:0] probe_z,
    output reg  [23:0] probe_e
);

    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    // loop state
    reg [19:0]        theta;
    reg signed [27:0] nu;
    reg [15:0]        theta_line [0:3];

    // time-shared rotator
    // phase 1 de-rotates y, phase 0 rotates back the error of four periods
    // earlier with the theta of its own sample
    reg  [16:0] error_rot_i;
    reg  [15:0] error_rot_q;
    reg         error_negated, error_inverted;
    wire [15:0] theta_now = theta[19:4];
    wire [16:0] rotate_i = phase ? {y[15], y[15:0]} : error_rot_i;
    wire [15:0] rotate_q = phase ? y[31:16] : error_rot_q;
    wire [15:0] rotate_angle = phase ? 16'd0 - theta_now : theta_line[3];

    wire [15:0] cordic_i, cordic_q;
    wire        cordic_error;

    eq_cordic rotator (
        .clk       (clk),
        .ce        (ce),
        .in_i      (rotate_i),
        .in_q      (rotate_q),
        .negated   (error_negated & ~phase),
        .inverted  (error_inverted & ~phase),
        .angle     (rotate_angle),
        .in_error  (~phase),
        .out_i     (cordic_i),
        .out_q     (cordic_q),
        .out_error (cordic_error)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            theta_line[0] <= 16'd0;
            theta_line[1] <= 16'd0;
            theta_line[2] <= 16'd0;
            theta_line[3] <= 16'd0;
        end else if (c1) begin
            theta_line[0] <= theta_now;
            theta_line[1] <= theta_line[0];
            theta_line[2] <= theta_line[1];
            theta_line[3] <= theta_line[2];
        end

    // slicer and rotated error
    wire [15:0] z_i = cordic_i;
    wire [15:0] z_q = cordic_q;

    // 2 * asr(z, 8) + 1 clamped to +-15 is asr(z, 8) clamped to -8 .. 7
    // with a one appended, so only those four bits are kept
    function [3:0] slice;
        input [15:0] value;
        begin
            if (value[15:11] == {5{value[15]}})
                slice = value[11:8];
            else
                slice = {value[15], {3{~value[15]}}};
        end
    endfunction

    function [9:0] output_round;
        input [15:0] value;
        reg   [13:0] rounded;
        begin
            rounded = {value[15], value[15:3]} + value[2];
            if (rounded[13:9] == {5{rounded[13]}})
                output_round = rounded[9:0];
            else
                output_round = {rounded[13], {9{~rounded[13]}}};
        end
    endfunction

    // pilot levels are +-9
    wire [3:0] level_i = pilot_block ? (pilot_bits[0] ? 4'b1011 : 4'b0100) : slice(z_i);
    wire [3:0] level_q = pilot_block ? (pilot_bits[1] ? 4'b1011 : 4'b0100) : slice(z_q);

    // d - z fits 17 bits, since |d| <= 1920
    wire [16:0] decision_i = {{5{level_i[3]}}, level_i, 1'b1, 7'd0};
    wire [16:0] decision_q = {{5{level_q[3]}}, level_q, 1'b1, 7'd0};

    // the error is held as the two terms of the phase detector, so that g
    // is one addition: sgn(d_q) * e'_i exact in 17 bits, and
    // -sgn(d_i) * e'_q in ones' complement with its missing one as carry
    wire negate_i = level_q[3];
    wire invert_q = ~level_i[3] & reference;

    // d - z - negate_i, whose inverse is z - d when e'_i is negated
    wire [17:0] lowered_i = {decision_i, 1'b0} - {z_i[15], z_i, negate_i};
    wire [16:0] w_i = lowered_i[17:1];
    wire        high_i = ~w_i[16] & w_i[15];
    wire        low_i = w_i[16] & ~w_i[15];

    // d - z = 32768 leaves w in range, but its negated clamp -32767 differs
    // from the inverse of w in bit 0
    wire        edge_i = negate_i & ~w_i[16] & (&w_i[14:0]);

    // clamp, negated where flagged
    wire        keep_i = reference & ~high_i & ~low_i;
    wire        fill_sign_i = reference & (high_i ? negate_i : ~negate_i);
    wire        fill_top_i = reference & (high_i ? negate_i : low_i);
    wire        fill_low_i = reference & high_i & ~negate_i;
    wire        fill_zero_i = reference & (high_i | edge_i);
    wire [16:0] kept_i = w_i ^ {17{negate_i}};
    wire [16:0] term_i = keep_i ? {kept_i[16:1], kept_i[0] | edge_i} : {fill_sign_i, fill_top_i, {14{fill_low_i}}, fill_zero_i};

    // clamp, inverted where flagged
    wire [16:0] difference_q = decision_q - {z_q[15], z_q};
    wire        keep_q = reference & (difference_q[16] == difference_q[15]);
    wire        fill_sign_q = (reference & difference_q[16]) ^ invert_q;
    wire        fill_low_q = (reference & ~difference_q[16]) ^ invert_q;
    wire [15:0] term_q = keep_q ? difference_q[15:0] ^ {16{invert_q}} : {fill_sign_q, {15{fill_low_q}}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            error_rot_i <= 17'd0;
            error_rot_q <= 16'd0;
            error_negated <= 1'b0;
            error_inverted <= 1'b0;
            out_sample <= 20'd0;
            probe_z <= 32'd0;
        end else if (c1) begin
            error_rot_i <= term_i;
            error_rot_q <= term_q;
            error_negated <= negate_i;
            error_inverted <= invert_q;
            out_sample <= {output_round(z_q), output_round(z_i)};
            probe_z <= {z_q, z_i};
        end

    // phase error, taken with the rotated error in phase 0
    wire [17:0] g_sum = {error_rot_i[16], error_rot_i} + {{2{error_rot_q[15]}}, error_rot_q} + error_inverted;
    wire [13:0] g_now = g_sum[17:13] == {5{g_sum[17]}} ? g_sum[13:0] : {g_sum[17], {13{~g_sum[17]}}};

    reg signed [13:0] g_line [0:3];

    always @(posedge clk or posedge rst)
        if (rst) begin
            g_line[0] <= 14'sd0;
            g_line[1] <= 14'sd0;
            g_line[2] <= 14'sd0;
            g_line[3] <= 14'sd0;
        end else if (c0) begin
            g_line[0] <= g_now;
            g_line[1] <= g_line[0];
            g_line[2] <= g_line[1];
            g_line[3] <= g_line[2];
        end

    // second-order loop, stepped once per symbol after its second sample
    // g_line[3] holds g[n - 7] while the update of period n runs, the
    // frequency in phase 1 and the phase in the next phase 0
    // one shifter serves both, as asr(g * 256, K_p + 8) equals asr(g, K_p)
    wire signed [13:0] g_loop = loop_enable ? g_line[3] : 14'sd0;
    wire [4:0]         shift = phase ? ki : {kp[3], ~kp[3], kp[2:0]};
    wire signed [28:0] g_shifted = $signed({{7{g_loop[13]}}, g_loop, 8'd0}) >>> shift;
    wire signed [27:0] nu_step = nu >>> 8;

    // the frequency adder takes theta + asr(nu, 8) in phase 0, which saves
    // the layer of LUTs that synthesis puts in front of a three-input sum
    wire [19:0]        theta_partial = theta + nu_step[19:0];
    wire [28:0]        loop_sum = {nu[27], nu[27:20], phase ? nu[19:0] : theta_partial} + g_shifted;
    wire [27:0]        nu_next = loop_sum[28] == loop_sum[27] ? loop_sum[27:0] : {loop_sum[28], {27{~loop_sum[28]}}};

    always @(posedge clk or posedge rst)
        if (rst) begin
            nu <= 28'sd0;
            theta <= 20'd0;
        end else if (c1 & loop_step) begin
            nu <= nu_next;
        end else if (c0 & loop_step) begin
            theta <= loop_sum[19:0];
        end

    // rotated-back error, four and five periods deep for the LMS
    reg [23:0] error_line [0:4];

    always @(posedge clk or posedge rst)
        if (rst) begin
            error_line[0] <= 24'd0;
            error_line[1] <= 24'd0;
            error_line[2] <= 24'd0;
            error_line[3] <= 24'd0;
            error_line[4] <= 24'd0;
            probe_e <= 24'd0;
        end else if (c0) begin
            error_line[0] <= {cordic_q[11:0], cordic_i[11:0]};
            error_line[1] <= error_line[0];
            error_line[2] <= error_line[1];
            error_line[3] <= error_line[2];
            error_line[4] <= error_line[3];
            probe_e <= {cordic_q[11:0], cordic_i[11:0]};
        end

    assign error = {error_line[4], error_line[3]};

endmodule
