module link_rx #(
    parameter integer FRAME_SAMPLES = 2048,
    parameter integer LOCK_WORDS    = 64
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        config_rst,
    input  wire [31:0] gear,
    input  wire        run,
    input  wire        hold_alignment,

    output reg         slip,
    output reg  [7:0]  delay_move,
    output reg  [7:0]  delay_direction,

    output reg         sample_valid,
    output reg  [95:0] sample,
    output reg         sample_marker,
    output reg         aligned,
    output reg         frame_toggle,
    output reg         phase_toggle,
    output reg  [1:0]  slot_phase,
    output wire        bit_offset,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata
);

    localparam [2:0] S_HUNT0  = 3'd0,
                     S_SLIP   = 3'd1,
                     S_SHIFT  = 3'd2,
                     S_HUNT   = 3'd3,
                     S_DESKEW = 3'd4,
                     S_VERIFY = 3'd5,
                     S_ALIGNED = 3'd6;

    localparam integer LOCK_END  = LOCK_WORDS - 1;
    localparam integer FRAME_END = FRAME_SAMPLES - 1;
    localparam integer WAIT_END  = FRAME_SAMPLES + LOCK_WORDS - 1;
    localparam [6:0]  LAST_LOCK = LOCK_END[6:0];
    localparam [10:0] LAST_SLOT = FRAME_END[10:0];
    localparam [11:0] LAST_WAIT = WAIT_END[11:0];

    reg [2:0] state;

    // detector reference for the transmit divider alignment
    initial phase_toggle = 1'b0;
    always @(posedge clk)
        phase_toggle <= ~phase_toggle;

    // slot grid, a word is taken from every lane when phase is 3
    reg  [1:0] phase;
    reg  [1:0] phase_jump;
    reg        extract_d;
    wire       extract = (phase == 2'd3);
    wire       checked = extract_d;

    wire [1:0] next_phase = phase + 2'd1 + phase_jump;

    always @(posedge clk or posedge rst)
        if (rst)
            phase <= 2'd0;
        else
            phase <= next_phase;

    // slot phase for the transmit grid, in Gray code
    always @(posedge clk) begin
        slot_phase <= next_phase ^ {1'b0, next_phase[1]};
        extract_d  <= extract;
    end

    // lanes
    reg  [3:0]  position   [0:7];
    reg  [1:0]  word_delay [0:7];
    reg  [7:0]  restart_check;
    wire [15:0] word       [0:7];
    wire [15:0] aligned_word [0:7];
    wire [7:0]  word_good;
    wire [7:0]  header_error;
    wire [7:0]  parity_error;
    wire [7:0]  raw_marker;
    wire [7:0]  aligned_marker;
    wire [7:0]  aligned_good;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : lane
            link_rx_lane unit (
                .clk(clk),
                .gear(gear[4*l+3:4*l]),
                .extract(extract),
                .position(position[l]),
                .word_delay(word_delay[l]),
                .restart_check(restart_check[l]),
                .word(word[l]),
                .word_good(word_good[l]),
                .header_error(header_error[l]),
                .parity_error(parity_error[l]),
                .aligned_word(aligned_word[l]),
                .aligned_good(aligned_good[l]),
                .aligned_marker(aligned_marker[l])
            );
            assign raw_marker[l] = word[l][1];
        end
    endgenerate

    // per-lane lock search
    reg [7:0] hunt;
    reg [7:0] locked;
    reg [6:0] good_count [0:7];
    integer i;

    // a half-rate tone also passes the word test two bits late, with the next header's
    // first bit as a marker on every second word, so every lane needs exactly one
    // marker in its run, within the first N_frame + 64 words
    reg [7:0]  marker_found;
    reg [11:0] run_words [0:7];
    reg        shift_skip;
    reg [7:0]  marker_repeated;
    reg [7:0]  marker_missing;

    integer r;

    always @(*)
        for (r = 0; r < 8; r = r + 1) begin
            marker_repeated[r] = marker_found[r] && raw_marker[r];
            marker_missing[r]  = !marker_found[r] && !raw_marker[r] && (run_words[r] == LAST_WAIT);
        end

    wire [7:0] accepted = word_good & ~(marker_repeated | marker_missing);

    // two failing lanes in one slot, as received or after the word delays; each half is
    // tested on its own and the halves combined, because x & (x - 1) maps to a carry chain
    function pair_in(input [3:0] bits);
        pair_in = (bits[0] && |bits[3:1]) || (bits[1] && |bits[3:2]) || (bits[2] && bits[3]);
    endfunction

    function two_or_more(input [7:0] bits);
        two_or_more = pair_in(bits[3:0]) || pair_in(bits[7:4]) || (|bits[3:0] && |bits[7:4]);
    endfunction

    wire several_failed = two_or_more(~word_good) || two_or_more(~aligned_good);

    // loss score, +4 per bad word and -1 per good word
    reg [4:0] score [0:7];
    reg [7:0] burst;

    integer b;

    always @(*)
        for (b = 0; b < 8; b = b + 1)
            burst[b] = (score[b] >= 5'd16);

    // lane 0 frame flywheel
    reg  [10:0] frame_position;
    reg         expected_marker;
    reg  [3:0]  expected_history;
    wire        expected_aligned = word_delay[0] == 2'd0 ? expected_marker :
                                   expected_history[word_delay[0] - 2'd1];

    // deskew window
    reg        window_open;
    reg [1:0]  window_count;
    reg [7:0]  marker_seen;
    reg [1:0]  marker_slot [0:7];
    reg [1:0]  latest_slot;

    integer m;

    always @(*) begin
        latest_slot = 2'd0;
        for (m = 0; m < 8; m = m + 1)
            if (marker_slot[m] > latest_slot)
                latest_slot = marker_slot[m];
    end

    // events for the counters
    reg        loss;
    reg        force_realign;
    reg        slipped;
    reg        marker_fault;
    reg        slot_failed;
    reg        marker_wrong;
    reg [3:0]  header_event;
    reg [3:0]  parity_event;
    reg [7:0]  settle;

    function [3:0] ones(input [7:0] bits);
        integer k;
        begin
            ones = 4'd0;
            for (k = 0; k < 8; k = k + 1)
                ones = ones + bits[k];
        end
    endfunction

    assign bit_offset = position[0][0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_HUNT0;
            phase_jump     <= 2'd0;
            slip           <= 1'b0;
            hunt           <= 8'b0;
            locked         <= 8'b0;
            restart_check  <= 8'hff;
            marker_found   <= 8'b0;
            shift_skip     <= 1'b0;
            frame_position <= 11'd0;
            expected_marker <= 1'b1;
            expected_history <= 4'b0;
            window_open    <= 1'b0;
            window_count   <= 2'd0;
            marker_seen    <= 8'b0;
            sample_valid   <= 1'b0;
            sample_marker  <= 1'b0;
            frame_toggle   <= 1'b0;
            loss           <= 1'b0;
            slipped        <= 1'b0;
            marker_fault   <= 1'b0;
            slot_failed    <= 1'b0;
            marker_wrong   <= 1'b0;
            header_event   <= 4'd0;
            parity_event   <= 4'd0;
            settle         <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                position[i]    <= 4'd0;
                word_delay[i]  <= 2'd0;
                good_count[i]  <= 7'd0;
                score[i]       <= 5'd0;
                marker_slot[i] <= 2'd0;
                run_words[i]   <= 12'd0;
            end
        end else begin
            phase_jump    <= 2'd0;
            slip          <= 1'b0;
            restart_check <= 8'b0;
            sample_valid  <= 1'b0;
            loss          <= 1'b0;
            slipped       <= 1'b0;
            marker_fault  <= 1'b0;
            slot_failed   <= 1'b0;
            marker_wrong  <= 1'b0;
            header_event  <= 4'd0;
            parity_event  <= 4'd0;

            // lock search on every hunting lane
            if (checked) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (!hunt[i]) begin
                        locked[i]     <= 1'b0;
                        good_count[i] <= 7'd0;
                    end else if (!locked[i] && !(i == 0 && shift_skip)) begin
                        if (accepted[i]) begin
                            if (good_count[i] != LAST_LOCK)
                                good_count[i] <= good_count[i] + 7'd1;
                            else if (marker_found[i] || raw_marker[i])
                                locked[i] <= 1'b1;
                        end else begin
                            good_count[i]    <= 7'd0;
                            position[i]      <= position[i] + 4'd1;
                            restart_check[i] <= 1'b1;
                        end
                    end
                end
            end

            // marker in the current run of each lane, kept through the slip and shift
            if (checked) begin
                for (i = 0; i < 8; i = i + 1)
                    if (!(i == 0 && shift_skip)) begin
                        if (!hunt[i] || (!locked[i] && !accepted[i])) begin
                            marker_found[i] <= 1'b0;
                            run_words[i]    <= 12'd0;
                        end else if (!locked[i]) begin
                            if (raw_marker[i])
                                marker_found[i] <= 1'b1;
                            else if (!marker_found[i])
                                run_words[i] <= run_words[i] + 12'd1;
                        end
                    end
            end

            if (checked)
                shift_skip <= 1'b0;

            // frame flywheel on lane 0
            if (checked) begin
                frame_position   <= (frame_position == LAST_SLOT) ? 11'd0 : frame_position + 11'd1;
                expected_marker  <= (frame_position == LAST_SLOT);
                expected_history <= {expected_history[2:0], expected_marker};
            end

            case (state)
                S_HUNT0: begin
                    hunt <= 8'b0000_0001;
                    if (locked[0]) begin
                        if (position[0][3:1] == 3'b110)
                            state <= S_HUNT;
                        else if (position[0][1]) begin
                            slip     <= 1'b1;
                            slipped  <= 1'b1;
                            settle   <= 8'd0;
                            state    <= S_SLIP;
                        end else
                            state <= S_SHIFT;
                    end
                end

                // the divider moves the word two bits earlier in the gearbox
                S_SLIP: begin
                    settle <= settle + 8'd1;
                    if (settle == 8'd15) begin
                        position[0] <= position[0] - 4'd2;
                        state       <= S_SHIFT;
                    end
                end

                // move the slot grid so lane 0 completes in the extraction cycle; the word
                // taken next still comes from the old grid and is skipped, so that it cannot
                // restart the run and drop the marker already found
                S_SHIFT: begin
                    phase_jump       <= 2'd3 - position[0][3:2];
                    position[0]      <= {2'b11, position[0][1:0]};
                    locked[0]        <= 1'b0;
                    good_count[0]    <= 7'd0;
                    restart_check[0] <= 1'b1;
                    shift_skip       <= 1'b1;
                    state            <= S_HUNT0;
                end

                S_HUNT: begin
                    hunt <= 8'hff;
                    if (&locked) begin
                        window_open  <= 1'b0;
                        marker_seen  <= 8'b0;
                        settle       <= 8'd0;
                        state        <= S_DESKEW;
                    end
                end

                // A lane can lock on its marker, so the markers of the same frame on
                // the other lanes may still be up to three slots away. The window
                // waits four slots to open on the next frame instead.
                S_DESKEW: if (checked) begin
                    if (settle != 8'd4) begin
                        settle <= settle + 8'd1;
                    end else if (!window_open) begin
                        if (|(raw_marker & word_good)) begin
                            window_open  <= 1'b1;
                            window_count <= 2'd1;
                            marker_seen  <= raw_marker & word_good;
                            for (i = 0; i < 8; i = i + 1)
                                marker_slot[i] <= 2'd0;
                        end
                    end else begin
                        window_count <= window_count + 2'd1;
                        for (i = 0; i < 8; i = i + 1)
                            if (raw_marker[i] && word_good[i] && !marker_seen[i]) begin
                                marker_seen[i] <= 1'b1;
                                marker_slot[i] <= window_count;
                            end
                        if (window_count == 2'd3)
                            state <= S_VERIFY;
                    end
                    if (raw_marker[0] && word_good[0]) begin
                        frame_position  <= 11'd1;
                        expected_marker <= 1'b0;
                    end
                end

                S_VERIFY: begin
                    if (checked && !window_open) begin
                        if (expected_aligned) begin
                            if (&aligned_marker)
                                state <= S_ALIGNED;
                            else
                                loss <= 1'b1;
                        end
                    end else if (window_open) begin
                        window_open <= 1'b0;
                        if (!(&marker_seen))
                            loss <= 1'b1;
                        for (i = 0; i < 8; i = i + 1)
                            word_delay[i] <= latest_slot - marker_slot[i];
                    end
                end

                // a failing lane word leaves a zero component, and a slot with
                // several failing lanes is not forwarded at all
                S_ALIGNED: if (checked) begin
                    sample_valid  <= !several_failed;
                    sample_marker <= expected_aligned;

                    if (expected_marker)
                        frame_toggle <= ~frame_toggle;

                    header_event <= ones(header_error);
                    parity_event <= ones(parity_error);

                    // the slot checks reach loss a cycle later, which falls before the next slot
                    slot_failed  <= |burst || several_failed;
                    marker_wrong <= (word_good[0] && raw_marker[0] != expected_marker) ||
                                    (|(aligned_good & (aligned_marker ^ {8{expected_aligned}})));
                end

                default: state <= S_HUNT0;
            endcase

            // loss score once the lanes are locked
            if (checked) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (!locked[i] || state < S_HUNT)
                        score[i] <= 5'd0;
                    else if (!word_good[i])
                        score[i] <= (score[i] > 5'd27) ? 5'd31 : score[i] + 5'd4;
                    else if (score[i] != 5'd0)
                        score[i] <= score[i] - 5'd1;
                end
            end

            if (slot_failed || marker_wrong)
                loss <= 1'b1;
            if (marker_wrong)
                marker_fault <= 1'b1;

            // a burst on a lane that lane alignment relies on
            if (state >= S_HUNT && (|(burst & locked) || !locked[0]))
                loss <= 1'b1;
            if (loss)
                loss <= 1'b0;

            // any loss repeats the whole alignment
            if (loss || force_realign || hold_alignment) begin
                state        <= S_HUNT0;
                slot_failed  <= 1'b0;
                marker_wrong <= 1'b0;
                hunt         <= 8'b0;
                locked       <= 8'b0;
                marker_found <= 8'b0;
                for (i = 0; i < 8; i = i + 1) begin
                    word_delay[i] <= 2'd0;
                    score[i]      <= 5'd0;
                    good_count[i] <= 7'd0;
                    run_words[i]  <= 12'd0;
                end
            end
        end
    end

`ifndef SYNTHESIS
    // The checks wait for a clock edge inside the first rx_rst, because the state they read
    // is arbitrary until then and the receive clock can run long before the first reset.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // The lanes form the header alternation a cycle ahead against the last header, so
    // extractions in consecutive cycles are allowed only at the grid shift of lane 0,
    // whose check restarts, while lanes 1 to 7 are not hunting.
    reg restarted = 1'b0;

    always @(posedge clk) begin
        restarted <= restart_check[0];
        if (reset_seen && !rst && extract && extract_d && ((hunt[0] && !restarted) || |hunt[7:1]))
            $fatal(1, "%m: extractions in consecutive cycles while a hunting lane checks the header alternation formed a cycle ahead");
    end

    // The flags after the word delay are registered at the extraction, so the word
    // delay must not change between an extraction and the checks that use it.
    reg [1:0] delay_taken [0:7];
    integer lane_number;

    always @(posedge clk) begin
        if (reset_seen && !rst && checked && (state == S_ALIGNED || (state == S_VERIFY && !window_open)))
            for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
                if (word_delay[lane_number] != delay_taken[lane_number])
                    $fatal(1, "%m: the word delay of lane %0d changed between its extraction and the checks that use it", lane_number);
        if (extract)
            for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
                delay_taken[lane_number] <= word_delay[lane_number];
    end

    // A slot whose checks failed reaches loss two cycles after its check, which must
    // leave the aligned state before the next slot is checked.
    reg slot_lost = 1'b0;

    always @(posedge clk)
        if (rst || state != S_ALIGNED) begin
            slot_lost <= 1'b0;
        end else begin
            if (reset_seen && checked && slot_lost)
                $fatal(1, "%m: a slot is checked while aligned after the checks of the slot before it failed");
            if (slot_failed || marker_wrong)
                slot_lost <= 1'b1;
        end
`endif

    // samples carry no reset, which keeps rx_rst off their enables
    integer s;

    always @(posedge clk)
        if (checked && state == S_ALIGNED)
            for (s = 0; s < 8; s = s + 1)
                sample[12*s +: 12] <= aligned_good[s] ? aligned_word[s][13:2] : 12'd0;

    // the flag crosses to core_clk, so it leaves a register
    always @(posedge clk or posedge rst)
        if (rst)
            aligned <= 1'b0;
        else
            aligned <= (state == S_ALIGNED);

    // input delay steps, one lane at a time
    reg [6:0] delay_target [0:7];
    reg [6:0] delay_taps   [0:7];
    reg [6:0] delay_next   [0:7];
    reg [7:0] delay_differs;
    reg [7:0] delay_above;
    reg [7:0] delay_lane;
    reg       delay_pulse;

    integer d;

    initial begin
        for (d = 0; d < 8; d = d + 1) begin
            delay_taps[d]   = 7'd0;
        end
        delay_lane      = 8'b0000_0001;
        delay_pulse     = 1'b0;
        delay_move      = 8'b0;
        delay_direction = 8'b0;
    end

    // every lane compares and forms its next tap, so the lane pick only enables the step
    always @(*)
        for (d = 0; d < 8; d = d + 1) begin
            delay_differs[d] = (delay_taps[d] != delay_target[d]);
            delay_above[d]   = (delay_taps[d] > delay_target[d]);
            delay_next[d]    = delay_above[d] ? delay_taps[d] - 7'd1 : delay_taps[d] + 7'd1;
        end

    wire [7:0] delay_step = delay_lane & delay_differs & {8{!delay_pulse}};

    // the register read takes the reached flags from registers, so they follow a
    // target write one cycle later than the stepper does
    reg [7:0] delay_reached;
    integer   step;

    always @(posedge clk) begin
        delay_reached <= ~delay_differs;
        delay_move  <= delay_step;
        delay_pulse <= |delay_step;
        if (!(|delay_step))
            delay_lane <= {delay_lane[6:0], delay_lane[7]};
        for (step = 0; step < 8; step = step + 1)
            if (delay_step[step]) begin
                delay_direction[step] <= delay_above[step];
                delay_taps[step]      <= delay_next[step];
            end
    end

    // counters and delay targets, kept through rx_rst, cleared by sys_rst and by a write
    reg [15:0] realign_count;
    reg [15:0] header_count;
    reg [15:0] parity_count;
    reg [15:0] marker_count;
    reg [15:0] slip_count;
    integer    clear;

    function [15:0] saturate_add(input [15:0] count, input [3:0] amount);
        saturate_add = (count > 16'hffff - {12'd0, amount}) ? 16'hffff : count + {12'd0, amount};
    endfunction

    // A write is taken into a register and performed and acknowledged in the next cycle, so
    // rx_rst reaches the counters through one flip-flop instead of their data inputs. A write
    // is performed exactly when it is acknowledged, so the register bridge can tell a performed
    // write from one cut off by the reset.
    reg        write_taken;
    reg [9:0]  write_addr;
    reg [6:0]  write_data;
    wire       clear_write = write_taken;

    always @(posedge clk or posedge rst)
        if (rst)
            write_taken <= 1'b0;
        else
            write_taken <= reg_write;

    always @(posedge clk)
        if (reg_write) begin
            write_addr <= reg_addr;
            write_data <= reg_wdata[6:0];
        end

    always @(posedge clk or posedge config_rst) begin
        if (config_rst) begin
            realign_count <= 16'd0;
            header_count  <= 16'd0;
            parity_count  <= 16'd0;
            marker_count  <= 16'd0;
            slip_count    <= 16'd0;
            for (clear = 0; clear < 8; clear = clear + 1)
                delay_target[clear] <= 7'd0;
        end else begin
            if (clear_write && write_addr == 10'h008)
                realign_count <= 16'd0;
            else if (loss || force_realign)
                realign_count <= saturate_add(realign_count, 4'd1);

            if (clear_write && write_addr == 10'h00c)
                header_count <= 16'd0;
            else
                header_count <= saturate_add(header_count, header_event);

            if (clear_write && write_addr == 10'h010)
                parity_count <= 16'd0;
            else
                parity_count <= saturate_add(parity_count, parity_event);

            if (clear_write && write_addr == 10'h014)
                marker_count <= 16'd0;
            else if (marker_fault)
                marker_count <= saturate_add(marker_count, 4'd1);

            if (clear_write && write_addr == 10'h018)
                slip_count <= 16'd0;
            else if (slipped)
                slip_count <= saturate_add(slip_count, 4'd1);

            if (clear_write && write_addr[9:5] == 5'b00010)
                delay_target[write_addr[4:2]] <= write_data;
        end
    end

    // register port, silent while rx_rst is asserted; a read or a write is acknowledged in
    // the next cycle
    reg read_ack;

    assign reg_ack = clear_write || read_ack;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_ack      <= 1'b0;
            reg_rdata     <= 32'd0;
            force_realign <= 1'b0;
        end else begin
            read_ack      <= reg_read;
            force_realign <= write_taken && write_addr == 10'h004 && write_data[0];
            reg_rdata     <= 32'd0;
            if (reg_read) begin
                casez (reg_addr)
                    10'h000: reg_rdata <= {15'd0, bit_offset, locked, 2'd0, state, run, (state == S_HUNT), aligned};
                    10'h008: reg_rdata <= {16'd0, realign_count};
                    10'h00c: reg_rdata <= {16'd0, header_count};
                    10'h010: reg_rdata <= {16'd0, parity_count};
                    10'h014: reg_rdata <= {16'd0, marker_count};
                    10'h018: reg_rdata <= {16'd0, slip_count};
                    10'b00001???00: reg_rdata <= {22'd0, word_delay[reg_addr[4:2]], 4'd0, position[reg_addr[4:2]]};
                    10'b00010???00: reg_rdata <= {15'd0, delay_reached[reg_addr[4:2]], 9'd0, delay_target[reg_addr[4:2]]};
                    default: reg_rdata <= 32'd0;
                endcase
            end
        end
    end

endmodule
