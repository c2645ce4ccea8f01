module lib_global_buffer (
    input  wire signal_in,
    output wire signal_out
);

    // a primary clock network reaches every slice, so a net with tens of thousands of
    // loads leaves the general routing free
    DCCA buffer (
        .CLKI(signal_in),
        .CE(1'b1),
        .CLKO(signal_out)
    );

endmodule
