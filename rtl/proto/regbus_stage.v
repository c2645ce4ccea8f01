// One register stage on the register bus between the master and a distant block. The
// master's strobes and address leave from one place for all blocks; a stage beside each
// block that is far from the master lets the route end at a flip-flop, so that the block's
// decode starts from its own copy. The block sees every request one cycle later.
module regbus_stage #(
    parameter integer WIDTH = 42
) (
    input  wire             sys_clk,
    input  wire             sys_rst,
    input  wire             write_in,
    input  wire             read_in,
    input  wire [WIDTH-1:0] payload_in,
    output reg              write_out,
    output reg              read_out,
    output reg  [WIDTH-1:0] payload_out
);

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            write_out <= 1'b0;
            read_out <= 1'b0;
        end else begin
            write_out <= write_in;
            read_out <= read_in;
        end

    always @(posedge sys_clk)
        payload_out <= payload_in;

endmodule
