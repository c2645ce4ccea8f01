`timescale 1ns/1ps

// PHY on the far side of the RGMII pins, with a free-running receive clock of its own. The
// data is centered between the clock edges, where the capture cells see it on the device,
// because the generic cells add no clock insertion delay.
module tb_rgmii_phy (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  typedef struct {
    bit       valid;
    bit       error;
    bit [7:0] data;
  } line_t;

  real     ppm = 0.0;
  bit      running = 1;
  line_t   line[$];
  // frames from the prototype without their FCS, and whether preamble and FCS were good
  byte unsigned received[$][$];
  bit           received_good[$];
  int      frames_sent = 0;
  int      short_gaps = 0;
  int      runts = 0;
  int      bad_frames = 0;

  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic bit [31:0] fcs_of(byte unsigned bytes[$]);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) crc = crc_step(crc, bytes[i]);
    return ~crc;
  endfunction

  // receive clock of the PHY, each edge at its ideal time, because a half period rounded to
  // 1 ps would drop any offset below 125 ppm
  initial begin
    realtime next_edge;
    rxc = 0;
    rx_ctl = 0;
    rxd = 0;
    next_edge = 0.0;
    forever begin
      next_edge += 4.0 / (1.0 + ppm * 1.0e-6);
      #(next_edge - $realtime);
      if (running) rxc = ~rxc;
    end
  end

  // frame onto the line: preamble, delimiter, bytes, FCS (spoiled on request), gap
  task automatic send(byte unsigned bytes[$], bit spoil_fcs = 0, int gap = 12, int error_at = -1);
    bit [31:0] fcs;
    line_t entry;
    entry.valid = 1;
    entry.error = 0;
    for (int i = 0; i < 7; i++) begin entry.data = 8'h55; line.push_back(entry); end
    entry.data = 8'hD5;
    line.push_back(entry);
    fcs = fcs_of(bytes);
    if (spoil_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) bytes.push_back(fcs[8 * i +: 8]);
    foreach (bytes[i]) begin
      entry.data = bytes[i];
      entry.error = (i == error_at);
      line.push_back(entry);
    end
    entry.valid = 0;
    entry.error = 0;
    entry.data = 0;
    repeat (gap) line.push_back(entry);
    frames_sent++;
  endtask

  task automatic wait_sent();
    while (line.size() > 0) @(posedge rxc);
    @(posedge rxc);
  endtask

  // an idle line needs no events, which keeps long simulations fast
  line_t now;
  real quarter;
  bit idle = 1;
  always @(negedge rxc) begin
    if (!(idle && line.size() == 0)) begin
      quarter = 2.0 / (1.0 + ppm * 1.0e-6);
      #(quarter);
      if (line.size() > 0) now = line.pop_front();
      else begin now.valid = 0; now.error = 0; now.data = 0; end
      idle = !now.valid && !now.error && now.data == 0;
      rxd = now.data[3:0];
      rx_ctl = now.valid;
    end
  end

  always @(posedge rxc) begin
    if (!idle) begin
      #(quarter);
      rxd = now.data[7:4];
      rx_ctl = now.valid ^ now.error;
    end
  end

  // frames from the prototype
  bit [3:0]     low;
  bit           enable_rise;
  byte unsigned raw[$];
  int           idle_bytes = 100;
  bit           in_frame = 0;

  always @(posedge txc) begin
    low = txd;
    enable_rise = tx_ctl;
  end

  always @(negedge txc) begin
    if (enable_rise) begin
      if (!in_frame && idle_bytes < 12) short_gaps++;
      in_frame = 1;
      raw.push_back({txd, low});
      idle_bytes = 0;
    end else begin
      if (in_frame) finish_frame();
      in_frame = 0;
      if (idle_bytes < 1000) idle_bytes++;
    end
  end

  function automatic void finish_frame();
    byte unsigned bytes[$];
    bit [31:0] crc;
    bit preamble_ok, fcs_ok;
    int start;
    start = 0;
    while (start < raw.size() && raw[start] == 8'h55) start++;
    preamble_ok = start == 7 && start < raw.size() && raw[start] == 8'hD5;
    crc = 32'hFFFF_FFFF;
    for (int i = start + 1; i < raw.size(); i++) begin
      crc = crc_step(crc, raw[i]);
      bytes.push_back(raw[i]);
    end
    fcs_ok = crc == 32'hDEBB_20E3 && bytes.size() >= 64;
    if (bytes.size() < 64) runts++;
    if (!fcs_ok || !preamble_ok) bad_frames++;
    repeat (4) if (bytes.size() > 0) void'(bytes.pop_back());
    received.push_back(bytes);
    received_good.push_back(fcs_ok && preamble_ok);
    raw.delete();
  endfunction

endmodule
