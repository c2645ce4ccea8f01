module search_bench (
    input         clk,
    input         rst,
    input         ce,
    input         phase,
    input  [31:0] sample_n,
    input         sample_marker,
    input         sample_restart,
    input         hold_active,
    input         pass_request,
    input  [6:0]  search_ratio,
    output [11:0] rd_addr,
    output [3:0]  rd_entry,
    input  [23:0] rd_data,
    output        busy,
    output [3:0]  current_entry,
    output        entry_start,
    output        result_valid,
    output [3:0]  result_entry,
    output        result_pass,
    output        result_frame,
    output [7:0]  result_delay,
    output [5:0]  result_lag,
    output [47:0] result_weight,
    output        result_half,
    output        result_bin,
    output        pass_done,

    // internal probes
    output        power_valid,
    output [5:0]  power_lag,
    output [35:0] power,
    output        threshold_busy
);

eq_search dut (
    .clk            (clk),
    .rst            (rst),
    .ce             (ce),
    .phase          (phase),
    .sample_n       (sample_n),
    .sample_marker  (sample_marker),
    .sample_restart (sample_restart),
    .hold_active    (hold_active),
    .pass_request   (pass_request),
    .search_ratio   (search_ratio),
    .rd_addr        (rd_addr),
    .rd_entry       (rd_entry),
    .rd_data        (rd_data),
    .busy           (busy),
    .current_entry  (current_entry),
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

assign power_valid = dut.powered;
assign power_lag = dut.power_lag;
assign power = dut.power;
assign threshold_busy = dut.summed | dut.dividing;

endmodule
