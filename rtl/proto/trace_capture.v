module trace_capture #(
    parameter integer HOLD         = 48,
    parameter integer HORIZON_GAP  = 256,
    parameter integer STALL_CLOCKS = 64
) (
    input  wire         core_clk,
    input  wire         capture_rst,
    input  wire         core_rst,

    input  wire         sample_valid,
    input  wire [95:0]  sample,
    input  wire         sample_marker,
    input  wire         sample_restart,
    input  wire         event_valid,
    input  wire [39:0]  event_code,
    input  wire [31:0]  event_sample,
    input  wire         link_up,

    // toggles from sys_clk
    input  wire         arm_toggle,
    input  wire         trigger_toggle,

    output reg          sample_push,
    output reg  [129:0] sample_entry,
    input  wire [4:0]   sample_level,
    output wire         record_push,
    output wire [103:0] record_entry,
    input  wire [4:0]   record_level,
    output reg          records_lost
);

    localparam integer KEY_BITS = 12;

    localparam [7:0] TYPE_INTERNAL = 8'h00;
    localparam [7:0] TYPE_MARKER   = 8'h80;
    localparam [7:0] TYPE_RESTART  = 8'h81;
    localparam [7:0] TYPE_LINKDOWN = 8'h82;
    localparam [7:0] TYPE_CORE     = 8'h83;
    localparam [7:0] TYPE_TRIGGER  = 8'h84;
    localparam [7:0] TYPE_OVERRUN  = 8'h85;
    localparam [7:0] TARGET_ARM     = 8'h01;
    localparam [7:0] TARGET_HORIZON = 8'h02;

    localparam integer HOLD_END  = HOLD + 1;
    localparam integer GAP_END   = HORIZON_GAP - 1;
    localparam integer STALL_END = STALL_CLOCKS - 1;
    localparam [31:0] HOLD_BACK  = HOLD_END;
    localparam [8:0]  GAP_LAST   = GAP_END[8:0];
    localparam [6:0]  STALL_LAST = STALL_END[6:0];

    // commands from sys_clk
    wire [1:0] toggles;
    reg  [1:0] toggles_seen;

    cdc_sync #(.WIDTH(2)) u_toggle_sync (
        .clk(core_clk),
        .in({trigger_toggle, arm_toggle}),
        .out(toggles)
    );

    wire arm_seen     = toggles[0] != toggles_seen[0];
    wire trigger_seen = toggles[1] != toggles_seen[1];

    // accepted samples, taken as the core takes them
    reg        input_valid;
    reg        input_marker;
    reg        input_restart;
    reg [95:0] input_sample;
    reg        phase;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            input_valid <= 1'b0;
            input_marker <= 1'b0;
            input_restart <= 1'b0;
            phase <= 1'b0;
        end else begin
            input_valid <= sample_valid;
            input_marker <= sample_marker;
            input_restart <= sample_restart;
            phase <= input_valid && !phase;
        end

    always @(posedge core_clk)
        input_sample <= sample;

    wire accept = input_valid && !phase;

    // sample counts: s since sys_rst, n since the core reset
    reg [31:0] s_next;
    reg [31:0] n_next;

    always @(posedge core_clk or posedge capture_rst)
        if (capture_rst)
            s_next <= 32'd0;
        else if (accept)
            s_next <= s_next + 32'd1;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst)
            n_next <= 32'd0;
        else if (accept)
            n_next <= n_next + 32'd1;

    // low bits of s_next - HOLD - 1, the newest index that has waited its hold
    localparam integer        HELD_START = (1 << KEY_BITS) - HOLD_END;
    localparam [KEY_BITS-1:0] HELD_RESET = HELD_START[KEY_BITS-1:0];
    reg [KEY_BITS-1:0] held_key;

    always @(posedge core_clk or posedge capture_rst)
        if (capture_rst)
            held_key <= HELD_RESET;
        else if (accept)
            held_key <= held_key + 1'b1;

    wire [31:0] offset = s_next - n_next;

    // The core's event queue is not cleared by core_rst, so until the first sample after a core reset
    // an event can carry an index of the count before it. The count and offset are held from the last
    // clock before the reset to place such events.
    reg        after_core_reset;
    wire       reset_window = core_rst || after_core_reset;
    reg [31:0] count_before;
    reg [31:0] offset_before;

    always @(posedge core_clk or posedge capture_rst)
        if (capture_rst) begin
            count_before <= 32'd0;
            offset_before <= 32'd0;
        end else if (!reset_window) begin
            count_before <= n_next + {31'd0, accept};
            offset_before <= offset;
        end

    // Entries cross with the trace index t = s - s_start, where s_start is the index of the
    // first sample after arming, so sys_clk never subtracts a base from an entry it reads.
    reg  [31:0] s_start;
    wire [31:0] t_next = s_next - s_start;
    wire [31:0] s_after = s_next + {31'd0, accept};

    // Core events are taken in their own cycle and keyed by their sample. In the reset window an index
    // from 1 to below the count before the reset applied before it, and any other (0 for a write that the
    // core finished in its reset) applies from the first sample after it, stored with n = 0.
    wire        applied_before = event_sample != 32'd0 && event_sample < count_before;
    wire        after_reset    = reset_window && !applied_before;
    wire [31:0] core_key = !reset_window ? event_sample + offset :
                           applied_before ? event_sample + offset_before : s_next;
    wire [31:0] core_n   = after_reset ? 32'd0 : event_sample;

    // events of the trace itself wait here for a cycle without a core event
    reg        wait_arm, wait_marker, wait_restart, wait_core;
    reg [31:0] bundle_s, bundle_n;
    reg        wait_trigger, wait_linkdown, wait_overrun, wait_horizon;
    reg [31:0] trigger_s, trigger_n, linkdown_s, linkdown_n, overrun_s, overrun_n, horizon_s;
    reg [23:0] overrun_count;

    wire bundle_waiting = wait_marker || wait_restart || wait_core;
    wire [1:0] bundle_count = {1'd0, wait_marker} + {1'd0, wait_restart} + {1'd0, wait_core};
    wire own_waiting    = wait_arm || bundle_waiting || wait_trigger || wait_linkdown || wait_overrun || wait_horizon;

    // A 0x84 or 0x82 taken before an arming reached core_clk can share its index, so it leaves first.
    reg  trigger_ahead, linkdown_ahead;
    wire trigger_first  = wait_arm && wait_trigger && trigger_ahead;
    wire linkdown_first = wait_arm && wait_linkdown && linkdown_ahead;

    reg         own_valid;
    reg [103:0] own_entry;

    always @(*) begin
        own_valid = !event_valid && own_waiting;
        own_entry = {horizon_s, 32'd0, TYPE_INTERNAL, TARGET_HORIZON, 24'd0};
        if (trigger_first)
            own_entry = {trigger_s, trigger_n, TYPE_TRIGGER, 32'd0};
        else if (linkdown_first)
            own_entry = {linkdown_s, linkdown_n, TYPE_LINKDOWN, 32'd0};
        else if (wait_arm)
            own_entry = {s_after, 32'd0, TYPE_INTERNAL, TARGET_ARM, 23'd0, parity};
        else if (wait_core)
            own_entry = {bundle_s, bundle_n, TYPE_CORE, 32'd0};
        else if (wait_restart)
            own_entry = {bundle_s, bundle_n, TYPE_RESTART, 32'd0};
        else if (wait_marker)
            own_entry = {bundle_s, bundle_n, TYPE_MARKER, 32'd0};
        else if (wait_trigger)
            own_entry = {trigger_s, trigger_n, TYPE_TRIGGER, 32'd0};
        else if (wait_linkdown)
            own_entry = {linkdown_s, linkdown_n, TYPE_LINKDOWN, 32'd0};
        else if (wait_overrun)
            own_entry = {overrun_s, overrun_n, TYPE_OVERRUN, 8'd0, overrun_count};
    end

    // Core events and horizons sort after the trace's own events of their sample, so an arming
    // goes after the own events taken before it and ahead of every core event that applies from t = 0.
    wire        own_horizon  = !wait_arm && !bundle_waiting && !wait_trigger && !wait_linkdown && !wait_overrun;
    wire        insert       = event_valid || own_valid;
    wire        insert_late  = event_valid || own_horizon;
    wire [103:0] insert_entry = event_valid ? {core_key, core_n, event_code} : own_entry;

    // capture state
    reg        arm_waiting;
    reg        parity;
    reg        armed;
    reg        losing;
    reg [23:0] lost_count;
    reg [31:0] lost_s, lost_n;
    reg        link_was_up;
    reg [6:0]  idle_clocks;
    reg        stalled_horizon;
    reg [8:0]  since_horizon;

    wire sorter_empty;
    wire sorter_flushed;
    wire sorter_lost;
    wire stalled = idle_clocks == STALL_LAST;

    wire sample_room = sample_level < 5'd16;
    wire start       = accept && arm_waiting;
    wire pushing     = accept && (armed || arm_waiting) && sample_room;

    // The arming record is keyed by the first sample after it. A stall keeps the core events of
    // that sample held, so every core event that applies from t = 0 on is recorded at any arming time.
    wire arm_taken   = own_valid && wait_arm && !trigger_first && !linkdown_first;

    always @(posedge core_clk or posedge core_rst)
        if (core_rst) begin
            after_core_reset <= 1'b1;
            link_was_up <= 1'b0;
        end else begin
            if (accept)
                after_core_reset <= 1'b0;
            link_was_up <= link_up;
        end

    always @(posedge core_clk or posedge capture_rst)
        if (capture_rst) begin
            toggles_seen <= 2'b00;
            arm_waiting <= 1'b0;
            armed <= 1'b0;
            losing <= 1'b0;
            lost_count <= 24'd0;
            lost_s <= 32'd0;
            lost_n <= 32'd0;
            sample_push <= 1'b0;
            sample_entry <= 130'd0;
            s_start <= 32'd0;
            parity <= 1'b0;
            wait_arm <= 1'b0;
            trigger_ahead <= 1'b0;
            linkdown_ahead <= 1'b0;
            wait_marker <= 1'b0;
            wait_restart <= 1'b0;
            wait_core <= 1'b0;
            wait_trigger <= 1'b0;
            wait_linkdown <= 1'b0;
            wait_overrun <= 1'b0;
            wait_horizon <= 1'b0;
            bundle_s <= 32'd0;
            bundle_n <= 32'd0;
            trigger_s <= 32'd0;
            trigger_n <= 32'd0;
            linkdown_s <= 32'd0;
            linkdown_n <= 32'd0;
            overrun_s <= 32'd0;
            overrun_n <= 32'd0;
            overrun_count <= 24'd0;
            horizon_s <= 32'd0;
            idle_clocks <= 7'd0;
            stalled_horizon <= 1'b0;
            since_horizon <= 9'd0;
            records_lost <= 1'b0;
        end else begin
            toggles_seen <= toggles;

            // one waiting event leaves per cycle without a core event
            if (own_valid) begin
                if (trigger_first)
                    wait_trigger <= 1'b0;
                else if (linkdown_first)
                    wait_linkdown <= 1'b0;
                else if (wait_arm)
                    wait_arm <= 1'b0;
                else if (wait_core)
                    wait_core <= 1'b0;
                else if (wait_restart)
                    wait_restart <= 1'b0;
                else if (wait_marker)
                    wait_marker <= 1'b0;
                else if (wait_trigger)
                    wait_trigger <= 1'b0;
                else if (wait_linkdown)
                    wait_linkdown <= 1'b0;
                else if (wait_overrun)
                    wait_overrun <= 1'b0;
                else
                    wait_horizon <= 1'b0;
            end

            // an arming seen while the record of an earlier one leaves waits for its own record
            if (arm_taken) begin
                arm_waiting <= 1'b1;
                s_start <= s_after;
            end

            if (arm_seen) begin
                trigger_ahead <= wait_trigger || trigger_seen;
                linkdown_ahead <= wait_linkdown || (link_was_up && !link_up);
            end else begin
                if (trigger_seen)
                    trigger_ahead <= 1'b0;
                if (link_was_up && !link_up)
                    linkdown_ahead <= 1'b0;
            end

            if (arm_seen) begin
                parity <= toggles[0];
                wait_arm <= 1'b1;
                arm_waiting <= 1'b0;
                armed <= 1'b0;
                losing <= 1'b0;
                records_lost <= 1'b0;
            end

            // samples into the crossing, the first after arming marked as the start
            sample_push <= pushing;
            if (accept)
                sample_entry <= {parity, start, start ? 32'd0 : t_next, input_sample};
            if (start) begin
                arm_waiting <= 1'b0;
                armed <= 1'b1;
            end

            // a full crossing loses samples, reported with the first one lost
            if (accept && (armed || arm_waiting) && !sample_room) begin
                if (!losing) begin
                    losing <= 1'b1;
                    lost_s <= s_next;
                    lost_n <= n_next;
                    lost_count <= 24'd1;
                end else if (lost_count != 24'hFF_FFFF)
                    lost_count <= lost_count + 24'd1;
            end else if (pushing && losing) begin
                losing <= 1'b0;
                wait_overrun <= 1'b1;
                overrun_s <= lost_s;
                overrun_n <= lost_n;
                overrun_count <= lost_count;
            end

            // marker, restart and core restart of one sample
            if (accept && (input_marker || input_restart || after_core_reset)) begin
                if (bundle_count > {1'd0, own_valid && !wait_arm})
                    records_lost <= 1'b1;
                wait_marker <= input_marker;
                wait_restart <= input_restart;
                wait_core <= after_core_reset;
                bundle_s <= s_next;
                bundle_n <= n_next;
            end

            // both apply from the first sample not yet accepted
            if (trigger_seen) begin
                wait_trigger <= 1'b1;
                trigger_s <= s_next + {31'd0, accept};
                trigger_n <= n_next + {31'd0, accept};
            end

            if (link_was_up && !link_up) begin
                wait_linkdown <= 1'b1;
                linkdown_s <= s_next + {31'd0, accept};
                linkdown_n <= n_next + {31'd0, accept};
            end

            // Horizons tell sys_clk that every record up to their index has left.
            // A stall of the sample stream releases everything but the core events of
            // the next sample, because the core's queue empties within 35 clocks.
            if (accept) begin
                idle_clocks <= 7'd0;
                stalled_horizon <= 1'b0;
                if (since_horizon != GAP_LAST)
                    since_horizon <= since_horizon + 9'd1;
            end else if (!stalled)
                idle_clocks <= idle_clocks + 7'd1;

            if (!own_waiting && !event_valid && !insert) begin
                // the periodic horizon starts again after a stall, so horizons never move back
                if (stalled && !stalled_horizon && sorter_flushed) begin
                    wait_horizon <= 1'b1;
                    horizon_s <= s_next - 32'd1;
                    stalled_horizon <= 1'b1;
                    since_horizon <= 9'd0;
                end else if (since_horizon == GAP_LAST && sorter_empty) begin
                    wait_horizon <= 1'b1;
                    horizon_s <= s_next - HOLD_BACK;
                    since_horizon <= 9'd0;
                end
            end

            if (sorter_lost)
                records_lost <= 1'b1;
        end

    wire [103:0] sorted_entry;

    assign record_entry = {sorted_entry[103:72] - s_start, sorted_entry[71:0]};

    trace_sorter #(
        .WIDTH(104),
        .KEY_BITS(KEY_BITS)
    ) u_sorter (
        .clk(core_clk),
        .rst(capture_rst),
        .in_valid(insert),
        .in_late(insert_late),
        .in_key(insert_entry[72 +: KEY_BITS]),
        .in_data(insert_entry),
        .now(s_next[KEY_BITS-1:0]),
        .held_key(held_key),
        .flush(stalled),
        .out_ready(record_level < 5'd14),
        .out_valid(record_push),
        .out_data(sorted_entry),
        .empty(sorter_empty),
        .flushed(sorter_flushed),
        .lost(sorter_lost)
    );

endmodule
