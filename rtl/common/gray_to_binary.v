// Kept as a module of its own because synthesis of the flattened design maps the
// conversion as a ripple from the top bit, six LUTs deep for a 64-deep FIFO. Alone it
// reduces every bit in two levels.
(* keep_hierarchy *)
module gray_to_binary #(
    parameter integer BITS = 7
) (
    input  wire [BITS-1:0] gray,
    output wire [BITS-1:0] binary
);

    genvar i;

    generate
        for (i = 0; i < BITS; i = i + 1) begin : reduce
            assign binary[i] = ^gray[BITS-1:i];
        end
    endgenerate

endmodule
