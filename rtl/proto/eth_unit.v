module eth_unit #(
    parameter [47:0] MAC_ADDRESS = 48'h02_00_00_47_45_51,
    parameter [31:0] IP_ADDRESS  = 32'hC0_A8_2A_0A,
    parameter [15:0] UDP_PORT    = 16'd50000,
    parameter integer HOLD_BITS  = 21
) (
    input  wire        sys_clk,
    input  wire        sys_rst,
    input  wire        rgmii_tx_clk,
    input  wire [15:0] boot_count,

    output wire        bus_req,
    output wire        bus_write,
    output wire [31:0] bus_addr,
    output wire [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire        bus_err,
    input  wire        bus_timeout,
    input  wire [31:0] bus_rdata,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_error,
    output reg  [31:0] reg_rdata,

    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in,
    output wire        phy_reset_n
);

    localparam [3:0] SILENT_LIMIT = 4'd8;

    // One register of the reset tree beside each group of loads, because one register could
    // not reach the whole unit within a sys_clk period. Every group is one level below sys_rst,
    // so the groups leave reset in the same cycle.
    wire unit_rst;
    wire bridge_rst;
    wire transmit_rst;
    wire counters_rst;

    rst_branch u_unit_reset (.clk(sys_clk), .reset_in(sys_rst), .reset(unit_rst));
    rst_branch u_bridge_reset (.clk(sys_clk), .reset_in(sys_rst), .reset(bridge_rst));
    rst_branch u_transmit_reset (.clk(sys_clk), .reset_in(sys_rst), .reset(transmit_rst));
    rst_branch u_counters_reset (.clk(sys_clk), .reset_in(sys_rst), .reset(counters_rst));

    // the receive clock divided by 8 changes every 32 ns, so a level that has not changed for
    // 8 sys_clk cycles means that the clock has stopped
    wire       divider_rst;
    reg  [2:0] divider;
    wire       divided_sys;
    reg        divided_last;
    reg  [3:0] silent;
    wire       rx_clock_present = silent < SILENT_LIMIT;

    rst_sync u_divider_rst (
        .clk(rgmii_rxc),
        .async_reset(sys_rst),
        .reset(divider_rst)
    );

    always @(posedge rgmii_rxc or posedge divider_rst)
        if (divider_rst)
            divider <= 3'd0;
        else
            divider <= divider + 3'd1;

    // receive side reset, held by its control bit and while the receive clock is away
    reg  [31:0] control;
    reg         receive_hold;
    wire        rx_rst;
    wire        rx_rst_sys;

    clk_sync #(.WIDTH(2)) u_to_sys (
        .clk(sys_clk),
        .in({rx_rst, divider[2]}),
        .out({rx_rst_sys, divided_sys})
    );

    always @(posedge sys_clk or posedge unit_rst)
        if (unit_rst) begin
            divided_last <= 1'b0;
            silent <= 4'hF;
            receive_hold <= 1'b1;
        end else begin
            divided_last <= divided_sys;
            if (divided_sys != divided_last)
                silent <= 4'd0;
            else if (silent != 4'hF)
                silent <= silent + 4'd1;
            receive_hold <= control[0] || !rx_clock_present;
        end

    rst_sync u_rx_rst (
        .clk(rgmii_rxc),
        .async_reset(receive_hold),
        .reset(rx_rst)
    );

    // Both sides of the receive FIFO are cleared while the receive side is held, and the
    // sys_clk side stays clear until the end of the receive reset has been seen. The clear
    // is registered a cycle behind its sources, so the FIFO read and the parser are gated
    // by one flip-flop.
    reg receive_clear;

    always @(posedge sys_clk or posedge unit_rst)
        if (unit_rst)
            receive_clear <= 1'b1;
        else
            receive_clear <= receive_hold || rx_rst_sys;

    wire       rx_push;
    wire [9:0] rx_entry;
    wire [4:0] write_level;
    wire [4:0] read_level;
    wire [9:0] read_entry;
    wire       read_take;

    eth_rgmii_rx u_rx (
        .rx_clk(rgmii_rxc),
        .rx_rst(rx_rst),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .fifo_full(write_level >= 5'd15),
        .push(rx_push),
        .entry(rx_entry)
    );

    gray_fifo #(
        .WIDTH(10),
        .ADDR_BITS(4)
    ) u_rx_fifo (
        .wr_clk(rgmii_rxc),
        .wr_clear(rx_rst),
        .wr_en(rx_push),
        .wr_data(rx_entry),
        .wr_level(write_level),
        .rd_clk(sys_clk),
        .rd_clear(receive_clear),
        .rd_en(read_take),
        .rd_data(read_entry),
        .rd_level(read_level)
    );

    // frame checks and the request queue
    wire         request_valid;
    wire [257:0] request;
    wire         request_pop;
    wire         count_frame;
    wire         outcome_valid;
    wire [2:0]   outcome;

    eth_rx_parse #(
        .MAC_ADDRESS(MAC_ADDRESS),
        .IP_ADDRESS(IP_ADDRESS),
        .UDP_PORT(UDP_PORT)
    ) u_parse (
        .sys_clk(sys_clk),
        .clear(receive_clear),
        .available(read_level != 5'd0),
        .entry(read_entry),
        .take(read_take),
        .request_valid(request_valid),
        .request(request),
        .request_pop(request_pop),
        .count_frame(count_frame),
        .outcome_valid(outcome_valid),
        .outcome(outcome)
    );

    // protocol, answer buffers and transmitter
    wire        ram_write;
    wire [10:0] ram_write_addr;
    wire [31:0] ram_wdata;
    wire [10:0] ram_read_addr;
    wire [31:0] ram_rdata;
    wire [31:0] unused_rdata;
    wire        tx_start;
    wire [1:0]  tx_region;
    wire [10:0] tx_length;
    wire        tx_busy;
    wire [1:0]  tx_sending;
    wire        session_open;
    wire [15:0] session_index;
    wire        count_dropped;
    wire        count_refused;
    wire        count_sent;
    wire [31:0] dropped_count;
    wire [31:0] refused_count;

    eth_bridge #(
        .MAC_ADDRESS(MAC_ADDRESS),
        .IP_ADDRESS(IP_ADDRESS),
        .UDP_PORT(UDP_PORT)
    ) u_bridge (
        .sys_clk(sys_clk),
        .sys_rst(bridge_rst),
        .boot_count(boot_count),
        .request_valid(request_valid),
        .request(request),
        .request_pop(request_pop),
        .bus_req(bus_req),
        .bus_write(bus_write),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_err(bus_err),
        .bus_timeout(bus_timeout),
        .bus_rdata(bus_rdata),
        .ram_write(ram_write),
        .ram_addr(ram_write_addr),
        .ram_wdata(ram_wdata),
        .tx_start(tx_start),
        .tx_region(tx_region),
        .tx_length(tx_length),
        .tx_busy(tx_busy),
        .tx_sending(tx_sending),
        .session_open(session_open),
        .session_index(session_index),
        .count_dropped(count_dropped),
        .count_refused(count_refused),
        .dropped_count(dropped_count),
        .refused_count(refused_count)
    );

    lib_ram_dp #(
        .ADDR_WIDTH(11),
        .DATA_WIDTH(32),
        .OUTPUT_REGISTER(1)
    ) u_answers (
        .clk(sys_clk),
        .a_enable(ram_write),
        .a_write(1'b1),
        .a_addr(ram_write_addr),
        .a_wdata(ram_wdata),
        .a_rdata(unused_rdata),
        .b_enable(1'b1),
        .b_write(1'b0),
        .b_addr(ram_read_addr),
        .b_wdata(32'd0),
        .b_rdata(ram_rdata)
    );

    eth_tx u_tx (
        .sys_clk(sys_clk),
        .sys_rst(transmit_rst),
        .rgmii_tx_clk(rgmii_tx_clk),
        .start(tx_start),
        .region(tx_region),
        .length(tx_length),
        .busy(tx_busy),
        .sending(tx_sending),
        .count_sent(count_sent),
        .ram_addr(ram_read_addr),
        .ram_rdata(ram_rdata),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd)
    );

    // mac register block
    wire [31:0] frames_count;
    wire [31:0] sent_count;
    wire [31:0] outcome_count;
    wire [4:0]  word = reg_addr[6:2];
    wire        in_block = reg_addr[9:7] == 3'd0 && reg_addr[1:0] == 2'd0;
    wire        listed = in_block && word <= 5'd18;
    reg  [31:0] read_word;

    // A read is answered one cycle after the request is held, so the counter memory and the
    // word select do not follow the decode in one sys_clk cycle. The outcome counters are
    // read from the request's word into a register that is ready with word_held.
    reg  [4:0]  word_held;
    reg         read_held;
    reg         access_held;
    reg         listed_held;

    eth_counters u_counters (
        .sys_clk(sys_clk),
        .sys_rst(counters_rst),
        .count_frame(count_frame),
        .count_sent(count_sent),
        .count_dropped(count_dropped),
        .count_refused(count_refused),
        .outcome_valid(outcome_valid),
        .outcome(outcome),
        .frames(frames_count),
        .sent(sent_count),
        .dropped(dropped_count),
        .refused(refused_count),
        .read_word(word[2:0]),
        .outcome_count(outcome_count)
    );

    always @(*)
        case (word_held)
            5'd0:  read_word = control;
            5'd1:  read_word = {29'd0, session_open, rx_clock_present, rx_rst_sys || receive_hold};
            5'd2:  read_word = {16'd0, MAC_ADDRESS[47:32]};
            5'd3:  read_word = MAC_ADDRESS[31:0];
            5'd4:  read_word = IP_ADDRESS;
            5'd5:  read_word = {16'd0, UDP_PORT};
            5'd6:  read_word = {16'd0, session_index};
            5'd7:  read_word = dropped_count;
            5'd8:  read_word = refused_count;
            5'd9:  read_word = frames_count;
            5'd10, 5'd11, 5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17:
                   read_word = outcome_count;
            5'd18: read_word = sent_count;
            default: read_word = 32'd0;
        endcase

    always @(posedge sys_clk or posedge unit_rst)
        if (unit_rst) begin
            read_held <= 1'b0;
            access_held <= 1'b0;
            listed_held <= 1'b0;
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
        end else begin
            read_held <= reg_read;
            access_held <= reg_write || reg_read;
            listed_held <= listed;
            reg_ack <= access_held;
            reg_error <= access_held && !listed_held;
        end

    // the read data is zero outside an answer, and in reset too, since read_held is reset
    always @(posedge sys_clk) begin
        word_held <= word;
        reg_rdata <= (read_held && listed_held) ? read_word : 32'd0;
    end

    // Every request arrives through the receive side, so a control bit that cuts it off
    // clears itself after 2^HOLD_BITS cycles (16.8 ms) and the host can reach the unit again.
    // The timer is reloaded by every write of the bits and only read while one is set.
    reg [HOLD_BITS-1:0] control_timer;
    wire control_load = reg_write && in_block && word == 5'd0;

    always @(posedge sys_clk or posedge unit_rst)
        if (unit_rst)
            control <= 32'd0;
        else if (control_load)
            control <= {30'd0, reg_wdata[1:0]};
        else if (control[1:0] != 2'd0 && control_timer == 0)
            control <= 32'd0;

    always @(posedge sys_clk)
        if (control_load)
            control_timer <= {HOLD_BITS{1'b1}};
        else
            control_timer <= control_timer - 1'b1;

    // management interface unused, phy reset under its control bit
    assign mdc = 1'b0;
    assign mdio_out = 1'b0;
    assign mdio_oe = 1'b0;
    assign phy_reset_n = !control[1];

endmodule
