  // rate figures, printed for the rate runs only

  localparam logic [31:0] REG_SCRATCH = 32'h0000_0008;

  bit      rate_report = 0;
  bit      rate_trace = 0;
  bit      ethernet_case = 0;
  realtime rate_armed = -1.0;
  realtime rate_stopped = -1.0;
  realtime rate_stop_taken = -1.0;
  logic [31:0] rate_header[$];

  initial begin
    rate_report = $test$plusargs("rates");
    rate_trace = $test$plusargs("rate_trace");
  end

  function automatic real per_second(real count, realtime span);
    return span > 0.0 ? count / (span * 1.0e-9) : 0.0;
  endfunction

  // inputs against the launched words in launch order, every difference counted by lane
  task automatic report_input_content();
    int cursor, differ;
    int lanes[8];
    string text;
    foreach (lanes[l]) lanes[l] = 0;
    differ = 0;
    cursor = -1;
    foreach (core_inputs[i]) begin
      if (i == 0 || core_inputs[i].restart) cursor = latest_marker_before(core_inputs[i].when, 1.0e30);
      else if (cursor >= 0) cursor++;
      if (cursor < 0 || cursor >= frontend.sent.size()) begin
        differ++;
        continue;
      end
      if (core_inputs[i].sample !== delivered_sample(cursor)) begin
        differ++;
        for (int l = 0; l < 8; l++)
          if (core_inputs[i].sample[12*l +: 12] !== delivered_sample(cursor)[12*l +: 12]) lanes[l]++;
      end
    end
    text = "";
    foreach (lanes[l]) text = {text, $sformatf(" %0d", lanes[l])};
    $display("rate: core input content, %0d of %0d samples differ from the launched words, by lane%s", differ,
             core_inputs.size(), text);
  endtask

  // samples in at the core, launched by the front end and out at the pins, over the one run
  task automatic report_stream_rates(int first_word, int last_word, int compared);
    int inputs, launched, words, breaks, runs;
    realtime span;

    $display("rate: clocks front end %0.1f ppm, reference %0.1f ppm, PHY %0.1f ppm", frontend.offset_ppm,
             ref_ppm, phy_ppm);

    launched = frontend.sent.size();
    if (launched > 1) begin
      span = frontend.sent[launched - 1].launch - frontend.sent[0].launch;
      $display("rate: front end launched %0d samples over %0.3f us, %0.6f Msps", launched, span / 1000.0,
               per_second(launched - 1, span) * 1.0e-6);
    end

    // The last inputs drain the receive bridge after the front end has stopped, and the core clock
    // falls back to the reference under them, so the rate leaves them out.
    inputs = core_inputs.size() - 8;
    runs = 0;
    foreach (core_inputs[i]) if (core_inputs[i].restart) runs++;
    if (inputs > 1) begin
      int gaps;
      gaps = 0;
      for (int i = 1; i < inputs; i++)
        if (core_inputs[i].when - core_inputs[i - 1].when > 60.0) gaps++;
      span = core_inputs[inputs - 1].when - core_inputs[0].when;
      report_input_content();
      $display("rate: core input %0d samples in %0d runs over %0.3f us, %0.6f Msps, %0d gaps over 60 ns, %0d more after the front end stopped",
               inputs, runs, span / 1000.0, per_second(inputs - 1, span) * 1.0e-6, gaps, core_inputs.size() - inputs);
    end

    breaks = 0;
    if (first_word >= 0 && last_word > first_word) begin
      for (int w = first_word + 1; w <= last_word; w++)
        if (tx_check.words[w].run != tx_check.words[w - 1].run ||
            tx_check.words[w].bit_index != tx_check.words[w - 1].bit_index + 16)
          breaks++;
      words = last_word - first_word + 1;
      span = tx_check.words[last_word].start - tx_check.words[first_word].start;
      $display("rate: transmit %0d samples over %0.3f us, %0.6f Msps, %0d compared with the model, %0d breaks",
               words, span / 1000.0, per_second(words - 1, span) * 1.0e-6, compared, breaks);
    end else
      $display("rate: transmit no samples compared");
  endtask

`ifndef LOOPBACK
  // frame edges on the RGMII pins: a request ends on rgmii_rx_ctl, its answer starts on rgmii_tx_ctl
  bit      pins_measured = 0;
  realtime request_end = -1.0;
  realtime answer_end = -1.0;
  real     prototype_turn = 0.0;
  real     host_turn = 0.0;
  int      prototype_turns = 0;
  int      host_turns = 0;
  int      requests_seen = 0;
  int      answers_seen = 0;

  always @(negedge rgmii_rx_ctl)
    if (pins_measured) begin
      request_end = $realtime;
      requests_seen++;
    end

  always @(posedge rgmii_tx_ctl)
    if (pins_measured && request_end >= 0.0) begin
      prototype_turn += $realtime - request_end;
      prototype_turns++;
      request_end = -1.0;
    end

  always @(negedge rgmii_tx_ctl)
    if (pins_measured) begin
      answer_end = $realtime;
      answers_seen++;
    end

  always @(posedge rgmii_rx_ctl)
    if (pins_measured && answer_end >= 0.0) begin
      host_turn += $realtime - answer_end;
      host_turns++;
      answer_end = -1.0;
    end

  task automatic pins_start();
    pins_measured = 1;
    request_end = -1.0;
    answer_end = -1.0;
    prototype_turn = 0.0;
    host_turn = 0.0;
    prototype_turns = 0;
    host_turns = 0;
    requests_seen = 0;
    answers_seen = 0;
  endtask

  // one line per measured stretch, the figure first
  task automatic pins_report(string what, real count, string unit, realtime span, int retries);
    pins_measured = 0;
    $display("rate: %s %0.1f %s/s, %0.0f %s in %0.3f us, %0d requests and %0d answers at the pins, %0d retries", what,
             per_second(count, span), unit, count, unit, span / 1000.0, requests_seen, answers_seen, retries);
    $display("rate: %s turn-around, request end to answer start %0.3f us, answer end to next request %0.3f us",
             what, prototype_turns > 0 ? prototype_turn / prototype_turns / 1000.0 : -1.0,
             host_turns > 0 ? host_turn / host_turns / 1000.0 : -1.0);
  endtask
`endif

  // trace armed through a stream run, every accepted sample kept in the region

  task automatic rate_trace_arm();
    logic [31:0] status;
    realtime start;
    bit ok;
    start = $realtime;
    do begin
      trace_status(status, ok);
      if (!(ok && status[0])) #10000;
    end while (!(ok && status[0]) && $realtime - start < 1000000.0);
    check(ok && status[0], "SDRAM initialized");
    reg_write(REG_TRACE + 'h004, 0, ok);
    check(ok, "select the register trigger");
    reg_write(REG_TRACE + 'h00c, TRACE_SAMPLES - 1, ok);
    check(ok, "pre-trigger depth of the whole region");
    rate_armed = $realtime;
    reg_write(REG_TRACE + 'h000, 1, ok);
    check(ok, "arm the trace");
  endtask

  task automatic rate_trace_stop(output logic [31:0] header[$], output bit ok);
    logic [31:0] status, lost;
    realtime start;
    header.delete();
    reg_write(REG_TRACE + 'h000, 2, ok);
    check(ok, "stop the trace");
    rate_stop_taken = $realtime;
    start = $realtime;
    do trace_status(status, ok); while (!(ok && status[3]) && $realtime - start < 400000.0);
    check(ok && status[3] && status[6:4] == 0, $sformatf("trace stopped without overrun or lost records (status %h)", status));
    reg_read(REG_TRACE + 'h014, lost, ok);
    check(ok && lost == 0, $sformatf("trace lost sample count %0d", lost));
    read_burst(TRACE_WINDOW, 10, header, ok);
    check(ok, "trace header read");
  endtask

  // A stored sample is found among the core inputs once, and every probe must then sit exactly
  // as many inputs further on as its trace index, which a lost or repeated sample would break.
  // A stop command finishes only once a later record has passed, so the trace is stopped while
  // the stream still runs.
  task automatic rate_trace_end();
    bit ok;
    rate_stopped = $realtime;
    rate_trace_stop(rate_header, ok);
  endtask

  task automatic rate_trace_check();
    logic [31:0] header[$];
    logic [31:0] words[$];
    int first, last, stored, base, probes, misses, sent, taken;

    bit ok;
    header = rate_header;
    if (header.size() < 10) return;
    first = header[5];
    last = header[6];
    stored = last - first + 1;
    $display("rate: trace flags %h, samples %0d to %0d, ring address of the last %0d, %0d records", header[2], first,
             last, header[8], header[7]);
    check(header[2][12:10] == 0, $sformatf("trace without overrun, full region or lost records (flags %h)", header[2]));

    base = -1;
    read_burst(TRACE_WINDOW + SAMPLE_REGION + 12 * ((header[8] - stored + 1 + TRACE_SAMPLES) % TRACE_SAMPLES), 3, words, ok);
    if (ok)
      foreach (core_inputs[i])
        if (core_inputs[i].when >= rate_armed && core_inputs[i].sample === {words[2], words[1], words[0]}) begin
          base = i;
          break;
        end
    check(base >= 0, "first stored sample found among the core inputs after the arm");
    if (base < 0) return;

    probes = 0;
    misses = 0;
    for (int k = 0; k <= 16; k++) begin
      int t, ring;
      t = first + int'(longint'(stored - 1) * k / 16);
      ring = (header[8] - (last - t) + TRACE_SAMPLES) % TRACE_SAMPLES;
      words.delete();
      read_burst(TRACE_WINDOW + SAMPLE_REGION + 12 * ring, 3, words, ok);
      probes++;
      if (!ok || base + t - first >= core_inputs.size() ||
          core_inputs[base + t - first].sample !== {words[2], words[1], words[0]})
        misses++;
    end
    check(misses == 0, $sformatf("trace samples at %0d places equal the core inputs at their distance (%0d differ)",
                                 probes, misses));
    // the stop is taken between its request and its answer, less the samples still in the crossing
    sent = 0;
    taken = 0;
    for (int i = base; i < core_inputs.size() && core_inputs[i].when <= rate_stop_taken; i++) begin
      if (core_inputs[i].when <= rate_stopped) sent++;
      taken++;
    end
    check(stored + 16 >= sent && stored <= taken,
          $sformatf("trace holds the core inputs from the first stored one to the stop (%0d stored, %0d to %0d accepted)",
                    stored, sent, taken));
    $display("rate: trace kept %0d samples over %0.3f us of capture, %0.6f Msps, %0.5f Gb/s", stored,
             (core_inputs[base + stored - 1].when - core_inputs[base].when) / 1000.0,
             per_second(stored - 1, core_inputs[base + stored - 1].when - core_inputs[base].when) * 1.0e-6,
             per_second(96.0 * (stored - 1), core_inputs[base + stored - 1].when - core_inputs[base].when) * 1.0e-9);
  endtask

  // register access and trace readout through the RGMII pins
  task automatic case_rate_ethernet();
`ifndef LOOPBACK
    int singles, bursts, samples, errors, retries, replayed;
    logic [31:0] data, expected, header[$];
    realtime start;
    bit ok;

    singles = 2000;
    bursts = 100;
    samples = 100000;
    void'($value$plusargs("rate_singles=%d", singles));
    void'($value$plusargs("rate_bursts=%d", bursts));
    void'($value$plusargs("rate_samples=%d", samples));
    ethernet_case = 1;
    power_up();
    run_words(2048);

    // single writes, then single reads, of the scratch register
    errors = 0;
    retries = host_retries;
    pins_start();
    start = $realtime;
    for (int k = 0; k < singles; k++) begin
      reg_write(REG_SYS + REG_SCRATCH, 32'h9e37_79b9 * (k + 1), ok);
      if (!ok) errors++;
    end
    pins_report("single writes", singles, "writes", $realtime - start, host_retries - retries);
    check(errors == 0, $sformatf("%0d single writes acknowledged (%0d refused)", singles, errors));

    errors = 0;
    retries = host_retries;
    expected = 32'h9e37_79b9 * singles;
    pins_start();
    start = $realtime;
    for (int k = 0; k < singles; k++) begin
      reg_read(REG_SYS + REG_SCRATCH, data, ok);
      if (!ok || data !== expected) errors++;
    end
    pins_report("single reads", singles, "reads", $realtime - start, host_retries - retries);
    check(errors == 0, $sformatf("%0d single reads give the last written value (%0d differ)", singles, errors));

    // full bursts of register reads, over the trace header that the unit answers from its registers
    errors = 0;
    retries = host_retries;
    pins_start();
    start = $realtime;
    for (int k = 0; k < bursts; k++) begin
      header.delete();
      read_burst(TRACE_WINDOW, 256, header, ok);
      if (!ok || header[0] !== TRACE_MAGIC) errors++;
    end
    pins_report("burst reads", 256.0 * bursts, "reads", $realtime - start, host_retries - retries);
    check(errors == 0, $sformatf("%0d bursts of 256 register reads answered (%0d failed)", bursts, errors));

    // a trace of the given length, then read out as the replay case reads it
    rate_trace_arm();
    run_words(samples + 64);
    reg_write(REG_TRACE + 'h000, 2, ok);
    check(ok, "stop the trace");
    disrupt("end of the stimulus");
    frontend.running = 0;
    #20000;
    retries = host_retries;
    pins_start();
    start = $realtime;
    read_trace($sformatf("%s/%s.trace", out_dir, case_name), replayed, ok);
    begin
      int fd;
      longint bytes;
      fd = $fopen($sformatf("%s/%s.trace", out_dir, case_name), "rb");
      bytes = 0;
      if (fd != 0) begin
        void'($fseek(fd, 0, 2));
        bytes = $ftell(fd);
        $fclose(fd);
      end
      pins_report("trace readout", real'(bytes), "bytes", $realtime - start, host_retries - retries);
      check(ok && replayed >= samples, $sformatf("trace of %0d samples read out, %0d bytes", replayed, bytes));
    end
    linkups_needed = 1;
`else
    $display("case rate_ethernet needs the Ethernet unit");
    unrun++;
`endif
  endtask
