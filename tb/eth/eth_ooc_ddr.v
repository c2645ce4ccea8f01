// The DDR cells are fabric flip-flops here, because nextpnr cannot pack IDDRX1F and ODDRX1F
// out of context without their pads. The falling-edge bit of the input stub is the previous
// rising-edge sample, so that its two outputs differ and the error logic behind them is kept.
module lib_iddrx1 (
    input  wire data,
    input  wire sclk,
    input  wire rst,
    output reg  q0,
    output reg  q1
);

    always @(posedge sclk or posedge rst)
        if (rst) begin
            q0 <= 1'b0;
            q1 <= 1'b0;
        end else begin
            q0 <= data;
            q1 <= q0;
        end

endmodule

module lib_oddrx1 (
    input  wire d0,
    input  wire d1,
    input  wire sclk,
    input  wire rst,
    output wire q
);

    reg first;
    reg second;

    always @(posedge sclk or posedge rst)
        if (rst) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= d0;
            second <= d1;
        end

    assign q = first ^ second;

endmodule
