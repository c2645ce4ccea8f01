  localparam logic [31:0] REG_SYS  = 32'h0000_0000;
  localparam logic [31:0] REG_RX   = 32'h0001_0000;
  localparam logic [31:0] REG_CORE = 32'h0002_0000;
  localparam logic [31:0] REG_TX   = 32'h0003_0000;

`ifdef LOOPBACK
  localparam logic [31:0] REG_SYS_PROBE = REG_SYS + 32'h000;
  localparam logic [31:0] REG_RESET     = REG_SYS + 32'h004;
  localparam logic [31:0] RESET_RELINK  = 32'h1;
  localparam logic [31:0] RESET_RX      = 32'h1;
  localparam logic [31:0] RESET_CORE    = 32'h2;
  localparam logic [31:0] RESET_TX      = 32'h4;
  localparam logic [31:0] REG_RX_KEEP   = REG_RX + 32'h000;
  localparam logic [31:0] RX_KEEP_MASK  = 32'hffff_ffff;
  localparam logic [31:0] REG_TX_KEEP   = REG_TX + 32'h000;
  localparam logic [31:0] TX_KEEP_MASK  = 32'hffff_ffff;
  localparam bit          TX_KEEP_FREE  = 1;
`else
  // the receive lane 7 delay target moves the sampling point by one 25 ps tap at most, and the
  // transmit launch slot count sets the latency, so only the first is changed by the tests
  localparam logic [31:0] REG_SYS_PROBE = REG_SYS + 32'h000;
  localparam logic [31:0] REG_RESET     = REG_SYS + 32'h010;
  localparam logic [31:0] REG_RESET_CONTROL = REG_SYS + 32'h00c;
  localparam logic [31:0] RESET_RELINK  = 32'h1;
  localparam logic [31:0] RESET_RX      = 32'h2;
  localparam logic [31:0] RESET_TX      = 32'h4;
  localparam logic [31:0] RESET_CORE    = 32'h8;
  localparam logic [31:0] REG_RX_KEEP   = REG_RX + 32'h05c;
  localparam logic [31:0] RX_KEEP_MASK  = 32'h0000_007f;
  localparam logic [31:0] REG_TX_KEEP   = REG_TX + 32'h004;
  localparam logic [31:0] TX_KEEP_MASK  = 32'h0000_07ff;
  localparam bit          TX_KEEP_FREE  = 0;
`endif

  function automatic int core_offset(string name);
    case (name)
      "control":         return 'h000;
      "command":         return 'h004;
      "status":          return 'h008;
      "mu_train":        return 'h00c;
      "mu_track":        return 'h010;
      "energy_beta":     return 'h014;
      "recenter_tau":    return 'h018;
      "search_ratio":    return 'h01c;
      "train_frames":    return 'h020;
      "phase_kp":        return 'h024;
      "phase_ki":        return 'h028;
      "search_failures": return 'h030;
      "recenter_count":  return 'h034;
      "refusal_count":   return 'h038;
      "sample_count":    return 'h03c;
      default:           return -1;
    endcase
  endfunction
