`timescale 1ns/1ps

module tb_eth;

  `include "tb_eth_host.svh"

  localparam bit [31:0] SCRATCH        = 32'h0000_0008;
  localparam bit [31:0] MU_TRACK       = 32'h0002_0010;
  localparam bit [31:0] WINDOW         = 32'h0400_0000;
  localparam bit [31:0] WINDOW_FAULT   = 32'h0400_2010;
  localparam bit [31:0] SLOW_REGISTER  = 32'h0003_0040;
  localparam bit [31:0] MAC_BLOCK      = 32'h0005_0000;
  localparam bit [31:0] MAC_CONTROL    = MAC_BLOCK + 32'h000;
  localparam bit [31:0] MAC_STATUS     = MAC_BLOCK + 32'h004;

  // mac counters by word offset
  localparam int FRAMES    = 9;
  localparam int FCS       = 10;
  localparam int ADDRESS   = 11;
  localparam int TRUNCATED = 12;
  localparam int CHECKSUM  = 13;
  localparam int IGNORED   = 14;
  localparam int OVERFLOW  = 15;
  localparam int REQUESTS  = 16;
  localparam int ARPS      = 17;
  localparam int SENT      = 18;
  localparam int DROPPED   = 7;
  localparam int REFUSED   = 8;

  // clocks: sys_clk exactly 125 MHz, its 90 degree copy for the transmit clock
  logic sys_clk = 0;
  logic rgmii_tx_clk = 0;
  logic sys_rst = 1;
  logic [15:0] boot_count = 0;

  initial forever #4.0 sys_clk = ~sys_clk;
  always @(sys_clk) rgmii_tx_clk <= #2.0 sys_clk;

  wire        rxc, rx_ctl, txc, tx_ctl;
  wire  [3:0] rxd, txd;
  wire        mdc, mdio_out, mdio_oe, phy_reset_n;

  logic        bus_ack = 0, bus_err = 0, bus_timeout = 0;
  logic [31:0] bus_rdata = 0;
  wire         bus_req, bus_write;
  wire  [31:0] bus_addr, bus_wdata;
  logic        reg_write = 0, reg_read = 0;
  logic  [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire         reg_ack, reg_error;
  wire  [31:0] reg_rdata;

  // a short hold of mac_control, so the bench sees it end
  localparam int HOLD_BITS = 13;

  eth_unit #(.HOLD_BITS(HOLD_BITS)) dut (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .rgmii_tx_clk(rgmii_tx_clk), .boot_count(boot_count),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_err(bus_err), .bus_timeout(bus_timeout), .bus_rdata(bus_rdata),
    .reg_write(reg_write), .reg_read(reg_read), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_error(reg_error), .reg_rdata(reg_rdata),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .rgmii_rxc(rxc), .rgmii_rx_ctl(rx_ctl), .rgmii_rxd(rxd),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(1'b1), .phy_reset_n(phy_reset_n)
  );

  tb_rgmii_phy phy (.rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd), .txc(txc), .tx_ctl(tx_ctl), .txd(txd));

  // checks
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("%0t pass: %s", $time, what);
    end else begin
      failed++;
      $display("%0t FAIL: %s", $time, what);
    end
  endfunction

  // prototype reset, with the boot count of the sys block
  task automatic reset_prototype(int cycles = 20);
    @(posedge sys_clk);
    sys_rst <= 1;
    repeat (cycles) @(posedge sys_clk);
    sys_rst <= 0;
    @(posedge sys_clk);
    boot_count <= boot_count + 1;
    bus_pending = 0;
    registers.delete();
  endtask

  // register bus beyond the requester: registers, the trace window, a failing word, a slow
  // block and the unit's own block
  bit [31:0] registers[bit [31:0]];
  int        bus_writes = 0;
  int        bus_overlaps = 0;
  int        bus_requests = 0;
  bit        bus_pending = 0;
  bit        port_busy = 0;
  int        bus_delay_limit = 4;

  function automatic bit [31:0] reset_value(bit [31:0] address);
    case (address)
      32'h0002_0000: return 32'hF;
      32'h0002_000C: return 9;
      32'h0002_0010: return 12;
      32'h0002_0018: return 6;
      default:       return 0;
    endcase
  endfunction

  function automatic bit [31:0] window_word(bit [31:0] address);
    return (address * 32'h9E37_79B1) ^ 32'h5EED_0001;
  endfunction

  function automatic bit [31:0] register_value(bit [31:0] address);
    return registers.exists(address) ? registers[address] : reset_value(address);
  endfunction

  task automatic mac_port(bit write, bit [9:0] offset, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    port_busy = 1;
    @(negedge sys_clk);
    reg_write = write;
    reg_read = !write;
    reg_addr = offset;
    reg_wdata = wdata;
    @(negedge sys_clk);
    reg_write = 0;
    reg_read = 0;
    while (!reg_ack) @(negedge sys_clk);
    rdata = reg_rdata;
    error = reg_error;
    port_busy = 0;
  endtask

  always @(posedge sys_clk) begin
    if (bus_req) begin
      bus_requests++;
      if (bus_pending) bus_overlaps++;
      else fork serve(bus_write, bus_addr, bus_wdata); join_none
    end
  end

  task automatic serve(bit write, bit [31:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit error, timeout;
    int delay;
    bus_pending = 1;
    rdata = 0;
    error = 0;
    timeout = 0;
    delay = 1 + $urandom_range(0, bus_delay_limit);
    if (address[31:16] == MAC_BLOCK[31:16] && address[15:10] == 0) begin
      wait (!port_busy);
      mac_port(write, address[9:0], wdata, rdata, error);
      if (write) rdata = 0;
    end else begin
      if (address == SLOW_REGISTER) delay = 300;
      repeat (delay) @(posedge sys_clk);
      if (address == SLOW_REGISTER) begin
        error = 1;
        timeout = 1;
      end else if (address[31:26] == 6'd1) begin
        if (write || address == WINDOW_FAULT) error = 1;
        else rdata = window_word(address);
      end else if (address[31:20] != 0 || address[19:16] > 5 || address[1:0] != 0) begin
        error = 1;
      end else if (write) begin
        registers[address] = wdata;
        bus_writes++;
      end else begin
        rdata = register_value(address);
      end
    end
    if (!bus_pending) return;
    @(negedge sys_clk);
    bus_ack = 1;
    bus_err = error;
    bus_timeout = timeout;
    bus_rdata = error ? 0 : rdata;
    @(negedge sys_clk);
    bus_ack = 0;
    bus_err = 0;
    bus_timeout = 0;
    bus_rdata = 0;
    bus_pending = 0;
  endtask

  // host
  bit [31:0] host_session = 0;
  bit [31:0] host_number = 100;
  real       answer_wait = 40000.0;

  task automatic send_request(eth_request r, bit spoil_fcs = 0);
    byte unsigned q[$];
    request_frame(r, q);
    phy.send(q, spoil_fcs);
  endtask

  // next frame from the prototype, or null after the wait
  task automatic next_frame(output bit got, output byte unsigned q[$], input real limit = -1.0);
    realtime start;
    start = $realtime;
    if (limit < 0.0) limit = answer_wait;
    got = 0;
    while (phy.received.size() == 0 && $realtime - start < limit) #100;
    if (phy.received.size() > 0) begin
      q = phy.received.pop_front();
      got = phy.received_good.pop_front();
      if (!got) $display("%0t frame from the prototype with a bad FCS or preamble (%0d bytes)", $time, q.size());
    end
  endtask

  task automatic next_answer(output eth_answer a, input real limit = -1.0);
    byte unsigned q[$];
    bit got;
    next_frame(got, q, limit);
    if (!got) begin
      a = null;
      return;
    end
    a = parse_answer(q);
  endtask

  task automatic transact(eth_request r, output eth_answer a, input string what);
    send_request(r);
    next_answer(a);
    check(a != null && a.valid, $sformatf("%s: answer received%s", what,
          a == null ? " (none)" : a.valid ? "" : {" (", a.problem, ")"}));
  endtask

  function automatic string describe(eth_answer a);
    if (a == null) return "no answer";
    return $sformatf("opcode %h session %h number %0d address %h data %h boot %0d code %0d, %0d words",
                     a.opcode, a.session, a.number, a.address, a.data, a.boot, a.code, a.words.size());
  endfunction

  task automatic expect_answer(eth_request r, int code, bit [31:0] data, string what, output eth_answer a);
    transact(r, a, what);
    if (a != null && a.valid)
      check(a.code == code && a.opcode == (r.opcode | 8'h80) && a.number == r.number && a.address == r.address
            && a.data == data && a.boot == boot_count,
            $sformatf("%s: %s, expected code %0d data %h boot %0d", what, describe(a), code, data, boot_count));
  endtask

  task automatic expect_silence(string what, real limit = 20000.0);
    byte unsigned q[$];
    bit got;
    next_frame(got, q, limit);
    check(q.size() == 0, $sformatf("%s: no answer", what));
  endtask

  // open a session from status, as the host procedure does
  task automatic open_session();
    eth_answer a;
    transact(make(OP_STATUS, 0, 0), a, "status");
    if (a == null || !a.valid) return;
    check(a.code == CODE_OK && a.words.size() == 4 && a.words[0] == a.session && a.boot == boot_count
          && a.session[31:16] == boot_count, $sformatf("status answer: %s", describe(a)));
    host_number++;
    expect_answer(make(OP_RESYNC, a.session, host_number), CODE_OK, 0, "resynchronize", a);
    if (a != null && a.valid) host_session = a.session;
    check(a != null && a.session == {boot_count, a.session[15:0]} && a.session[15:0] != 0,
          "resynchronize opens a session of this boot");
  endtask

  task automatic write_register(bit [31:0] address, bit [31:0] value, string what, int code = CODE_OK);
    eth_answer a;
    host_number++;
    expect_answer(make(OP_WRITE, host_session, host_number, address, value), code, value, what, a);
  endtask

  task automatic read_register(bit [31:0] address, output bit [31:0] value, input string what);
    eth_answer a;
    host_number++;
    transact(make(OP_READ, host_session, host_number, address), a, what);
    value = (a != null && a.valid) ? a.data : 32'hDEAD_BEEF;
    if (a != null && a.valid) check(a.code == CODE_OK, $sformatf("%s: %s", what, describe(a)));
  endtask

  task automatic mac_counter(int word, output bit [31:0] value);
    read_register(MAC_BLOCK + 4 * word, value, $sformatf("read MAC register %0d", word));
  endtask

  bit [31:0] counts_before[int];

  task automatic note_counters();
    for (int w = 7; w <= 18; w++) begin
      bit [31:0] value;
      mac_counter(w, value);
      counts_before[w] = value;
    end
  endtask

  // counter changes since note_counters, the reads themselves included
  task automatic expect_counters(int frames, int fcs, int address, int truncated, int checksum, int ignored,
                                 int dropped, int refused, string what);
    bit [31:0] value[int];
    int reads;
    for (int w = 7; w <= 18; w++) mac_counter(w, value[w]);
    check(value[FCS] - counts_before[FCS] == fcs, $sformatf("%s: FCS errors counted %0d, expected %0d", what, value[FCS] - counts_before[FCS], fcs));
    check(value[ADDRESS] - counts_before[ADDRESS] == address, $sformatf("%s: address errors counted %0d, expected %0d", what, value[ADDRESS] - counts_before[ADDRESS], address));
    check(value[TRUNCATED] - counts_before[TRUNCATED] == truncated, $sformatf("%s: truncated frames counted %0d, expected %0d", what, value[TRUNCATED] - counts_before[TRUNCATED], truncated));
    check(value[CHECKSUM] - counts_before[CHECKSUM] == checksum, $sformatf("%s: checksum errors counted %0d, expected %0d", what, value[CHECKSUM] - counts_before[CHECKSUM], checksum));
    check(value[IGNORED] - counts_before[IGNORED] == ignored, $sformatf("%s: ignored frames counted %0d, expected %0d", what, value[IGNORED] - counts_before[IGNORED], ignored));
    check(value[DROPPED] - counts_before[DROPPED] == dropped, $sformatf("%s: dropped requests counted %0d, expected %0d", what, value[DROPPED] - counts_before[DROPPED], dropped));
    check(value[REFUSED] - counts_before[REFUSED] == refused, $sformatf("%s: refused requests counted %0d, expected %0d", what, value[REFUSED] - counts_before[REFUSED], refused));
    // the twelve reads of the counters add a frame each
    reads = 12;
    if (frames >= 0) check(value[FRAMES] - counts_before[FRAMES] == frames + reads,
          $sformatf("%s: frames counted %0d, expected %0d", what, value[FRAMES] - counts_before[FRAMES], frames + reads));
    check(value[OVERFLOW] == 0, $sformatf("%s: no receive overflow (%0d)", what, value[OVERFLOW]));
    for (int w = 7; w <= 18; w++) counts_before[w] = value[w];
  endtask

  `include "tb_eth_tests.svh"

  // main
  string test = "";
  real   watchdog_us = 20000.0;

  initial begin
    real value;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("ppm=%f", value)) phy.ppm = value;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        check(0, "finished within the watchdog");
        $display("FAIL %s: %0d passed, %0d failed", test, passed, failed);
        $finish;
      end
    join_none

    reset_prototype();
    wait (!dut.receive_hold);
    repeat (20) @(posedge sys_clk);
    run_test(test);

    check(bus_overlaps == 0, $sformatf("one register bus request outstanding at a time (%0d overlaps)", bus_overlaps));
    check(phy.short_gaps == 0, $sformatf("transmit gaps of at least 12 bytes (%0d short)", phy.short_gaps));
    if (failed == 0 && passed > 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d passed, %0d failed", test, passed, failed);
    $finish;
  end

endmodule
