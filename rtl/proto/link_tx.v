module link_tx #(
    parameter integer FRAME_SAMPLES = 2048,
    parameter integer LAUNCH_SLOTS  = 164,
    parameter integer DRAIN_SAMPLES = 256,
    parameter integer MEASURE_CYCLES = 64,
    parameter integer CENTER_STEPS  = 11,
    parameter integer SEARCH_STEPS  = 64,
    parameter integer ADDR_BITS     = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 config_rst,
    input  wire                 run_async,
    input  wire                 align_request_async,
    input  wire                 rx_phase,
    input  wire                 rx_frame,
    input  wire [1:0]           rx_slot_phase,
    input  wire                 rx_bit_offset,

    output reg                  phase_step,
    output reg                  aligned,
    output reg                  fault,
    output reg                  held,

    output wire                 fifo_clear,
    output reg                  fifo_read,
    input  wire [80:0]          fifo_head,
    input  wire [ADDR_BITS:0]   fifo_level,

    output reg  [23:0]          gear,

    input  wire                 reg_write,
    input  wire                 reg_read,
    input  wire [9:0]           reg_addr,
    input  wire [31:0]          reg_wdata,
    output wire                 reg_ack,
    output reg  [31:0]          reg_rdata
);

    // controls from the link-path start
    wire run;
    wire align_request;
    wire bit_offset;

    cdc_sync #(.WIDTH(3)) control_sync (
        .clk(clk),
        .in({run_async, align_request_async, rx_bit_offset}),
        .out({run, align_request, bit_offset})
    );

    // the fifo side and the hold answer follow run only, never tx_rst
    initial held = 1'b1;

    always @(posedge clk)
        held <= !run;

    assign fifo_clear = !run;

    // Phase detector. The rx_clk toggle is sampled on a rising edge and on the
    // following falling edge, so the two agree while the rising edge lies in the
    // first half of an rx_clk cycle after the toggle changes.
    reg detect_rise;
    reg detect_fall;
    reg [1:0] detect_stage;

    always @(posedge clk)
        detect_rise <= rx_phase;

    always @(negedge clk)
        detect_fall <= rx_phase;

    always @(posedge clk)
        detect_stage <= {detect_stage[0], detect_rise == detect_fall};

    wire detect_agree = detect_stage[1];

    // Slot reference and slot phase, captured on the same edge as the
    // detector. The frame toggle flips in the receive slot phase 0, which
    // becomes transmit cycle 0.
    reg  [2:0] frame_capture;
    reg  [1:0] phase_capture;
    reg  [1:0] cycle;
    reg        word_start;
    reg        sending;

    // The word grid takes the receive slot phase only while the lanes are low, and counts on
    // its own while they carry words. rx_rst freezes or moves the receive phase at once, and
    // the word under way must still leave whole. The second stage holds the decoded cycle and
    // word start, which fan out to the whole framer and gearbox.
    wire [1:0] cycle_next = sending ? cycle + 2'd1 : {phase_capture[1], ^phase_capture} - 2'd1;

    always @(posedge clk) begin
        frame_capture <= {frame_capture[1:0], rx_frame};
        phase_capture <= rx_slot_phase;
        cycle         <= cycle_next;
        word_start    <= (cycle_next == 2'd0);
    end

    wire frame_event = frame_capture[2] ^ frame_capture[1];

    localparam integer MEASURE_END = MEASURE_CYCLES - 1;
    localparam integer MEASURE_MID = MEASURE_CYCLES / 2;
    localparam integer FRAME_END   = FRAME_SAMPLES - 1;
    localparam integer DRAIN_END   = DRAIN_SAMPLES - 1;
    localparam [6:0]  LAST_MEASURE = MEASURE_END[6:0];
    localparam [6:0]  ALL_AGREE    = MEASURE_CYCLES[6:0];
    localparam [6:0]  HALF_AGREE   = MEASURE_MID[6:0];
    localparam [10:0] LAST_SLOT    = FRAME_END[10:0];
    localparam [8:0]  LAST_DRAIN   = DRAIN_END[8:0];
    localparam [ADDR_BITS:0] FULL_MARK = (1 << ADDR_BITS) - 1;

    // Divider alignment by link PLL phase steps, each 1/8 of a VCO period (5 ns / 24)
    // later. The search steps until the detector disagrees, then on until it agrees
    // again, which puts the rising edge just past a toggle change, and then moves
    // CENTER_STEPS further to the middle of the agreeing half. The reference route of the
    // link PLL therefore never enters the result.
    localparam [2:0] A_IDLE    = 3'd0,
                     A_MEASURE = 3'd1,
                     A_DECIDE  = 3'd2,
                     A_SETTLE  = 3'd3,
                     A_DONE    = 3'd4,
                     A_STEP    = 3'd5;

    localparam [1:0] SEEK_LEAVE  = 2'd0,
                     SEEK_EDGE   = 2'd1,
                     SEEK_CENTER = 2'd2,
                     SEEK_CHECK  = 2'd3;

    localparam [6:0] LAST_SEARCH = SEARCH_STEPS[6:0];
    localparam [4:0] LAST_CENTER = CENTER_STEPS[4:0];

    reg [2:0] align_state;
    reg [1:0] seek;
    reg [6:0] measure_count;
    reg [6:0] agree_count;
    reg [6:0] first_agree;
    reg [6:0] final_agree;
    reg [6:0] steps_taken;
    reg [4:0] center_count;
    reg       measured_once;
    reg       margin_warning;
    reg [4:0] settle;
    reg       margin_event;
    reg       step_event;

    wire agreeing = agree_count >= HALF_AGREE;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            align_state    <= A_IDLE;
            seek           <= SEEK_LEAVE;
            measure_count  <= 7'd0;
            agree_count    <= 7'd0;
            measured_once  <= 1'b0;
            steps_taken    <= 7'd0;
            center_count   <= 5'd0;
            settle         <= 5'd0;
            phase_step     <= 1'b0;
            aligned        <= 1'b0;
            first_agree    <= 7'd0;
            final_agree    <= 7'd0;
            margin_event   <= 1'b0;
            step_event     <= 1'b0;
        end else begin
            phase_step   <= 1'b0;
            margin_event <= 1'b0;
            step_event   <= 1'b0;
            case (align_state)
                A_IDLE: begin
                    aligned       <= 1'b0;
                    measured_once <= 1'b0;
                    seek          <= SEEK_LEAVE;
                    steps_taken   <= 7'd0;
                    if (align_request) begin
                        measure_count <= 7'd0;
                        agree_count   <= 7'd0;
                        align_state   <= A_MEASURE;
                    end
                end

                A_MEASURE: begin
                    measure_count <= measure_count + 7'd1;
                    agree_count   <= agree_count + detect_agree;
                    if (measure_count == LAST_MEASURE)
                        align_state <= A_DECIDE;
                end

                A_DECIDE: begin
                    if (!measured_once)
                        first_agree <= agree_count;
                    final_agree   <= agree_count;
                    measured_once <= 1'b1;
                    align_state   <= A_STEP;
                    case (seek)
                        SEEK_LEAVE: if (!agreeing)
                            seek <= SEEK_EDGE;
                        SEEK_EDGE: if (agreeing) begin
                            seek         <= SEEK_CENTER;
                            center_count <= 5'd1;
                        end
                        default: begin
                            if (agree_count != ALL_AGREE)
                                margin_event <= 1'b1;
                            aligned     <= 1'b1;
                            align_state <= A_DONE;
                        end
                    endcase

                    // a phase that never moves is reported and kept, as the start cannot wait
                    if (seek != SEEK_CHECK && steps_taken == LAST_SEARCH) begin
                        margin_event <= 1'b1;
                        aligned      <= 1'b1;
                        align_state  <= A_DONE;
                    end
                end

                A_STEP: begin
                    phase_step  <= 1'b1;
                    step_event  <= 1'b1;
                    steps_taken <= steps_taken + 7'd1;
                    settle      <= 5'd0;
                    align_state <= A_SETTLE;
                end

                A_SETTLE: begin
                    settle <= settle + 5'd1;
                    if (settle == 5'd31) begin
                        if (seek == SEEK_CENTER && center_count != LAST_CENTER) begin
                            center_count <= center_count + 5'd1;
                            align_state  <= A_STEP;
                        end else begin
                            if (seek == SEEK_CENTER)
                                seek <= SEEK_CHECK;
                            measure_count <= 7'd0;
                            agree_count   <= 7'd0;
                            align_state   <= A_MEASURE;
                        end
                    end
                end

                A_DONE: if (!align_request)
                    align_state <= A_IDLE;

                default: align_state <= A_IDLE;
            endcase
        end
    end

`ifndef SYNTHESIS
    // The checks wait for a clock edge inside the first tx_rst, because the state they read
    // is arbitrary until then and the link PLL runs tx_clk before the first reset.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // phase step pulse and spacing
    reg [5:0] step_gap = 6'd63;

    always @(posedge clk) begin
        if (reset_seen && !rst && phase_step && step_gap < 6'd33)
            $fatal(1, "%m: a link PLL phase step %0d tx_clk periods after the one before, against one period high and 33 apart", step_gap);
        if (phase_step)
            step_gap <= 6'd1;
        else if (step_gap != 6'd63)
            step_gap <= step_gap + 6'd1;
    end
`endif

    always @(posedge clk or posedge rst)
        if (rst)
            margin_warning <= 1'b0;
        else if (align_state == A_MEASURE && measure_count == 7'd0 && !measured_once)
            margin_warning <= 1'b0;
        else if (margin_event)
            margin_warning <= 1'b1;

    // output framer
    localparam [2:0] F_IDLE  = 3'd0,
                     F_DRAIN = 3'd1,
                     F_WAIT  = 3'd2,
                     F_SEEK  = 3'd3,
                     F_READY = 3'd4,
                     F_RUN   = 3'd5;

    reg  [2:0]  framer_state;
    reg  [10:0] slot;
    reg  [8:0]  drained;
    reg  [10:0] launch_slots;
    reg  [ADDR_BITS:0] launch_fill = 0;
    reg         launch_event;
    reg         fault_event;

    wire        head_ready  = fifo_level != 0;
    wire        head_marker = head_ready && fifo_head[80];
    // The launch compare is held in a register, set whenever slot moves, so that the
    // framer's decision sees one flip-flop instead of an 11-bit compare. A write of
    // launch_slots takes up to two cycles longer to reach it, which the check below allows.
    reg  [10:0] launch_before;
    reg         launch_zero;
    reg         launch_match;
    wire        launch_slot = launch_match;

    always @(posedge clk) begin
        launch_before <= (launch_slots == 11'd0) ? LAST_SLOT : launch_slots - 11'd1;
        launch_zero   <= launch_slots == 11'd0;
    end

    // transmit word
    reg  [80:0] outgoing;
    reg         outgoing_valid;
    wire [83:0] payload;

    reg  header_parity;
    wire parity_kept = header_parity == launch_slots[0];

    // The word is loaded at word starts only, and the framer's state, faults and tx_rst never
    // reach a word under way. A head that faults leaves as an idle word.
    wire head_fault = !head_ready || fifo_level >= FULL_MARK || fifo_head[80] != launch_slot;
    wire send_head  = run && aligned &&
                      ((framer_state == F_READY && launch_slot && parity_kept) ||
                       (framer_state == F_RUN && !head_fault));
    wire frame_reset = framer_state == F_WAIT && frame_event;

    always @(posedge clk)
        if (word_start)
            outgoing <= fifo_head;

    assign payload[80:0] = outgoing_valid ? outgoing : 81'd0;
    assign payload[81]   = ^payload[27:0];
    assign payload[82]   = ^payload[55:28];
    assign payload[83]   = ^payload[80:56];

    // header is 01 on the launch slot and alternates from there
    reg  [1:0]  header;
    reg  [95:0] words;
    integer l;

    // Every phase step moves tx_clk against the captured slot phase, which cuts the idle
    // words at random nibbles, so the lanes carry all-zero words until the alignment is
    // done. They start and stop at word starts only. sys_rst alone stops them at once.
    always @(posedge clk or posedge config_rst)
        if (config_rst) begin
            sending        <= 1'b0;
            outgoing_valid <= 1'b0;
            header         <= 2'b00;
        end else if (word_start) begin
            sending        <= aligned;
            outgoing_valid <= send_head;
            if (!aligned)
                header <= 2'b00;
            else
                header <= ((slot[0] && !frame_reset) ^ header_parity) ? 2'b10 : 2'b01;
        end

    // The header parity follows launch_slots only while the lanes are low, so a write of an
    // odd step never repeats a header. The launch slot it moves to is then taken as a fault.
    always @(posedge clk or posedge config_rst)
        if (config_rst)
            header_parity <= LAUNCH_SLOTS[0];
        else if (!aligned)
            header_parity <= launch_slots[0];

    integer w;

    always @(*)
        for (w = 0; w < 6; w = w + 1)
            words[16*w +: 16] = {header, payload[14*w +: 14]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            framer_state   <= F_IDLE;
            slot           <= 11'd0;
            launch_match   <= 1'b0;
            drained        <= 9'd0;
            fifo_read      <= 1'b0;
            fault          <= 1'b0;
            launch_event   <= 1'b0;
            fault_event    <= 1'b0;
        end else begin
            fifo_read    <= 1'b0;
            launch_event <= 1'b0;
            fault_event  <= 1'b0;

            if (cycle == 2'd3) begin
                slot         <= (slot == LAST_SLOT) ? 11'd0 : slot + 11'd1;
                launch_match <= slot == launch_before;
            end

            case (framer_state)
                F_IDLE: begin
                    drained <= 9'd0;
                    if (run && aligned && !fault)
                        framer_state <= F_DRAIN;
                end

                // samples from before the start carry stale markers
                F_DRAIN: begin
                    if (head_ready && !fifo_read) begin
                        fifo_read <= 1'b1;
                        drained   <= drained + 9'd1;
                    end
                    if (drained == LAST_DRAIN)
                        framer_state <= F_WAIT;
                end

                F_WAIT: begin
                    if (head_ready && !fifo_read)
                        fifo_read <= 1'b1;
                    if (frame_event) begin
                        slot         <= 11'd0;
                        launch_match <= launch_zero;
                        framer_state <= F_SEEK;
                    end
                end

                F_SEEK: begin
                    if (head_ready && !fifo_read && !head_marker)
                        fifo_read <= 1'b1;
                    if (head_marker && !fifo_read)
                        framer_state <= F_READY;
                    if (word_start && launch_slot) begin
                        fault        <= 1'b1;
                        fault_event  <= 1'b1;
                        framer_state <= F_IDLE;
                    end
                end

                F_READY: if (word_start && launch_slot) begin
                    if (parity_kept) begin
                        fifo_read    <= 1'b1;
                        launch_fill  <= fifo_level;
                        launch_event <= 1'b1;
                        framer_state <= F_RUN;
                    end else begin
                        fault        <= 1'b1;
                        fault_event  <= 1'b1;
                        framer_state <= F_IDLE;
                    end
                end

                F_RUN: begin
                    if (word_start) begin
                        fifo_read <= 1'b1;
                        if (head_fault) begin
                            fault        <= 1'b1;
                            fault_event  <= 1'b1;
                            framer_state <= F_IDLE;
                        end
                    end
                    if (frame_event && !(slot == 11'd0 && word_start)) begin
                        fault        <= 1'b1;
                        fault_event  <= 1'b1;
                        framer_state <= F_IDLE;
                    end
                end

                default: framer_state <= F_IDLE;
            endcase

            if (!run || !aligned) begin
                framer_state <= F_IDLE;
                fifo_read    <= 1'b0;
                fault        <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // the registered launch compare equals the direct one at every word start, unless
    // launch_slots was written in the four cycles before it
    reg [10:0] launch_seen [0:3];
    reg [2:0]  match_valid = 3'd0;

    always @(posedge clk) begin
        launch_seen[0] <= launch_slots;
        launch_seen[1] <= launch_seen[0];
        launch_seen[2] <= launch_seen[1];
        launch_seen[3] <= launch_seen[2];
        match_valid <= rst ? 3'd0 : (match_valid == 3'd7 ? 3'd7 : match_valid + 3'd1);
        if (word_start && reset_seen && !rst && match_valid == 3'd7 && launch_seen[3] == launch_slots &&
            launch_seen[2] == launch_slots && launch_seen[1] == launch_slots &&
            launch_seen[0] == launch_slots && launch_match != (slot == launch_slots))
            $fatal(1, "%m: the registered launch compare disagrees with slot %0d against launch slot %0d",
                   slot, launch_slots);
    end

    // Each read is decided from the level and head of the cycle before it takes effect,
    // so reads of the transmit bridge must be at least two cycles apart.
    reg read_before = 1'b0;

    always @(posedge clk) begin
        read_before <= fifo_read;
        if (reset_seen && !rst && fifo_read && read_before)
            $fatal(1, "%m: the transmit bridge is read in consecutive cycles, before the level and head show the first read");
    end
`endif

    // gearbox, first bit in gear[0] of each lane, one bit later when lane 0 of
    // the receive link sits one bit into its gearbox word
    reg  [5:0]  last_bit;
    reg  [23:0] nibble;
    reg         shift;

    integer n;

    always @(*)
        for (n = 0; n < 6; n = n + 1)
            case (cycle)
                2'd1: nibble[4*n +: 4] = {words[16*n+12], words[16*n+13], words[16*n+14], words[16*n+15]};
                2'd2: nibble[4*n +: 4] = {words[16*n+8],  words[16*n+9],  words[16*n+10], words[16*n+11]};
                2'd3: nibble[4*n +: 4] = {words[16*n+4],  words[16*n+5],  words[16*n+6],  words[16*n+7]};
                default: nibble[4*n +: 4] = {words[16*n+0], words[16*n+1], words[16*n+2], words[16*n+3]};
            endcase

    // the bit offset is held while words leave, since rx_rst clears it at once
    always @(posedge clk)
        if (!sending)
            shift <= bit_offset;

    always @(posedge clk) begin
        for (l = 0; l < 6; l = l + 1) begin
            last_bit[l]    <= nibble[4*l+3];
            gear[4*l +: 4] <= shift ? {nibble[4*l+2 -: 3], last_bit[l]} : nibble[4*l +: 4];
        end
    end

    // launch offset and counters, kept through tx_rst, cleared by sys_rst and by a write
    reg [15:0] margin_count;
    reg [15:0] fault_count;
    reg [15:0] launch_count;
    reg [15:0] step_count;

    // a write is performed exactly when it is acknowledged, so the register bridge can
    // tell a performed write from one cut off by the reset
    wire clear_write = reg_write && !rst;

    always @(posedge clk or posedge config_rst) begin
        if (config_rst) begin
            launch_slots <= LAUNCH_SLOTS[10:0];
            margin_count <= 16'd0;
            fault_count  <= 16'd0;
            launch_count <= 16'd0;
            step_count   <= 16'd0;
        end else begin
            if (clear_write && reg_addr == 10'h004)
                launch_slots <= reg_wdata[10:0];

            if (clear_write && reg_addr == 10'h00c)
                margin_count <= 16'd0;
            else if (margin_event && margin_count != 16'hffff)
                margin_count <= margin_count + 16'd1;

            if (clear_write && reg_addr == 10'h010)
                fault_count <= 16'd0;
            else if (fault_event && fault_count != 16'hffff)
                fault_count <= fault_count + 16'd1;

            if (clear_write && reg_addr == 10'h014)
                launch_count <= 16'd0;
            else if (launch_event && launch_count != 16'hffff)
                launch_count <= launch_count + 16'd1;

            if (clear_write && reg_addr == 10'h01c)
                step_count <= 16'd0;
            else if (step_event && step_count != 16'hffff)
                step_count <= step_count + 16'd1;
        end
    end

    // register port, silent while tx_rst is asserted; a write is acknowledged in its own
    // cycle, a read in the next
    reg read_ack;

    assign reg_ack = clear_write || read_ack;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            read_ack  <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            read_ack  <= reg_read;
            reg_rdata <= 32'd0;
            if (reg_read)
                case (reg_addr)
                    10'h000: reg_rdata <= {24'd0, bit_offset, framer_state, margin_warning,
                                           run, framer_state == F_RUN, aligned};
                    10'h004: reg_rdata <= {21'd0, launch_slots};
                    10'h008: reg_rdata <= {9'd0, steps_taken, 1'b0, first_agree, 1'b0, final_agree};
                    10'h00c: reg_rdata <= {16'd0, margin_count};
                    10'h010: reg_rdata <= {16'd0, fault_count};
                    10'h014: reg_rdata <= {16'd0, launch_count};
                    10'h018: reg_rdata <= {{(31 - ADDR_BITS){1'b0}}, launch_fill};
                    10'h01c: reg_rdata <= {16'd0, step_count};
                    default: reg_rdata <= 32'd0;
                endcase
        end
    end

endmodule
