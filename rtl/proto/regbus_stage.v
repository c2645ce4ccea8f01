// One register stage on the register bus between the master or a register bridge and a
// distant block. The strobes and address leave from one place; a stage beside the block
// lets the route end at a flip-flop, so that the block's decode starts from its own copy.
// The block sees every request one cycle later. The hierarchy is kept, because otherwise
// synthesis merges the stages of blocks that share their inputs into one.
(* keep_hierarchy *)
module regbus_stage #(
    parameter integer WIDTH = 42
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             write_in,
    input  wire             read_in,
    input  wire [WIDTH-1:0] payload_in,
    output reg              write_out,
    output reg              read_out,
    output reg  [WIDTH-1:0] payload_out
);

    always @(posedge clk or posedge rst)
        if (rst) begin
            write_out <= 1'b0;
            read_out <= 1'b0;
        end else begin
            write_out <= write_in;
            read_out <= read_in;
        end

    always @(posedge clk)
        payload_out <= payload_in;

endmodule
