module eq_core (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_config,

    input  wire        in_valid,
    input  wire [95:0] in_sample,
    input  wire        in_marker,
    input  wire        in_restart,

    output reg         out_valid,
    output reg  [79:0] out_sample,
    output reg         out_marker,

    input  wire        reg_write,
    input  wire        reg_read,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        event_valid,
    output wire [39:0] event_code,
    output wire [31:0] event_sample
);

    // input stage
    reg        input_valid;
    reg [95:0] input_sample;
    reg        input_marker;
    reg        input_restart;

    always @(posedge clk or posedge rst)
        if (rst) begin
            input_valid <= 1'b0;
            input_marker <= 1'b0;
            input_restart <= 1'b0;
        end else begin
            input_valid <= in_valid;
            input_marker <= in_marker;
            input_restart <= in_restart;
        end

    always @(posedge clk)
        input_sample <= in_sample;

    // sample phase
    // the slices keep their own copies of these flags, taken from in_valid
    reg phase;

    wire ce = input_valid | phase;
    wire c0 = ce & ~phase;
    wire c1 = ce & phase;

    always @(posedge clk or posedge rst)
        if (rst)
            phase <= 1'b0;
        else
            phase <= c0;

    // The controller has its own pair, made like the slices' from in_valid,
    // so that its enables do not come from the far end of this fan-out.
    reg control_first;
    reg control_second;

    always @(posedge clk or posedge rst)
        if (rst) begin
            control_first <= 1'b0;
            control_second <= 1'b0;
        end else begin
            control_first <= in_valid & ~control_first;
            control_second <= control_first;
        end

    // sample to the history
    wire [31:0] sample_n /*verilator public_flat_rd*/;
    reg  [95:0] write_data;
    reg  [11:0] write_addr;

    always @(posedge clk)
        if (c0) begin
            write_data <= input_sample;
            write_addr <= sample_n[11:0];
        end

    // control
    wire        hold_active, pass_request;
    wire [6:0]  search_ratio;
    wire        search_busy, entry_start, result_valid, result_pass, result_frame, pass_done;
    wire [3:0]  search_entry, result_entry;
    wire [7:0]  result_delay;
    wire [5:0]  result_lag;
    wire [47:0] result_weight;
    wire        result_half, result_bin;
    wire [11:0] search_addr;
    wire [3:0]  search_read_entry;
    wire [23:0] search_data;

    wire [15:0] search_block, search_result;
    wire        search_pass, search_frame, flags_clear, unblock;
    wire [7:0]  search_delay;
    wire [5:0]  search_lag;
    wire [47:0] search_weight;
    wire        search_half, search_bin;
    wire        search_move, search_load;
    wire [41:0] control_word, control_next;
    wire [25:0] acquire_next;
    wire [31:0] acquire_status /*verilator public_flat_rd*/;
    wire [23:0] slice_acquire;

    // acquire_status, byte i for stream i: step in bits 4:0, running in bit 7
    assign acquire_status = {slice_acquire[23], 2'd0, slice_acquire[22:18], slice_acquire[17], 2'd0, slice_acquire[16:12],
                             slice_acquire[11], 2'd0, slice_acquire[10:6], slice_acquire[5], 2'd0, slice_acquire[4:0]};

    // the whole entry state is for the testbench only
    wire [351:0] entry_state /*verilator public_flat_rd*/;
    wire [67:0]  entry_read;
    wire [31:0]  searched_delays;
    wire [63:0]  switch_events;
    wire [23:0]  refusal_events;

    eq_ctrl controller (
        .clk              (clk),
        .rst              (rst),
        .rst_config       (rst_config),
        .ce               (control_first | control_second),
        .phase            (control_second),
        .marker           (input_marker),
        .restart          (input_restart),
        .reg_write        (reg_write),
        .reg_read         (reg_read),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .sample_n         (sample_n),
        .hold_active      (hold_active),
        .pass_request     (pass_request),
        .search_ratio     (search_ratio),
        .search_busy      (search_busy),
        .search_entry     (search_entry),
        .entry_start      (entry_start),
        .result_valid     (result_valid),
        .result_entry     (result_entry),
        .result_pass      (result_pass),
        .result_frame     (result_frame),
        .result_delay     (result_delay),
        .result_lag       (result_lag),
        .result_weight    (result_weight),
        .result_half      (result_half),
        .result_bin       (result_bin),
        .pass_done        (pass_done),
        .search_block     (search_block),
        .search_result    (search_result),
        .search_pass      (search_pass),
        .search_frame     (search_frame),
        .search_delay     (search_delay),
        .search_lag       (search_lag),
        .search_weight    (search_weight),
        .search_half      (search_half),
        .search_bin       (search_bin),
        .search_move      (search_move),
        .search_load      (search_load),
        .flags_clear      (flags_clear),
        .unblock          (unblock),
        .control_word     (control_word),
        .control_next     (control_next),
        .acquire_next     (acquire_next),
        .acquire_status   (acquire_status),
        .entry_read       (entry_read),
        .searched_delays  (searched_delays),
        .switch_events    (switch_events),
        .refusal_events   (refusal_events),
        .event_valid      (event_valid),
        .event_code       (event_code),
        .event_sample     (event_sample)
    );

    eq_search search (
        .clk            (clk),
        .rst            (rst),
        .ce             (ce),
        .phase          (phase),
        .sample_n       (sample_n),
        .sample_marker  (input_marker),
        .sample_restart (input_restart),
        .hold_active    (hold_active),
        .pass_request   (pass_request),
        .search_ratio   (search_ratio),
        .rd_addr        (search_addr),
        .rd_entry       (search_read_entry),
        .rd_data        (search_data),
        .busy           (search_busy),
        .current_entry  (search_entry),
        .entry_start    (entry_start),
        .result_valid   (result_valid),
        .result_entry   (result_entry),
        .result_pass    (result_pass),
        .result_frame   (result_frame),
        .result_delay   (result_delay),
        .result_lag     (result_lag),
        .result_weight  (result_weight),
        .result_half    (result_half),
        .result_bin     (result_bin),
        .pass_done      (pass_done)
    );

    // control words, one period apart
    // Only the fields read downstream are delayed, the loop fields for four periods
    // and the slicer fields for seven, and the other bits are held at zero. The
    // slices keep the last loop and slicer stages themselves, and copy only the
    // LMS fields of the next word.
    localparam [41:0] LOOP_FIELDS = 42'h200_ffc0_0000;
    localparam [41:0] SLICER_FIELDS = 42'h000_0000_0fff;
    localparam [41:0] UPDATE_FIELDS = 42'h1ff_003f_f000;

    reg [41:0] control_line [1:7];

    integer k;
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (k = 1; k < 8; k = k + 1)
                control_line[k] <= 42'd0;
        end else if (c0) begin
            control_line[1] <= control_word & (LOOP_FIELDS | SLICER_FIELDS);
            for (k = 2; k < 5; k = k + 1)
                control_line[k] <= control_line[k - 1];
            for (k = 5; k < 8; k = k + 1)
                control_line[k] <= control_line[k - 1] & SLICER_FIELDS;
        end

    // search read data of the slice in use
    reg [1:0] search_slice;

    always @(posedge clk)
        if (c1)
            search_slice <= search_read_entry[3:2];

    // stream slices
    wire [95:0]  slice_search_data;
    wire [79:0]  slice_out;
    wire [127:0] probe_y /*verilator public_flat_rd*/;
    wire [127:0] probe_z /*verilator public_flat_rd*/;
    wire [95:0]  probe_e /*verilator public_flat_rd*/;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : slices
            eq_slice #(
                .STREAM(r)
            ) slice (
                .clk            (clk),
                .rst            (rst),
                .in_valid       (in_valid),
                .in_restart     (in_restart),
                .write_data     (write_data),
                .write_addr     (write_addr),
                .search_addr    (search_addr),
                .search_copy    (search_read_entry[1:0]),
                .search_data    (slice_search_data[r*24 +: 24]),
                .control_next   (control_next & UPDATE_FIELDS),
                .control_loop_before  (control_line[3] & LOOP_FIELDS),
                .control_slice_before (control_line[6]),
                .acquire_next   (acquire_next),
                .search_block   (search_block[r*4 +: 4]),
                .search_result  (search_result[r*4 +: 4]),
                .search_pass    (search_pass),
                .search_frame   (search_frame),
                .search_delay   (search_delay),
                .search_lag     (search_lag),
                .search_weight  (search_weight),
                .search_half    (search_half),
                .search_bin     (search_bin),
                .search_move    (search_move),
                .search_load    (search_load),
                .flags_clear    (flags_clear),
                .unblock        (unblock),
                .search_entry   (search_entry),
                .read_entry     (reg_addr[3:2]),
                .out_sample     (slice_out[r*20 +: 20]),
                .entry_state    (entry_state[r*88 +: 88]),
                .entry_read     (entry_read[r*17 +: 17]),
                .searched_delay (searched_delays[r*8 +: 8]),
                .switch_event   (switch_events[r*16 +: 16]),
                .refusal_event  (refusal_events[r*6 +: 6]),
                .acquire_state  (slice_acquire[r*6 +: 6]),
                .probe_y        (probe_y[r*32 +: 32]),
                .probe_z        (probe_z[r*32 +: 32]),
                .probe_e        (probe_e[r*24 +: 24])
            );
        end
    endgenerate

    assign search_data = slice_search_data[search_slice*24 +: 24];

    // output, valid in the phase 1 clock of its period
    always @(posedge clk or posedge rst)
        if (rst) begin
            out_valid <= 1'b0;
            out_marker <= 1'b0;
            out_sample <= 80'd0;
        end else if (c0) begin
            out_valid <= control_line[7][0];
            out_marker <= control_line[7][11];
            out_sample <= slice_out;
        end else if (c1) begin
            out_valid <= 1'b0;
        end

endmodule
