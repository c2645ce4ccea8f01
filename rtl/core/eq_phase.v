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
    input  wire        loop_enable,
    input  wire [3:0]  kp,
    input  wire [4:0]  ki,

    output reg  [19:0] out_sample,
    output wire [23:0] error,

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
    reg  signed [15:0] error_rot_i, error_rot_q;
    wire [15:0] theta_now = theta[19:4];
    wire [15:0] rotate_i = phase ? y[15:0] : error_rot_i;
    wire [15:0] rotate_q = phase ? y[31:16] : error_rot_q;
    wire [15:0] rotate_angle = phase ? 16'd0 - theta_now : theta_line[3];

    wire [15:0] cordic_i, cordic_q;
    wire        cordic_error;

    eq_cordic rotator (
        .clk       (clk),
        .ce        (ce),
        .in_i      (rotate_i),
        .in_q      (rotate_q),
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
    wire signed [15:0] z_i = cordic_i;
    wire signed [15:0] z_q = cordic_q;

    function signed [16:0] slice;
        input signed [15:0] value;
        reg   signed [8:0]  level;
        begin
            level = {value[15:8], 1'b1};
            if (level > 9'sd15)
                level = 9'sd15;
            else if (level < -9'sd15)
                level = -9'sd15;
            slice = {{8{level[8]}}, level} <<< 7;
        end
    endfunction

    function signed [15:0] saturate_16;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767)
                saturate_16 = 16'sh7fff;
            else if (value < -18'sd32768)
                saturate_16 = -16'sd32768;
            else
                saturate_16 = value[15:0];
        end
    endfunction

    function [9:0] output_round;
        input signed [15:0] value;
        reg   signed [16:0] rounded;
        begin
            rounded = ($signed({value[15], value}) + 17'sd4) >>> 3;
            if (rounded > 17'sd511)
                output_round = 10'h1ff;
            else if (rounded < -17'sd512)
                output_round = 10'h200;
            else
                output_round = rounded[9:0];
        end
    endfunction

    wire signed [16:0] decision_i = pilot_block ? (pilot_bits[0] ? -17'sd1152 : 17'sd1152) : slice(z_i);
    wire signed [16:0] decision_q = pilot_block ? (pilot_bits[1] ? -17'sd1152 : 17'sd1152) : slice(z_q);

    reg decision_i_negative, decision_q_negative;

    always @(posedge clk or posedge rst)
        if (rst) begin
            error_rot_i <= 16'sd0;
            error_rot_q <= 16'sd0;
            decision_i_negative <= 1'b0;
            decision_q_negative <= 1'b0;
            out_sample <= 20'd0;
            probe_z <= 32'd0;
        end else if (c1) begin
            error_rot_i <= reference ? saturate_16({decision_i[16], decision_i} - {{2{z_i[15]}}, z_i}) : 16'sd0;
            error_rot_q <= reference ? saturate_16({decision_q[16], decision_q} - {{2{z_q[15]}}, z_q}) : 16'sd0;
            decision_i_negative <= decision_i[16];
            decision_q_negative <= decision_q[16];
            out_sample <= {output_round(z_q), output_round(z_i)};
            probe_z <= {z_q, z_i};
        end

    // phase error, taken with the rotated error in phase 0
    wire signed [16:0] term_i = decision_q_negative ? -{error_rot_i[15], error_rot_i} : {error_rot_i[15], error_rot_i};
    wire signed [16:0] term_q = decision_i_negative ? -{error_rot_q[15], error_rot_q} : {error_rot_q[15], error_rot_q};
    wire signed [17:0] g_sum = {term_i[16], term_i} - {term_q[16], term_q};
    wire signed [13:0] g_now = g_sum > 18'sd8191 ? 14'sd8191 : (g_sum < -18'sd8192 ? -14'sd8192 : g_sum[13:0]);

    reg signed [13:0] g_line [0:2];

    always @(posedge clk or posedge rst)
        if (rst) begin
            g_line[0] <= 14'sd0;
            g_line[1] <= 14'sd0;
            g_line[2] <= 14'sd0;
        end else if (c0) begin
            g_line[0] <= g_now;
            g_line[1] <= g_line[0];
            g_line[2] <= g_line[1];
        end

    // second-order loop
    // g_line[2] holds g[n - 6] while the update of period n runs, the
    // frequency in phase 1 and the phase in the next phase 0
    wire signed [13:0] g_loop = loop_enable ? g_line[2] : 14'sd0;
    wire signed [21:0] g_scaled = {g_loop, 8'd0};
    wire signed [28:0] g_shifted = $signed({{7{g_scaled[21]}}, g_scaled}) >>> ki;
    wire signed [28:0] nu_sum = {nu[27], nu} + g_shifted;
    wire signed [27:0] nu_next = nu_sum > 29'sd134217727 ? 28'sh7ffffff :
                                 (nu_sum < -29'sd134217728 ? -28'sd134217728 : nu_sum[27:0]);
    wire signed [27:0] nu_step = nu >>> 8;
    wire signed [13:0] g_step = g_loop >>> kp;

    always @(posedge clk or posedge rst)
        if (rst) begin
            nu <= 28'sd0;
            theta <= 20'd0;
        end else if (c1) begin
            nu <= nu_next;
        end else if (c0) begin
            theta <= theta + nu_step[19:0] + {{6{g_step[13]}}, g_step};
        end

    // rotated-back error, four periods deep for the LMS
    reg [23:0] error_line [0:3];

    always @(posedge clk or posedge rst)
        if (rst) begin
            error_line[0] <= 24'd0;
            error_line[1] <= 24'd0;
            error_line[2] <= 24'd0;
            error_line[3] <= 24'd0;
            probe_e <= 24'd0;
        end else if (c0) begin
            error_line[0] <= {cordic_q[11:0], cordic_i[11:0]};
            error_line[1] <= error_line[0];
            error_line[2] <= error_line[1];
            error_line[3] <= error_line[2];
            probe_e <= {cordic_q[11:0], cordic_i[11:0]};
        end

    assign error = error_line[3];

endmodule
