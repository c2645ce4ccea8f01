module eth_rx_parse #(
    parameter [47:0] MAC_ADDRESS = 48'h02_00_00_47_45_51,
    parameter [31:0] IP_ADDRESS  = 32'hC0_A8_2A_0A,
    parameter [15:0] UDP_PORT    = 16'd50000
) (
    input  wire         sys_clk,
    input  wire         clear,

    input  wire         available,
    input  wire [9:0]   entry,
    output wire         take,

    output wire         request_valid,
    output wire [257:0] request,
    input  wire         request_pop,

    output reg          count_frame,
    output reg          outcome_valid,
    output reg  [2:0]   outcome
);

    localparam [1:0] KIND_DATA  = 2'd0;
    localparam [1:0] KIND_FIRST = 2'd1;
    localparam [1:0] KIND_GOOD  = 2'd2;
    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    localparam [2:0] OUTCOME_FCS       = 3'd0;
    localparam [2:0] OUTCOME_ADDRESS   = 3'd1;
    localparam [2:0] OUTCOME_TRUNCATED = 3'd2;
    localparam [2:0] OUTCOME_CHECKSUM  = 3'd3;
    localparam [2:0] OUTCOME_IGNORED   = 3'd4;
    localparam [2:0] OUTCOME_OVERFLOW  = 3'd5;
    localparam [2:0] OUTCOME_REQUEST   = 3'd6;
    localparam [2:0] OUTCOME_ARP       = 3'd7;

    // entry taken from the fifo, with its kind decoded
    reg       entry_valid;
    reg [9:0] entry_held;
    reg       entry_first;
    reg       entry_data;

    assign take = available && !clear;

    always @(posedge sys_clk) begin
        if (clear)
            entry_valid <= 1'b0;
        else
            entry_valid <= take;
        if (take) begin
            entry_held <= entry;
            entry_first <= entry[9:8] == KIND_FIRST;
            entry_data <= entry[9:8] == KIND_DATA;
        end
    end

    wire [1:0] kind = entry_held[9:8];
    wire [7:0] data = entry_held[7:0];
    wire       first = entry_first;
    reg        in_frame;
    wire       first_byte = entry_valid && entry_first;
    wire       next_byte = entry_valid && entry_data && in_frame;
    wire       byte_in = first_byte || next_byte;

    // an end mark, or a start that finds the end mark of the frame before it lost
    wire       ending = entry_valid && in_frame && !entry_data;

    // per-frame state; bytes 6 to 61 are shifted into one register, byte k ending at
    // held[8 * (61 - k) +: 8]
    reg [10:0]  index;
    reg [47:0]  destination;
    reg [447:0] held;
    reg         held_shift;
    reg [7:0]   held_byte;
    reg [7:0]   last_byte;
    reg [19:0]  ip_sum;
    reg [20:0]  udp_sum;
    wire [15:0] word = {last_byte, data};

    // Byte classes of the next position are registered with the byte before it, so that a
    // data byte only gates them. They are decoded by equality, which maps to LUTs rather
    // than carry chains.
    reg in_destination, in_held, ip_word, udp_word, length_word;

    function [4:0] classes_after(input [10:0] position);
        integer k;
        begin
            classes_after = 5'd0;
            for (k = 0; k < 62; k = k + 1)
                if (position == k[10:0])
                    classes_after = {k + 1 < 6,
                                     k + 1 >= 6 && k + 1 < 62,
                                     k % 2 == 0 && k + 1 >= 15 && k + 1 <= 33,
                                     k % 2 == 0 && k + 1 >= 27 && k + 1 <= 61,
                                     k + 1 == 39};
        end
    endfunction

    // The held bytes are shifted a cycle after their byte, from a register, because the
    // shift enable reaches all 448 flip-flops. The sums take the byte before from last_byte.
    always @(posedge sys_clk) begin
        held_shift <= next_byte && in_held;
        held_byte <= data;
        if (byte_in)
            last_byte <= data;
        if (held_shift)
            held <= {held[439:0], held_byte};
    end

    // the udp length enters the udp sum twice, once for the pseudo header
    wire [16:0] udp_term = length_word ? {word, 1'b0} : {1'b0, word};

    always @(posedge sys_clk)
        if (clear) begin
            in_frame <= 1'b0;
            index <= 11'd0;
        end else if (first_byte) begin
            in_frame <= 1'b1;
            index <= 11'd1;
        end else if (next_byte) begin
            if (index != 11'h7FF)
                index <= index + 11'd1;
        end else if (ending)
            in_frame <= 1'b0;

    // The byte state is not cleared, because a frame cut by the clear is never judged.
    always @(posedge sys_clk)
        if (first_byte) begin
            destination <= {destination[39:0], data};
            ip_sum <= 20'd0;
            udp_sum <= 21'd17;
            {in_destination, in_held, ip_word, udp_word, length_word} <= classes_after(11'd0);
        end else if (next_byte) begin
            if (in_destination)
                destination <= {destination[39:0], data};
            if (ip_word)
                ip_sum <= ip_sum + {4'd0, word};
            if (udp_word)
                udp_sum <= udp_sum + {4'd0, udp_term};
            {in_destination, in_held, ip_word, udp_word, length_word} <= classes_after(index);
        end

    // The CRC runs a cycle behind the bytes, so the end mark is judged against it in the
    // first judging cycle.
    reg        crc_enable;
    reg        crc_first;
    reg [7:0]  crc_data;
    reg [31:0] crc;
    wire [31:0] crc_next;

    eth_crc u_crc (.crc(crc_first ? 32'hFFFF_FFFF : crc), .data(crc_data), .next(crc_next));

    always @(posedge sys_clk) begin
        if (clear)
            crc_enable <= 1'b0;
        else
            crc_enable <= byte_in;
        crc_first <= first;
        crc_data <= data;
        if (crc_enable)
            crc <= crc_next;
    end

    // fields of the held bytes
    wire [47:0]  source_mac     = held[8 * (61 - 11) +: 48];
    wire [15:0]  ether_type     = held[8 * (61 - 13) +: 16];
    wire [15:0]  word_15        = held[8 * (61 - 15) +: 16];
    wire [15:0]  word_17        = held[8 * (61 - 17) +: 16];
    wire [15:0]  word_19        = held[8 * (61 - 19) +: 16];
    wire [15:0]  word_21        = held[8 * (61 - 21) +: 16];
    wire [15:0]  word_23        = held[8 * (61 - 23) +: 16];
    wire [47:0]  arp_sender_mac = held[8 * (61 - 27) +: 48];
    wire [31:0]  ip_source      = held[8 * (61 - 29) +: 32];
    wire [31:0]  arp_sender_ip  = held[8 * (61 - 31) +: 32];
    wire [31:0]  ip_target      = held[8 * (61 - 33) +: 32];
    wire [15:0]  source_port    = held[8 * (61 - 35) +: 16];
    wire [15:0]  target_port    = held[8 * (61 - 37) +: 16];
    wire [31:0]  tail           = held[8 * (61 - 41) +: 32];
    wire [159:0] payload        = held[159:0];

    wire [15:0] ip_total = word_17;
    wire [15:0] udp_length = tail[31:16];
    wire [15:0] udp_checksum = tail[15:0];

    // Field sums are registered every cycle. The held bytes settle in the cycle after the end
    // mark and only change at byte 6 of the next frame, at least eight cycles after the end
    // mark, so they are settled for the whole judgement.
    reg [16:0] ip_needed;
    reg [16:0] ip_room;

    always @(posedge sys_clk) begin
        ip_needed <= {1'b0, ip_total} + 17'd14;
        ip_room <= {1'b0, ip_total} - {1'b0, udp_length};
    end

    // snapshot at the end, before the next frame's first bytes arrive
    reg        judging;
    reg        judged_good;
    reg [10:0] frame_bytes;
    reg [16:0] ip_fold;
    reg [16:0] udp_fold;

    always @(posedge sys_clk) begin
        if (clear)
            judging <= 1'b0;
        else
            judging <= ending;
        if (ending) begin
            judged_good <= kind == KIND_GOOD && index[10:6] != 5'd0;
            frame_bytes <= index - 11'd4;
            ip_fold <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
            udp_fold <= {1'b0, udp_sum[15:0]} + {12'd0, udp_sum[20:16]};
        end
    end

    // first judging cycle, the checks as flags; a folded sum of 0xFFFF is a ones' complement
    // total of 0xFFFF
    reg judged;
    reg good, ip_frame, arp_frame, mac_ours, mac_broadcast, short_frame, ip_plain, ip_ours;
    reg ip_sum_bad, ip_short, port_ours, udp_sum_bad, arp_plain, arp_ours, request_length;

    always @(posedge sys_clk) begin
        if (clear)
            judged <= 1'b0;
        else
            judged <= judging;
        good <= judged_good && crc == CRC_RESIDUE;
        ip_frame <= ether_type == 16'h0800;
        arp_frame <= ether_type == 16'h0806;
        mac_ours <= destination == MAC_ADDRESS;
        mac_broadcast <= destination == 48'hFFFF_FFFF_FFFF;
        short_frame <= frame_bytes < 11'd42;
        ip_plain <= word_15[15:8] == 8'h45 && word_21[13:0] == 14'd0 && word_23[7:0] == 8'd17;
        ip_ours <= ip_target == IP_ADDRESS;
        ip_sum_bad <= ip_fold != 17'h0FFFF;
        ip_short <= {6'd0, frame_bytes} < ip_needed || ip_total < 16'd28 || udp_length < 16'd8
                    || ip_room[16] || ip_room[15:0] < 16'd20;
        port_ours <= target_port == UDP_PORT;
        udp_sum_bad <= udp_length == 16'd28 && udp_checksum != 16'd0 && udp_fold != 17'h0FFFF;
        arp_plain <= word_15 == 16'd1 && word_17 == 16'h0800 && word_19 == 16'h0604 && word_21 == 16'd1;
        arp_ours <= tail == IP_ADDRESS;
        request_length <= udp_length == 16'd28;
    end

    // queue of accepted requests and address requests, written a cycle after the decision
    reg  [257:0] queue [0:3];
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg          push;
    reg          push_arp;
    wire [2:0]   pushed_pointer = write_pointer + {2'd0, push};
    wire         queue_full = (pushed_pointer ^ read_pointer) == 3'b100;

    assign request_valid = write_pointer != read_pointer;
    assign request = queue[read_pointer[1:0]];

    always @(posedge sys_clk)
        if (push)
            queue[write_pointer[1:0]] <= push_arp ? {2'b11, arp_sender_mac, arp_sender_ip, 16'd0, 160'd0}
                                                  : {1'b0, request_length, source_mac, ip_source, source_port, payload};

    always @(posedge sys_clk)
        if (clear) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (request_pop && request_valid)
                read_pointer <= read_pointer + 3'd1;
        end

    // second judging cycle, the first rule that applies
    reg [2:0] verdict;
    reg       accept;

    always @(*) begin
        verdict = OUTCOME_IGNORED;
        accept = 1'b0;
        if (!good)
            verdict = OUTCOME_FCS;
        else if (ip_frame) begin
            if (!mac_ours)
                verdict = OUTCOME_ADDRESS;
            else if (short_frame)
                verdict = OUTCOME_TRUNCATED;
            else if (!ip_plain)
                verdict = OUTCOME_IGNORED;
            else if (!ip_ours)
                verdict = OUTCOME_ADDRESS;
            else if (ip_sum_bad)
                verdict = OUTCOME_CHECKSUM;
            else if (ip_short)
                verdict = OUTCOME_TRUNCATED;
            else if (!port_ours)
                verdict = OUTCOME_IGNORED;
            else if (udp_sum_bad)
                verdict = OUTCOME_CHECKSUM;
            else if (queue_full)
                verdict = OUTCOME_OVERFLOW;
            else begin
                verdict = OUTCOME_REQUEST;
                accept = 1'b1;
            end
        end else if (arp_frame) begin
            if (!mac_ours && !mac_broadcast)
                verdict = OUTCOME_ADDRESS;
            else if (short_frame)
                verdict = OUTCOME_TRUNCATED;
            else if (!arp_plain)
                verdict = OUTCOME_IGNORED;
            else if (!arp_ours)
                verdict = OUTCOME_ADDRESS;
            else if (queue_full)
                verdict = OUTCOME_OVERFLOW;
            else begin
                verdict = OUTCOME_ARP;
                accept = 1'b1;
            end
        end else if (!mac_ours && !mac_broadcast)
            verdict = OUTCOME_ADDRESS;
    end

    always @(posedge sys_clk)
        if (clear) begin
            push <= 1'b0;
            push_arp <= 1'b0;
            count_frame <= 1'b0;
            outcome_valid <= 1'b0;
            outcome <= OUTCOME_FCS;
        end else begin
            push <= judged && accept;
            push_arp <= !ip_frame;
            count_frame <= judged;
            outcome_valid <= judged;
            outcome <= verdict;
        end

endmodule
