module lib_global_buffer (
    input  wire signal_in,
    output wire signal_out
);

    assign signal_out = signal_in;

endmodule
