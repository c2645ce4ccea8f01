# Ethernet unit out of context

Command: `make ooc-eth`, which runs

    yosys -p "read_verilog tb/eth/eth_ooc_ddr.v rtl/proto/eth_*.v rtl/proto/rst_sync.v rtl/proto/clk_sync.v rtl/common/gray_fifo.v rtl/common/gray_to_binary.v rtl/lib/ecp5/lib_ram_dp.v; synth_ecp5 -nowidelut -top eth_unit -json eth_unit.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 --threads 1 --detailed-timing-report --seed N --json eth_unit.json --report report.json

for seeds 1 and 2, with yosys 0.69 and nextpnr-ecp5 0.11.1, and then `tb/link/ooc_summary.py` on each seed. The summary prints the routed Fmax and worst path of sys_clk and rgmii_rxc and fails when either misses 167 MHz, a third above the 125 MHz of both clocks. nextpnr cannot pack the DDR cells out of context, so `tb/eth/eth_ooc_ddr.v` replaces `lib_iddrx1` and `lib_oddrx1` by fabric flip-flops with the same ports. Each seed takes about 2 minutes on one core.

The summary was seen to fail on bad input. A copy of the seed 1 log cut after the routed Fmax lines gives `ooc_summary: nextpnr did not finish`, and a clock name that the report does not hold gives `no Fmax for rgmii_rx_clk in the report`, both with exit status 1.

The run before the change is at commit f37e79f, whose RTL is that of 8c483cd. The run after it is at commit 7f34a56.

## Result

| Clock | f37e79f seed 1 | f37e79f seed 2 | 7f34a56 seed 1 | 7f34a56 seed 2 |
|---|---|---|---|---|
| sys_clk | 69.47 MHz (14.39 ns) | 69.41 MHz (14.41 ns) | 173.04 MHz (5.78 ns) | 171.82 MHz (5.82 ns) |
| rgmii_rxc | 215.24 MHz (4.65 ns) | 202.14 MHz (4.95 ns) | 214.92 MHz (4.65 ns) | 212.45 MHz (4.71 ns) |

| Cells (yosys) | f37e79f | 7f34a56 |
|---|---|---|
| LUT4 | 2,370 | 2,006 |
| CCU2C | 761 | 410 |
| TRELLIS_FF | 2,143 | 2,199 |
| TRELLIS_DPR16X4 | 68 | 84 |
| DP16KD | 4 | 4 |
| TRELLIS_COMB after packing | 4,678 | 3,528 |

    ERROR: Max frequency for clock   'sys_clk': 69.47 MHz (FAIL at 167.00 MHz)
    Info: Max frequency for clock   'sys_clk': 173.04 MHz (PASS at 167.00 MHz)
    Info: Max frequency for clock 'rgmii_rxc': 214.92 MHz (PASS at 167.00 MHz)

Both clocks now meet the guide on both seeds. The worst sys_clk paths are the bridge's selection of the word it writes into the answer memory (5.78 ns, seed 1) and its burst window check from `burst_end` into `bad_request` (5.82 ns, seed 2). rgmii_rxc still ends in the write level of the receive FIFO, which did not change.

## Causes

The worst path before the change ran 14.39 ns through `eth_bridge.v:68` and `:69`, the ones' complement add, twice in series. An answer header word was picked from a 21-way table on the binary step, added to both 16-bit halves of the IP and UDP sums with an end-around carry (two carry chains each), and the checksum words themselves came from the same sums. The bridge now keeps plain integer sums of the two halves, added from the word put in the cycle before, and folds them in three registered steps. The header table is one-hot, and a step picks its source in one cycle and forms the word in the next, so HEADER starts with two cycles that write nothing and puts the two checksum words at steps 23 and 24, after the fold. The request checks (64-bit key compare, the burst window sum, the opcode decodes) and the acceptance rules took one cycle before. They are now registered over three cycles (DECODE, CHECK, RULE) as one-hot rule flags, which CLASSIFY only applies.

With the bridge fixed, the parser led. Its byte positions were compared on carry chains against a position muxed with the start flag, and the result gated some 500 flip-flops. It also added each header word into ones' complement sums and ran the CRC from the FIFO's LUT RAM output. The parser now registers each FIFO entry, decodes the classes of the next position by equality with the byte before, keeps bytes 6 to 61 in one shift register from which every field is a fixed slice, sums plain integers, runs the CRC a cycle behind the bytes and judges a frame over two registered cycles. The held bytes change only at byte 6 of the next frame, seven cycles after the end mark at the earliest, so they stay valid for the judgement. The block RAM clock-to-output alone then took 6.03 ns into a flip-flop of the transmitter. `lib_ram_dp` gains an output register option (REGMODE OUTREG in the ECP5 view), which the answer memory uses. The receive FIFO clear is registered, so the FIFO read and the parser are gated by one flip-flop.

An answer now leaves about 13 sys_clk cycles later than before: 3 in decode, 6 in the header, 2 in the parser and 2 in the transmitter.

## Counters

Before the change the twelve 32-bit counters held 192 of the unit's 761 carry cells, and the rest came from the checksum adders and the compares against constants. The eight frame outcome counters can only count one at a time, so they now share one incrementer. Their values live in LUT RAM, with a second copy for register reads. An outcome is read in one cycle and written in the next, a repeat of the same outcome in the next cycle takes the sum on its way to the memory, and a slot not written since sys_rst reads as zero. The other four (`frames_received`, `frames_sent`, `requests_dropped`, `requests_refused`) can count in the same cycle, so they stay flip-flop counters, and the carry out of each increment is the saturation test in place of an all-ones compare. The same RTL at commit 7f34a56 with the twelve flip-flop counters put back (the former structure, as `eth_counters` with the same ports):

| Cells (yosys) | flip-flop counters | shared incrementer |
|---|---|---|
| unit LUT4 | 2,284 | 2,006 |
| unit CCU2C | 517 | 410 |
| unit TRELLIS_FF | 2,410 | 2,199 |
| unit TRELLIS_DPR16X4 | 68 | 84 |
| counter block LUT4 | 320 | 162 |
| counter block CCU2C | 192 | 85 |
| counter block TRELLIS_FF | 384 | 178 |
| counter block TRELLIS_DPR16X4 | 0 | 16 |

The counter bench (`tb/eth/tb_eth_counters.sv`, in `make test-eth`) runs the block at 32 bits and at 5 bits, where every counter saturates within the run, against a reference count, with runs of one outcome on consecutive cycles and a reset in mid-traffic. It failed on each of five planted faults: no forwarding of a repeated outcome, no saturation in the shared incrementer, no saturation in a flip-flop counter, a fresh slot that ignores a write in flight, and register reads without the zero mask after sys_rst. The Ethernet bench's reset case now also reads `requests` right after sys_rst and fails without the mask.

## Tests

At commit 7f34a56 `make test-eth` passes its eleven runs and the counter bench, `make test-host`, `make lint` and `make test-trace` pass, and `make -j4 test-top` passes all 33 cases in 8 min 41 s, the shift case included.

`make faults` at commit f3d3067 catches 7 of 7 active rows in 7 min 19 s. F006 (`state <= CLAIM;` in `eth_bridge.v`, stuck at zero) keeps its line text in the new bridge, as the default of CLASSIFY, and `make test-eth` still catches it.

## Not checked

The complete design was not placed and routed with these changes, so the in-context timing of the unit and its crossing rows in `flow/crossings.txt` are not checked against routed delays. The runs time register-to-register paths only, and the unit's ports, the DDR cells and hold are not timed out of context.

## Run at commit fb826e3

The outcome counters are read from the request's word into a register and the receive parser shifts its held bytes from a registered enable, both for the complete design's sys_clk paths (runs/top/pnr.md, twenty-sixth run). `make -j2 ooc-eth` on that commit synthesizes the unit to 2,047 LUT4, 84 TRELLIS_DPR16X4 and 2,269 flip-flops.

| Clock | Seed 1 | Seed 2 |
|---|---|---|
| sys_clk | 177.30 MHz (5.64 ns) | 162.31 MHz (6.16 ns), FAIL |
| rgmii_rxc | 221.83 MHz (4.51 ns) | 205.72 MHz (4.86 ns) |

Seed 2 misses the 167 MHz guide. Its worst path is the bridge's state through 5 levels into its answer write data (1.50 ns of logic, 4.66 ns of routing), which neither change touched, and seed 1 ends in the same write data. The guide is not met on both seeds at this commit, and the bridge's answer write is the path to take next.

## Run at commit a36c63c

The Ethernet files are the same from commit a36c63c to the end of this work. The bridge now resets only its state, strobes and session registers, and picks the answer memory's address by state alone (the answer word's place in the burst and status states, the header word's place otherwise) instead of through each state's write. The transmitter loads its count and read position from a flag that marks the last cycle of each state a cycle ahead (runs/top/pnr.md, twenty-ninth run). `make -j2 ooc-eth` was run on the release 1.1 RTL (commit 62a5448) and on commit a36c63c.

| Clock | 62a5448 seed 1 | 62a5448 seed 2 | a36c63c seed 1 | a36c63c seed 2 |
|---|---|---|---|---|
| sys_clk | 183.69 MHz (5.44 ns) | 169.69 MHz (5.89 ns) | 171.35 MHz (5.84 ns) | 179.60 MHz (5.57 ns) |
| rgmii_rxc | 200.76 MHz (4.98 ns) | 207.73 MHz (4.81 ns) | 204.92 MHz (4.88 ns) | 210.53 MHz (4.75 ns) |

| Cells (yosys) | 62a5448 | a36c63c |
|---|---|---|
| LUT4 | 2,068 | 1,912 |
| CCU2C | 422 | 422 |
| TRELLIS_FF | 2,290 | 2,292 |
| TRELLIS_DPR16X4 | 84 | 84 |
| DP16KD | 4 | 4 |

Both clocks meet the guide on both seeds. The 162.31 MHz of seed 2 at commit fb826e3 had already risen to 169.69 MHz on the release 1.1 RTL, with the same path (the bridge's state through six levels into the answer memory's address, 2.04 ns of logic and 3.85 ns of routing), 0.10 ns inside the guide. At commit a36c63c that path is gone from the top of both seeds. The worst sys_clk path of both is now the unit's register read, from the held word offset through the 19-way word select into `reg_rdata` (5 levels, 1.50 ns of logic and 4.34 ns of routing on seed 1), which leaves 0.15 ns on seed 1. rgmii_rxc still ends in the write level of the receive FIFO.

    seed 1
    sys_clk: 171.35 MHz (5.84 ns) against 167 MHz met
      worst path 5.84 ns (1.50 logic, 4.34 routing, 5 logic steps): word_held_TRELLIS_FF_Q_3 -> reg_rdata_TRELLIS_FF_Q_5.DI
    seed 2
    sys_clk: 179.60 MHz (5.57 ns) against 167 MHz met
      worst path 5.57 ns (1.50 logic, 4.07 routing, 5 logic steps): word_held_TRELLIS_FF_Q_4 -> reg_rdata_TRELLIS_FF_Q_8.DI

The runs time register-to-register paths only, as above. Hold, the ports and the DDR cells are not timed out of context.
