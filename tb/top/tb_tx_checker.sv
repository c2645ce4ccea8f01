`timescale 1ns/1ps

module tb_tx_checker (
  input logic       clk_p,
  input logic [5:0] data_p
);

  typedef struct {
    realtime     start;
    longint      bit_index;
    int          run;
    logic [83:0] payload;
    bit          parity_ok;
  } received_word_t;

  localparam int RING = 256;

  received_word_t words[$];

  // settings
  int  lock_words = 8;
  real margin = 0.5;
  real stop_gap = 20.0;

  // When set, an armed run may end with the lanes low at a word boundary. The checker is then
  // disarmed, so the stages of the next start are left to the link-up that arms it again.
  bit  low_ends_run = 0;
  int  low_stops = 0;

  // Every word on the lock grid, armed or not, must be a core output with its parity bits,
  // an idle word or the lanes low. The core outputs are taken at the core's port, which the
  // loopback stand-in and the gate-level shell do not have.
`ifndef LOOPBACK
`ifndef GATE_LEVEL
  `define TB_CHECK_OUTPUTS
`endif
`endif
  bit     core_output[logic [80:0]];
  int     core_outputs = 0;
  int     classified_words = 0;
  int     stray_words = 0;

  // state and counters
  bit     armed = 0;
  bit     verbose = 0;
  bit     locked = 0;
  int     run_count = 0;
  int     phase = 0;
  int     header_errors = 0;
  int     parity_errors = 0;
  int     armed_header_errors = 0;
  int     armed_parity_errors = 0;
  int     timing_errors = 0;
  int     lock_losses = 0;
  longint bit_total = 0;
  int     good_words[16];

  logic [31:0] lane_shift[6];
  logic [95:0] word_ring[RING];
  realtime     start_ring[RING];
  realtime     last_edge = -1000.0;
  realtime     last_change = -1000.0;
  real         bit_period = 2.5;

  function automatic logic [83:0] payload_of(logic [95:0] lanes);
    logic [83:0] payload;
    for (int l = 0; l < 6; l++) payload[14*l +: 14] = lanes[16*l +: 14];
    return payload;
  endfunction

  function automatic bit parity_good(logic [83:0] payload);
    return payload[81] == ^payload[27:0] && payload[82] == ^payload[55:28] &&
           payload[83] == ^payload[80:56];
  endfunction

  // header alternation on every lane, equal on all lanes, 01 on a marked word
  function automatic bit header_good(logic [95:0] lanes, logic [95:0] previous);
    logic [1:0] header, earlier;
    header = lanes[15:14];
    earlier = previous[15:14];
    if (!((header == 2'b01 && earlier == 2'b10) || (header == 2'b10 && earlier == 2'b01))) return 0;
    for (int l = 1; l < 6; l++)
      if (lanes[16*l + 14 +: 2] != header || previous[16*l + 14 +: 2] != earlier) return 0;
    if (payload_of(lanes)[80] && header != 2'b01) return 0;
    return 1;
  endfunction

  task automatic classify(logic [95:0] lanes);
    logic [83:0] payload;
    logic [1:0] header;
    bit fine;
    payload = payload_of(lanes);
    header = lanes[15:14];
    fine = header == 2'b01 || header == 2'b10;
    for (int l = 1; l < 6; l++)
      if (lanes[16*l + 14 +: 2] != header) fine = 0;
    if (lanes == '0) fine = 1;
    else if (fine && payload != '0)
      fine = parity_good(payload) && core_output.exists(payload[80:0]) && !(payload[80] && header != 2'b01);
    classified_words++;
    if (!fine) begin
      stray_words++;
      if (stray_words <= 5)
        $display("%0t tx checker: word %h is neither a core output with its parity bits, an idle word nor the lanes low",
                 $time, lanes);
    end
  endtask

`ifdef TB_CHECK_OUTPUTS
  always @(posedge tb_top.dut.u_core.clk)
    if (tb_top.dut.u_core.out_valid) begin
      core_output[{tb_top.dut.u_core.out_marker, tb_top.dut.u_core.out_sample}] = 1;
      core_outputs++;
    end
`endif

  function automatic logic [95:0] lanes_now(int age);
    logic [95:0] lanes;
    for (int l = 0; l < 6; l++) lanes[16*l +: 16] = lane_shift[l][16*age +: 16];
    return lanes;
  endfunction

  task automatic record(logic [95:0] lanes, realtime start, longint first_bit);
    received_word_t word;
    word.start = start;
    word.bit_index = first_bit;
    word.run = run_count;
    word.payload = payload_of(lanes);
    word.parity_ok = parity_good(word.payload);
    if (!word.parity_ok) begin
      parity_errors++;
      if (armed) armed_parity_errors++;
      if (armed && armed_parity_errors <= 5)
        $display("%0t tx checker: parity error in word %h", $time, word.payload);
    end
    words.push_back(word);
  endtask

  task automatic lose_lock(string reason);
    if (locked) begin
      lock_losses++;
      if (armed || verbose) $display("%0t tx checker: lock lost (%s)", $time, reason);
    end
    locked = 0;
    for (int p = 0; p < 16; p++) good_words[p] = 0;
  endtask

  // hold check, data must not move near a clock edge
  always @(data_p) begin
    if (armed && $realtime - last_edge < margin && last_edge >= 0.0) begin
      timing_errors++;
      if (timing_errors <= 5)
        $display("%0t tx checker: data changed %0.3f ns after a clock edge", $time, $realtime - last_edge);
    end
    last_change = $realtime;
  end

  always @(posedge clk_p or negedge clk_p) begin
    realtime now;
    logic [95:0] lanes, previous;
    bit good;
    int slot;

    now = $realtime;
    if (armed && now - last_change < margin) begin
      timing_errors++;
      if (timing_errors <= 5)
        $display("%0t tx checker: data changed %0.3f ns earlier a clock edge", $time, now - last_change);
    end
    if (now - last_edge > stop_gap) lose_lock("clock stopped");
    else bit_period = now - last_edge;
    last_edge = now;

    for (int l = 0; l < 6; l++) lane_shift[l] = {lane_shift[l][30:0], data_p[l]};
    bit_total++;
    slot = int'(bit_total % 16);

    lanes = lanes_now(0);
    previous = lanes_now(1);
    word_ring[bit_total % RING] = lanes;
    start_ring[bit_total % RING] = now - 15.5 * bit_period;
    good = header_good(lanes, previous) && !$isunknown(lanes);

    if (locked) begin
      if (slot == phase) begin
`ifdef TB_CHECK_OUTPUTS
        classify(lanes);
`endif
        if (armed && low_ends_run && lanes == '0) begin
          low_stops++;
          armed = 0;
          if (verbose) $display("%0t tx checker: lanes held low at a word boundary", $time);
          lose_lock("lanes low");
        end else if (!good) begin
          header_errors++;
          if (armed) armed_header_errors++;
          if (armed && armed_header_errors <= 5)
            $display("%0t tx checker: header error, lanes %h after %h", $time, lanes, previous);
          lose_lock("header error");
        end else begin
          record(lanes, now - 15.5 * bit_period, bit_total - 16);
        end
      end
    end else begin
      good_words[slot] = good ? good_words[slot] + 1 : 0;
      if (good_words[slot] >= lock_words) begin
        locked = 1;
        phase = slot;
        run_count++;
        if (verbose) $display("%0t tx checker: locked at bit phase %0d", $time, phase);
        for (int k = lock_words - 1; k >= 0; k--)
          record(word_ring[(bit_total - 16 * k) % RING], start_ring[(bit_total - 16 * k) % RING],
                 bit_total - 16 * k - 16);
      end
    end
  end

`undef TB_CHECK_OUTPUTS

endmodule
