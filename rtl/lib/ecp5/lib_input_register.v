module lib_input_register (
    input  wire data,
    input  wire clk,
    output wire q
);

    // input register of the I/O cell, so that the pin-to-register delay is the cell's own
    IFS1P3DX cell (
        .D(data), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q)
    );

endmodule
