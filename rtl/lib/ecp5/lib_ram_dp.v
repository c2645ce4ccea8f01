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

    // 2K x 9 blocks from 2K words up, 1K x 18 below
    localparam WIDE_MODE   = ADDR_WIDTH < 11;
    localparam BLOCK_WIDTH = WIDE_MODE ? 18 : 9;
    localparam BLOCK_ABITS = WIDE_MODE ? 10 : 11;
    localparam COLUMNS     = (DATA_WIDTH + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
    localparam ROW_BITS    = ADDR_WIDTH > BLOCK_ABITS ? ADDR_WIDTH - BLOCK_ABITS : 0;
    localparam ROWS        = 1 << ROW_BITS;
    localparam PADDED      = COLUMNS * BLOCK_WIDTH;
    localparam REGMODE     = OUTPUT_REGISTER != 0 ? "OUTREG" : "NOREG";

    wire [PADDED-1:0] a_wide = {{(PADDED - DATA_WIDTH){1'b0}}, a_wdata};
    wire [PADDED-1:0] b_wide = {{(PADDED - DATA_WIDTH){1'b0}}, b_wdata};
    wire [ROWS*PADDED-1:0] a_rows;
    wire [ROWS*PADDED-1:0] b_rows;

    // block address pins, byte enables high in x18 mode
    wire [13:0] a_pins;
    wire [13:0] b_pins;
    generate
        if (WIDE_MODE) begin : wide_pins
            wire [9:0] a_word = a_addr;
            wire [9:0] b_word = b_addr;
            assign a_pins = {a_word, 4'b0011};
            assign b_pins = {b_word, 4'b0011};
        end else begin : narrow_pins
            assign a_pins = {a_addr[10:0], 3'b000};
            assign b_pins = {b_addr[10:0], 3'b000};
        end
    endgenerate

    // row select of the last read; a write enables only its own row so the
    // other rows keep their read data
    reg [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] a_row_read;
    reg [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] b_row_read;
    wire [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] a_row;
    wire [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] b_row;
    generate
        if (ROW_BITS > 0) begin : row_bits
            assign a_row = a_addr[ADDR_WIDTH-1:BLOCK_ABITS];
            assign b_row = b_addr[ADDR_WIDTH-1:BLOCK_ABITS];
        end else begin : no_row_bits
            assign a_row = 1'b0;
            assign b_row = 1'b0;
        end
    endgenerate

    always @(posedge clk) begin
        if (a_enable & ~a_write)
            a_row_read <= a_row;
        if (b_enable & ~b_write)
            b_row_read <= b_row;
    end

    // the output register delays the row select with the data
    wire [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] a_row_out;
    wire [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] b_row_out;
    generate
        if (OUTPUT_REGISTER != 0) begin : row_registered
            reg [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] a_row_held;
            reg [ROW_BITS > 0 ? ROW_BITS-1 : 0:0] b_row_held;

            always @(posedge clk) begin
                a_row_held <= a_row_read;
                b_row_held <= b_row_read;
            end

            assign a_row_out = a_row_held;
            assign b_row_out = b_row_held;
        end else begin : row_direct
            assign a_row_out = a_row_read;
            assign b_row_out = b_row_read;
        end
    endgenerate

    genvar row, column;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : rows
            wire a_selected = a_row == row;
            wire b_selected = b_row == row;
            wire a_block_enable = a_enable & (~a_write | a_selected);
            wire b_block_enable = b_enable & (~b_write | b_selected);

            for (column = 0; column < COLUMNS; column = column + 1) begin : columns
                wire [17:0] a_in;
                wire [17:0] b_in;
                wire [17:0] a_out;
                wire [17:0] b_out;

                if (WIDE_MODE) begin : wide_data
                    assign a_in = a_wide[column*18 +: 18];
                    assign b_in = b_wide[column*18 +: 18];
                    assign a_rows[row*PADDED + column*18 +: 18] = a_out;
                    assign b_rows[row*PADDED + column*18 +: 18] = b_out;
                end else begin : narrow_data
                    assign a_in = {9'd0, a_wide[column*9 +: 9]};
                    assign b_in = {9'd0, b_wide[column*9 +: 9]};
                    assign a_rows[row*PADDED + column*9 +: 9] = a_out[8:0];
                    assign b_rows[row*PADDED + column*9 +: 9] = b_out[8:0];
                end

                DP16KD #(
                    .DATA_WIDTH_A(BLOCK_WIDTH),
                    .DATA_WIDTH_B(BLOCK_WIDTH),
                    .REGMODE_A(REGMODE),
                    .REGMODE_B(REGMODE),
                    .RESETMODE("SYNC"),
                    .ASYNC_RESET_RELEASE("SYNC"),
                    .CSDECODE_A("0b000"),
                    .CSDECODE_B("0b000"),
                    .WRITEMODE_A("NORMAL"),
                    .WRITEMODE_B("NORMAL"),
                    .GSR("DISABLED")
                ) block (
                    .CLKA(clk), .CEA(a_block_enable), .OCEA(1'b1), .WEA(a_write & a_selected), .RSTA(1'b0),
                    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                    .ADA13(a_pins[13]), .ADA12(a_pins[12]), .ADA11(a_pins[11]), .ADA10(a_pins[10]),
                    .ADA9(a_pins[9]), .ADA8(a_pins[8]), .ADA7(a_pins[7]), .ADA6(a_pins[6]),
                    .ADA5(a_pins[5]), .ADA4(a_pins[4]), .ADA3(a_pins[3]), .ADA2(a_pins[2]),
                    .ADA1(a_pins[1]), .ADA0(a_pins[0]),
                    .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]),
                    .DIA13(a_in[13]), .DIA12(a_in[12]), .DIA11(a_in[11]), .DIA10(a_in[10]),
                    .DIA9(a_in[9]), .DIA8(a_in[8]), .DIA7(a_in[7]), .DIA6(a_in[6]),
                    .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]), .DIA2(a_in[2]),
                    .DIA1(a_in[1]), .DIA0(a_in[0]),
                    .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]),
                    .DOA13(a_out[13]), .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]),
                    .DOA9(a_out[9]), .DOA8(a_out[8]), .DOA7(a_out[7]), .DOA6(a_out[6]),
                    .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]), .DOA2(a_out[2]),
                    .DOA1(a_out[1]), .DOA0(a_out[0]),
                    .CLKB(clk), .CEB(b_block_enable), .OCEB(1'b1), .WEB(b_write & b_selected), .RSTB(1'b0),
                    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                    .ADB13(b_pins[13]), .ADB12(b_pins[12]), .ADB11(b_pins[11]), .ADB10(b_pins[10]),
                    .ADB9(b_pins[9]), .ADB8(b_pins[8]), .ADB7(b_pins[7]), .ADB6(b_pins[6]),
                    .ADB5(b_pins[5]), .ADB4(b_pins[4]), .ADB3(b_pins[3]), .ADB2(b_pins[2]),
                    .ADB1(b_pins[1]), .ADB0(b_pins[0]),
                    .DIB17(b_in[17]), .DIB16(b_in[16]), .DIB15(b_in[15]), .DIB14(b_in[14]),
                    .DIB13(b_in[13]), .DIB12(b_in[12]), .DIB11(b_in[11]), .DIB10(b_in[10]),
                    .DIB9(b_in[9]), .DIB8(b_in[8]), .DIB7(b_in[7]), .DIB6(b_in[6]),
                    .DIB5(b_in[5]), .DIB4(b_in[4]), .DIB3(b_in[3]), .DIB2(b_in[2]),
                    .DIB1(b_in[1]), .DIB0(b_in[0]),
                    .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]),
                    .DOB13(b_out[13]), .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]),
                    .DOB9(b_out[9]), .DOB8(b_out[8]), .DOB7(b_out[7]), .DOB6(b_out[6]),
                    .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]), .DOB2(b_out[2]),
                    .DOB1(b_out[1]), .DOB0(b_out[0])
                );
            end
        end
    endgenerate

    generate
        if (ROW_BITS > 0) begin : row_mux
            assign a_rdata = a_rows[a_row_out*PADDED +: DATA_WIDTH];
            assign b_rdata = b_rows[b_row_out*PADDED +: DATA_WIDTH];
        end else begin : single_row
            assign a_rdata = a_rows[DATA_WIDTH-1:0];
            assign b_rdata = b_rows[DATA_WIDTH-1:0];
        end
    endgenerate

endmodule
