module eq_slice #(
    parameter STREAM = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire         in_restart,

    input  wire [95:0]  write_data,
    input  wire [11:0]  write_addr,
    input  wire [11:0]  search_addr,
    input  wire [1:0]   search_copy,
    output wire [23:0]  search_data,

    // control words of the LMS stage (the controller's next word) and, one
    // stage short, of the loop and slicer stages
    input  wire [41:0]  control_next,
    input  wire [41:0]  control_loop_before,
    input  wire [41:0]  control_slice_before,
    input  wire [25:0]  acquire_next,

    input  wire [3:0]   search_block,
    input  wire [3:0]   search_result,
    input  wire         search_pass,
    input  wire         search_frame,
    input  wire [7:0]   search_delay,
    input  wire [5:0]   search_lag,
    input  wire [47:0]  search_weight,
    input  wire         search_half,
    input  wire         search_bin,
    input  wire         search_move,
    input  wire         search_load,
    input  wire         flags_clear,
    input  wire         unblock,

    // entries asked about by the controller
    input  wire [3:0]   search_entry,
    input  wire [1:0]   read_entry,

    output wire [19:0]  out_sample,
    output wire [87:0]  entry_state,
    output reg  [16:0]  entry_read,
    output reg  [7:0]   searched_delay,
    output reg  [15:0]  switch_event,
    output reg  [5:0]   refusal_event,
    output wire [5:0]   acquire_state,

    output wire [31:0]  probe_y,
    output wire [31:0]  probe_z,
    output wire [23:0]  probe_e
);

    // phase flags, one pair per unit: a unit's clock enable and phase select
    // reach only its own registers. Each pair feeds back on itself, which
    // keeps synthesis from merging the copies.
    localparam UNITS = 10;
    reg [UNITS-1:0] first;
    reg [UNITS-1:0] second;

    always @(posedge clk or posedge rst)
        if (rst) begin
            first <= {UNITS{1'b0}};
            second <= {UNITS{1'b0}};
        end else begin
            first <= {UNITS{in_valid}} & ~first;
            second <= first;
        end

    wire [UNITS-1:0] unit_ce = first | second;
    wire [UNITS-1:0] unit_phase = second;

    wire ce = unit_ce[8];
    wire phase = unit_phase[8];
    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    // copies of the controller's outputs
    // The control word is taken from the controller's next value in the same
    // edge as the controller's own register, and the loop and slicer words
    // from the stage before theirs, so each copy equals the word it replaces.
    // The search events are registered by the controller at the end of
    // phase 1 and read by the entries only at the end of the next phase 1,
    // so a copy taken at the end of phase 0 gives the same result.
    wire link_c0 = unit_ce[9] & ~unit_phase[9];
    wire link_c1 = unit_ce[9] & unit_phase[9];

    reg [41:0] control_update;
    reg [41:0] control_loop;
    reg [41:0] control_slice;
    reg [25:0] acquire_update;
    reg [3:0]  local_block;
    reg [3:0]  local_result;
    reg        local_pass;
    reg        local_frame;
    reg [7:0]  local_delay;
    reg [5:0]  local_lag;
    reg [47:0] local_weight;
    reg        local_half;
    reg        local_bin;
    reg        local_move;
    reg        local_load;
    reg        local_clear;
    reg        local_unblock;

    always @(posedge clk or posedge rst)
        if (rst) begin
            control_update <= 42'd0;
            control_loop <= 42'd0;
            control_slice <= 42'd0;
            acquire_update <= 26'd0;
            local_block <= 4'd0;
            local_result <= 4'd0;
            local_pass <= 1'b0;
            local_frame <= 1'b0;
            local_delay <= 8'd0;
            local_lag <= 6'd0;
            local_weight <= 48'd0;
            local_half <= 1'b0;
            local_bin <= 1'b0;
            local_move <= 1'b0;
            local_load <= 1'b0;
            local_clear <= 1'b0;
            local_unblock <= 1'b0;
        end else if (link_c0) begin
            control_update <= control_next;
            control_loop <= control_loop_before;
            control_slice <= control_slice_before;
            acquire_update <= acquire_next;
            local_block <= search_block;
            local_result <= search_result;
            local_pass <= search_pass;
            local_frame <= search_frame;
            local_delay <= search_delay;
            local_lag <= search_lag;
            local_weight <= search_weight;
            local_half <= search_half;
            local_bin <= search_bin;
            local_move <= search_move;
            local_load <= search_load;
            local_clear <= flags_clear;
            local_unblock <= unblock;
        end

    // a restart stops the entry being searched before the datapath period of
    // its own sample, made here from the core's input like the controller's flags
    reg restart;
    reg search_abort;

    always @(posedge clk or posedge rst)
        if (rst) begin
            restart <= 1'b0;
            search_abort <= 1'b0;
        end else begin
            restart <= in_restart;
            if (unit_ce[9])
                search_abort <= link_c0 & restart;
        end

    // sample index of the next read, n in phase 0 and n + 1 in phase 1,
    // and u[n + 1] mod 8 for the update schedule
    reg [11:0] read_index;
    reg [8:0]  read_age;
    reg [2:0]  schedule;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_index <= 12'd0;
            read_age <= 9'd0;
            schedule <= 3'd7;
        end else begin
            if (c0) begin
                read_index <= read_index + 1'b1;
                if (read_age != 9'h1ff)
                    read_age <= read_age + 1'b1;
            end
            if (c1)
                schedule <= control_update[39:37];
        end

    // history copies of this slice
    wire [47:0] entry_addr;
    wire [95:0] entry_data;

    eq_history history (
        .clk         (clk),
        .ce          (unit_ce[0]),
        .phase       (unit_phase[0]),
        .write_data  (write_data),
        .write_addr  (write_addr),
        .search_addr (search_addr),
        .search_copy (search_copy),
        .search_data (search_data),
        .entry_addr  (entry_addr),
        .entry_data  (entry_data)
    );

    // entries (STREAM, 0..3)
    wire [543:0] weights;
    wire [127:0] pair_i, pair_q;
    wire [95:0]  regressors;
    wire [31:0]  delays;
    wire [3:0]   warming, blocked, searching, switch_now, switch_kind;
    wire [19:0]  warm_left;
    wire [3:0]   refused_flags;
    wire [3:0]   recenter_go, refuse;
    wire [2:0]   recenter_shift;
    wire [11:0]  switch_shift;
    wire [3:0]   switch_next, switch_peak;
    wire [31:0]  switch_delay;
    wire [3:0]   failed_flags;
    wire [23:0]  last_lags;

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : entries
            wire       failed, refused;
            wire [5:0] last_lag;

            eq_entry #(
                .ENTRY(j)
            ) entry (
                .clk            (clk),
                .rst            (rst),
                .ce             (unit_ce[1 + j]),
                .phase          (unit_phase[1 + j]),
                .read_index     (read_index),
                .read_age       (read_age),
                .regress_schedule (control_update[39:37]),
                .read_addr      (entry_addr[j*12 +: 12]),
                .read_data      (entry_data[j*24 +: 24]),
                .weights        (weights[j*136 +: 136]),
                .pair_i         (pair_i[j*32 +: 32]),
                .pair_q         (pair_q[j*32 +: 32]),
                .regressor      (regressors[j*24 +: 24]),
                .recenter_go    (recenter_go[j]),
                .recenter_shift (recenter_shift),
                .refuse         (refuse[j]),
                .search_block   (local_block[j]),
                .search_abort   (search_abort),
                .unblock        (local_unblock),
                .search_result  (local_result[j]),
                .search_pass    (local_pass),
                .search_frame   (local_frame),
                .search_delay   (local_delay),
                .search_lag     (local_lag),
                .search_move    (local_move),
                .search_load    (local_load),
                .flags_clear    (local_clear),
                .delay          (delays[j*8 +: 8]),
                .warming        (warming[j]),
                .warm_left      (warm_left[j*5 +: 5]),
                .blocked        (blocked[j]),
                .searching      (searching[j]),
                .failed         (failed),
                .refused        (refused),
                .last_lag       (last_lag),
                .switch_now     (switch_now[j]),
                .switch_next    (switch_next[j]),
                .switch_delay   (switch_delay[j*8 +: 8]),
                .switch_search  (switch_kind[j]),
                .switch_peak    (switch_peak[j]),
                .switch_shift   (switch_shift[j*3 +: 3])
            );

            assign entry_state[j*22 +: 22] = {last_lag, 5'd0, warming[j], refused, failed, delays[j*8 +: 8]};
            assign refused_flags[j] = refused;
            assign failed_flags[j] = failed;
            assign last_lags[j*6 +: 6] = last_lag;
        end
    endgenerate

    // state for the controller
    // Every signal that leaves for the controller starts at a register here and
    // carries one entry of the slice. The LMS allows one switch and one
    // decision per stream at a time, so a slice never has two.
    always @(posedge clk) begin
        entry_read <= {last_lags[read_entry*6 +: 6], warming[read_entry], refused_flags[read_entry],
                       failed_flags[read_entry], delays[read_entry*8 +: 8]};
        searched_delay <= search_entry[3:2] == STREAM ? delays[search_entry[1:0]*8 +: 8] : 8'd0;
    end

    wire [1:0] switch_entry = switch_next[3] ? 2'd3 : switch_next[2] ? 2'd2 : switch_next[1] ? 2'd1 : 2'd0;

    // the switch of the period, taken at its end
    always @(posedge clk or posedge rst)
        if (rst)
            switch_event <= 16'd0;
        else if (link_c1)
            switch_event <= {|switch_next, switch_entry, switch_kind[switch_entry], switch_peak[switch_entry],
                             switch_delay[switch_entry*8 +: 8], switch_shift[switch_entry*3 +: 3]};

    // refusals for the counter and the events, counted only while the entry's
    // flag is clear
    wire [3:0] refusal_now = refuse & ~refused_flags;
    wire [1:0] refusal_entry = refuse[3] ? 2'd3 : refuse[2] ? 2'd2 : refuse[1] ? 2'd1 : 2'd0;

    always @(posedge clk or posedge rst)
        if (rst)
            refusal_event <= 6'd0;
        else if (ce)
            refusal_event <= {phase & |refusal_now, refusal_entry, recenter_shift};

`ifndef SYNTHESIS
    // The checks wait for a clock edge inside this slice's first reset, because its
    // state is arbitrary until then and core_clk can run long before core_rst.
    reg reset_seen = 1'b0;

    always @(posedge clk)
        if (rst)
            reset_seen <= 1'b1;

    // The controller counts a re-centering switch from switch_next, one period
    // ahead of the entry, so the entry must then switch.
    reg [3:0] switch_due;

    always @(posedge clk or posedge rst)
        if (rst)
            switch_due <= 4'd0;
        else if (c1) begin
            if (reset_seen & |(switch_due & ~switch_now))
                $fatal(1, "%m: an entry announced a switch and did not switch");
            if (reset_seen & |(switch_next & (switch_next - 4'd1)))
                $fatal(1, "%m: two entries of the stream switch in the same period");
            if (reset_seen & |(refuse & (refuse - 4'd1)))
                $fatal(1, "%m: two entries of the stream refused in the same period");
            switch_due <= switch_next;
        end
`endif

    // stream sum
    wire [31:0] y;

    eq_stream stream (
        .clk    (clk),
        .ce     (unit_ce[5]),
        .phase  (unit_phase[5]),
        .pair_i (pair_i),
        .pair_q (pair_q),
        .y      (y)
    );

    assign probe_y = y;

    // phase tracking and slicer
    wire [47:0] error;

    eq_phase tracker (
        .clk         (clk),
        .rst         (rst),
        .ce          (unit_ce[6]),
        .phase       (unit_phase[6]),
        .y           (y),
        .reference   (control_slice[1]),
        .pilot_block (control_slice[10]),
        .pilot_bits  (control_slice[2 + 2*STREAM +: 2]),
        .loop_step   (control_loop[41]),
        .loop_enable (control_loop[31]),
        .kp          (control_loop[30:27]),
        .ki          (control_loop[26:22]),
        .out_sample  (out_sample),
        .error       (error),
        .probe_z     (probe_z),
        .probe_e     (probe_e)
    );

    // adaptation, re-centering and switches
    wire [4:0] stage_step;
    wire       running;

    assign acquire_state = {running, stage_step};

    eq_lms lms (
        .clk            (clk),
        .rst            (rst),
        .ce             (unit_ce[7]),
        .phase          (unit_phase[7]),
        .schedule       (schedule),
        .error          (error),
        .regressors     (regressors),
        .update_enable  (control_update[21]),
        .step_enable    (control_update[40]),
        .mu             (control_update[20:16]),
        .track          (acquire_update[0]),
        .leak           (acquire_update[1]),
        .beta           (control_update[15:12]),
        .evaluate       (control_update[36]),
        .tau            (control_update[35:32]),
        .delays         (delays),
        .blocked        (blocked),
        .searching      (searching),
        .warming        (warming),
        .warm_left      (warm_left),
        .switch_shift   (switch_shift),
        .switch_search  (switch_kind),
        .switch_peak    (switch_peak),
        .peak_valid     (|local_result & local_pass),
        .peak_weight    (local_weight),
        .peak_half      (local_half),
        .peak_bin       (local_bin),
        .start          (unblock),
        .stage_count    (acquire_update[2]),
        .mu_track       (acquire_update[25:21]),
        .first_step     (acquire_update[7:3]),
        .first_runs     (acquire_update[8]),
        .stage_length   (acquire_update[20:9]),
        .stage_step     (stage_step),
        .running        (running),
        .weights        (weights),
        .recenter_go    (recenter_go),
        .refuse         (refuse),
        .recenter_shift (recenter_shift)
    );

endmodule
