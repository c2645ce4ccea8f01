module lib_input_register (
    input  wire data,
    input  wire clk,
    output reg  q
);

    // a flip-flop on an input pin, which the ECP5 view places in the pin's I/O cell
    always @(posedge clk)
        q <= data;

endmodule
