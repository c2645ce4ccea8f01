module eth_bridge #(
    parameter [47:0] MAC_ADDRESS = 48'h02_00_00_47_45_51,
    parameter [31:0] IP_ADDRESS  = 32'hC0_A8_2A_0A,
    parameter [15:0] UDP_PORT    = 16'd50000
) (
    input  wire         sys_clk,
    input  wire         sys_rst,
    input  wire [15:0]  boot_count,

    input  wire         request_valid,
    input  wire [257:0] request,
    output reg          request_pop,

    output reg          bus_req,
    output reg          bus_write,
    output reg  [31:0]  bus_addr,
    output reg  [31:0]  bus_wdata,
    input  wire         bus_ack,
    input  wire         bus_err,
    input  wire         bus_timeout,
    input  wire [31:0]  bus_rdata,

    output reg          ram_write,
    output reg  [10:0]  ram_addr,
    output reg  [31:0]  ram_wdata,

    output reg          tx_start,
    output reg  [1:0]   tx_region,
    output reg  [10:0]  tx_length,
    input  wire         tx_busy,
    input  wire [1:0]   tx_sending,

    output reg          session_open,
    output reg  [15:0]  session_index,
    output reg          count_dropped,
    output reg          count_refused,
    input  wire [31:0]  dropped_count,
    input  wire [31:0]  refused_count
);

    localparam [7:0] READ       = 8'h01;
    localparam [7:0] WRITE      = 8'h02;
    localparam [7:0] READ_BURST = 8'h03;
    localparam [7:0] RESYNC     = 8'h04;
    localparam [7:0] STATUS     = 8'h05;

    localparam [7:0] CODE_OK          = 8'h00;
    localparam [7:0] CODE_BAD_SESSION = 8'h01;
    localparam [7:0] CODE_BUS_ERROR   = 8'h02;
    localparam [7:0] CODE_BUS_TIMEOUT = 8'h03;
    localparam [7:0] CODE_BAD_REQUEST = 8'h04;

    // the unstored answers and address replies are built in region 2
    localparam [1:0] SPARE = 2'd2;

    localparam [3:0] IDLE     = 4'd0;
    localparam [3:0] CLASSIFY = 4'd1;
    localparam [3:0] CLAIM    = 4'd2;
    localparam [3:0] ISSUE    = 4'd3;
    localparam [3:0] WAIT     = 4'd4;
    localparam [3:0] FILL     = 4'd5;
    localparam [3:0] STATUS_WORDS = 4'd6;
    localparam [3:0] HEADER   = 4'd7;
    localparam [3:0] COMMIT   = 4'd8;
    localparam [3:0] SEND     = 4'd9;
    localparam [3:0] DECODE   = 4'd10;
    localparam [3:0] CHECK    = 4'd11;
    localparam [3:0] RULE     = 4'd12;

    // request under way
    reg         arp;
    reg         length_ok;
    reg  [47:0] peer_mac;
    reg  [31:0] peer_ip;
    reg  [15:0] peer_port;
    reg  [15:0] magic;
    reg  [7:0]  version;
    reg  [7:0]  opcode;
    reg  [31:0] session;
    reg  [31:0] number;
    reg  [31:0] address;
    reg  [31:0] argument;

    // bridge state; key_next is the key's number plus one
    reg  [31:0] key_session;
    reg  [31:0] key_number;
    reg  [31:0] key_next;
    reg  [1:0]  current;
    reg  [10:0] stored_length;

    reg  [3:0]  state;
    reg  [1:0]  region;
    reg         execute;
    reg         store;
    reg         resend;
    reg  [7:0]  code;
    reg  [31:0] data;
    reg  [8:0]  words;
    reg  [8:0]  word;
    reg  [8:0]  left;
    reg         last_word;

    // Request checks are registered every cycle, so they hold from the decode and check
    // cycles on, because the request and the key only change in IDLE and COMMIT.
    reg         header_bad;
    reg         op_read, op_write, op_burst, op_resync, op_status;
    reg         misaligned;
    reg         count_bad;
    reg         in_window;
    reg  [24:0] burst_end;
    reg         session_same;
    reg         number_same;
    reg         session_current;
    reg         number_next;
    reg         bad_request;
    reg         key_match;

    wire        sequenced = op_read || op_write || op_burst || op_resync;
    wire        uses_address = op_read || op_write || op_burst;
    wire        crosses_window = in_window && burst_end[24] && burst_end[23:0] != 24'd0;

    always @(posedge sys_clk) begin
        header_bad <= !length_ok || magic != 16'h4551 || version != 8'h01;
        op_read <= opcode == READ;
        op_write <= opcode == WRITE;
        op_burst <= opcode == READ_BURST;
        op_resync <= opcode == RESYNC;
        op_status <= opcode == STATUS;
        misaligned <= address[1:0] != 2'd0;
        count_bad <= argument == 32'd0 || argument[31:9] != 23'd0 || (argument[8] && argument[7:0] != 8'd0);
        in_window <= address[31:26] == 6'd1;
        burst_end <= {1'b0, address[25:2]} + {16'd0, argument[8:0]};
        session_same <= session == key_session;
        number_same <= number == key_number;
        session_current <= session == {boot_count, session_index};
        number_next <= number == key_next;

        bad_request <= !(sequenced || op_status) || (uses_address && misaligned)
                       || (op_burst && (count_bad || crosses_window));
        key_match <= session_open && session_same && number_same;
    end

    // the acceptance rules, the first that applies, one-hot from the rule cycle on
    reg rule_reply, rule_malformed, rule_bad_request, rule_status, rule_resend;
    reg rule_bad_session, rule_execute, rule_drop;

    always @(posedge sys_clk) begin
        rule_reply <= 1'b0;
        rule_malformed <= 1'b0;
        rule_bad_request <= 1'b0;
        rule_status <= 1'b0;
        rule_resend <= 1'b0;
        rule_bad_session <= 1'b0;
        rule_execute <= 1'b0;
        rule_drop <= 1'b0;
        if (arp)
            rule_reply <= 1'b1;
        else if (header_bad)
            rule_malformed <= 1'b1;
        else if (bad_request)
            rule_bad_request <= 1'b1;
        else if (op_status)
            rule_status <= 1'b1;
        else if (key_match)
            rule_resend <= 1'b1;
        else if (!session_current || (!op_resync && !session_open))
            rule_bad_session <= 1'b1;
        else if (op_resync || number_next)
            rule_execute <= 1'b1;
        else
            rule_drop <= 1'b1;
    end

    // frame sizes and the session of the answer, registered every cycle from words and store
    reg  [10:0] udp_length;
    reg  [10:0] ip_length;
    reg  [10:0] frame_length;
    reg  [15:0] answer_index;

    always @(posedge sys_clk) begin
        udp_length <= 11'd32 + {words, 2'b00};
        ip_length <= 11'd52 + {words, 2'b00};
        frame_length <= arp ? 11'd42 : 11'd66 + {words, 2'b00};
        answer_index <= store && op_resync ? session_index + 16'd1 : session_index;
    end

    // Checksums are summed as plain integers, one accumulator per half word, from the word
    // put a cycle earlier, and folded into ones' complement in three registered steps. The
    // IP sum is valid five cycles after the put of its last term, the UDP checksum six.
    reg         add_ip;
    reg         add_udp;
    reg         sums_clear;
    reg  [18:0] ip_high, ip_low;
    reg  [24:0] udp_high, udp_low;
    reg  [19:0] ip_total;
    reg  [16:0] ip_fold;
    reg  [15:0] ip_sum;
    reg  [25:0] udp_total;
    reg  [16:0] udp_fold;
    reg  [15:0] udp_sum;
    reg  [15:0] udp_checksum;

    always @(posedge sys_clk) begin
        if (sums_clear) begin
            ip_high <= 19'd0;
            ip_low <= 19'd0;
            udp_high <= 25'd0;
            udp_low <= 25'd0;
        end else begin
            if (add_ip) begin
                ip_high <= ip_high + {3'd0, ram_wdata[31:16]};
                ip_low <= ip_low + {3'd0, ram_wdata[15:0]};
            end
            if (add_udp) begin
                udp_high <= udp_high + {9'd0, ram_wdata[31:16]};
                udp_low <= udp_low + {9'd0, ram_wdata[15:0]};
            end
        end

        ip_total <= {1'b0, ip_high} + {1'b0, ip_low};
        ip_fold <= {1'b0, ip_total[15:0]} + {13'd0, ip_total[19:16]};
        ip_sum <= ip_fold[15:0] + {15'd0, ip_fold[16]};
        udp_total <= {1'b0, udp_high} + {1'b0, udp_low};
        udp_fold <= {1'b0, udp_total[15:0]} + {7'd0, udp_total[25:16]};
        udp_sum <= udp_fold[15:0] + {15'd0, udp_fold[16]};
        udp_checksum <= udp_sum == 16'hFFFF ? 16'hFFFF : ~udp_sum;
    end

    // Header words in the order they are written, each with its place in the IP and UDP sums
    // and bit 9 of the address set for a step that only adds to them, and the checksum
    // words last, once their sums are ready. The step is one-hot, from bit 25 on for an
    // address reply. A step picks its word in one cycle and forms it in the next, and the
    // word is written in the cycle after that, so the first two cycles of HEADER write
    // nothing.
    localparam integer PICKS = 16;
    localparam integer PICK_MAC_HIGH   = 0;
    localparam integer PICK_MAC_LOW    = 1;
    localparam integer PICK_IP_LENGTH  = 2;
    localparam integer PICK_PEER_IP    = 3;
    localparam integer PICK_PORTS      = 4;
    localparam integer PICK_OPCODE     = 5;
    localparam integer PICK_SESSION    = 6;
    localparam integer PICK_NUMBER     = 7;
    localparam integer PICK_ADDRESS    = 8;
    localparam integer PICK_DATA       = 9;
    localparam integer PICK_CODE       = 10;
    localparam integer PICK_PSEUDO     = 11;
    localparam integer PICK_UDP_LENGTH = 12;
    localparam integer PICK_IP_CHECK   = 13;
    localparam integer PICK_UDP_CHECK  = 14;
    localparam integer PICK_ARP_TARGET = 15;

    reg  [35:0]      phase;
    reg  [PICKS-1:0] pick;
    reg  [31:0]      pick_constant;
    reg  [9:0]       pick_word;
    reg              pick_ip;
    reg              pick_udp;
    reg              pick_last;
    reg  [9:0]       header_word;
    reg  [31:0]      header_value;
    reg              header_ip;
    reg              header_udp;
    reg              header_last;
    reg  [1:0]       header_ready;

    always @(posedge sys_clk) begin
        pick <= {PICKS{1'b0}};
        pick_constant <= 32'd0;
        pick_word <= 10'h200;
        pick_ip <= 1'b0;
        pick_udp <= 1'b0;
        pick_last <= 1'b0;
        (* parallel_case *)
        case (1'b1)
            phase[0]:  begin pick_word <= 10'd0;  pick[PICK_MAC_HIGH] <= 1'b1; end
            phase[1]:  begin pick_word <= 10'd1;  pick[PICK_MAC_LOW] <= 1'b1; end
            phase[2]:  begin pick_word <= 10'd2;  pick_constant <= MAC_ADDRESS[47:16]; end
            phase[3]:  begin pick_word <= 10'd3;  pick_constant <= {MAC_ADDRESS[15:0], 16'h0800}; end
            phase[4]:  begin pick_word <= 10'd4;  pick[PICK_IP_LENGTH] <= 1'b1; pick_ip <= 1'b1; end
            phase[5]:  begin pick_word <= 10'd5;  pick_constant <= 32'h0000_4000; pick_ip <= 1'b1; end
            phase[6]:  begin pick_word <= 10'd7;  pick_constant <= IP_ADDRESS; pick_ip <= 1'b1; pick_udp <= 1'b1; end
            phase[7]:  begin pick_word <= 10'd8;  pick[PICK_PEER_IP] <= 1'b1; pick_ip <= 1'b1; pick_udp <= 1'b1; end
            phase[8]:  begin pick_word <= 10'd9;  pick[PICK_PORTS] <= 1'b1; pick_udp <= 1'b1; end
            phase[9]:  begin pick_word <= 10'd11; pick[PICK_OPCODE] <= 1'b1; pick_udp <= 1'b1; end
            phase[10]: begin pick_word <= 10'd12; pick[PICK_SESSION] <= 1'b1; pick_udp <= 1'b1; end
            phase[11]: begin pick_word <= 10'd13; pick[PICK_NUMBER] <= 1'b1; pick_udp <= 1'b1; end
            phase[12]: begin pick_word <= 10'd14; pick[PICK_ADDRESS] <= 1'b1; pick_udp <= 1'b1; end
            phase[13]: begin pick_word <= 10'd15; pick[PICK_DATA] <= 1'b1; pick_udp <= 1'b1; end
            phase[14]: begin pick_word <= 10'd16; pick[PICK_CODE] <= 1'b1; pick_udp <= 1'b1; end
            // time to live and protocol, and the pseudo header's protocol and both UDP lengths
            phase[15]: begin pick_constant <= 32'h4011_0000; pick_ip <= 1'b1; end
            phase[16]: begin pick[PICK_PSEUDO] <= 1'b1; pick_udp <= 1'b1; end
            phase[17]: begin pick[PICK_UDP_LENGTH] <= 1'b1; pick_udp <= 1'b1; end
            phase[23]: begin pick_word <= 10'd6;  pick[PICK_IP_CHECK] <= 1'b1; end
            phase[24]: begin pick_word <= 10'd10; pick[PICK_UDP_CHECK] <= 1'b1; pick_last <= 1'b1; end

            phase[25]: begin pick_word <= 10'd0;  pick[PICK_MAC_HIGH] <= 1'b1; end
            phase[26]: begin pick_word <= 10'd1;  pick[PICK_MAC_LOW] <= 1'b1; end
            phase[27]: begin pick_word <= 10'd2;  pick_constant <= MAC_ADDRESS[47:16]; end
            phase[28]: begin pick_word <= 10'd3;  pick_constant <= {MAC_ADDRESS[15:0], 16'h0806}; end
            phase[29]: begin pick_word <= 10'd4;  pick_constant <= 32'h0001_0800; end
            phase[30]: begin pick_word <= 10'd5;  pick_constant <= 32'h0604_0002; end
            phase[31]: begin pick_word <= 10'd6;  pick_constant <= MAC_ADDRESS[47:16]; end
            phase[32]: begin pick_word <= 10'd7;  pick_constant <= {MAC_ADDRESS[15:0], IP_ADDRESS[31:16]}; end
            phase[33]: begin pick_word <= 10'd8;  pick[PICK_ARP_TARGET] <= 1'b1; end
            phase[34]: begin pick_word <= 10'd9;  pick[PICK_MAC_LOW] <= 1'b1; end
            phase[35]: begin pick_word <= 10'd10; pick[PICK_PEER_IP] <= 1'b1; pick_last <= 1'b1; end
            default: ;
        endcase
    end

    // one word per pick, and the constant of a step without one
    wire [31:0] pick_sources [0:PICKS-1];

    assign pick_sources[PICK_MAC_HIGH]   = {16'd0, peer_mac[47:32]};
    assign pick_sources[PICK_MAC_LOW]    = peer_mac[31:0];
    assign pick_sources[PICK_IP_LENGTH]  = {16'h4500, 5'd0, ip_length};
    assign pick_sources[PICK_PEER_IP]    = peer_ip;
    assign pick_sources[PICK_PORTS]      = {UDP_PORT, peer_port};
    assign pick_sources[PICK_OPCODE]     = {16'h4551, 8'h01, opcode | 8'h80};
    assign pick_sources[PICK_SESSION]    = {boot_count, answer_index};
    assign pick_sources[PICK_NUMBER]     = number;
    assign pick_sources[PICK_ADDRESS]    = address;
    assign pick_sources[PICK_DATA]       = data;
    assign pick_sources[PICK_CODE]       = {boot_count, code, 8'h00};
    assign pick_sources[PICK_PSEUDO]     = {16'h0011, 5'd0, udp_length};
    assign pick_sources[PICK_UDP_LENGTH] = {5'd0, udp_length, 16'd0};
    assign pick_sources[PICK_IP_CHECK]   = {16'h4011, ~ip_sum};
    assign pick_sources[PICK_UDP_CHECK]  = {5'd0, udp_length, udp_checksum};
    assign pick_sources[PICK_ARP_TARGET] = {IP_ADDRESS[15:0], peer_mac[47:32]};

    reg [31:0] picked;
    integer source;

    always @(*) begin
        picked = pick_constant;
        for (source = 0; source < PICKS; source = source + 1)
            picked = picked | ({32{pick[source]}} & pick_sources[source]);
    end

    always @(posedge sys_clk) begin
        header_word <= pick_word;
        header_value <= picked;
        header_ip <= pick_ip;
        header_udp <= pick_udp;
        header_last <= pick_last;
    end

    // Only the state, the strobes and the session registers are reset. Every other register
    // is loaded in the state before the one that reads it.
    wire [9:0] word_at = 10'd17 + {1'b0, word};

    always @(posedge sys_clk or posedge sys_rst)
        if (sys_rst) begin
            request_pop <= 1'b0;
            bus_req <= 1'b0;
            ram_write <= 1'b0;
            add_ip <= 1'b0;
            add_udp <= 1'b0;
            sums_clear <= 1'b0;
            tx_start <= 1'b0;
            session_open <= 1'b0;
            session_index <= 16'd0;
            count_dropped <= 1'b0;
            count_refused <= 1'b0;
            current <= 2'd0;
            state <= IDLE;
        end else begin
            request_pop <= 1'b0;
            bus_req <= 1'b0;
            ram_write <= 1'b0;
            add_ip <= 1'b0;
            add_udp <= 1'b0;
            sums_clear <= 1'b0;
            tx_start <= 1'b0;
            count_dropped <= 1'b0;
            count_refused <= 1'b0;

            case (state)
                IDLE:
                    if (request_valid && !request_pop) begin
                        request_pop <= 1'b1;
                        state <= DECODE;
                    end

                DECODE:
                    state <= CHECK;

                CHECK:
                    state <= RULE;

                RULE:
                    state <= CLASSIFY;

                CLASSIFY: begin
                    count_dropped <= rule_malformed || rule_drop;
                    count_refused <= rule_bad_session;
                    state <= CLAIM;
                    if (rule_malformed || rule_drop)
                        state <= IDLE;
                    else if (rule_resend)
                        state <= SEND;
                end

                // a region is never written while the transmitter sends from it
                CLAIM:
                    if (!(tx_busy && tx_sending == region)) begin
                        sums_clear <= 1'b1;
                        state <= execute ? ISSUE : rule_status ? STATUS_WORDS : HEADER;
                    end

                ISSUE: begin
                    bus_req <= 1'b1;
                    state <= WAIT;
                end

                WAIT:
                    if (bus_ack) begin
                        if (op_burst) begin
                            ram_write <= !word_at[9];
                            add_udp <= 1'b1;
                        end
                        if (!op_burst || last_word)
                            state <= HEADER;
                        else if (bus_err)
                            state <= FILL;
                        else
                            state <= ISSUE;
                    end

                FILL: begin
                    ram_write <= !word_at[9];
                    if (last_word)
                        state <= HEADER;
                end

                STATUS_WORDS: begin
                    ram_write <= 1'b1;
                    add_udp <= 1'b1;
                    if (word[1:0] == 2'd3)
                        state <= HEADER;
                end

                HEADER:
                    if (header_ready[1]) begin
                        ram_write <= !header_word[9];
                        add_ip <= header_ip;
                        add_udp <= header_udp;
                        if (header_last)
                            state <= store ? COMMIT : SEND;
                    end

                COMMIT: begin
                    session_open <= 1'b1;
                    current <= region;
                    session_index <= answer_index;
                    state <= SEND;
                end

                default:
                    if (!tx_busy && !tx_start) begin
                        tx_start <= 1'b1;
                        state <= IDLE;
                    end
            endcase
        end

    // The answer words of a burst and of the status reply are written at word_at, and the
    // header words at their own place. Both forms are ready before the write strobe.
    wire data_words = state == WAIT || state == FILL || state == STATUS_WORDS;

    always @(posedge sys_clk) begin
        ram_addr <= {region, data_words ? word_at[8:0] : header_word[8:0]};
        ram_wdata <= header_value;

        case (state)
            // the head of the queue is loaded on every idle cycle
            IDLE: begin
                {arp, length_ok, peer_mac, peer_ip, peer_port} <= request[257:160];
                {magic, version, opcode, session, number, address, argument} <= request[159:0];
            end

            CLASSIFY: begin
                bus_addr <= address;
                execute <= rule_execute && !op_resync;
                store <= rule_execute;
                resend <= rule_resend;
                code <= rule_bad_request ? CODE_BAD_REQUEST : rule_bad_session ? CODE_BAD_SESSION : CODE_OK;
                if (rule_bad_request || ((rule_bad_session || rule_execute) && op_read))
                    data <= 32'd0;
                else if (rule_status)
                    data <= session_open ? key_number : 32'd0;
                else
                    data <= argument;
                words <= rule_status ? 9'd4 : rule_execute && op_burst ? argument[8:0] : 9'd0;
                region <= !rule_execute ? SPARE : current == 2'd0 ? 2'd1 : 2'd0;
            end

            CLAIM: begin
                word <= 9'd0;
                left <= words - 9'd1;
                last_word <= words == 9'd1;
                phase <= arp ? 36'd1 << 25 : 36'd1;
                header_ready <= 2'd0;
            end

            ISSUE: begin
                bus_write <= op_write;
                bus_wdata <= argument;
            end

            WAIT:
                if (bus_ack) begin
                    if (op_read)
                        data <= bus_rdata;
                    ram_wdata <= bus_rdata;
                    bus_addr <= bus_addr + 32'd4;
                    word <= word + 9'd1;
                    left <= left - 9'd1;
                    last_word <= left == 9'd1;
                    if (bus_err) begin
                        code <= bus_timeout ? CODE_BUS_TIMEOUT : CODE_BUS_ERROR;
                        if (op_burst)
                            data <= {23'd0, word};
                    end
                end

            FILL: begin
                ram_wdata <= 32'd0;
                word <= word + 9'd1;
                left <= left - 9'd1;
                last_word <= left == 9'd1;
            end

            STATUS_WORDS: begin
                case (word[1:0])
                    2'd0: ram_wdata <= {boot_count, session_index};
                    2'd1: ram_wdata <= data;
                    2'd2: ram_wdata <= dropped_count;
                    default: ram_wdata <= refused_count;
                endcase
                word <= word + 9'd1;
            end

            HEADER: begin
                header_ready <= {header_ready[0], 1'b1};
                phase <= {phase[34:0], 1'b0};
            end

            COMMIT: begin
                key_session <= session;
                key_number <= number;
                key_next <= number + 32'd1;
                stored_length <= frame_length;
            end

            default: begin
                tx_region <= resend ? current : region;
                tx_length <= resend ? stored_length : frame_length;
            end
        endcase
    end

endmodule
