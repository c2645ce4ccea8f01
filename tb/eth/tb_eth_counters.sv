`timescale 1ns/1ps

module tb_eth_counters;

  localparam int NARROW = 5;

  logic       clk = 0;
  logic       rst = 1;
  logic       count_frame = 0, count_sent = 0, count_dropped = 0, count_refused = 0;
  logic       outcome_valid = 0;
  logic [2:0] outcome = 0;
  logic [2:0] read_word = 0;

  wire [31:0] frames, sent, dropped, refused, outcome_count;
  wire [NARROW-1:0] narrow_frames, narrow_sent, narrow_dropped, narrow_refused, narrow_count;

  initial forever #4.0 clk = ~clk;

  eth_counters full (
    .sys_clk(clk), .sys_rst(rst),
    .count_frame(count_frame), .count_sent(count_sent), .count_dropped(count_dropped), .count_refused(count_refused),
    .outcome_valid(outcome_valid), .outcome(outcome),
    .frames(frames), .sent(sent), .dropped(dropped), .refused(refused),
    .read_word(read_word), .outcome_count(outcome_count)
  );

  // the narrow copy saturates within the run
  eth_counters #(.WIDTH(NARROW)) narrow (
    .sys_clk(clk), .sys_rst(rst),
    .count_frame(count_frame), .count_sent(count_sent), .count_dropped(count_dropped), .count_refused(count_refused),
    .outcome_valid(outcome_valid), .outcome(outcome),
    .frames(narrow_frames), .sent(narrow_sent), .dropped(narrow_dropped), .refused(narrow_refused),
    .read_word(read_word), .outcome_count(narrow_count)
  );

  // reference counts, unsaturated; slots 0 to 7 are the outcomes, 8 to 11 the others
  longint expected[12];
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("%0t FAIL: %s", $time, what);
    end
  endfunction

  function automatic longint saturate(longint value, int width);
    longint top = (longint'(1) << width) - 1;
    return value > top ? top : value;
  endfunction

  string value_names[4] = '{"frames", "sent", "dropped", "refused"};

  function automatic longint value_of(int k, bit narrow_copy);
    case (k)
      0: return narrow_copy ? longint'(narrow_frames) : longint'(frames);
      1: return narrow_copy ? longint'(narrow_sent) : longint'(sent);
      2: return narrow_copy ? longint'(narrow_dropped) : longint'(dropped);
      default: return narrow_copy ? longint'(narrow_refused) : longint'(refused);
    endcase
  endfunction

  task automatic compare(string what);
    longint value;
    repeat (4) @(negedge clk);
    for (int slot = 0; slot < 8; slot++) begin
      // the read copy sits at the register word's low bits and answers after a clock
      read_word = slot[2:0] + 3'd2;
      @(posedge clk);
      #1;
      check(outcome_count == saturate(expected[slot], 32),
            $sformatf("%s: outcome %0d reads %0d, expected %0d", what, slot, outcome_count, expected[slot]));
      check(narrow_count == saturate(expected[slot], NARROW),
            $sformatf("%s: narrow outcome %0d reads %0d, expected %0d", what, slot, narrow_count,
                      saturate(expected[slot], NARROW)));
    end
    foreach (value_names[k]) begin
      value = saturate(expected[8 + k], 32);
      check(value_of(k, 0) == value, $sformatf("%s: %s reads %0d, expected %0d", what, value_names[k], value_of(k, 0), value));
      value = saturate(expected[8 + k], NARROW);
      check(value_of(k, 1) == value, $sformatf("%s: narrow %s reads %0d, expected %0d", what, value_names[k], value_of(k, 1), value));
    end
  endtask

  // one cycle of events each; a run of the same outcome on consecutive cycles goes through
  // the forwarding path, and a reset cycle drops what is in flight
  task automatic events(int cycles, int same_percent, int reset_at = -1);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (c == reset_at) begin
        rst = 1;
        outcome_valid = 0;
        count_frame = 0;
        count_sent = 0;
        count_dropped = 0;
        count_refused = 0;
        foreach (expected[k]) expected[k] = 0;
        @(negedge clk);
        rst = 0;
        #1;
        check(outcome_count == 0 && narrow_count == 0, "the outcome read reads zero in the first cycle after sys_rst");
        for (int slot = 0; slot < 8; slot++) begin
          read_word = slot[2:0] + 3'd2;
          @(posedge clk);
          #0.1;
          check(outcome_count == 0 && narrow_count == 0, $sformatf("outcome %0d reads zero after sys_rst", slot));
        end
        check(frames == 0 && sent == 0 && dropped == 0 && refused == 0, "the others read zero after sys_rst");
        @(negedge clk);
      end
      outcome_valid = $urandom_range(0, 99) < 70;
      if ($urandom_range(0, 99) >= same_percent) outcome = $urandom_range(0, 7);
      count_frame = outcome_valid;
      count_sent = $urandom_range(0, 99) < 30;
      count_dropped = $urandom_range(0, 99) < 20;
      count_refused = !count_dropped && $urandom_range(0, 99) < 20;
      if (outcome_valid) expected[outcome]++;
      if (count_frame) expected[8]++;
      if (count_sent) expected[9]++;
      if (count_dropped) expected[10]++;
      if (count_refused) expected[11]++;
    end
    @(negedge clk);
    outcome_valid = 0;
    count_frame = 0;
    count_sent = 0;
    count_dropped = 0;
    count_refused = 0;
  endtask

  initial begin
    foreach (expected[k]) expected[k] = 0;
    repeat (3) @(negedge clk);
    rst = 0;
    compare("after sys_rst");

    events(20, 0);
    compare("sparse events");
    events(200, 90);
    compare("runs of one outcome");

    // a reset in the middle of events reads zero in its first cycle, and counting starts again
    events(50, 50, 20);
    compare("after a reset in mid-traffic");

    events(2000, 95);
    compare("long runs, narrow copy saturated");

    if (failed == 0 && passed > 0) $display("PASS counters (%0d checks)", passed);
    else $display("FAIL counters: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
