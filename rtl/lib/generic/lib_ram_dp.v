module lib_ram_dp #(
    parameter ADDR_WIDTH      = 12,
    parameter DATA_WIDTH      = 24,
    parameter OUTPUT_REGISTER = 0
) (
    input  wire                  clk,

    input  wire                  a_enable,
    input  wire                  a_write,
    input  wire [ADDR_WIDTH-1:0] a_addr,
    input  wire [DATA_WIDTH-1:0] a_wdata,
    output wire [DATA_WIDTH-1:0] a_rdata,

    input  wire                  b_enable,
    input  wire                  b_write,
    input  wire [ADDR_WIDTH-1:0] b_addr,
    input  wire [DATA_WIDTH-1:0] b_wdata,
    output wire [DATA_WIDTH-1:0] b_rdata
);

    reg [DATA_WIDTH-1:0] memory [0:(1 << ADDR_WIDTH) - 1];
    reg [DATA_WIDTH-1:0] a_read;
    reg [DATA_WIDTH-1:0] b_read;

    // a write leaves the read data of its port unchanged, as the block RAM does
    always @(posedge clk)
        if (a_enable) begin
            if (a_write)
                memory[a_addr] <= a_wdata;
            else
                a_read <= memory[a_addr];
        end

    always @(posedge clk)
        if (b_enable) begin
            if (b_write)
                memory[b_addr] <= b_wdata;
            else
                b_read <= memory[b_addr];
        end

    // the output register loads every cycle, as the block RAM's does with its output enable tied high
    generate
        if (OUTPUT_REGISTER != 0) begin : output_registered
            reg [DATA_WIDTH-1:0] a_out;
            reg [DATA_WIDTH-1:0] b_out;

            always @(posedge clk) begin
                a_out <= a_read;
                b_out <= b_read;
            end

            assign a_rdata = a_out;
            assign b_rdata = b_out;
        end else begin : output_direct
            assign a_rdata = a_read;
            assign b_rdata = b_read;
        end
    endgenerate

endmodule
