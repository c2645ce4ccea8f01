# Trace unit out of context

Command: `make ooc-trace`, which runs

    yosys -p "read_verilog rtl/common/*.v rtl/proto/rst_sync.v rtl/proto/regbus_master.v rtl/proto/sdram_ctrl.v rtl/proto/trace_capture.v rtl/proto/trace_sorter.v rtl/proto/trace_unit.v rtl/lib/ecp5/lib_ram_dp.v; synth_ecp5 -nowidelut -top trace_unit -json trace_unit.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 167 --threads 1 --seed N --json trace_unit.json --report report.json --detailed-timing-report

for seeds 1 and 2 with yosys 0.69 and nextpnr-ecp5 0.11.1, and then `tb/link/ooc_summary.py` on each seed with `--clock sys_clk=167 --clock core_clk=67`. The guides are a third above the clocks of the design (125 and 50 MHz). nextpnr's `--freq` applies to both clocks, so its own verdict always fails core_clk, and the summary judges each clock against its own guide, fails when one is missed or the log is incomplete, and prints the synthesized cells. The unit's ports stay ports, so the paths into and out of it are not timed. A run takes about 2.5 minutes on two cores.

The summary was checked on a bad input: with the seed 1 log cut to 20,000 bytes it printed `ooc_summary: nextpnr did not finish` and `0 passed, 1 failed` and exited with 1. `make ooc-link` with the same script gives its figures of before (tx_clk 138.83, rx_clk 139.16, core_clk 168.27 MHz, 1 passed).

The run before is `make ooc-trace` at commit 7de6679, which adds the target to the RTL of 8c483cd. The run after is at commit 0b655e5.

## Result

| Clock | Guide | 7de6679 seed 1 | seed 2 | 0b655e5 seed 1 | seed 2 |
|---|---|---|---|---|---|
| sys_clk | 167 MHz | 60.52 MHz (16.52 ns) | 58.68 MHz (17.04 ns) | 174.34 MHz (5.74 ns) | 172.44 MHz (5.80 ns) |
| core_clk | 67 MHz | 82.26 MHz (12.16 ns) | 84.92 MHz (11.78 ns) | 93.80 MHz (10.66 ns) | 88.57 MHz (11.29 ns) |

| Cells | 7de6679 | 0b655e5 |
|---|---|---|
| LUT4 | 3,586 | 3,437 |
| CCU2C | 824 | 802 |
| LUTs (LUT4 plus two per CCU2C) | 5,234 | 5,041 |
| TRELLIS_FF | 2,606 | 3,268 |
| TRELLIS_DPR16X4 | 85 | 85 |
| DP16KD | 12 | 12 |
| TRELLIS_COMB after packing | 6,156 | 5,949 |

Seeds 3 to 7 of the same netlist at 0b655e5, with nextpnr alone: sys_clk 158.78, 181.49, 165.34, 179.63 and 177.78 MHz, so seeds 3 and 5 miss, and core_clk 90.60 to 97.50 MHz.

Between the two: at 8029cf6 the target gives 179.82 and 166.33 MHz (its message quotes 183.02 and 182.98 MHz, from a run before its last edits), at dc8568f 182.48 and 180.21 MHz, and at 5e2811f 162.10 and 166.17 MHz.

## Causes

Before, the worst sys_clk path ran from the sample crossing's read pointer through the LUT RAM read of the head, the subtraction of the trace start, the compare with the stop point and the pop, 72 logic steps counting each carry cell. Now:

- Block RAM reads go through the output register (`lib_ram_dp` parameter `OUTPUT_REGISTER`). A DP16KD's clock to output is 5.05 ns without it and 0.84 ns with it, and the buffers read ahead at the next pointer so a word still follows its pop by one cycle (2111165).
- The SDRAM controller is one-hot, each wait counter keeps a flag that says it is zero, and a command is an AND-OR of registers. It shrinks from 178 to 154 LUT4 and from 31 to 28 CCU2C, and its command timing is unchanged (0b305af).
- The capture side sends the trace index t, both crossings hold their head in a register, and every take, pop, arming, capture end and request choice is a register formed a cycle ahead, with the events that would make it stale held off. A stop command is applied three cycles later (8029cf6).
- The header select, the window state and the miss request are one-hot, and the tag compares are split in halves (dc8568f).
- The request starts are registers formed from the choice and from the controller slot as it will be, the owner is one bit per request, and `first_sample` moves to a candidate a cycle after the compare (0b655e5).

yosys maps the flattened unit for the depth of its deepest logic, the core_clk paths of about 16 LUTs through the sorter into the record crossing, and then saves area on shallower paths up to that depth. Several wide sys_clk conditions came out as chains of two-input LUTs six or seven deep, such as the four request starts at 5e2811f. Narrowing their inputs met both seeds. On seeds 3 and 5 the record pop (six LUTs) and a compare into `rec_full_moves` remain. A further narrowing of the record pop routed to 160.82 and 157.75 MHz on seeds 1 and 2 and was dropped.

## What the ports see

| Figure | 8c483cd | 0b655e5 |
|---|---|---|
| header register word, request to answer | within 2 cycles | 2 cycles |
| header shadow word | within 2 cycles | 3 cycles |
| word in a held chunk | 3 cycles | 4 cycles |
| miss | about 45 cycles | about 52 cycles |
| sequential window reads in the bench | 6.0 cycles each | 7.1 cycles each |
| stored samples | one per 3 cycles | one per 3 cycles |
| record crossing | one per 4 cycles | one kept record per 7 cycles, one dropped per 3 |

The figures of 0b655e5 were counted in the rolling case (seed 3) by a copy of the bench with probes: 4,390 reads answered in 4 cycles, 142 in 6, 2 misses in 52, 11 register words in 2 and 32 shadow words in 3, stored samples at least 3 cycles apart and kept records at least 7. The registers and sizes chapters give the new figures. A request may now start in the cycle an arming command is registered, as if the command came a cycle later. 8029cf6 to dc8568f stored a sample only every fourth cycle, which 5e2811f puts back. The trigger reached the writer 48 samples after its own in the CI cases before and after.

## Checks at 0b655e5

- `make test-trace`: 6 cases pass. Outside it, basic on seeds 11, 12 and 24, markers on 13, 14 and 25, full on 15, rolling on 16 to 18, 22 and 23, and resets on 20 and 21 pass.
- resets on seeds 1 to 300: 284 pass at 0b655e5 and 291 at 8c483cd. Five seeds (43, 68, 104, 138, 269) set the records-lost flag on both commits. The others fail the configuration check, 11 at 0b655e5 and 4 at 8c483cd, and each is a pair of writes to one word that the bench sent out of index order, which the unit applies in index order and the bench's reference in sending order (README, known issue 19).
- At 8c483cd a miss looked up in the cycle that a prefetch fill started replaced `fill_chunk`, so the fetched chunk would have been tagged with the address of the missed one. No bench case showed it. Since dc8568f a miss is requested from a state of its own, only when no fill is wanted or running.

## Not checked

The complete design does not route, so the unit's paths are timed only out of context, with its ports untimed, and its crossings are not checked against routed delays. Seeds 3 and 5 miss sys_clk. Icarus cannot elaborate `trace_capture` as before, because `parity` is used before its declaration.
