module gray_fifo #(
    parameter integer WIDTH     = 8,
    parameter integer ADDR_BITS = 4,
    parameter integer HEAD_HELD = 0
) (
    input  wire                 wr_clk,
    input  wire                 wr_clear,
    input  wire                 wr_en,
    input  wire [WIDTH-1:0]     wr_data,
    output wire [ADDR_BITS:0]   wr_level,

    input  wire                 rd_clk,
    input  wire                 rd_clear,
    input  wire                 rd_en,
    output wire [WIDTH-1:0]     rd_data,
    output wire [ADDR_BITS:0]   rd_level
);

    localparam integer DEPTH = 1 << ADDR_BITS;

    // Pointers and their synchronized copies have no reset. Each side clears
    // its own with its clear input, which the link-path start asserts only
    // while both sides are held, so a pointer never changes under a live reader.
    (* ram_style = "distributed" *) reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg [ADDR_BITS:0] wr_binary = 0;
    reg [ADDR_BITS:0] wr_gray   = 0;
    reg [ADDR_BITS:0] rd_binary = 0;
    reg [ADDR_BITS:0] rd_gray   = 0;

    (* async_reg = "true" *) reg [ADDR_BITS:0] rd_gray_meta   = 0;
    (* async_reg = "true" *) reg [ADDR_BITS:0] rd_gray_stable = 0;
    (* async_reg = "true" *) reg [ADDR_BITS:0] wr_gray_meta   = 0;
    (* async_reg = "true" *) reg [ADDR_BITS:0] wr_gray_stable = 0;

    reg [ADDR_BITS:0] wr_level_held = 0;
    reg [ADDR_BITS:0] rd_level_held = 0;

    function [ADDR_BITS:0] to_gray(input [ADDR_BITS:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    wire [ADDR_BITS:0] rd_stable_binary;
    wire [ADDR_BITS:0] wr_stable_binary;

    gray_to_binary #(.BITS(ADDR_BITS + 1)) rd_convert (.gray(rd_gray_stable), .binary(rd_stable_binary));
    gray_to_binary #(.BITS(ADDR_BITS + 1)) wr_convert (.gray(wr_gray_stable), .binary(wr_stable_binary));

    // write side
    wire [ADDR_BITS:0] wr_next    = wr_binary + 1'b1;
    wire [ADDR_BITS:0] wr_advance = wr_en ? wr_next : wr_binary;

    always @(posedge wr_clk) begin
        if (wr_en && !wr_clear)
            memory[wr_binary[ADDR_BITS-1:0]] <= wr_data;

        if (wr_clear) begin
            wr_binary <= 0;
            wr_gray   <= 0;
        end else if (wr_en) begin
            wr_binary <= wr_next;
            wr_gray   <= to_gray(wr_next);
        end

        if (wr_clear) begin
            rd_gray_meta   <= 0;
            rd_gray_stable <= 0;
            wr_level_held  <= 0;
        end else begin
            rd_gray_meta   <= rd_gray;
            rd_gray_stable <= rd_gray_meta;
            wr_level_held  <= wr_advance - rd_stable_binary;
        end
    end

    assign wr_level = wr_level_held;

    // read side
    wire [ADDR_BITS:0] rd_next    = rd_binary + 1'b1;
    wire [ADDR_BITS:0] rd_advance = rd_en ? rd_next : rd_binary;

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_binary <= 0;
            rd_gray   <= 0;
        end else if (rd_en) begin
            rd_binary <= rd_next;
            rd_gray   <= to_gray(rd_next);
        end

        if (rd_clear) begin
            wr_gray_meta   <= 0;
            wr_gray_stable <= 0;
            rd_level_held  <= 0;
        end else begin
            wr_gray_meta   <= wr_gray;
            wr_gray_stable <= wr_gray_meta;
            rd_level_held  <= wr_stable_binary - rd_advance;
        end
    end

    assign rd_level = rd_level_held;

    // The held head is loaded every cycle at the pointer of the next cycle, which is
    // rd_after (the pointer plus one, in its own register) on a read, so no adder sits
    // before the wide address fanout. An entry is only counted in rd_level two rd_clk
    // edges after its write, so the head has settled by the time the reader may use it.
    generate
        if (HEAD_HELD != 0) begin : held
            reg [ADDR_BITS-1:0] rd_after = 1;
            reg [WIDTH-1:0]     head;

            always @(posedge rd_clk) begin
                if (rd_clear)
                    rd_after <= 1;
                else if (rd_en)
                    rd_after <= rd_after + 1'b1;

                head <= rd_en ? memory[rd_after] : memory[rd_binary[ADDR_BITS-1:0]];
            end

            assign rd_data = head;

`ifndef SYNTHESIS
            // The head that the reader may use must be loaded two rd_clk periods or more
            // after the write of its entry, that is no earlier than the second edge after
            // the edge that can first see the write. An edge at the time of the write
            // counts as seeing it, as the simulator may order it after the write.
            time written [0:DEPTH-1];
            time edge_time [0:1];
            time head_written = 0;
            time head_limit = 0;

            // The check waits until each side has been cleared once, because a pointer may
            // start anywhere and the write times are undefined until then.
            reg wr_cleared = 1'b0;
            reg rd_cleared = 1'b0;

            always @(posedge wr_clk)
                if (wr_clear)
                    wr_cleared <= 1'b1;

            always @(posedge rd_clk)
                if (rd_clear)
                    rd_cleared <= 1'b1;

            always @(posedge wr_clk)
                if (wr_en && !wr_clear)
                    written[wr_binary[ADDR_BITS-1:0]] <= $time;

            always @(posedge rd_clk) begin
                if (wr_cleared && rd_cleared && !rd_clear && rd_level_held != 0 && head_written > head_limit)
                    $fatal(1, "%m: the head is used although its entry was written at %0t, later than the rd_clk edge at %0t two edges before the load",
                           head_written, head_limit);
                head_written <= written[rd_en ? rd_after : rd_binary[ADDR_BITS-1:0]];
                head_limit   <= edge_time[1];
                edge_time[0] <= $time;
                edge_time[1] <= edge_time[0];
            end
`endif
        end else begin : direct
            assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];
        end
    endgenerate

endmodule
