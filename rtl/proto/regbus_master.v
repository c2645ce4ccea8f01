// kept as its own module in synthesis, so its nets keep the names that the crossing
// table of the routed runs matches
(* keep_hierarchy *)
module regbus_master #(
    parameter integer BLOCKS  = 6,
    parameter integer TIMEOUT = 8192
) (
    input  wire                 sys_clk,
    input  wire                 sys_rst,
    input  wire                 req,
    input  wire                 write,
    input  wire [31:0]          addr,
    input  wire [31:0]          wdata,
    output reg                  ack,
    output reg                  err,
    output reg                  timeout,
    output reg  [31:0]          rdata,

    output reg  [BLOCKS-1:0]    block_write,
    output reg  [BLOCKS-1:0]    block_read,
    output reg  [9:0]           block_addr,
    output reg  [31:0]          block_wdata,
    input  wire [BLOCKS-1:0]    block_ack,
    input  wire [BLOCKS-1:0]    block_error,
    input  wire [BLOCKS-1:0]    block_timeout,
    input  wire [32*BLOCKS-1:0] block_rdata,

    // trace memory window at 0x0400_0000, byte offset
    output reg                  window_write,
    output reg                  window_read,
    output reg  [25:0]          window_addr,
    input  wire                 window_ack,
    input  wire                 window_error,
    input  wire [31:0]          window_rdata
);

    localparam integer TIMER_BITS = $clog2(TIMEOUT);
    localparam integer INDEX_BITS = $clog2(BLOCKS);
    localparam integer TIMER_END  = TIMEOUT - 1;
    localparam integer BLOCK_END  = BLOCKS - 1;
    localparam [TIMER_BITS-1:0] TIMER_LAST = TIMER_END[TIMER_BITS-1:0];
    localparam [3:0]            BLOCK_LAST = BLOCK_END[3:0];

    // Each request is registered as it arrives, with its address decoded on the way in:
    // block in bits 19:16, offset in bits 9:0. The request is taken a cycle later, from
    // these registers.
    reg                   req_held;
    reg                   write_held;
    reg  [31:0]           addr_held;
    reg  [31:0]           wdata_held;
    reg  [INDEX_BITS-1:0] index;
    reg                   mapped;
    reg                   in_window;

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst)
            req_held <= 1'b0;
        else
            req_held <= req;

    always @(posedge sys_clk) begin
        write_held <= write;
        addr_held <= addr;
        wdata_held <= wdata;
        index <= addr[16 +: INDEX_BITS];
        mapped <= addr[31:20] == 12'd0 && addr[19:16] <= BLOCK_LAST
                  && addr[15:10] == 6'd0 && addr[1:0] == 2'd0;
        in_window <= addr[31:26] == 6'd1 && addr[1:0] == 2'd0;
    end

    reg                   busy;
    reg                   windowed;
    reg  [INDEX_BITS-1:0] current;
    reg  [TIMER_BITS-1:0] timer;
    // Every answer is registered here as it arrives, a cycle before it is taken, so that
    // the route from a distant block ends at a flip-flop and not at the select of rdata.
    reg  [BLOCKS-1:0]     held_ack;
    reg  [BLOCKS-1:0]     held_error;
    reg  [BLOCKS-1:0]     held_timeout;
    reg  [32*BLOCKS-1:0]  held_rdata;
    reg                   held_window_ack;
    reg                   held_window_error;
    reg  [31:0]           held_window_rdata;

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            held_ack <= {BLOCKS{1'b0}};
            held_error <= {BLOCKS{1'b0}};
            held_timeout <= {BLOCKS{1'b0}};
            held_window_ack <= 1'b0;
            held_window_error <= 1'b0;
        end else begin
            held_ack <= block_ack;
            held_error <= block_error;
            held_timeout <= block_timeout;
            held_window_ack <= window_ack;
            held_window_error <= window_error;
        end

    always @(posedge sys_clk) begin
        held_rdata <= block_rdata;
        held_window_rdata <= window_rdata;
    end

    // The answer of the block in use is picked from them into a second stage, which the
    // placer can keep beside the response registers.
    reg                   answered;
    reg                   refused;
    reg                   answer_timeout;
    reg  [31:0]           answer_rdata;
    wire                  picked_error = windowed ? held_window_error : held_error[current];

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            answered <= 1'b0;
            refused <= 1'b0;
            answer_timeout <= 1'b0;
        end else begin
            answered <= busy && (windowed ? held_window_ack : held_ack[current]);
            refused <= picked_error;
            answer_timeout <= !windowed && held_error[current] && held_timeout[current];
        end

    always @(posedge sys_clk)
        answer_rdata <= picked_error ? 32'd0 : windowed ? held_window_rdata : held_rdata[32*current +: 32];

    // the strobes and the busy flag are reset, the request and answer fields are loaded with them
    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            busy <= 1'b0;
            ack <= 1'b0;
            err <= 1'b0;
            timeout <= 1'b0;
            block_write <= {BLOCKS{1'b0}};
            block_read <= {BLOCKS{1'b0}};
            window_write <= 1'b0;
            window_read <= 1'b0;
        end else begin
            ack <= 1'b0;
            err <= 1'b0;
            timeout <= 1'b0;
            block_write <= {BLOCKS{1'b0}};
            block_read <= {BLOCKS{1'b0}};
            window_write <= 1'b0;
            window_read <= 1'b0;
            if (!busy) begin
                if (req_held && in_window) begin
                    busy <= 1'b1;
                    window_write <= write_held;
                    window_read <= !write_held;
                end else if (req_held && !mapped) begin
                    ack <= 1'b1;
                    err <= 1'b1;
                end else if (req_held) begin
                    busy <= 1'b1;
                    block_write[index] <= write_held;
                    block_read[index] <= !write_held;
                end
            end else if (answered) begin
                busy <= 1'b0;
                ack <= 1'b1;
                err <= refused;
                timeout <= answer_timeout;
            end else if (timer == TIMER_LAST) begin
                busy <= 1'b0;
                ack <= 1'b1;
                err <= 1'b1;
                timeout <= 1'b1;
            end
        end

    always @(posedge sys_clk)
        if (!busy) begin
            timer <= 0;
            if (req_held && in_window) begin
                windowed <= 1'b1;
                window_addr <= addr_held[25:0];
                block_wdata <= wdata_held;
            end else if (req_held && !mapped)
                rdata <= 32'd0;
            else if (req_held) begin
                windowed <= 1'b0;
                current <= index;
                block_addr <= addr_held[9:0];
                block_wdata <= wdata_held;
            end
        end else if (answered)
            rdata <= answer_rdata;
        else if (timer == TIMER_LAST)
            rdata <= 32'd0;
        else
            timer <= timer + 1'b1;

endmodule
