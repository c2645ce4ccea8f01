  // default link conditions, changed by plusargs
  task automatic setup_frontend();
    real value;
    frontend.offset_ppm = -25.0;
    frontend.wander_ppm = 40.0;
    frontend.wander_period = 300000.0;
    frontend.skew_fraction = '{0.0, 0.11, 0.23, 0.31, 0.05, 0.17, 0.27, 0.36};
`ifdef LOOPBACK
    frontend.skew_bits = '{0, 0, 0, 0, 0, 0, 0, 0};
`else
    frontend.skew_bits = '{0, 1, 0, 2, 0, 1, 0, 3};
`endif
    if ($test$plusargs("no_skew")) begin
      frontend.skew_bits = '{0, 0, 0, 0, 0, 0, 0, 0};
      frontend.skew_fraction = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    end
    if ($value$plusargs("fe_ppm=%f", value)) frontend.offset_ppm = value;
    if ($value$plusargs("fe_wander_ppm=%f", value)) frontend.wander_ppm = value;
  endtask

  task automatic finish_traffic();
    run_words(3 * FRAME_DELAY);
  endtask

  // one domain reset in mid-traffic, with an access in the first cycle after it ends
  task automatic reset_alone(string domain);
    logic [31:0] which, address, mask, value;
    bit ok, change;
    case (domain)
      "rx":    begin which = RESET_RX;   address = REG_RX_KEEP; mask = RX_KEEP_MASK; change = 1; end
      "core":  begin which = RESET_CORE; address = REG_CORE + core_offset("mu_track"); mask = 32'h1f; change = 0; end
      default: begin which = RESET_TX;   address = REG_TX_KEEP; mask = TX_KEEP_MASK; change = TX_KEEP_FREE; end
    endcase

    // every register is kept through a domain reset, a changed value shows it
    @(posedge `TB_SYS_CLK);
    reg_read(address, value, ok);
    check(ok, $sformatf("read %s register before its reset", domain));
    value = value & mask;
    if (change) begin
      value = (value ^ 32'h1) & mask;
      reg_write(address, value, ok);
      check(ok, $sformatf("write %s register before its reset", domain));
    end

    disrupt({domain, " reset alone"});
`ifdef LOOPBACK
    fork
      begin
        @(posedge `TB_SYS_CLK);
        reg_write(REG_RESET, which, ok);
        check(ok, $sformatf("request %s reset", domain));
      end
      begin
        case (domain)
          "rx":    @(negedge `TB_RX_RST);
          "core":  @(negedge `TB_CORE_RST);
          default: @(negedge `TB_TX_RST);
        endcase
        check(!bus_busy, $sformatf("register bus idle when the %s reset ends", domain));
        first_cycle_access(domain, address, mask, value);
      end
    join
`else
    reset_then_access(domain, which, address, mask, value);
`endif
    wait_link_up({domain, " reset"});
    expect_read(address, mask, value, $sformatf("%s register after link-up", domain));
  endtask

`ifndef LOOPBACK
  // The reset request and the read behind it leave back to back, so the read reaches the bus
  // as early as frames allow. That is some cycles after the reset ends, not in the first
  // cycle, which the register bus bench covers.
  task automatic reset_then_access(string domain, logic [31:0] which, logic [31:0] address, logic [31:0] mask,
                                   logic [31:0] value);
    eth_answer written, answer;
    eth_request reset_request, read_request;
    byte unsigned q[$];
    realtime reset_end, access;
    int cycles;

    while (bus_lock) #100;
    bus_lock = 1;
    host_number++;
    reset_request = make(OP_WRITE, host_session, host_number, REG_RESET, which);
    host_number++;
    read_request = make(OP_READ, host_session, host_number, address, 0);
    reset_end = -1.0;
    access = -1.0;
    fork
      begin
        request_frame(reset_request, q);
        phy.send(q);
        request_frame(read_request, q);
        phy.send(q);
      end
      begin
        case (domain)
          "rx":    @(negedge `TB_RX_RST);
          "core":  @(negedge `TB_CORE_RST);
          default: @(negedge `TB_TX_RST);
        endcase
        reset_end = $realtime;
        check(!dut.u_bus.busy, $sformatf("no register bus transaction under way when the %s reset ends", domain));
        while (!(dut.bus_req && dut.bus_addr == address)) @(posedge `TB_SYS_CLK);
        access = $realtime;
      end
    join
    bus_lock = 0;
    host_collect(reset_request, written, 40000.0);
    check(written != null && written.code == CODE_OK, $sformatf("request %s reset", domain));
    host_collect(read_request, answer, 40000.0);
    if (answer == null) host_exchange(read_request, answer, 40000.0, 4);
    cycles = int'((access - reset_end) / 8.0 + 0.5);
    $display("%0t read after the %s reset reached the bus %0d sys_clk cycles after the reset ended", $time, domain, cycles);
    if (plant == "register") value = value ^ 32'h1;
    check(answer != null && (answer.code != CODE_OK || (answer.data & mask) == (value & mask)),
          $sformatf("access right after %s reset: read %h gives %s, expected %h under mask %h", domain, address,
                    answer == null ? "no answer" : answer.code != CODE_OK ? "an error response" :
                    $sformatf("%h", answer.data & mask), value & mask, mask));
    if (answer != null && answer.code != CODE_OK)
      expect_read(address, mask, value, $sformatf("retry after the error response right after %s reset", domain));
  endtask
`endif

  // the bus sees the end of a domain reset through a synchronizer, so in the first cycle an
  // error response is as good as the right data, and the retry must then give the right data
  task automatic first_cycle_access(string domain, logic [31:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    bit error, timeout;
    bus(0, address, 0, data, error, timeout);
    if (plant == "register") value = value ^ 32'h1;
    check(!timeout && (error || (data & mask) == (value & mask)),
          $sformatf("access in the first cycle after %s reset: read %h gives %s, expected %h under mask %h", domain,
                    address, timeout ? "no acknowledge" : error ? "an error response" : $sformatf("%h", data & mask),
                    value & mask, mask));
    if (error && !timeout)
      expect_read(address, mask, value, $sformatf("retry after the error response in the first cycle after %s reset", domain));
  endtask

  task automatic relink(int k);
    bit ok;
    case (k % 3)
      0: begin
        disrupt("relink requested");
        @(posedge `TB_SYS_CLK);
        reg_write(REG_RESET, RESET_RELINK, ok);
        check(ok, "request relink");
      end
      1: begin
        disrupt("forwarded clock stopped for 3 us");
        frontend.running = 0;
        #3000;
        frontend.running = 1;
      end
      default: begin
        disrupt($sformatf("header error burst of 80 words on lane %0d", k % 8));
        frontend.header_error_lanes = 8'h01 << (k % 8);
        frontend.header_error_words = 80;
      end
    endcase
    wait_link_up($sformatf("relink %0d", k + 1));
    run_words(256);
  endtask

  // forwarded clock lost in the middle of a write to a link domain
  task automatic write_across_clock_loss(string domain);
    logic [31:0] address, mask, old_value, new_value, data;
    bit ok, write_ok;
    string outcome;
    address = (domain == "rx") ? REG_RX_KEEP : REG_TX_KEEP;
    mask = (domain == "rx") ? RX_KEEP_MASK : TX_KEEP_MASK;

    @(posedge `TB_SYS_CLK);
    reg_read(address, old_value, ok);
    check(ok, $sformatf("read %s register with the link up", domain));
    old_value = old_value & mask;
    new_value = (domain == "rx" || TX_KEEP_FREE) ? old_value ^ 32'h1 : (old_value + 1) & mask;

    disrupt({"forwarded clock stopped during a write to ", domain});
    fork
      begin
        @(posedge `TB_SYS_CLK);
        reg_write(address, new_value, write_ok);
      end
      begin
        repeat (2) @(posedge `TB_SYS_CLK);
        frontend.running = 0;
      end
    join
    outcome = write_ok ? "acknowledged" : "refused";
    $display("%0t write of %h during the clock loss was %s", $time, new_value, outcome);

    // the register bus stays up while the link is down
    expect_read(REG_SYS_PROBE, 32'h0, 32'h0, "register bus with the forwarded clock stopped");
    #20000;

    // a new launch slot count moves the latency, so the link-ups it governs are not compared
    if (write_ok && domain == "tx" && !TX_KEEP_FREE) excuse_latency = 1;
    frontend.running = 1;
    wait_link_up({"forwarded clock return after a write to ", domain});

    // a refused write must never land later, an acknowledged one must have landed
    reg_read(address, data, ok);
    data = data & mask;
    check(ok && data == (write_ok ? new_value : old_value),
          $sformatf("%s register after the clock returns holds %h (write was %s), expected %h", domain, data,
                    outcome, write_ok ? new_value : old_value));

    // put the old value back, through a relink when it sets the launch slot
    if (data != old_value && domain == "tx" && !TX_KEEP_FREE) begin
      disrupt("relink with the launch slot count restored");
      excuse_latency = 0;
      reg_write(address, old_value, ok);
      check(ok, "restore the launch slot count");
      reg_write(REG_RESET, RESET_RELINK, ok);
      wait_link_up("relink with the launch slot count restored");
    end else if (domain == "rx" || TX_KEEP_FREE) begin
      reg_write(address, old_value, ok);
      check(ok, $sformatf("next write to %s after the clock returns", domain));
    end
    excuse_latency = 0;
    expect_read(address, mask, old_value, $sformatf("next read of %s pairs with its own acknowledge", domain));
    #10000;
    expect_read(address, mask, old_value, $sformatf("no stale write to %s later", domain));
  endtask

  // core clock periods, watched through a frequency step
  bit  core_clock_watch = 0;
  int  core_clock_reference_cycles = 0;
  real core_clock_shortest = 1.0e9;
  realtime core_clock_first_reference = -1.0;

  always @(posedge `TB_CORE.clk) begin
    static realtime last = -1.0;
    real period, reference;
    if (core_clock_watch && last >= 0.0) begin
      period = $realtime - last;
      reference = 20.0 / (1.0 + ref_ppm * 1.0e-6);
      if (plant == "core_clock") reference = 20.0 / 1.02;
      if (period < core_clock_shortest) core_clock_shortest = period;
      if (period > reference - 0.002 && period < reference + 0.002) begin
        core_clock_reference_cycles++;
        if (core_clock_first_reference < 0.0) core_clock_first_reference = $realtime;
      end
    end
    last = $realtime;
  end

  // the link PLL loses lock on a step of 2 %, far beyond its 0.5 % window, and the clock select
  // must move the core within 0.2 us, plus one reference cycle to see the first full period
  real switch_limit = 220.0;

  task automatic frequency_step();
    logic [31:0] mu_train;
    realtime start;
    bit ok;

    @(posedge `TB_SYS_CLK);
    reg_read(REG_CORE + core_offset("mu_train"), mu_train, ok);
    check(ok, "read a core register before the frequency step");

    disrupt("forwarded clock frequency step of +2 %");
    core_clock_watch = 1;
    start = $realtime;
    frontend.step_ppm = 20000.0;
    frontend.step_rate = 0.0;
    #5000;
    expect_read(REG_SYS_PROBE, 32'h0, 32'h0, "register bus during the frequency step");
    expect_read(REG_CORE + core_offset("mu_train"), 32'h1f, mu_train, "core register during the frequency step");
    #30000;
    frontend.step_ppm = 0.0;
    wait_link_up("frequency step back");
    core_clock_watch = 0;
`ifndef LOOPBACK
    check(core_clock_first_reference >= 0.0 && core_clock_reference_cycles >= 8 &&
          core_clock_first_reference - start <= switch_limit,
          $sformatf("core on the reference clock within %0.2f us of the step (%0d reference cycles, the first %0.3f us after the step)",
                    switch_limit / 1000.0, core_clock_reference_cycles, (core_clock_first_reference - start) / 1000.0));
    check(core_clock_shortest > (plant == "runt" ? 100.0 : 9.5),
          $sformatf("core clock free of runt cycles through the switches (shortest %0.3f ns)", core_clock_shortest));
`endif
    expect_read(REG_CORE + core_offset("mu_train"), 32'h1f, mu_train, "core configuration kept");
  endtask

  // the core starts at the first marker after link-up and runs to the end of the stimulus,
  // and lead-in frames taken from the end of the file can bring that marker onto record 0
  task automatic case_drift();
    int size, whole, lead;
    size = frontend.source_marker.size();
    whole = size - size % FRAME_SAMPLES;
    lead = 0;
    void'($value$plusargs("lead_frames=%d", lead));
    void'($value$plusargs("start_record=%d", expect_start_source));

    // The lead-in is taken from the last whole frames and wraps after them. A short last
    // frame would put the marker of record 0 early, which the receive path treats as lost
    // alignment and answers with a second start.
    if (lead > 0 && whole > 0) begin
      frontend.wrap_at = whole;
      frontend.source_index = (whole - (lead * FRAME_SAMPLES) % whole) % whole;
    end
    power_up();
    if (rate_trace) rate_trace_arm();
    if (lead > 0) wait (frontend.wraps > 0);
    frontend.wrap_at = 0;
    frontend.stop_at_end = 1;
    if (rate_trace) begin
      wait (frontend.source_index >= size - 6 * FRAME_SAMPLES);
      rate_trace_end();
    end
    wait (frontend.source_index == size - 1);
    disrupt("end of the stimulus");
    wait (!frontend.running);
    #20000;
    if (rate_trace) rate_trace_check();
    want_recenter_all = 1;
    expect_single_run = 1;
    linkups_needed = 1;
  endtask

  task automatic case_relink();
    int count;
    count = 20;
    void'($value$plusargs("relinks=%d", count));
    power_up();
    run_words(512);
    for (int k = 0; k < count; k++) relink(k);
    reset_alone("rx");
    run_words(512);
    reset_alone("core");
    run_words(512);
    reset_alone("tx");
    finish_traffic();
    linkups_needed = count + 4;
  endtask

  task automatic case_clock_loss();
    power_up();
    run_words(256);
    write_across_clock_loss("rx");
    run_words(256);
    write_across_clock_loss("tx");
    run_words(256);
    frequency_step();
    finish_traffic();
    linkups_needed = 4;
  endtask

  task automatic case_linkup();
    int offsets;
    offsets = 16;
    void'($value$plusargs("offsets=%d", offsets));
    frontend.constant_mode = 1;
    frontend.constant_value = 12'h3c5;
    power_up();
    for (int offset = 1; offset < offsets; offset++) begin
      disrupt($sformatf("constant samples, framing moved to bit offset %0d", offset));
      stop_clock_at_word();
      #3000;
      frontend.shift_request = offset;
      frontend.running = 1;
      wait_link_up($sformatf("constant samples at bit offset %0d", offset));
      run_words(128);
    end
    frontend.constant_mode = 0;
    run_words(512);
    disrupt("header error burst on lane 3");
    frontend.header_error_lanes = 8'h08;
    frontend.header_error_words = 64;
    wait_link_up("header error burst");
    run_words(256);
    disrupt("parity error burst on lane 6");
    frontend.parity_error_lanes = 8'h40;
    frontend.parity_error_words = 64;
    wait_link_up("parity error burst");
    finish_traffic();
    linkups_needed = offsets + 2;
  endtask

  task automatic case_shift();
    power_up();
    run_words(1024);
    disrupt("framing shifted by two bits with the clock running");
    frontend.shift_request = 2;
    wait_link_up("framing shift");
    run_words(1024);
    finish_traffic();
    linkups_needed = 2;
  endtask

`ifndef LOOPBACK
  // the output stopped by each kind of link-path restart while it carries samples
  localparam logic [31:0] REG_LAUNCH_SLOTS  = REG_TX + 32'h004;

`ifndef GATE_LEVEL
  // Framer state half a tx_clk cycle before each tx_rst, taken before the reset can clear it.
  // After cycle c (1 to 3) of a word, c of its four nibbles are committed to the gearbox.
  int         tx_resets = 0;
  int         tx_reset_inside_word = 0;
  logic [1:0] tx_cycle_before;
  bit         tx_sample_before;

  always @(negedge dut.u_link.tx_clk) begin
    tx_cycle_before = dut.u_link.transmit.cycle;
    tx_sample_before = dut.u_link.transmit.sending && dut.u_link.transmit.outgoing_valid;
  end

  always @(posedge dut.u_link.transmit.rst)
    if (tx_sample_before) begin
      tx_resets++;
      if (tx_cycle_before != 2'd0) tx_reset_inside_word++;
      $display("%0t tx_rst set with %0d of 4 nibbles of a sample word sent", $time, tx_cycle_before);
    end
`endif

  task automatic stop_output(string path, int k);
    int offset;
    bit ok;
    case (path)
      "rx_reset": begin
        disrupt("rx held in reset by reset_control");
        reg_write(REG_RESET_CONTROL, RESET_RX, ok);
        check(ok, "hold rx in reset");
        #4000;
        reg_write(REG_RESET_CONTROL, 0, ok);
        check(ok, "release rx from reset");
      end
      "relink": begin
        disrupt("relink by reset_pulse");
        reg_write(REG_RESET, RESET_RELINK, ok);
        check(ok, "request relink");
      end
      "tx_reset": if (k % 2 == 0) begin
        disrupt("tx held in reset by reset_control");
        reg_write(REG_RESET_CONTROL, RESET_TX, ok);
        check(ok, "hold tx in reset");
        #4000;
        reg_write(REG_RESET_CONTROL, 0, ok);
        check(ok, "release tx from reset");
      end else begin
        disrupt("tx reset by reset_pulse");
        reg_write(REG_RESET, RESET_TX, ok);
        check(ok, "pulse tx reset");
      end
      "clock_loss": begin
        disrupt($sformatf("forwarded clock stopped for %0d us", 1 + 2 * k));
        frontend.running = 0;
        #(1000 + 2000 * k);
        frontend.running = 1;
      end
      "marker": begin
        disrupt($sformatf("marker error on lane %0d", 1 + k % 7));
        frontend.marker_error_lanes = 8'h01 << (1 + k % 7);
        frontend.marker_error_words = 1;
      end
      default: begin
        offset = (k % 2 == 0) ? 200 : 164;
        disrupt($sformatf("launch_offset written to %0d while launched", offset));
        excuse_latency = offset != 164;
        reg_write(REG_LAUNCH_SLOTS, offset, ok);
        check(ok, "write launch_offset while launched");
      end
    endcase
    wait_link_up($sformatf("output stop %0d by %s", k + 1, path));
    run_words(512);
  endtask

  task automatic case_output_stop();
    string path;
    int count;
    path = "relink";
    count = 3;
    void'($value$plusargs("stop_path=%s", path));
    void'($value$plusargs("stops=%d", count));
    power_up();
    run_words(512);
    for (int k = 0; k < count; k++) stop_output(path, k);
    excuse_latency = 0;
    finish_traffic();
`ifndef GATE_LEVEL
    if (path == "tx_reset" || path == "clock_loss")
      check(tx_reset_inside_word > 0, $sformatf("tx_rst set inside a sample word (%0d of %0d during sample words)",
                                                tx_reset_inside_word, tx_resets));
`endif
    linkups_needed = count + 1;
  endtask
`endif

  task automatic run_case(string name, output bit known);
    known = 1;
    case (name)
      "drift":      case_drift();
      "relink":     case_relink();
      "clock_loss": case_clock_loss();
      "linkup":     case_linkup();
      "shift":      case_shift();
      "replay":     case_replay();
      "replay_link_down": case_replay_link_down();
      "rate_ethernet": case_rate_ethernet();
`ifndef LOOPBACK
      "output_stop":   case_output_stop();
`endif
`ifndef LOOPBACK
`ifndef GATE_LEVEL
      "register_rules": case_register_rules();
      "trace_rules":   case_trace_rules();
`endif
`endif
`ifndef LOOPBACK
`ifndef GATE_LEVEL
      "power_up":   case_power_up();
`endif
`endif
`ifndef LOOPBACK
`ifndef GATE_LEVEL
      "launch_header": case_launch_header();
`endif
`endif

      // trace armed after a core command with the link down
      "replay_command_first": case_replay_command_first();

`ifndef LOOPBACK
`ifndef GATE_LEVEL
      // trace records taken while no samples flow
      "trace_stall_link_down": case_trace_stall_link_down();
      "trace_stall_trigger":   case_trace_stall_trigger();
`endif
`endif

      default:      known = 0;
    endcase
    if (known) report_latency(linkups_needed);
  endtask

`ifndef LOOPBACK
`ifndef GATE_LEVEL
  // first edges at power-up
  realtime first_rx_edge = -1.0;
  realtime first_core_edge = -1.0;
  realtime first_osc_edge = -1.0;
  realtime reset_request_rise = -1.0;

  task automatic watch_first_edges();
    fork
      begin
        @(posedge dut.rx_clk);
        first_rx_edge = $realtime;
        $display("%0t first rx_clk edge", $time);
      end
      begin
        @(posedge `TB_CORE.clk);
        first_core_edge = $realtime;
        $display("%0t first core_clk edge", $time);
      end
      begin
        @(posedge dut.osc_clk);
        first_osc_edge = $realtime;
        $display("%0t first osc_clk edge", $time);
      end
      begin
        @(posedge dut.u_resets.sys_reset_request);
        reset_request_rise = $realtime;
        $display("%0t sys_reset_request rises", $time);
      end
    join_none
  endtask

  // Power-up from the start state that +verilator+rand+reset+2 gives every register and
  // memory. The ring of one entry, which has no reset, shows that the state is not all zero.
  // The front end runs from time 0, so rx_clk and core_clk can run before any reset has been
  // asserted. What the core takes in before its first reset is start state, not input, and
  // is dropped from the log.
  task automatic case_power_up();
    int nonzero;
    nonzero = 0;
    foreach (`TB_CORE.slices[0].slice.entries[0].entry.ring_a[k])
      if (`TB_CORE.slices[0].slice.entries[0].entry.ring_a[k] != 24'd0) nonzero++;
    check(nonzero > 0, $sformatf("core starts from a random state (%0d of 16 ring words not zero)", nonzero));

    watch_first_edges();
    frontend.running = 1;
    fork
      begin
        @(posedge dut.u_resets.sys_reset_request);
        core_inputs.delete();
        segment = -1;
        core_held = 1;
        core_period = 0;
        restart_sent = -1;
      end
    join_none

    power_up();

    // Whether rx_clk runs before the reset depends on the start state of its divider. A seed
    // that starts it late tests nothing early and fails here.
    check(first_rx_edge >= 0.0 && first_rx_edge < first_osc_edge && first_rx_edge < reset_request_rise,
          $sformatf("rx_clk edge at %0.1f ns, before the first osc_clk edge (%0.1f ns) and sys_reset_request (%0.1f ns)",
                    first_rx_edge, first_osc_edge, reset_request_rise));
    if (first_core_edge >= 0.0 && first_core_edge < reset_request_rise)
      $display("core_clk edge at %0.1f ns, before sys_reset_request", first_core_edge);
    else
      $display("no core_clk edge before sys_reset_request, the first at %0.1f ns", first_core_edge);
    run_words(2048);
    finish_traffic();
    linkups_needed = 1;
  endtask
`endif
`endif

`ifndef LOOPBACK
`ifndef GATE_LEVEL
  // A write of launch_offset while the output runs. The checker stays armed from before the
  // write until the lanes are held low at a word boundary, so every word up to the stop
  // must alternate its header from the word before and carry 01 when marked.
  real launch_stop_limit = 400000.0;

  task automatic launch_header_change(int offset);
    int errors, parity, stops;
    realtime start;
    bit ok;
    check(tx_check.armed && tx_check.locked, $sformatf("output checked before the write of launch_offset %0d", offset));
    errors = tx_check.armed_header_errors;
    parity = tx_check.armed_parity_errors;
    stops = tx_check.low_stops;

    disrupt($sformatf("launch_offset written to %0d while the output runs, checker kept armed", offset));
    tx_check.armed = 1;
    excuse_latency = offset != 164;
    reg_write(REG_LAUNCH_SLOTS, offset, ok);
    check(ok, $sformatf("write launch_offset %0d while the output runs", offset));

    start = $realtime;
    while (tx_check.low_stops == stops && $realtime - start < launch_stop_limit) #1000;
    check(tx_check.low_stops > stops,
          $sformatf("lanes held low at a word boundary after the write of launch_offset %0d (%0.1f us)", offset,
                    ($realtime - start) / 1000.0));
    check(tx_check.armed_header_errors == errors && tx_check.armed_parity_errors == parity,
          $sformatf("headers alternate and parity holds from the write of launch_offset %0d to the stop (%0d header, %0d parity errors)",
                    offset, tx_check.armed_header_errors - errors, tx_check.armed_parity_errors - parity));

    wait_link_up($sformatf("launch_offset %0d", offset));
    run_words(256);
  endtask

  task automatic case_launch_header();
    power_up();
    tx_check.low_ends_run = 1;
    run_words(256);
    launch_header_change(165);
    launch_header_change(164);
    launch_header_change(200);
    finish_traffic();
    linkups_needed = 4;
  endtask
`endif
`endif
