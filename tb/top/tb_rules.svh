`ifndef LOOPBACK
`ifndef GATE_LEVEL
  // requests that meet on one register, and the bus latency of every block

  localparam logic [31:0] REG_TRACE_BLOCK = 32'h0004_0000;
  localparam logic [31:0] REG_MAC         = 32'h0005_0000;
  localparam logic [31:0] WINDOW          = 32'h0400_0000;
  localparam logic [31:0] TRACE_SAMPLES_AT = WINDOW + 32'h0010_0000;

  localparam logic [31:0] TRACE_COMMAND  = REG_TRACE_BLOCK + 'h000;
  localparam logic [31:0] TRIGGER_SELECT = REG_TRACE_BLOCK + 'h004;
  localparam logic [31:0] PRETRIGGER     = REG_TRACE_BLOCK + 'h00c;
  localparam logic [31:0] TRACE_STATUS   = REG_TRACE_BLOCK + 'h010;

  localparam logic [31:0] TX_LAUNCH_OFFSET = REG_TX + 'h004;
  localparam logic [31:0] TX_FAULT_COUNT   = REG_TX + 'h010;
  localparam logic [31:0] TX_LAUNCH_COUNT  = REG_TX + 'h014;

  // master side of the bus: cycles from the request to its answer
  int          bus_answer_cycles = -1;
  int          bus_cycle = 0;
  bit          bus_waiting = 0;

  always @(posedge `TB_SYS_CLK) begin
    if (bus_waiting) begin
      bus_cycle++;
      if (dut.bus_ack) begin
        bus_waiting = 0;
        bus_answer_cycles = bus_cycle;
      end
    end
    if (dut.bus_req) begin
      bus_waiting = 1;
      bus_cycle = 0;
      bus_answer_cycles = -1;
    end
  end

  function automatic int cycles_up_to(real ns);
    return int'($ceil(ns / 8.0 - 1.0e-6));
  endfunction

  task automatic timed_access(bit write, logic [31:0] address, logic [31:0] wdata, int low, int high,
                              bit expect_error, string what);
    logic [31:0] data;
    bit error, timeout;
    bus(write, address, wdata, data, error, timeout);
    if (plant == "bus_latency" && address == REG_SYS) low = high + 1;
    check(!timeout && error == expect_error && bus_answer_cycles >= low && bus_answer_cycles <= high,
          $sformatf("%s %s %h: %s, answered in cycle %0d, expected %0d to %0d", what, write ? "write" : "read", address,
                    timeout ? "no answer" : error ? "error" : "ok", bus_answer_cycles, low, high));
  endtask

  // A bridged block answers after 9 to 10 sys_clk cycles plus 3 + A to 4 + A cycles of its own
  // clock, taken up to the next sys_clk edge.
  task automatic timed_bridge(bit write, logic [31:0] address, logic [31:0] wdata, real period, int a_low,
                              int a_high, string what);
    timed_access(write, address, wdata, cycles_up_to(9 * 8.0 + (3 + a_low) * period),
                 cycles_up_to(10 * 8.0 + (4 + a_high) * period), 0, what);
  endtask

  task automatic bus_latency_per_block();
    logic [31:0] data, status;
    bit ok;

    timed_access(0, REG_SYS + 'h400, 0, 2, 2, 1, "decode refusal");
    timed_access(0, REG_SYS, 0, 9, 9, 0, "sys block");
    timed_access(1, REG_SYS + 'h008, 32'h600d_cafe, 9, 9, 0, "sys block");
    timed_access(0, TRIGGER_SELECT, 0, 7, 7, 0, "trace block");
    timed_access(1, TRIGGER_SELECT, 0, 7, 7, 0, "trace block");
    timed_access(0, REG_MAC + 'h004, 0, 8, 8, 0, "MAC block");
    timed_access(1, REG_MAC, 0, 8, 8, 0, "MAC block");
    timed_access(1, WINDOW, 0, 7, 7, 1, "trace window, refused");
    timed_access(0, WINDOW, 0, 8, 8, 0, "trace window, header word 0");
    timed_access(0, WINDOW + 4 * 40, 0, 9, 9, 0, "trace window, header word 40");
    timed_access(0, WINDOW + 4 * 100, 0, 8, 8, 0, "trace window, header word 100");

    // an SDRAM word is fetched with its chunk, and the next word is then held
    reg_read(TRACE_STATUS, status, ok);
    check(ok && status[0] && !status[1], $sformatf("SDRAM initialized and no capture running (status %h)", status));
    timed_access(0, TRACE_SAMPLES_AT + 'h2000, 0, 40, 120, 0, "trace window, SDRAM word not held");
    timed_access(0, TRACE_SAMPLES_AT + 'h2004, 0, 10, 10, 0, "trace window, SDRAM word held");

    timed_bridge(0, REG_RX + 'h008, 0, 10.0, 2, 2, "rx block");
    reg_read(REG_RX_KEEP, data, ok);
    timed_bridge(1, REG_RX_KEEP, data & RX_KEEP_MASK, 10.0, 1, 1, "rx block");
    timed_bridge(0, REG_TX + 'h000, 0, 10.0, 1, 1, "tx block");
    timed_bridge(1, REG_TX + 'h01c, 0, 10.0, 0, 0, "tx block");
    timed_bridge(0, REG_CORE + core_offset("mu_train"), 0, 20.0, 1, 1, "core block");
    reg_read(REG_CORE + core_offset("mu_track"), data, ok);
    timed_bridge(1, REG_CORE + core_offset("mu_track"), data & 32'h1f, 20.0, 1, 2, "core block");
    timed_bridge(0, REG_CORE + 'h040, 0, 20.0, 2, 2, "core block entry_state");
  endtask

  // latency of the output markers since a time, all of them equal
  function automatic real latency_since(realtime since, output int count, output bit equal);
    real first;
    count = 0;
    equal = 1;
    first = -1.0;
    foreach (latencies[k]) begin
      if (latencies[k].when < since || latencies[k].link_up == -1) continue;
      if (count == 0) first = latencies[k].latency;
      else if (latencies[k].latency < first - 0.5 || latencies[k].latency > first + 0.5) equal = 0;
      count++;
    end
    return first;
  endfunction

  // a new launch slot count while the output runs costs one framer fault and a restart
  task automatic launch_offset_running(int offset);
    logic [31:0] faults, faults_after, launches, launches_after;
    real moved, expected;
    realtime since;
    int count;
    bit ok, equal;

    reg_read(TX_FAULT_COUNT, faults, ok);
    reg_read(TX_LAUNCH_COUNT, launches, ok);
    check(ok && tx_check.armed, "output running before the launch_offset write");

    disrupt($sformatf("launch_offset written to %0d while the output runs", offset));
    excuse_latency = offset != 164;
    reg_write(TX_LAUNCH_OFFSET, offset, ok);
    check(ok, "write launch_offset while the output runs");
    wait_link_up("launch_offset change");
    since = $realtime;
    run_words(3 * FRAME_SAMPLES);

    reg_read(TX_FAULT_COUNT, faults_after, ok);
    reg_read(TX_LAUNCH_COUNT, launches_after, ok);
    check(faults_after[15:0] == faults[15:0] + 1 && launches_after[15:0] == launches[15:0] + 1,
          $sformatf("one framer fault and one launch for the change (%0d faults and %0d launches before, %0d and %0d after)",
                    faults[15:0], launches[15:0], faults_after[15:0], launches_after[15:0]));
    moved = latency_since(since, count, equal);
    expected = latency_reference + 16.0 * (offset - 164);
    if (plant == "launch_offset") expected = latency_reference;
    check(count >= 2 && equal && moved > expected - 0.5 && moved < expected + 0.5,
          $sformatf("latency with K = %0d is %0.2f bit periods over %0d markers, expected %0.2f", offset, moved,
                    count, expected));
    excuse_latency = 0;
  endtask

  // core events of the command kind, counted from the testbench, and configuration events of mu_track
  int          command_events = 0;
  logic [23:0] track_values[$];
  logic [31:0] track_samples[$];

  always @(posedge `TB_CORE.clk)
    if (`TB_CORE.event_valid) begin
      if (`TB_CORE.event_code[39:32] == 8'h02) command_events++;
      if (`TB_CORE.event_code[39:24] == 16'h0104) begin
        track_values.push_back(`TB_CORE.event_code[23:0]);
        track_samples.push_back(`TB_CORE.event_sample);
      end
    end

  // two writes of one configuration register during a stall apply from the same sample, in order
  task automatic two_writes_in_stall();
    logic [31:0] value, data;
    bit ok;
    reg_read(REG_CORE + core_offset("mu_track"), value, ok);
    value = value & 32'h1f;
    track_values.delete();
    track_samples.delete();
    reg_write(REG_CORE + core_offset("mu_track"), value - 1, ok);
    reg_write(REG_CORE + core_offset("mu_track"), value, ok);
    #2000;
    reg_read(REG_CORE + core_offset("mu_track"), data, ok);
    if (plant == "two_writes") value = value - 1;
    check(ok && (data & 32'h1f) == value && track_values.size() == 2 && track_values[0] == value - 1 &&
          track_values[1] == value && track_samples[0] == track_samples[1],
          $sformatf("two mu_track writes in a stall: reads %0d, %0d events with values %p at samples %p", data & 32'h1f,
                    track_values.size(), track_values, track_samples));
  endtask

  // A command written while the core is stalled is in force for the next sample, and a core
  // reset before that sample clears it.
  task automatic command_behind_core_reset();
    logic [31:0] status;
    int events;
    bit ok, track_seen;

    disrupt("forwarded clock stopped, core stalled for a command and a core reset");
    stop_clock_at_word();
    #5000;
    two_writes_in_stall();
    events = command_events;
    reg_write(REG_CORE + core_offset("command"), 32'h4, ok);
    check(ok, "force TRACK written while the core is stalled");
    #2000;
    check(command_events == events + 1, $sformatf("the command write is reported as an event (%0d)",
                                                 command_events - events));
    reg_write(REG_RESET, RESET_CORE, ok);
    check(ok, "core reset requested behind the command");
    #3000;
    track_seen = 0;
    frontend.running = 1;
    fork
      wait_link_up("core reset behind a command");
      forever begin
        @(posedge `TB_CORE.clk);
        if (`TB_CORE.controller.mode == 2'd3) track_seen = 1;
      end
    join_any
    disable fork;
    run_words(512);
    reg_read(REG_CORE + core_offset("status"), status, ok);
    if (plant == "command") status[1:0] = 2'd3;
    check(ok && !track_seen && status[1:0] != 2'd3,
          $sformatf("the reset cleared the command, mode %0d after the restart%s", status[1:0],
                    track_seen ? ", TRACK seen" : ""));
  endtask

  task automatic case_register_rules();
    power_up();
    run_words(1024);
    bus_latency_per_block();
    launch_offset_running(165);
    launch_offset_running(164);
    command_behind_core_reset();
    finish_traffic();
    linkups_needed = 4;
  endtask
  // trace commands and settings that meet a capture or a readout

  task automatic trace_state(output logic [31:0] status);
    bit ok;
    reg_read(TRACE_STATUS, status, ok);
    if (!ok) status = 32'hffff_ffff;
  endtask

  task automatic trace_header(ref logic [31:0] header[$]);
    bit ok;
    header.delete();
    read_burst(WINDOW, 10, header, ok);
    if (!ok) repeat (10) header.push_back(32'hffff_ffff);
  endtask

  // waits for a status bit to reach a level, within a limit in us
  task automatic trace_wait(int bit_index, bit level, real limit_us, output logic [31:0] status);
    realtime start;
    start = $realtime;
    do begin
      trace_state(status);
      if (status[bit_index] != level) #2000;
    end while (status[bit_index] != level && $realtime - start < limit_us * 1000.0);
  endtask

  task automatic trace_arm(string what);
    logic [31:0] status;
    bit ok;
    reg_write(TRACE_COMMAND, 1, ok);
    check(ok, what);
    trace_wait(7, 0, 200.0, status);
    check(status[1] && !status[7], $sformatf("%s: capture runs (status %h)", what, status));
  endtask

  function automatic bit same_words(ref logic [31:0] a[$], ref logic [31:0] b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[k]) if (a[k] !== b[k]) return 0;
    return 1;
  endfunction

  int arm_toggles = 0;

  always @(dut.u_trace.arm_toggle) arm_toggles++;

  task automatic case_trace_rules();
    logic [31:0] status, header[$], earlier[$], old_words[$], new_words[$];
    int toggles;
    bit ok;

    power_up();
    run_words(1024);
    trace_wait(0, 1, 1000.0, status);
    check(status[0], "SDRAM initialized");

    // settings written during capture act on the next arming
    reg_write(TRIGGER_SELECT, 0, ok);
    reg_write(PRETRIGGER, 100, ok);
    trace_arm("arm with the register trigger and P = 100");
    reg_write(TRIGGER_SELECT, 1, ok);
    reg_write(PRETRIGGER, 200, ok);
    check(ok, "trigger_select and pretrigger written during capture");
    run_words(FRAME_SAMPLES + 512);
    trace_state(status);
    trace_header(header);
    if (plant == "trace_settings") header[3] = 200;
    check(status[1] && !status[2] && header[3] == 100 && !header[2][8],
          $sformatf("a marker passed and the trace kept the register trigger and P = 100 (status %h, P %0d)",
                    status, header[3]));

    // arming during capture restarts it with the settings written since
    trace_header(earlier);
    reg_write(TRACE_COMMAND, 1, ok);
    check(ok, "arm again during capture");
    trace_header(header);
    check(header[3] == 200 && header[6] < earlier[6] && header[2][9:8] == 0,
          $sformatf("the header of the new trace at once: P %0d, last sample %0d (before %0d), flags %h", header[3],
                    header[6], earlier[6], header[2]));
    run_words(FRAME_SAMPLES + 512);
    trace_state(status);
    check(status[2:1] == 2'b11, $sformatf("the new trace triggered on the next marker (status %h)", status));

    // a stop and a trigger in one write: the stop applies
    reg_write(TRIGGER_SELECT, 0, ok);
    trace_arm("arm with the register trigger");
    run_words(256);
    reg_write(TRACE_COMMAND, 32'h6, ok);
    check(ok, "stop and trigger in one write");
    trace_wait(3, 1, 200.0, status);
    trace_header(header);
    if (plant == "stop_trigger") status[2] = 1;
    check(status[3:1] == 3'b100 && header[2][9:8] == 2'b10,
          $sformatf("stopped and not triggered (status %h, header flags %h)", status, header[2]));

    // a trigger and a stop during the readout are ignored
    trace_header(earlier);
    read_burst(TRACE_SAMPLES_AT, 48, old_words, ok);
    check(ok, "read out samples of the stopped trace");
    reg_write(TRACE_COMMAND, 32'h4, ok);
    reg_write(TRACE_COMMAND, 32'h2, ok);
    trace_state(status);
    trace_header(header);
    check(status[3:1] == 3'b100 && same_words(header, earlier),
          $sformatf("trigger and stop during the readout change nothing (status %h, flags %h)", status, header[2]));

    // arming during the readout starts a new trace over the old one
    toggles = arm_toggles;
    trace_arm("arm during the readout");
    trace_header(header);
    check(header[2][9:8] == 0 && header[6] < earlier[6],
          $sformatf("the header shows the new trace at once (flags %h, last sample %0d, before %0d)", header[2],
                    header[6], earlier[6]));
    run_words(256);
    read_burst(TRACE_SAMPLES_AT, 48, new_words, ok);
    check(ok && !same_words(new_words, old_words), "the new trace has overwritten the first stored samples");
    check(arm_toggles == toggles + 1, $sformatf("one arming (%0d)", arm_toggles - toggles));

    reg_write(TRACE_COMMAND, 32'h2, ok);

    finish_traffic();
    linkups_needed = 1;
  endtask
`endif
`endif

`ifndef LOOPBACK
`ifndef GATE_LEVEL
  // trace records taken while no samples flow

  // Samples that the core takes at or after the first core_clk edge that finds link_up low.
  // The trace takes each sample one clock after the core, so with one such sample the 0x82
  // lies at the last sample of the run, and with none at the index after it.
  bit      stall_link_was_up = 0;
  bit      stall_sample_period = 0;
  bit      stall_link_down = 0;
  realtime stall_link_down_at = 0.0;
  int      stall_samples_after_down = 0;
  event    stall_sample_taken;

  always @(posedge `TB_CORE.clk) begin
    bit taken;
    taken = !`TB_CORE.rst && !stall_sample_period && `TB_CORE.in_valid;
    stall_sample_period = taken;
    if (taken) -> stall_sample_taken;
    if (stall_link_was_up && !dut.link_up && !stall_link_down) begin
      stall_link_down = 1;
      stall_link_down_at = $realtime;
    end
    if (stall_link_down && taken && !dut.link_up) stall_samples_after_down++;
    stall_link_was_up = dut.link_up;
  end

  task automatic stall_records(ref logic [31:0] header[$], ref logic [31:0] times[$], ref logic [7:0] types[$],
                               output bit ok);
    logic [31:0] words[$];
    times.delete();
    types.delete();
    ok = header[7] <= RECORD_SLOTS;
    if (ok && header[7] > 0) read_ring(RECORD_REGION, RECORD_SLOTS, 4, header[9], header[7], words, ok);
    for (int k = 0; k + 3 < words.size(); k += 4) begin
      times.push_back(words[k]);
      types.push_back(words[k + 3][7:0]);
    end
  endtask

  task automatic stall_wait_link_down(string what);
    realtime start;
    start = $realtime;
    while (!stall_link_down && $realtime - start < 20000.0) #100;
    check(stall_link_down, $sformatf("link down after %s", what));
  endtask

  // rx held in reset a set time after a sample, in a trace with the link trigger and P = 100
  task automatic link_down_in_capture(int delay, inout int after_last, inout int at_last);
    logic [31:0] status, header[$], times[$];
    logic [7:0]  types[$];
    int first, expected, found, found_at;
    bit ok;

    reg_write(TRIGGER_SELECT, 3, ok);
    check(ok, "trigger_select 3 written");
    reg_write(PRETRIGGER, 100, ok);
    check(ok, "pretrigger 100 written");
    trace_arm("arm with the link trigger and P = 100");
    first = core_inputs.size();
    while (core_inputs.size() < first + 500) #200;

    disrupt($sformatf("rx held in reset by reset_control, written %0d ns after a sample", delay));
    stall_link_down = 0;
    stall_samples_after_down = 0;
    @(stall_sample_taken);
    #(delay);
    reg_write(REG_RESET_CONTROL, RESET_RX, ok);
    check(ok, "hold rx in reset");
    stall_wait_link_down("the rx reset");

    // the 0x82 must reach the trace once the stall has lasted 64 clocks
    do trace_state(status); while (!status[2] && $realtime - stall_link_down_at < 10000.0);
    check(status == 32'h7, $sformatf("link down %0d ns after a sample, %0d samples taken after it: triggered %0.1f us after the link down (status %h)",
                                     delay, stall_samples_after_down, ($realtime - stall_link_down_at) / 1000.0, status));

    reg_write(TRACE_COMMAND, 2, ok);
    check(ok, "stop the trace with the link down");
    trace_wait(3, 1, 200.0, status);
    check(status == 32'hd, $sformatf("trace stopped and triggered (status %h)", status));

    // the 0x82 holds the first sample not yet taken when the trace saw the link go down
    trace_header(header);
    stall_records(header, times, types, ok);
    expected = header[6] + 1 - stall_samples_after_down;
    found = 0;
    found_at = -1;
    foreach (types[k])
      if (types[k] == 8'h82) begin
        found++;
        found_at = times[k];
      end
    $display("%0t trace header: flags %h, T %0d, samples %0d to %0d, %0d records", $time, header[2], header[4],
             header[5], header[6], header[7]);
    check(ok && header[2] == 32'h382 && found == 1 && found_at == expected && header[4] == expected &&
          header[5] == expected - 100,
          $sformatf("link down with %0d samples after it: header flags %h, T %0d, F %0d, last %0d, %0d records of 0x82 at t %0d, expected one at %0d",
                    stall_samples_after_down, header[2], header[4], header[5], header[6], found, found_at, expected));
    if (stall_samples_after_down == 0) after_last++;
    else at_last++;

    reg_write(REG_RESET_CONTROL, 0, ok);
    check(ok, "release rx from reset");
    wait_link_up($sformatf("rx reset %0d ns after a sample", delay));
    run_words(512);
  endtask

  // link down at several times within a sample period (40 ns)
  task automatic case_trace_stall_link_down();
    logic [31:0] status;
    int steps, after_last, at_last;

    steps = 4;
    void'($value$plusargs("link_down_steps=%d", steps));
    power_up();
    run_words(1024);
    trace_wait(0, 1, 1000.0, status);
    check(status[0], "SDRAM initialized");
    after_last = 0;
    at_last = 0;
    for (int k = 0; k < steps; k++) link_down_in_capture(k * 40 / steps, after_last, at_last);
    check(after_last > 0 && at_last > 0,
          $sformatf("link down met with no sample after it %0d times and with the last sample after it %0d times",
                    after_last, at_last));
    finish_traffic();
    linkups_needed = steps + 1;
  endtask

  // A trigger command given with the link down acts on the trace that runs then, and a trace
  // armed after it must not take it.
  task automatic case_trace_stall_trigger();
    logic [31:0] status, header[$], times[$];
    logic [7:0]  types[$];
    realtime given;
    int first, found;
    bit ok;

    power_up();
    run_words(1024);
    trace_wait(0, 1, 1000.0, status);
    check(status[0], "SDRAM initialized");

    disrupt("rx held in reset by reset_control");
    stall_link_down = 0;
    reg_write(REG_RESET_CONTROL, RESET_RX, ok);
    check(ok, "hold rx in reset");
    stall_wait_link_down("the rx reset");
    #3000;

    reg_write(TRIGGER_SELECT, 0, ok);
    check(ok, "trigger_select 0 written with the link down");
    reg_write(PRETRIGGER, 0, ok);
    check(ok, "pretrigger 0 written with the link down");
    reg_write(TRACE_COMMAND, 1, ok);
    check(ok, "arm with the link down");
    #5000;
    reg_write(TRACE_COMMAND, 4, ok);
    check(ok, "trigger by register with the link down");
    given = $realtime;
    do trace_state(status); while (!status[2] && $realtime < given + 3000.0);
    check(status == 32'h7, $sformatf("the running trace triggered by the command %0.1f us after it (status %h)",
                                     ($realtime - given) / 1000.0, status));
    if ($realtime < given + 5000.0) #(given + 5000.0 - $realtime);
    reg_write(TRACE_COMMAND, 1, ok);
    check(ok, "arm again with the link down");
    #5000;

    reg_write(REG_RESET_CONTROL, 0, ok);
    check(ok, "release rx from reset");
    wait_link_up("rx reset with a trigger command and two armings");
    first = core_inputs.size();
    while (core_inputs.size() < first + 300) #200;
    trace_state(status);
    check(status == 32'h3, $sformatf("the trace armed after the command runs untriggered 300 samples after the link-up (status %h)",
                                     status));

    reg_write(TRACE_COMMAND, 2, ok);
    check(ok, "stop the trace");
    trace_wait(3, 1, 200.0, status);
    trace_header(header);
    stall_records(header, times, types, ok);
    found = 0;
    foreach (types[k]) if (types[k] == 8'h84) found++;
    $display("%0t trace header: flags %h, T %0d, samples %0d to %0d, %0d records", $time, header[2], header[4],
             header[5], header[6], header[7]);
    check(ok && header[2][12:8] == 5'b00010 && found == 0,
          $sformatf("the trace armed after the command is stopped untriggered and holds no 0x84 (flags %h, %0d records of 0x84)",
                    header[2], found));

    finish_traffic();
    linkups_needed = 2;
  endtask
`endif
`endif
