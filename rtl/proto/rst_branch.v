// One register of a reset tree. The hierarchy is kept, because otherwise synthesis merges the
// branches, which share their input, into one flip-flop.
(* keep_hierarchy *)
module rst_branch (
    input  wire clk,
    input  wire reset_in,
    output reg  reset
);

    always @(posedge clk or posedge reset_in)
        if (reset_in)
            reset <= 1'b1;
        else
            reset <= 1'b0;

endmodule
