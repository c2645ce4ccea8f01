  // address resolution, session, single accesses and a full read burst
  task automatic test_basic();
    byte unsigned q[$];
    bit got;
    bit [31:0] value;
    eth_answer a;
    bit [31:0] arps;

    arp_frame(q, DUT_IP);
    phy.send(q);
    next_frame(got, q);
    check(got && arp_problem(q, DUT_IP) == "", $sformatf("ARP reply for the prototype's address%s",
          got ? {" ", arp_problem(q, DUT_IP)} : " missing"));
    arp_frame(q, DUT_IP, DUT_MAC);
    phy.send(q);
    next_frame(got, q);
    check(got && arp_problem(q, DUT_IP) == "", "ARP reply to a request sent to the prototype's MAC address");
    arp_frame(q, DUT_IP ^ 32'h1);
    phy.send(q);
    expect_silence("ARP request for another address");

    open_session();
    write_register(SCRATCH, 32'h1234_5678, "write scratch");
    check(register_value(SCRATCH) == 32'h1234_5678, "scratch written once on the bus");
    read_register(SCRATCH, value, "read scratch");
    check(value == 32'h1234_5678, $sformatf("scratch reads back %h", value));
    read_register(MU_TRACK, value, "read a core register");
    check(value == 12, $sformatf("core register reads its reset value (%0d)", value));

    host_number++;
    expect_answer(make(OP_READ_BURST, host_session, host_number, WINDOW + 32'h100, 256), CODE_OK, 256,
                  "read burst of 256 words from the trace window", a);
    if (a != null && a.valid) begin
      int wrong;
      wrong = 0;
      for (int w = 0; w < 256; w++) if (w >= a.words.size() || a.words[w] != window_word(WINDOW + 32'h100 + 4 * w)) wrong++;
      check(a.words.size() == 256 && wrong == 0, $sformatf("burst words match the window (%0d of %0d wrong)", wrong, a.words.size()));
      check(a.bytes.size() == 66 + 1024, $sformatf("full burst answer of %0d bytes", a.bytes.size()));
    end

    transact(make(OP_STATUS, 0, 0), a, "status after the burst");
    if (a != null && a.valid)
      check(a.data == host_number && a.words.size() == 4 && a.words[0] == host_session && a.words[1] == host_number,
            $sformatf("status gives the session and the last number: %s", describe(a)));
    mac_counter(ARPS, arps);
    check(arps == 2, $sformatf("address requests counted (%0d)", arps));
  endtask

  // acceptance rules, bad requests, bus errors and bursts that fail
  task automatic test_protocol();
    eth_request r, copy;
    eth_answer a, first;
    byte unsigned q[$];
    int writes;
    bit [31:0] value;

    open_session();
    note_counters();

    // a copy of the last request gets the stored answer without a second write
    host_number++;
    r = make(OP_WRITE, host_session, host_number, SCRATCH, 32'hA5A5_0001);
    expect_answer(r, CODE_OK, r.argument, "write", first);
    writes = bus_writes;
    transact(r, a, "retry of the write");
    check(a != null && first != null && a.bytes == first.bytes, "retry gets a byte-identical answer");
    check(bus_writes == writes, "retry does not write again");

    // late copy after newer requests
    copy = r;
    write_register(SCRATCH, 32'hA5A5_0002, "second write");
    write_register(SCRATCH, 32'hA5A5_0003, "third write");
    send_request(copy);
    expect_silence("late copy of the first write");
    check(register_value(SCRATCH) == 32'hA5A5_0003, "late copy left the register alone");

    // a number ahead of the next
    r = make(OP_WRITE, host_session, host_number + 2, SCRATCH, 32'hBAD);
    send_request(r);
    expect_silence("request two numbers ahead");

    // another session quoted
    r = make(OP_WRITE, host_session ^ 32'h0000_0100, host_number + 1, SCRATCH, 32'hBAD);
    transact(r, a, "request of another session");
    if (a != null && a.valid)
      check(a.code == CODE_BAD_SESSION && a.session == host_session, $sformatf("bad_session with the current session: %s", describe(a)));

    // bad requests are answered and leave the state alone
    r = make(8'h09, host_session, host_number + 1);
    transact(r, a, "unknown opcode");
    if (a != null && a.valid) check(a.code == CODE_BAD_REQUEST, "unknown opcode is a bad request");
    r = make(OP_READ, host_session, host_number + 1, SCRATCH + 2);
    transact(r, a, "misaligned read");
    if (a != null && a.valid) check(a.code == CODE_BAD_REQUEST, "misaligned read is a bad request");
    for (int count = 0; count <= 257; count += 257) begin
      r = make(OP_READ_BURST, host_session, host_number + 1, WINDOW, count);
      transact(r, a, $sformatf("burst of %0d words", count));
      if (a != null && a.valid) check(a.code == CODE_BAD_REQUEST && a.words.size() == 0, $sformatf("burst of %0d words is a bad request", count));
    end
    r = make(OP_READ_BURST, host_session, host_number + 1, 32'h07FF_FFF0, 8);
    transact(r, a, "burst across the end of the trace window");
    if (a != null && a.valid) check(a.code == CODE_BAD_REQUEST, "burst across the window end is a bad request");
    r = make(OP_READ_BURST, host_session, host_number + 1, 32'h07FF_FFF0, 4);
    expect_answer(r, CODE_OK, 4, "burst up to the end of the trace window", a);
    host_number++;

    // packets that cannot be trusted
    r = make(OP_READ, host_session, host_number + 1, SCRATCH);
    r.magic = 16'h4552;
    send_request(r);
    expect_silence("wrong magic");
    r.magic = 16'h4551;
    r.version = 2;
    send_request(r);
    expect_silence("wrong version");
    r.version = 1;
    r.extra_payload = 4;
    send_request(r);
    expect_silence("wrong length");

    // bus errors are executed and consume their number
    host_number++;
    expect_answer(make(OP_READ, host_session, host_number, 32'h0009_0000), CODE_BUS_ERROR, 0, "read of an undecoded address", a);
    host_number++;
    expect_answer(make(OP_WRITE, host_session, host_number, WINDOW, 1), CODE_BUS_ERROR, 1, "write to the trace window", a);
    host_number++;
    expect_answer(make(OP_READ, host_session, host_number, SLOW_REGISTER), CODE_BUS_TIMEOUT, 0, "read of a block that times out", a);
    host_number++;
    expect_answer(make(OP_READ_BURST, host_session, host_number, WINDOW_FAULT - 8, 8), CODE_BUS_ERROR, 2,
                  "burst over a failing word", a);
    if (a != null && a.valid)
      check(a.words.size() == 8 && a.words[0] == window_word(WINDOW_FAULT - 8) && a.words[1] == window_word(WINDOW_FAULT - 4)
            && a.words[2] == 0 && a.words[7] == 0, "burst stops at the failing word and the rest read as zero");

    // copies back to back with the original
    host_number++;
    r = make(OP_WRITE, host_session, host_number, SCRATCH, 32'hC0FF_EE00);
    writes = bus_writes;
    send_request(r);
    send_request(r);
    next_answer(first);
    next_answer(a);
    check(first != null && a != null && first.valid && first.code == CODE_OK && a.bytes == first.bytes,
          "a copy back to back with its original gets the same answer");
    check(bus_writes == writes + 1, $sformatf("back-to-back copy writes once (%0d writes)", bus_writes - writes));

    // a resend of a long answer while the next request commits
    host_number++;
    r = make(OP_READ_BURST, host_session, host_number, WINDOW, 256);
    expect_answer(r, CODE_OK, 256, "burst before its resend", first);
    host_number++;
    copy = make(OP_WRITE, host_session, host_number, SCRATCH, 32'h0000_0042);
    send_request(r);
    send_request(copy);
    next_answer(a);
    check(a != null && first != null && a.bytes == first.bytes, "resent burst is byte-identical");
    next_answer(a);
    check(a != null && a.valid && a.code == CODE_OK && a.number == host_number, "write right behind the resend");
    check(register_value(SCRATCH) == 32'h42, "write behind the resend landed");

    // wrap of the number
    transact(make(OP_STATUS, 0, 0), a, "status before the wrap");
    host_number = 32'hFFFF_FFFE;
    expect_answer(make(OP_RESYNC, host_session, host_number), CODE_OK, 0, "resynchronize near the wrap", a);
    if (a != null) host_session = a.session;
    write_register(SCRATCH, 32'h11, "write numbered 2^32 - 1");
    write_register(SCRATCH, 32'h12, "write numbered 0 after the wrap");
    check(register_value(SCRATCH) == 32'h12, "numbers compare modulo 2^32");

    // eleven dropped: late copy, number ahead, magic, version, length; refused: one
    expect_counters(-1, 0, 0, 0, 0, 0, 5, 1, "protocol");
  endtask

  // frames the MAC drops, each counted
  task automatic test_frames();
    eth_request r;
    byte unsigned q[$];
    eth_answer a;
    int frames;

    open_session();
    note_counters();
    frames = 0;

    r = make(OP_READ, host_session, host_number + 1, SCRATCH);
    send_request(r, 1);
    expect_silence("bad FCS");
    frames++;

    r.target_mac = 48'h02_00_00_47_45_52;
    send_request(r);
    expect_silence("another MAC address");
    r.target_mac = 48'hFFFF_FFFF_FFFF;
    send_request(r);
    expect_silence("IPv4 to the broadcast address");
    r.target_mac = DUT_MAC;
    r.target_ip = DUT_IP + 1;
    send_request(r);
    expect_silence("another IP address");
    r.target_ip = DUT_IP;
    frames += 3;

    r.extra_payload = 20;
    r.cut = 10;
    request_frame(r, q);
    phy.send(q);
    expect_silence("payload cut short");
    r.extra_payload = 0;
    r.cut = 0;
    frames++;

    r.ip_options = 1;
    send_request(r);
    expect_silence("IPv4 options");
    r.ip_options = 0;
    r.fragment = 1;
    send_request(r);
    expect_silence("IPv4 fragment");
    r.fragment = 0;
    r.target_port = DUT_PORT + 1;
    send_request(r);
    expect_silence("another UDP port");
    r.target_port = DUT_PORT;
    request_frame(r, q);
    q[12] = 8'h86;
    q[13] = 8'hDD;
    phy.send(q);
    expect_silence("another EtherType");
    frames += 4;

    r.spoil_ip_checksum = 1;
    send_request(r);
    expect_silence("bad IPv4 header checksum");
    r.spoil_ip_checksum = 0;
    r.spoil_udp_checksum = 1;
    send_request(r);
    expect_silence("bad UDP checksum");
    r.spoil_udp_checksum = 0;
    frames += 2;

    request_frame(r, q);
    repeat (q.size() - 40) void'(q.pop_back());
    phy.send(q);
    expect_silence("runt frame");
    request_frame(r, q);
    phy.send(q, 0, 12, 30);
    expect_silence("receive error in the frame");
    frames += 2;

    host_number++;
    r = make(OP_READ, host_session, host_number, SCRATCH);
    r.udp_checksum_off = 1;
    expect_answer(r, CODE_OK, 0, "request without a UDP checksum", a);
    frames++;

    expect_counters(frames, 3, 3, 1, 2, 4, 0, 0, "dropped frames");
  endtask

  // sys_rst and the receive reset, each alone in mid-traffic, and an access right after each
  task automatic test_resets();
    eth_request r;
    eth_answer a;
    byte unsigned q[$];
    bit got;
    bit [31:0] value, old_session;
    bit error;

    open_session();

    // sys_rst while a long answer is on the wire
    host_number++;
    r = make(OP_READ_BURST, host_session, host_number, WINDOW, 256);
    send_request(r);
    wait (tx_ctl);
    #3000;
    fork
      reset_prototype();
      begin
        @(negedge sys_rst);
        mac_port(0, 10'h000, 0, value, error);
        check(!error && value == 0, "MAC block read in the first cycle after sys_rst");
        mac_port(0, 10'h040, 0, value, error);
        check(!error && value == 0, $sformatf("request count reads zero right after sys_rst (%0d)", value));
      end
    join
    next_frame(got, q, 5000.0);
    check(!got, $sformatf("answer cut by sys_rst is not delivered whole (%0d bytes)", q.size()));

    // the retry after the reset is refused under the new boot count; a frame that arrives
    // before the receive side has left reset is lost, as on any reset
    wait (!dut.receive_hold && !dut.rx_rst);
    repeat (4) @(posedge sys_clk);
    old_session = host_session;
    transact(r, a, "retry across the reset");
    if (a != null && a.valid)
      check(a.code == CODE_BAD_SESSION && a.boot == boot_count && a.session == {boot_count, 16'd0},
            $sformatf("retry across the reset is refused with the new session: %s", describe(a)));

    // a frame already on the line as sys_rst ends is skipped whole
    r = make(OP_STATUS, 0, 0);
    request_frame(r, q);
    fork
      reset_prototype();
      begin
        repeat (15) @(posedge sys_clk);
        phy.send(q);
      end
    join
    phy.wait_sent();
    expect_silence("frame under way when the receive side left reset", 5000.0);

    // a frame that starts in the first receive cycle after the reset that followed sys_rst
    fork
      reset_prototype();
      begin
        @(negedge dut.rx_rst);
        phy.send(q);
      end
    join
    next_answer(a);
    check(a != null && a.valid && a.code == CODE_OK && a.session == {boot_count, 16'd0},
          "status sent in the first receive cycle after sys_rst is answered");

    // receive reset alone in the middle of a frame, and a request right behind its end
    open_session();
    r = make(OP_READ, host_session, host_number + 1, SCRATCH);
    r.extra_payload = 400;
    request_frame(r, q);
    phy.send(q);
    #1000;
    mac_port(1, 10'h000, 1, value, error);
    check(!error, "receive reset requested");
    mac_port(0, 10'h004, 0, value, error);
    check(!error && value[0], "status shows the receive side in reset");
    phy.wait_sent();
    host_number++;
    r = make(OP_READ, host_session, host_number, MU_TRACK);
    request_frame(r, q);
    fork
      mac_port(1, 10'h000, 0, value, error);
      begin
        @(negedge dut.rx_rst);
        phy.send(q);
      end
    join
    next_answer(a);
    check(a != null && a.valid && a.code == CODE_OK && a.data == 12 && a.number == host_number,
          "request in the first receive cycle after the receive reset is answered");
    expect_silence("frame cut by the receive reset");

    // receive clock stopped in the middle of a frame
    r = make(OP_READ, host_session, host_number + 1, SCRATCH);
    r.extra_payload = 400;
    request_frame(r, q);
    phy.send(q);
    #1000;
    phy.running = 0;
    #2000;
    mac_port(0, 10'h004, 0, value, error);
    check(!error && value[0] && !value[1], "status shows the receive clock away and the receive side held");
    phy.line.delete();
    phy.running = 1;
    #1000;
    mac_port(0, 10'h004, 0, value, error);
    check(!error && !value[0] && value[1], "receive side back with its clock");
    write_register(SCRATCH, 32'h77, "write after the receive clock returned");
  endtask

  // long frames both ways, back to back, with the receive clock off nominal
  task automatic test_traffic();
    eth_request r;
    eth_answer a;
    int answers, wrong;
    bit [31:0] overflow;

    open_session();
    for (int k = 0; k < 6; k++) begin
      r = make(OP_READ, host_session, host_number + 1, SCRATCH);
      r.target_port = DUT_PORT + 1;
      r.extra_payload = 1400;
      send_request(r);
      host_number++;
      send_request(make(OP_READ_BURST, host_session, host_number, WINDOW + 32'h400 * k, 256));
    end
    answers = 0;
    wrong = 0;
    for (int k = 0; k < 6; k++) begin
      next_answer(a);
      if (a != null && a.valid && a.code == CODE_OK && a.words.size() == 256) begin
        answers++;
        for (int w = 0; w < 256; w++) if (a.words[w] != window_word(WINDOW + 32'h400 * k + 4 * w)) wrong++;
      end
    end
    check(answers == 6 && wrong == 0, $sformatf("six bursts between long frames answered (%0d, %0d wrong words)", answers, wrong));
    mac_counter(OVERFLOW, overflow);
    check(overflow == 0, "no receive overflow");
  endtask

  // a protocol case file, translated to numbered steps
  task automatic test_case();
    string path, line, word;
    int fd, count, k, code, mask, same, deliveries, answers_wanted, line_number;
    bit [31:0] op, session, number, address, argument, boot, data, value;
    eth_request sent[int];
    eth_answer answers[$];
    eth_answer answer_of[int];
    eth_request group[$];

    if (!$value$plusargs("script=%s", path)) begin
      check(0, "case script given (+script=FILE)");
      return;
    end
    fd = $fopen(path, "r");
    check(fd != 0, $sformatf("case script %s opened", path));
    if (fd == 0) return;
    bus_writes = 0;
    deliveries = 0;
    line_number = 0;
    while ($fgets(line, fd)) begin
      line_number++;
      if (line.len() < 2) continue;
      case (line[0])
        "D": begin
          count = $sscanf(line, "D %d %h %h %h %h %h", k, op, session, number, address, argument);
          sent[k] = make(op[7:0], session, number, address, argument);
          group.push_back(sent[k]);
        end
        "F": begin
          void'($sscanf(line, "F %d", answers_wanted));
          foreach (group[g]) send_request(group[g]);
          group.delete();
          answers.delete();
          for (int n = 0; n < answers_wanted; n++) begin
            eth_answer a;
            next_answer(a, 200000.0);
            answers.push_back(a);
          end
          expect_silence($sformatf("line %0d: no answer beyond the %0d expected", line_number, answers_wanted), 10000.0);
        end
        "E": begin
          count = $sscanf(line, "E %d %d %d %h %h %h %h %d", k, code, mask, session, boot, number, data, same);
          if (code == CODE_NONE) continue;
          answer_of[k] = answers.size() > 0 ? answers.pop_front() : null;
          if (answer_of[k] == null) begin
            check(0, $sformatf("case line %0d: answer to delivery %0d received", line_number, k));
            continue;
          end
          if (!answer_of[k].valid) begin
            check(0, $sformatf("case line %0d: answer to delivery %0d: %s", line_number, k, answer_of[k].problem));
            continue;
          end
          check(answer_of[k].code == code
                && (!mask[0] || answer_of[k].session == session)
                && (!mask[1] || answer_of[k].boot == boot[15:0])
                && (!mask[2] || answer_of[k].number == number)
                && (!mask[3] || answer_of[k].data == data)
                && (!mask[4] || (answer_of.exists(same) && answer_of[same].bytes == answer_of[k].bytes)),
                $sformatf("case line %0d: answer to delivery %0d: %s", line_number, k, describe(answer_of[k])));
        end
        "R": begin
          reset_prototype();
          wait (!dut.receive_hold && !dut.rx_rst);
          repeat (4) @(posedge sys_clk);
        end
        "G": begin
          void'($sscanf(line, "G %h %h", address, value));
          check(register_value(address) == value, $sformatf("case line %0d: register %h holds %0d, expected %0d",
                line_number, address, register_value(address), value));
        end
        "W": begin
          void'($sscanf(line, "W %d", count));
          check(bus_writes == count, $sformatf("case line %0d: %0d register writes, expected %0d", line_number, bus_writes, count));
        end
        default: check(0, $sformatf("case line %0d: unparsed '%s'", line_number, line));
      endcase
    end
    $fclose(fd);
  endtask

  // cycles for which mac_control last held a bit set
  int control_cycles = 0;
  int control_run = 0;

  always @(posedge sys_clk)
    if (dut.control[1:0] != 2'd0)
      control_cycles++;
    else if (control_cycles != 0) begin
      control_run = control_cycles;
      control_cycles = 0;
    end

  // the host cuts itself off through mac_control and comes back after the hold
  task automatic test_control();
    eth_answer a;
    bit [31:0] value;
    bit error;
    int hold;
    real limit;
    hold = 1 << HOLD_BITS;
    limit = 8.0 * hold * 1.5;

    open_session();
    write_register(MAC_CONTROL, 32'h1, "receive reset written by the host");
    mac_port(0, 10'h004, 0, value, error);
    check(!error && value[0], "status shows the receive side in reset");
    send_request(make(OP_STATUS, 0, 0));
    expect_silence("status sent while the receive side is held", 10000.0);
    wait (dut.control[0] == 1'b0);
    repeat (2) @(posedge sys_clk);
    check(control_run == hold, $sformatf("receive reset bit cleared itself after %0d cycles, expected %0d",
                                         control_run, hold));
    wait (!dut.receive_hold && !dut.rx_rst);
    read_register(MAC_CONTROL, value, "read mac_control after the hold");
    check(value == 0, $sformatf("mac_control reads %h after the hold", value));
    write_register(SCRATCH, 32'h5a5a_0001, "write after the receive side returned");

    // the PHY reset, ended by its time-out, by a write of 0, and restarted by a second write
    write_register(MAC_CONTROL, 32'h2, "PHY reset written by the host");
    check(!phy_reset_n, "phy_reset_n low after the write");
    fork
      begin
        #(limit);
      end
      wait (phy_reset_n);
    join_any
    disable fork;
    repeat (2) @(posedge sys_clk);
    check(phy_reset_n && control_run == hold,
          $sformatf("PHY reset bit cleared itself after %0d cycles, expected %0d", control_run, hold));

    write_register(MAC_CONTROL, 32'h2, "PHY reset written again");
    write_register(MAC_CONTROL, 32'h0, "PHY reset cleared by the host");
    check(phy_reset_n && control_run < hold, $sformatf("a write of 0 ends the PHY reset at once (%0d cycles)", control_run));

    write_register(MAC_CONTROL, 32'h2, "PHY reset written");
    #(4.0 * hold);
    write_register(MAC_CONTROL, 32'h2, "PHY reset written during its hold");
    wait (phy_reset_n);
    repeat (2) @(posedge sys_clk);
    check(control_run > hold + hold / 2 && control_run < 2 * hold,
          $sformatf("a second write restarts the hold (%0d cycles in all, one hold %0d)", control_run, hold));
    read_register(MAC_CONTROL, value, "read mac_control after the PHY reset");
    check(value == 0, $sformatf("mac_control reads %h after the PHY reset", value));
  endtask

  task automatic run_test(string name);
    case (name)
      "basic":    test_basic();
      "protocol": test_protocol();
      "frames":   test_frames();
      "resets":   test_resets();
      "traffic":  test_traffic();
      "control":  test_control();
      "case":     test_case();
      default:    check(0, $sformatf("known test '%s'", name));
    endcase
  endtask
