# Trace event sorter and the trace unit out of context

## Cause

In the release 1.1 run (commit b2b67b8, twenty-eighth run) seeds 1 and 3 missed core_clk in the trace unit's event sorter. The path started at a count register of the capture side, ran through the 32-bit key adder of a core event (`event_sample + offset`), then 6.51 ns of routing into the sorter, and through one of the 16 insertion compares, each a 12-bit carry chain, into the enables of the sorter's key and slot registers. It took 20.82 ns and 28 logic levels on seed 1 and 20.30 ns and 26 levels on seed 3, each carry cell counted as nextpnr counts it. Out of context the same family was the worst core_clk path of the trace unit at commit 62a5448:

    core_clk: 81.13 MHz (12.33 ns) against 67 MHz met
      worst path 12.33 ns (4.44 logic, 7.88 routing, 49 logic steps): ...
      through rtl/proto/trace_capture.v:132, rtl/proto/trace_sorter.v:56

On sys_clk, seed 2 of `make ooc-trace` missed 167 MHz at the same commit (165.23 MHz). The path had three LUTs and 4.97 ns of routing, through `fold_drop`, the AND-OR of `drop_armed`, `cache_old` and `forced_needed` that enables the ring counts, the fold write into the header shadow and the take decisions. After the sorter change seed 1 missed on the same net (156.08 MHz), from one of its terms into the ring counts.

## Fix

The sorter takes its entry into a register of its own and inserts it in the next clock, so the insertion compare starts at a register and the key adder ends at one. Keys are compared modulo 2^12 by a borrow tree written out in gates, which yosys maps to about four LUT levels instead of a carry chain of six cells. The hold test uses a second compare against `held_key`, the low bits of s_next - 49, which the capture side counts beside s_next, so no subtraction of the hold is left in the sorter. The count of entries is a thermometer code. `empty` covers the entry register, so a horizon is still sent only with nothing waiting. Apart from the one clock the release decisions are those of the sorter before (commit 25dc608).

`fold_drop` is a register formed from the next states of its three terms, so the net that fans out is a flip-flop output (commit 9ebbd21). Commit e9f1767 sizes the reset value of `held_key` from an integer, which `make lint` had refused as a truncation, and gives the same netlist.

## Result

`make -j2 ooc-trace` with yosys 0.69 and nextpnr-ecp5 0.11.1, before at commit 62a5448 and after at commit e9f1767. The logic steps are those of nextpnr's critical path, each carry cell counted.

| Clock, guide | Seed | 62a5448 | 25dc608 (sorter only) | e9f1767 |
|---|---|---|---|---|
| sys_clk, 167 MHz | 1 | 173.70 MHz, 6 steps | 156.08 MHz, 4 steps, missed | 173.40 MHz, 7 steps |
| sys_clk, 167 MHz | 2 | 165.23 MHz, 3 steps, missed | 175.56 MHz, 5 steps | 179.66 MHz, 6 steps |
| core_clk, 67 MHz | 1 | 81.13 MHz, 49 steps | 114.43 MHz, 8 steps | 111.36 MHz, 8 steps |
| core_clk, 67 MHz | 2 | 80.57 MHz, 18 steps | 101.07 MHz, 8 steps | 104.25 MHz, 7 steps |

The worst core_clk path at e9f1767 is the sorter's hold test on both seeds, from `held_key` through the compare and the release decision into the list's enables (seed 1, 8.98 ns, 2.12 ns of it logic) and into the enable of the leaving record (seed 2, 9.59 ns). The worst sys_clk paths are the sample crossing's read pointer into its level (seed 1, 5.77 ns) and the terms of `fold_drop` into its register (seed 2, 5.57 ns):

    seed 1: sys_clk: 173.40 MHz (5.77 ns) against 167 MHz met
            core_clk: 111.36 MHz (8.98 ns) against 67 MHz met
    seed 2: sys_clk: 179.66 MHz (5.57 ns) against 167 MHz met
            core_clk: 104.25 MHz (9.59 ns) against 67 MHz met

nextpnr alone on seeds 3 and 4 of the netlist of commit 9ebbd21 gives sys_clk 169.64 and 172.74 MHz and core_clk 109.65 and 109.27 MHz.

| Cells, own synthesis | 62a5448 | e9f1767 |
|---|---|---|
| LUT4 | 3,662 | 3,767 |
| CCU2C | 894 | 775 |
| LUTs (LUT4 plus two per CCU2C) | 5,450 | 5,317 |
| TRELLIS_FF | 3,480 | 3,608 |
| TRELLIS_DPR16X4, DP16KD | 85, 12 | 85, 12 |
| TRELLIS_COMB after packing | 6,386 | 6,149 |

The sorter synthesized alone (`synth_ecp5 -nowidelut -top trace_sorter`) has 1,203 LUT4, no CCU2C and 511 flip-flops against 831 LUT4, 125 CCU2C and 383 flip-flops before, and its longest path (yosys `ltp` with the flip-flops and LUT RAM removed) is 8 cells against 12 cells before, each carry cell counted once.

## Checks

| Run | Commit | Result |
|---|---|---|
| `make test-trace TRACE_JOBS=2` | 9ebbd21 | 9 cases pass, the converter takes `burst_in_order` (16 re-centering switches) and refuses `burst` |
| resets case, `tb_trace +test=resets +seed=N` for N from 1 to 1000, two at a time | 62a5448 | 1000 pass |
| the same | 9ebbd21 | 1000 pass |
| `make lint` | e9f1767 | passes, after failing at 9ebbd21 on the reset value of `held_key` |
| `make -j2 lint test-trace TRACE_JOBS=2` | caceb77 | passes, 9 cases |
| `make test-top` with two jobs (`TOPTB_RUN` and `TOPTB_VERILATOR` set to `--jobs 2` and `-j 2`) | e9f1767 | 36 passed, 0 failed (replay 34 checks, trace-rules 40, register-rules 63) |

In the burst case the header flags are 0x1383 with bit 12 set, 22 records and one out of order, as before the change:

    burst: record 5 at t = 993 follows one at t = 996
    build/trace/burst.trace: event records were lost or stored out of order

Two checks were run from files that are not committed. A bench fed the sorter of commit 62a5448 with its inputs delayed by one clock and the new sorter with the same inputs undelayed, with samples at most every other clock, stalls that flush, bursts of 10 to 30 events, late, old and future keys and a record crossing that is sometimes full, and compared `out_valid`, `out_data`, `lost` and `empty` in every clock. Seeds 1 to 4 ran 2 to 3 million clocks each, about 1.9 million records and 58,000 lost ones in all, with no difference. A copy with the early release at 16 entries and one with a strict key compare each failed it with over 100,000 differences in a million clocks. A copy of `trace_unit.v` that stops when `fold_drop` differs from its three terms ran the nine cases of `make test-trace` without stopping, with the drop taken in up to 2,452 cycles of a case (rolling). With the drop formed from `drop_armed` alone it stopped in the basic case at 236 us.

## Complete design

The complete design with the RTL of commit e9f1767 was synthesized and placed and routed with the seed part of `make -j4 pnr` (`make -j4 build/top/pnr/seed{1,2,3,4}/report.json`), the flow and settings of the twenty-eighth run, and then summarized with `scripts/report_timing.py` and `scripts/report_paths.py`. It synthesizes to 31,355 LUT4, 9,931 CCU2C (51,217 LUTs), 45,984 flip-flops, 112 DP16KD and 126 MULT18X18D, against 51,251 LUTs and 45,860 flip-flops at b2b67b8. Seeds 1 to 4 routed in 62.7, 74.7, 51.6 and 48.8 minutes with hold met.

| Clock, constraint (MHz) | b2b67b8 seed 1 | 2 | 3 | 4 | e9f1767 seed 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|---|---|---|
| core_clk, 50 | 48.04 | 53.84 | 49.26 | 55.88 | 58.62 | 60.44 | 56.72 | 58.18 |
| sys_clk, 125 | 109.93 | 125.34 | 111.12 | 119.05 | 117.80 | 106.59 | 98.49 | 110.58 |
| rx_clk, 100 | 106.36 | 102.16 | 101.67 | 110.71 | 97.44 | 101.29 | 112.12 | 108.94 |
| tx_clk, 100 | 113.40 | 112.87 | 104.80 | 119.80 | 108.64 | 103.68 | 117.74 | 105.88 |
| rgmii_rxc, 125 | 195.12 | 183.35 | 187.65 | 192.27 | 174.25 | 177.87 | 164.55 | 179.66 |

core_clk is met on every seed, and its worst paths are now in the core's LMS (17.06, 16.55, 17.63 and 17.19 ns on seeds 1 to 4). The worst paths that end in the sorter's list and leaving registers take 16.04, 15.42, 16.03 and 15.88 ns, with 9 to 12 cells on the way as `report_paths.py` counts them, against 20.82 and 20.30 ns at b2b67b8. The sorter is mapped deeper here than out of context (8 LUT levels there), probably because synthesis of the complete design trades depth for area up to the depth of the design's deepest logic, which was not checked further. The key adder of the capture side now ends at the entry register (11.3 ns on seed 1, 33 cells with its carry cells).

No seed meets every clock, so the release's committed seed 2, which met sys_clk at b2b67b8, now misses it. Its worst sys_clk paths are the branch of sys_rst into the trace unit's registers (9.38 ns, no logic level), 236 of the 248 paths over 8 ns, and the trace unit's worst logic path is its sample crossing's read pointer into the held head (8.48 ns, 2 levels). sys_clk on seed 3 is the Ethernet parser's read pointer into its outcome (10.15 ns), and the trace unit's worst sys_clk paths are the branch of sys_rst into its registers (9.04 to 9.72 ns, no logic level, known issue 6). Its other paths over 8 ns are the SDRAM controller's pop into the sample buffer (8.64 ns on seed 3) and the trace block's request stage into the trigger and record decisions and the window's read data (8.03 to 8.52 ns on seed 4). rx_clk on seed 1 is the receive register stage into the receive bridge (10.26 ns, 6 levels), the path that the twenty-seventh run also showed. The crossing and I/O reports (`make pnr`'s remaining steps) were not run for these seeds, and no bitstream or placement picture was made.

## Not checked

Out of context the unit's ports are not timed, so the key adder's path into the new entry register is measured only in the complete design above. The complete-design seeds were not run through the crossing check, so the new entry register and `held_key` are not shown against the crossing table, although neither crosses a clock. The specification's sizes table and Events section give the input register, and no figure of the interface document changed.
