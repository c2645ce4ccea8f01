module eq_ctrl (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_config,
    input  wire         ce,
    input  wire         phase,

    // sample flags, valid in phase 0
    input  wire         marker,
    input  wire         restart,

    input  wire         reg_write,
    input  wire         reg_read,
    input  wire [9:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    // search
    output reg  [31:0]  sample_n,
    output wire         hold_active,
    output wire         pass_request,
    output wire [6:0]   search_ratio,
    input  wire         search_busy,
    input  wire [3:0]   search_entry,
    input  wire         entry_start,
    input  wire         result_valid,
    input  wire [3:0]   result_entry,
    input  wire         result_pass,
    input  wire         result_frame,
    input  wire [7:0]   result_delay,
    input  wire [5:0]   result_lag,
    input  wire [47:0]  result_weight,
    input  wire         result_half,
    input  wire         result_bin,
    input  wire         pass_done,

    // search events for the datapath, one period later
    output reg  [15:0]  search_block,
    output reg  [15:0]  search_result,
    output reg          search_pass,
    output reg          search_frame,
    output reg  [7:0]   search_delay,
    output reg  [5:0]   search_lag,
    output reg  [47:0]  search_weight,
    output reg          search_half,
    output reg          search_bin,
    output reg          search_move,
    output reg          search_load,
    output wire         flags_clear,
    output reg          unblock,

    // control word of the period, registered at the end of phase 0, and its
    // next value for the slices' own copies
    output reg  [41:0]  control_word,
    output wire [41:0]  control_next,

    // acquisition and leakage fields of the period, for the slices' LMS
    output wire [25:0]  acquire_next,
    input  wire [31:0]  acquire_status,

    // datapath status, registered in the slices
    // per slice: the state of the entry read (lag, warming, refused, failed, delay),
    // the delay of the entry searched, the switch {valid, entry, search, peak,
    // delay, shift} and the refusal {valid, entry, shift}
    input  wire [67:0]  entry_read,
    input  wire [31:0]  searched_delays,
    input  wire [63:0]  switch_events,
    input  wire [23:0]  refusal_events,

    output reg          event_valid,
    output reg  [39:0]  event_code,
    output reg  [31:0]  event_sample
);

    localparam [1:0] IDLE = 2'd0, SEARCH = 2'd1, TRAIN = 2'd2, TRACK = 2'd3;
    localparam [8:0] R_HOLD = 9'd276;
    localparam [23:0] ACQUIRE_RESET = 24'h000066;
    localparam [23:0] ACQUIRE_FIELDS = 24'h0fff7f;

    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    // configuration, kept through core reset
    reg [3:0] control;
    reg [4:0] mu_train;
    reg [4:0] mu_track;
    reg [3:0] energy_beta;
    reg [3:0] recenter_tau;
    reg [6:0] ratio;
    reg [7:0] train_frames;
    reg [3:0] phase_kp;
    reg [4:0] phase_ki;
    reg [23:0] acquire;

    wire auto_start      = control[0];
    wire lms_enable      = control[1];
    wire recenter_enable = control[2];
    wire phase_enable    = control[3];

    wire [4:0]  mu_acquire   = acquire[4:0];
    wire        leak_enable  = acquire[5];
    wire        load_enable  = acquire[6];
    wire [11:0] stage_length = acquire[19:8];

    assign search_ratio = ratio;

    // register writes take effect from a whole period: a write in phase 0
    // waits for the end of phase 1, any other write is applied at once
    reg        staged;
    reg [9:0]  staged_addr;
    reg [31:0] staged_data;

    wire       commit = (reg_write | staged) & ~c0;
    wire [9:0]  commit_addr = staged ? staged_addr : reg_addr;
    wire [31:0] commit_data = staged ? staged_data : reg_wdata;
    wire       commit_command = commit & (commit_addr[9:2] == 8'h01);

    always @(posedge clk or posedge rst_config)
        if (rst_config) begin
            control <= 4'hf;
            mu_train <= 5'd5;
            mu_track <= 5'd7;
            energy_beta <= 4'd8;
            recenter_tau <= 4'd10;
            ratio <= 7'd14;
            train_frames <= 8'd1;
            phase_kp <= 4'd2;
            phase_ki <= 5'd11;
            acquire <= ACQUIRE_RESET;
        end else if (commit) begin
            case (commit_addr[9:2])
                8'h00: control <= commit_data[3:0];
                8'h03: mu_train <= commit_data[4:0];
                8'h04: mu_track <= commit_data[4:0];
                8'h05: energy_beta <= commit_data[3:0];
                8'h06: recenter_tau <= commit_data[3:0];
                8'h07: ratio <= commit_data[6:0];
                8'h08: train_frames <= commit_data[7:0];
                8'h09: phase_kp <= commit_data[3:0];
                8'h0a: phase_ki <= commit_data[4:0];
                8'h0b: acquire <= commit_data[23:0] & ACQUIRE_FIELDS;
                default: ;
            endcase
        end

    always @(posedge clk or posedge rst_config)
        if (rst_config) begin
            staged <= 1'b0;
            staged_addr <= 10'd0;
            staged_data <= 32'd0;
        end else if (reg_write & c0) begin
            staged <= 1'b1;
            staged_addr <= reg_addr;
            staged_data <= reg_wdata;
        end else if (commit) begin
            staged <= 1'b0;
        end

    // period state
    reg         fresh;
    reg  [1:0]  mode;
    reg  [8:0]  train_count;
    reg  [8:0]  hold;
    reg  [11:0] frame_position;
    reg  [11:0] lead_position;
    reg  [127:0] marker_line;
    reg         command_pass;
    reg         command_train;
    reg         command_track;

    wire [1:0]  mode_now = fresh ? (auto_start ? SEARCH : IDLE) : mode;
    wire [8:0]  hold_now = restart ? R_HOLD : hold;
    wire        output_marker = marker_line[127];
    wire [11:0] position_now = output_marker ? 12'd0 :
                               (frame_position == 12'hfff) ? frame_position : frame_position + 1'b1;
    wire        adapting = mode_now == TRAIN | mode_now == TRACK;

    assign hold_active = hold != 9'd0;
    assign pass_request = c0 & ((fresh & auto_start) | command_pass);

    // u of the period two ahead, for the update schedule
    wire [11:0] lead_next = marker_line[125] ? 12'd0 :
                            (lead_position == 12'hfff) ? lead_position : lead_position + 1'b1;

    // pilot symbols of u, from the four pilot LFSRs
    // The state follows frame_position and always holds that of symbol u / 2 mod 256,
    // so it is reloaded on the marker and where u / 2 wraps, and held at u = 4095.
    localparam [63:0] PILOT_SEEDS = {16'hc0d9, 16'h7e22, 16'h3b5f, 16'hace1};
    localparam [15:0] PILOT_TAPS = 16'hb400;

    function [63:0] pilot_step;
        input [63:0] state;
        reg   [15:0] bits;
        integer stream, step;
        begin
            for (stream = 0; stream < 4; stream = stream + 1) begin
                bits = state[stream*16 +: 16];
                for (step = 0; step < 2; step = step + 1)
                    bits = (bits >> 1) ^ (bits[0] ? PILOT_TAPS : 16'd0);
                pilot_step[stream*16 +: 16] = bits;
            end
        end
    endfunction

    function [63:0] pilot_symbol_state;
        input integer symbol;
        integer count;
        begin
            pilot_symbol_state = PILOT_SEEDS;
            for (count = 0; count < symbol; count = count + 1)
                pilot_symbol_state = pilot_step(pilot_symbol_state);
        end
    endfunction

    localparam [63:0] PILOT_LAST = pilot_symbol_state(255);

    reg  [63:0] pilot_state;
    wire        pilot_wrap = frame_position[8:0] == 9'h1ff;
    wire [63:0] pilot_now = output_marker | (pilot_wrap & frame_position != 12'hfff) ? PILOT_SEEDS :
                            frame_position[0] & ~pilot_wrap ? pilot_step(pilot_state) : pilot_state;
    wire [7:0]  pilot_symbols = {pilot_now[49:48], pilot_now[33:32], pilot_now[17:16], pilot_now[1:0]};

    // the phase 0 values of the period, kept for the end of phase 1
    reg [1:0] period_mode;
    reg [8:0] period_hold;
    reg       period_marker;

    wire [8:0] count_next = train_count + {8'd0, period_marker};
    reg  [1:0] mode_next;
    reg  [8:0] train_next;

    // what a search result does to its entry: an unchanged delay leaves it
    // alone, a change of up to two samples projects its weights, a larger one
    // loads the peak weight, and so does every pass in SEARCH and IDLE,
    // where the weights were never adapted
    // A pass ends in TRAIN when it started from SEARCH or loaded a peak weight
    // into any entry, its last entry included.
    // The delay of the entry being searched is picked in its slice and
    // registered there and here every clock, so that the decision does not
    // wait for a read across the slices. It cannot change in the hundreds of
    // periods before the decision.
    reg        pass_peak;
    reg  [7:0] searched_delay;
    wire       untrained = period_mode == SEARCH | period_mode == IDLE;
    wire [8:0] result_step = {1'b0, result_delay} - {1'b0, searched_delay};

    always @(posedge clk)
        searched_delay <= searched_delays[7:0] | searched_delays[15:8] | searched_delays[23:16] |
                          searched_delays[31:24];
    wire       result_near = result_step[8:1] == 8'h00 | result_step[8:1] == 8'hff | result_step == 9'd2;
    wire       result_move = result_valid & result_pass & ((result_step != 9'd0) | untrained);
    wire       result_peak = result_move & (~result_near | untrained);

    always @(posedge clk or posedge rst)
        if (rst)
            pass_peak <= 1'b0;
        else if (c1)
            pass_peak <= ~pass_done & (pass_peak | result_peak);

    always @* begin
        mode_next = period_mode;
        train_next = train_count;
        if (period_mode == TRAIN) begin
            train_next = count_next;
            if (count_next >= {1'b0, train_frames})
                mode_next = TRACK;
        end
        if (period_mode != IDLE & pass_done & (period_mode == SEARCH | pass_peak | result_peak)) begin
            mode_next = TRAIN;
            train_next = 9'd0;
        end
        if (command_train) begin
            mode_next = TRAIN;
            train_next = 9'd0;
        end
        if (command_track)
            mode_next = TRACK;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            fresh <= 1'b1;
            mode <= IDLE;
            train_count <= 9'd0;
            hold <= R_HOLD;
            frame_position <= 12'hfff;
            pilot_state <= PILOT_LAST;
            lead_position <= 12'hfff;
            marker_line <= 128'd0;
            sample_n <= 32'd0;
            period_mode <= IDLE;
            period_hold <= 9'd0;
            period_marker <= 1'b0;
        end else if (c0) begin
            marker_line <= {marker_line[126:0], marker};
            frame_position <= position_now;
            pilot_state <= pilot_now;
            lead_position <= lead_next;
            period_mode <= mode_now;
            period_hold <= hold_now;
            period_marker <= output_marker;
        end else if (c1) begin
            fresh <= 1'b0;
            mode <= mode_next;
            train_count <= train_next;
            hold <= period_hold == 9'd0 ? 9'd0 : period_hold - 1'b1;
            sample_n <= sample_n + 1'b1;
        end

    // commands: the search request goes out in phase 0, mode commands act at
    // the end of the period they are in force for
    always @(posedge clk or posedge rst)
        if (rst) begin
            command_pass <= 1'b0;
            command_train <= 1'b0;
            command_track <= 1'b0;
        end else begin
            if (c0)
                command_pass <= 1'b0;
            if (c1) begin
                command_train <= 1'b0;
                command_track <= 1'b0;
            end
            if (commit_command) begin
                if (commit_data[0]) command_pass <= 1'b1;
                if (commit_data[1]) command_train <= 1'b1;
                if (commit_data[2]) command_track <= 1'b1;
            end
        end

    // control word
    // bits 41 phase-loop step, 40 LMS step, 39:37 schedule two periods ahead, 36 evaluate,
    // 35:32 tau, 31 loop, 30:27 kp, 26:22 ki, 21 update, 20:16 mu, 15:12 beta, 11 output marker,
    // 10 pilot block, 9:2 pilot symbols, 1 reference, 0 valid
    // u = 4095 has no symbol instants and makes no step of any kind
    wire symbol = ~position_now[0];
    wire scheduled = position_now != 12'hfff;
    wire symbol_end = position_now[0] & scheduled;
    wire reference_now = symbol & (hold_now == 9'd0) &
                         (mode_now == TRACK | (mode_now == TRAIN & position_now < 12'd512));

    assign control_next = {
        symbol_end,
        scheduled,
        lead_next[2:0],
        symbol_end & recenter_enable & (mode_now == TRACK) & (hold_now == 9'd0),
        recenter_tau,
        phase_enable, phase_kp, phase_ki,
        lms_enable & adapting,
        mode_now == TRAIN ? mu_train : mu_track,
        energy_beta,
        output_marker,
        position_now < 12'd512,
        pilot_symbols,
        reference_now,
        1'b1
    };

    // reference flags of the last L + 1 periods, flag k of period n - 1 - k in phase 0 of n
    // The first update pair of a period takes the error of n - L and the second that of n - L - 1.
    reg  [16:0] reference_line;

    always @(posedge clk or posedge rst)
        if (rst)
            reference_line <= 17'd0;
        else if (c0)
            reference_line <= {reference_line[15:0], reference_now};

    wire       tracking = mode_now == TRACK;
    wire       acquire_below = mu_acquire < mu_track;
    wire [4:0] first_step = acquire_below ? mu_acquire : mu_track;

    // bits 25:21 mu_track, 20:9 stage length, 8 first stage runs, 7:3 first step,
    // 2 stage count, 1 leakage, 0 TRACK
    assign acquire_next = {
        mu_track,
        stage_length,
        acquire_below & (stage_length != 12'd0),
        first_step,
        lms_enable & tracking & symbol & scheduled & reference_line[15],
        leak_enable & (position_now[0] ? reference_line[16] : reference_line[15]),
        tracking
    };

    always @(posedge clk or posedge rst)
        if (rst)
            control_word <= 42'd0;
        else if (c0)
            control_word <= control_next;

    // search events, moved to the datapath period
    reg       busy_before;
    reg [4:0] clear_line;

    always @(posedge clk or posedge rst)
        if (rst)
            busy_before <= 1'b0;
        else if (c0)
            busy_before <= search_busy;

    always @(posedge clk or posedge rst)
        if (rst) begin
            search_block <= 16'd0;
            search_result <= 16'd0;
            search_pass <= 1'b0;
            search_frame <= 1'b0;
            search_delay <= 8'd0;
            search_lag <= 6'd0;
            search_weight <= 48'd0;
            search_half <= 1'b0;
            search_bin <= 1'b0;
            search_move <= 1'b0;
            search_load <= 1'b0;
            clear_line <= 5'd0;
            unblock <= 1'b0;
        end else if (c1) begin
            unblock <= (mode_next == TRACK) & (period_mode != TRACK);
            search_block <= entry_start ? (16'd1 << search_entry) : 16'd0;
            search_result <= result_valid ? (16'd1 << result_entry) : 16'd0;
            search_pass <= result_pass;
            search_frame <= result_frame;
            search_delay <= result_delay;
            search_lag <= result_lag;
            search_weight <= result_weight;
            search_half <= result_half;
            search_bin <= result_bin & load_enable;
            search_move <= result_move;
            search_load <= result_peak;
            clear_line <= {clear_line[3:0], entry_start & ~busy_before};
        end

    assign flags_clear = clear_line[4];

    // counters
    // The counters that add more than one wrap and keep a sticky carry, which reads
    // as 0xffff, so the saturation costs one flip-flop and not a LUT per bit.
    reg [15:0] search_failures;
    reg [15:0] recenter_count;
    reg [15:0] refusal_count;
    reg [15:0] events_dropped;
    reg        recenter_full;
    reg        refusal_full;
    reg        dropped_full;

    // population counts as an adder tree, so the counters see a few levels and not a chain of 16 adds
    function [2:0] ones_4;
        input [3:0] bits;
        begin
            ones_4[0] = ^bits;
            ones_4[1] = ~&bits & ((bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) |
                                  (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]));
            ones_4[2] = &bits;
        end
    endfunction

    function [4:0] count_ones;
        input [15:0] bits;
        reg   [3:0] low;
        reg   [3:0] high;
        begin
            low = {1'b0, ones_4(bits[3:0])} + {1'b0, ones_4(bits[7:4])};
            high = {1'b0, ones_4(bits[11:8])} + {1'b0, ones_4(bits[15:12])};
            count_ones = {1'b0, low} + {1'b0, high};
        end
    endfunction

    // Each slice registers the switch of its entry at the end of the period
    // before the switch, and the copy here is taken every clock, so at the end
    // of phase 1 it holds the switch of the period before and n is already the
    // switch's sample.
    reg [63:0] switch_copy;

    // A refusal arrives in the phase 0 after its decision and is taken from
    // the copy in the phase 1 that follows, where n is still the same.
    reg [23:0] refusal_copy;

    always @(posedge clk or posedge rst)
        if (rst) begin
            switch_copy <= 64'd0;
            refusal_copy <= 24'd0;
        end else begin
            switch_copy <= switch_events;
            refusal_copy <= refusal_events;
        end

    // switch fields by entry
    reg [15:0]  switch_new;
    reg [15:0]  switch_search_new;
    reg [15:0]  switch_peak_new;
    reg [127:0] switch_delay_new;
    reg [47:0]  switch_shift_new;
    reg [3:0]   recenter_switch;
    reg [15:0]  refusal_new;
    reg [47:0]  refusal_shift_new;

    integer entry;
    always @* begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            switch_new[entry] = switch_copy[(entry / 4)*16 + 15] & (switch_copy[(entry / 4)*16 + 13 +: 2] == entry[1:0]);
            switch_search_new[entry] = switch_copy[(entry / 4)*16 + 12];
            switch_peak_new[entry] = switch_copy[(entry / 4)*16 + 11];
            switch_delay_new[entry*8 +: 8] = switch_copy[(entry / 4)*16 + 3 +: 8];
            switch_shift_new[entry*3 +: 3] = switch_copy[(entry / 4)*16 +: 3];
            refusal_new[entry] = c1 & refusal_copy[(entry / 4)*6 + 5] & (refusal_copy[(entry / 4)*6 + 3 +: 2] == entry[1:0]);
            refusal_shift_new[entry*3 +: 3] = refusal_copy[(entry / 4)*6 +: 3];
        end
        for (entry = 0; entry < 4; entry = entry + 1)
            recenter_switch[entry] = switch_copy[entry*16 + 15] & ~switch_copy[entry*16 + 12];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            search_failures <= 16'd0;
            recenter_count <= 16'd0;
            recenter_full <= 1'b0;
            refusal_count <= 16'd0;
            refusal_full <= 1'b0;
        end else begin
            if (c1 & result_valid & ~result_pass & ~&search_failures)
                search_failures <= search_failures + 1'b1;
            if (c1)
                {recenter_full, recenter_count} <= {recenter_full, 16'd0} |
                                                   ({1'b0, recenter_count} + {14'd0, ones_4(recenter_switch)});
            if (c1)
                {refusal_full, refusal_count} <= {refusal_full, 16'd0} |
                                                 ({1'b0, refusal_count} + {12'd0, count_ones(refusal_new)});
        end

    // register reads
    // An entry state read is answered a clock later than the others, because
    // the slices first register the state of entry reg_addr[3:2] of their own.
    wire        state_read = reg_read & (reg_addr[9:6] == 4'd1);
    reg         state_pending;
    wire [16:0] state_selected = entry_read[reg_addr[5:4]*17 +: 17];

    always @(posedge clk or posedge rst_config)
        if (rst_config) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            state_pending <= 1'b0;
        end else begin
            reg_ack <= commit | (reg_read & ~state_read) | state_pending;
            state_pending <= state_read;
            if (state_pending)
                reg_rdata <= {10'd0, state_selected[16:11], 5'd0, state_selected[10:0]};
            else if (reg_read & ~state_read)
                case (reg_addr[9:2])
                    8'h00: reg_rdata <= {28'd0, control};
                    8'h02: reg_rdata <= {events_dropped | {16{dropped_full}}, 7'd0, 1'b0, search_entry, hold_active,
                                         search_busy, mode_now};
                    8'h03: reg_rdata <= {27'd0, mu_train};
                    8'h04: reg_rdata <= {27'd0, mu_track};
                    8'h05: reg_rdata <= {28'd0, energy_beta};
                    8'h06: reg_rdata <= {28'd0, recenter_tau};
                    8'h07: reg_rdata <= {25'd0, ratio};
                    8'h08: reg_rdata <= {24'd0, train_frames};
                    8'h09: reg_rdata <= {28'd0, phase_kp};
                    8'h0a: reg_rdata <= {27'd0, phase_ki};
                    8'h0b: reg_rdata <= {8'd0, acquire};
                    8'h0c: reg_rdata <= {16'd0, search_failures};
                    8'h0d: reg_rdata <= {16'd0, recenter_count | {16{recenter_full}}};
                    8'h0e: reg_rdata <= {16'd0, refusal_count | {16{refusal_full}}};
                    8'h0f: reg_rdata <= sample_n;
                    8'h20: reg_rdata <= acquire_status;
                    default: reg_rdata <= 32'd0;
                endcase
        end

    // events
    localparam [2:0] EVENT_CONFIG = 3'd1, EVENT_COMMAND = 3'd2, EVENT_RECENTER = 3'd3,
                     EVENT_SEARCH_SWITCH = 3'd4, EVENT_FAILURE = 3'd5, EVENT_REFUSE = 3'd6, EVENT_MODE = 3'd7;

    // a refusal reaches the controller this many periods after the model's period
    localparam [31:0] REFUSAL_LAG = 32'd6;

    reg [23:0] stored_value;
    always @* begin
        case (commit_addr[9:2])
            8'h00: stored_value = {20'd0, commit_data[3:0]};
            8'h01: stored_value = {21'd0, commit_data[2:0]};
            8'h03, 8'h04, 8'h0a: stored_value = {19'd0, commit_data[4:0]};
            8'h05, 8'h06, 8'h09: stored_value = {20'd0, commit_data[3:0]};
            8'h07: stored_value = {17'd0, commit_data[6:0]};
            8'h08: stored_value = {16'd0, commit_data[7:0]};
            8'h0b: stored_value = commit_data[23:0] & ACQUIRE_FIELDS;
            default: stored_value = 24'd0;
        endcase
    end

    wire commit_config = commit & (commit_addr[9:2] == 8'h00 |
                                   (commit_addr[9:2] >= 8'h03 & commit_addr[9:2] <= 8'h0b));

    // a write applied in phase 1 takes effect from the next period
    wire        write_event = commit_config | commit_command;
    wire [31:0] write_sample = sample_n + {31'd0, c1};

    // datapath events wait here, each with its own sample, until the queue takes them.
    // only the low byte of a sample is kept, since none waits more than a few dozen clocks
    reg [15:0]  pending_switch;
    reg [15:0]  pending_search_switch;
    reg [15:0]  pending_peak;
    reg [127:0] pending_delay;
    reg [47:0]  pending_switch_shift;
    reg [127:0] pending_switch_sample;
    reg [15:0]  pending_refuse;
    reg [47:0]  pending_shift;
    reg [127:0] pending_refuse_sample;
    reg         pending_failure;
    reg [3:0]   failure_entry;
    reg         pending_mode;
    reg [1:0]   mode_value;

    // one pending event, mode first, then failure, switches and refusals, lowest entry first
    wire take_mode = pending_mode;
    wire take_failure = pending_failure & ~pending_mode;
    wire take_switch = |pending_switch & ~pending_failure & ~pending_mode;
    wire take_refuse = |pending_refuse & ~|pending_switch & ~pending_failure & ~pending_mode;
    wire other_valid = take_mode | take_failure | take_switch | take_refuse;

    // The lowest pending entry is registered beside its flags, from their next state,
    // so that the selects of the pick come straight from flip-flops.
    function [15:0] lowest;
        input [15:0] bits;
        reg          seen;
        integer      b;
        begin
            seen = 1'b0;
            for (b = 0; b < 16; b = b + 1) begin
                lowest[b] = bits[b] & ~seen;
                seen = seen | bits[b];
            end
        end
    endfunction

    reg  [15:0] first_switch;
    reg  [15:0] first_refuse;
    wire [15:0] switch_taken = take_switch ? first_switch : 16'd0;
    wire [15:0] refuse_taken = take_refuse ? first_refuse : 16'd0;
    wire [15:0] switch_next_pending = pending_switch & ~switch_taken | (c1 ? switch_new : 16'd0);
    wire [15:0] refuse_next_pending = pending_refuse & ~refuse_taken | refusal_new;

    always @(posedge clk or posedge rst)
        if (rst) begin
            first_switch <= 16'd0;
            first_refuse <= 16'd0;
        end else begin
            first_switch <= lowest(switch_next_pending);
            first_refuse <= lowest(refuse_next_pending);
        end

    integer e;

    reg [3:0] picked_entry;
    reg [3:0] refuse_entry;
    reg       picked_search;
    reg       picked_peak;
    reg [7:0] picked_delay;
    reg [2:0] picked_shift;
    reg [7:0] picked_low;
    reg [2:0] refuse_shift;
    reg [7:0] refuse_low;
    always @* begin
        picked_entry = 4'd0;
        refuse_entry = 4'd0;
        picked_search = 1'b0;
        picked_peak = 1'b0;
        picked_delay = 8'd0;
        picked_shift = 3'd0;
        picked_low = 8'd0;
        refuse_shift = 3'd0;
        refuse_low = 8'd0;
        for (e = 0; e < 16; e = e + 1) begin
            picked_entry = picked_entry | (first_switch[e] ? e[3:0] : 4'd0);
            refuse_entry = refuse_entry | (first_refuse[e] ? e[3:0] : 4'd0);
            picked_search = picked_search | (first_switch[e] & pending_search_switch[e]);
            picked_peak = picked_peak | (first_switch[e] & pending_peak[e]);
            picked_delay = picked_delay | ({8{first_switch[e]}} & pending_delay[e*8 +: 8]);
            picked_shift = picked_shift | ({3{first_switch[e]}} & pending_switch_shift[e*3 +: 3]);
            picked_low = picked_low | ({8{first_switch[e]}} & pending_switch_sample[e*8 +: 8]);
            refuse_shift = refuse_shift | ({3{first_refuse[e]}} & pending_shift[e*3 +: 3]);
            refuse_low = refuse_low | ({8{first_refuse[e]}} & pending_refuse_sample[e*8 +: 8]);
        end
    end

    // A mode or failure event is set at the end of phase 1 with the new n and leaves
    // at once or behind the mode event, before n can change, so it takes n as it is.
    wire [7:0]  other_low = take_switch ? picked_low : refuse_low;
    wire [7:0]  sample_back = take_mode | take_failure ? 8'd0 : sample_n[7:0] - other_low;

    // The event's sample index is n minus the signed sample_back. Its low byte and whether
    // the high part moves down or up by one come from a 10-bit step, and the high part is
    // picked from three registers, so that no 32-bit subtraction lies on the queue's write.
    reg  [23:0] sample_high_less;
    reg  [23:0] sample_high_more;
    wire [9:0]  sample_step = {2'b00, sample_n[7:0]} - {{2{sample_back[7]}}, sample_back};
    wire [23:0] other_high = sample_step[9] ? sample_high_less :
                             sample_step[8] ? sample_high_more : sample_n[31:8];
    wire [31:0] other_sample = {other_high, sample_step[7:0]};

    // n's high part less one and plus one, moved with n at the end of phase 1
    always @(posedge clk or posedge rst)
        if (rst) begin
            sample_high_less <= 24'hFF_FFFF;
            sample_high_more <= 24'd1;
        end else if (!c0 && c1 && sample_n[7:0] == 8'hFF) begin
            sample_high_less <= sample_high_less + 24'd1;
            sample_high_more <= sample_high_more + 24'd1;
        end

`ifndef SYNTHESIS
    // The check waits for a clock edge inside the first core_rst, because n and its
    // neighbours are arbitrary until then and core_clk can run long before it.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst && (sample_high_less != sample_n[31:8] - 24'd1 || sample_high_more != sample_n[31:8] + 24'd1 ||
                     other_sample != sample_n - {{24{sample_back[7]}}, sample_back}))
            $fatal(1, "%m: event sample index %0d against n %0d less %0d", other_sample, sample_n,
                   {{24{sample_back[7]}}, sample_back});
`endif

    // {kind, entry, bits 10:8, bits 7:0} of the event code
    reg [17:0] other_fields;
    always @* begin
        if (take_mode)
            other_fields = {EVENT_MODE, 4'd0, 3'd0, 6'd0, mode_value};
        else if (take_failure)
            other_fields = {EVENT_FAILURE, failure_entry, 3'd0, 8'd0};
        else if (take_switch & picked_search)
            other_fields = {EVENT_SEARCH_SWITCH, picked_entry, 2'd0, picked_peak, picked_delay};
        else if (take_switch)
            other_fields = {EVENT_RECENTER, picked_entry, picked_shift, picked_delay};
        else
            other_fields = {EVENT_REFUSE, refuse_entry, refuse_shift, 8'd0};
    end

    // queue, one write event and one pending event in, one out per clock
    // Register events and datapath events are kept in memories of their own with
    // one write port each, so both map to LUT RAM. A flag per slot marks the register events.
    reg [63:0] write_queue [0:15];
    reg [49:0] other_queue [0:15];
    reg [15:0] write_slot;
    reg [3:0]  queue_write;
    reg [3:0]  queue_read;
    reg [4:0]  queue_count;

    // the count never passes 16, and a full queue sends its head, so only a write event can take the last slot
    wire       queue_out = queue_count != 5'd0;
    wire       other_taken = other_valid & ~(queue_count[4] & write_event);
    wire       other_dropped = other_valid & ~other_taken;
    wire [3:0] other_slot = queue_write + {3'd0, write_event};

    always @(posedge clk or posedge rst_config)
        if (rst_config) begin
            queue_write <= 4'd0;
            queue_read <= 4'd0;
            queue_count <= 5'd0;
        end else begin
            queue_write <= queue_write + {3'd0, write_event} + {3'd0, other_taken};
            queue_read <= queue_read + {3'd0, queue_out};
            queue_count <= queue_count + {4'd0, write_event} + {4'd0, other_taken} - {4'd0, queue_out};
        end

    always @(posedge clk) begin
        if (write_event) begin
            write_queue[queue_write] <= {write_sample, commit_addr[9:2], stored_value};
            write_slot[queue_write] <= 1'b1;
        end
        if (other_taken) begin
            other_queue[other_slot] <= {other_sample, other_fields};
            write_slot[other_slot] <= 1'b0;
        end
    end

    wire [63:0] write_head = write_queue[queue_read];
    wire [49:0] other_head = other_queue[queue_read];
    wire [7:0]  head_address = write_head[31:24];
    wire [2:0]  head_kind = head_address == 8'h01 ? EVENT_COMMAND : EVENT_CONFIG;
    wire [39:0] write_head_code = {5'd0, head_kind, head_address, write_head[23:0]};
    wire [39:0] other_head_code = {5'd0, other_head[17:15], 4'd0, other_head[14:11], 13'd0,
                                   other_head[10:0]};

    // an event that finds its pending place still taken is lost like one refused by the queue
    wire [15:0] switch_lost = c1 ? switch_new & pending_switch & ~switch_taken : 16'd0;
    wire [15:0] refusal_lost = refusal_new & pending_refuse & ~refuse_taken;
    wire        failure_lost = c1 & result_valid & ~result_pass & pending_failure & ~take_failure;
    wire [4:0]  overrun = count_ones(switch_lost) + count_ones(refusal_lost) + {4'd0, failure_lost};
    wire [31:0] switch_sample = sample_n;
    wire [31:0] refusal_sample = sample_n + 32'd1 - REFUSAL_LAG;

    integer k;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending_switch <= 16'd0;
            pending_search_switch <= 16'd0;
            pending_peak <= 16'd0;
            pending_delay <= 128'd0;
            pending_switch_shift <= 48'd0;
            pending_switch_sample <= 128'd0;
            pending_refuse <= 16'd0;
            pending_shift <= 48'd0;
            pending_refuse_sample <= 128'd0;
            pending_failure <= 1'b0;
            failure_entry <= 4'd0;
            pending_mode <= 1'b0;
            mode_value <= 2'd0;
        end else begin
            pending_switch <= switch_next_pending;
            pending_refuse <= refuse_next_pending;
            if (take_failure)
                pending_failure <= 1'b0;
            if (take_mode)
                pending_mode <= 1'b0;
            if (c1) begin
                for (k = 0; k < 16; k = k + 1) begin
                    if (switch_new[k]) begin
                        pending_search_switch[k] <= switch_search_new[k];
                        pending_peak[k] <= switch_peak_new[k];
                        pending_delay[k*8 +: 8] <= switch_delay_new[k*8 +: 8];
                        pending_switch_shift[k*3 +: 3] <= switch_shift_new[k*3 +: 3];
                        pending_switch_sample[k*8 +: 8] <= switch_sample[7:0];
                    end
                end
                if (result_valid & ~result_pass) begin
                    pending_failure <= 1'b1;
                    failure_entry <= result_entry;
                end
                if (mode_next != period_mode) begin
                    pending_mode <= 1'b1;
                    mode_value <= mode_next;
                end
            end
            for (k = 0; k < 16; k = k + 1)
                if (refusal_new[k]) begin
                    pending_shift[k*3 +: 3] <= refusal_shift_new[k*3 +: 3];
                    pending_refuse_sample[k*8 +: 8] <= refusal_sample[7:0];
                end
        end

    // dropped events, saturating
    // The lost flags come from every slice, so their count is registered before
    // it is added, and the counter runs one clock behind the losses.
    reg [4:0] lost_count;

    always @(posedge clk or posedge rst)
        if (rst) begin
            lost_count <= 5'd0;
            events_dropped <= 16'd0;
            dropped_full <= 1'b0;
        end else begin
            lost_count <= overrun + {4'd0, other_dropped};
            {dropped_full, events_dropped} <= {dropped_full, 16'd0} | ({1'b0, events_dropped} + {12'd0, lost_count});
        end

    always @(posedge clk or posedge rst_config)
        if (rst_config) begin
            event_valid <= 1'b0;
            event_code <= 40'd0;
            event_sample <= 32'd0;
        end else begin
            event_valid <= queue_out;
            if (queue_out) begin
                event_sample <= write_slot[queue_read] ? write_head[63:32] : other_head[49:18];
                event_code <= write_slot[queue_read] ? write_head_code : other_head_code;
            end
        end

endmodule
