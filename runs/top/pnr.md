# Place and route of the full design

The full design routed once the stream slices were floorplanned, and on the fourth routed run one seed met every clock. With the trace and Ethernet units and the core at two samples per symbol in, the design fills 75 to 76 % of the logic cells, and no seed finished routing on the fifth to eighth runs below. After the core was restructured for routing, two seeds of the tenth run routed, all four of the fifteenth run and three of the eighteenth, with hold met on each and sys_clk missed on each. Since the twenty-first run, with regions for the sys_clk units and the receive path and the core slices' register copies, every seed routes in 25 to 35 minutes and meets every clock but sys_clk. `flow/floorplan.py` runs before placement and fixes the 96 history blocks and the 124 multipliers of the slices: each slice takes a quarter of every block RAM and multiplier row, so it sits in its own vertical strip of the die, with entries 0 and 1 on the first multiplier row, the LMS on the second, entries 2 and 3 on the third and the history copies on the RAM rows between them (until the fifth run, entry 2 shared the second row with the LMS). It also gives the sys_clk units and the receive path regions of their own (doc/pinout.rst, Floorplan). The static placer then pulls each slice's logic towards its own blocks. `make -j4 pnr` runs seeds 1 to 4 side by side with `--placer static --pre-place flow/floorplan.py --router router2 --router2-alt-weights`, the LPF frequencies and a limit of 240 minutes per seed, with no allow-fail option. The twelfth to sixteenth runs used router2's default weights instead, and the fifteenth and eighteenth placed one netlist twice to compare the two.

## First routed run

Commit a52b517, `make -j4 pnr` in a fresh build folder, nextpnr-ecp5 0.11.1 and yosys 0.69. Every seed routed, in 30 to 34 minutes each, placement included.

| Resource | Used | Device | Requirements' estimate |
|---|---|---|---|
| LUT4 and CCU2C after synthesis | 24,712 and 7,934 (40,580 LUTs) | | 48,100 LUTs |
| logic cells after packing (TRELLIS_COMB) | 45,145 (54 %) | 83,640 | |
| flip-flops | 41,133 (49 %) | 83,640 | |
| LUT RAM (TRELLIS_RAMW) | 193 | 10,455 | |
| DP16KD | 96 | 208 | 146 |
| MULT18X18D | 110 | 156 | 112 |

The trace, SDRAM, MAC and UDP units are still placeholders, so their 10,000 LUTs and 30 block RAMs of the estimate are not in these figures. The search keeps its window in flip-flops and uses none of its 8 block RAMs.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 42.0 FAIL | 44.2 FAIL | 43.2 FAIL | 47.0 FAIL |
| tx_clk | 100 | 84.7 FAIL | 84.8 FAIL | 82.4 FAIL | 81.2 FAIL |
| rx_clk | 100 | 90.5 FAIL | 87.3 FAIL | 89.8 FAIL | 85.3 FAIL |
| sys_clk | 125 | 121.8 FAIL | 119.5 FAIL | 115.9 FAIL | 114.5 FAIL |
| fwd_clk | 200 | 544.4 | 444.2 | 616.1 | 646.4 |
| osc_clk | 2.4 | 285.9 | 246.0 | 254.5 | 277.9 |
| hold, every clock | | met | met | met | met |
| router2 iterations, routing time | | 48, 8.5 min | 80, 9.8 min | 41, 8.0 min | 50, 9.1 min |

Hold is met on every seed: the final timing analysis after routing lists no hold violation. The crossing report of seed 1 matches all 239 crossing paths to a row of `flow/crossings.txt` and finds each inside its bound. Two rows had to be widened for names the full netlist gives and the test netlist did not, the configuration resets of the link domains and the scalar write flag of the register bridges.

### Failing paths

| Clock | Worst path, seed 1 | Delay (ns) | Cause |
|---|---|---|---|
| core_clk | phase flag c1 through every slice's switch and refusal flags and the lost-event count into events_dropped (eq_ctrl) | 23.84 | a count of 33 flags from all four slices added into a saturating counter in one clock |
| tx_clk | transmit bridge write pointer, Gray to binary level, fill compare, into the clock enable of the framer's fault flag | 11.8 | six LUTs of Gray decode in series with a subtraction and a compare |
| rx_clk | a lane's variable bit pick, parity and header checks into word_good | 11.1 | a 16-input mux per bit in series with a 14-bit parity |
| sys_clk | register block address through the status read mux into reg_rdata | 8.21 | the read mux of the system registers |

The five worst core_clk endpoints of every seed are bits of events_dropped (nextpnr names the cells after unrelated nets, and the source attribute places them at eq_ctrl lines 601 to 605). Commit df67551 registers the lost-event count before the counter adds it. Of the 400 worst endpoints in the SDF of seed 1, 18 fail: 16 through the events_dropped family and two at 20.06 ns, from the LMS step registers through the weight update into the multiplier weights, 0.06 ns over the period.

### Why the floorplan

Without a floorplan the placer spread the slices over the whole die and put their blocks wherever legalization found room. Legalizing the blocks alone added 160,584 to the HPWL of seed 1, and the routes between a slice's entries, history copies and LMS crossed the die. The same netlist of commit e19144a was placed and routed both ways on seed 1:

| | No floorplan | Floorplan |
|---|---|---|
| HPWL after legalization | 552,809 | 423,256 |
| wirelength after refinement | 473,584 | 368,916 |
| router2 overused wires, iterations 1 to 4 | 75,176, 46,677, 29,024, 19,500 | 70,989, 40,256, 22,122, 12,094 |
| router2 result | stalls near 16,000 overused wires (third attempt below) | 0 overused wires at iteration 63, 12.4 min |
| router1 result | stalls (first and second attempts below) | routed in 26.5 min |

Router2 routes the floorplanned design in about half the time of router1, so the flow uses it. A second seed of the same netlist also routed with router2 (89 iterations, 12.6 min).

The first placement of that netlist also showed core_clk at 17 MHz. Yosys `ltp` on the netlist found a 77-level path in the controller, where the dropped-event count and the population counts behind the re-centering and refusal counters were chains of single-bit adds. Commit 968c61d builds them as adder trees, with a yosys equivalence proof of the old and new controller (2,884 equivalence points, all proven; a copy with one wrong term in the four-bit count was not proven).

### Not done

The timing of every clock except fwd_clk and osc_clk fails, so the design is routed but not closed. The crossing table was checked on seed 1 only. The bitstream of seed 1 was written and not loaded on a board.

## Second routed run

Commit 43e92df: the lost-event count registered (df67551), and the link path restructured without changing a cycle (the lane checks every bit position a cycle ahead of the word pick, and each bridge FIFO holds its level in the second synchronizer stage, see runs/ooc-link.md). Same command and settings. Every seed routed in 34 to 35 minutes, with router2 taking 7.9 to 8.8 minutes, hold met on every seed and all 239 crossing paths inside their bounds. The design packs to 45,290 logic cells and 41,398 flip-flops.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 52.2 | 49.5 FAIL | 50.1 | 51.7 |
| tx_clk | 100 | 97.2 FAIL | 83.9 FAIL | 85.2 FAIL | 77.6 FAIL |
| rx_clk | 100 | 93.3 FAIL | 88.5 FAIL | 100.6 | 97.5 FAIL |
| sys_clk | 125 | 117.6 FAIL | 119.0 FAIL | 129.3 | 123.4 FAIL |
| hold, every clock | | met | met | met | met |

core_clk now meets 50 MHz on three seeds. The worst paths of each clock, per seed:

| Clock | Seeds | Worst path | Delay (ns) |
|---|---|---|---|
| core_clk | 1, 2, 4 | LMS step slot through the weight update into an entry's weight or the multiplier weight bank | 19.17 to 20.22 |
| core_clk | 3 | core register bridge address through the controller's mode decode | 19.97 |
| tx_clk | 1, 2, 3 | rx-to-tx phase capture through the framer's slot and fault logic into fifo_read, 8.8 of 10.3 ns routing on seed 1 | 10.28 to 11.92 |
| tx_clk | 4 | transmit bridge read pointer into the framer's fault enable | 12.88 |
| rx_clk | all | input-delay stepper: lane select, tap memory read, compare, step and write back | 9.94 to 11.30 |
| sys_clk | 1, 2, 4 | register block address through the status read mux | 8.10 to 8.50 |

The transmit framer's paths are mostly routing: on seed 1 the worst one runs between tiles at x = 44, 54, 55, 67 and 95 of the 126 columns.

## Third routed run

Commit 0c42ccc adds the LMS changes that take the weight update from nine LUT levels to five (76a3952 to 81bad3f, no output bit or cycle changed). Same command and settings. Every seed routed in 32 to 43 minutes, with router2 taking 7.8 to 12.5 minutes, hold met on every seed and all 239 crossing paths inside their bounds. The design packs to 45,364 logic cells and 41,402 flip-flops.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 53.9 | 50.8 | 54.4 | 53.9 |
| tx_clk | 100 | 79.4 FAIL | 95.0 FAIL | 98.9 FAIL | 91.5 FAIL |
| rx_clk | 100 | 100.4 | 97.7 FAIL | 97.7 FAIL | 105.7 |
| sys_clk | 125 | 134.4 | 127.7 | 130.7 | 113.4 FAIL |
| hold, every clock | | met | met | met | met |

core_clk meets 50 MHz on every seed. Its worst paths now end in the controller's mode decode (18.4 to 19.7 ns), from the slices' clock-enable flags or the core register bridge. The worst tx_clk paths run from the transmit bridge's read pointer into the framer's fault enable (12.60 ns on seed 1) and from the phase and frame captures into the framer's nibble enables (10.1 to 10.9 ns). The worst rx_clk paths run from the expected-marker logic into hold_alignment (9.5 to 10.2 ns), and the worst sys_clk path on seed 4 is again the status read mux (8.82 ns).

## Fourth routed run

Commit 536db15 adds the input-delay stepper that compares every lane in parallel (c745f7e) and the system read mux decoded from the word offset (536db15), neither of which moves a cycle. Same command and settings, in a separate build folder beside the third run. Every seed routed in 42 to 47 minutes, with router2 taking 8.6 to 13.4 minutes, hold met on every seed and all 239 crossing paths inside their bounds. The design packs to 45,675 logic cells (55 %), 41,460 flip-flops, 189 LUT RAM cells, 96 DP16KD and 110 MULT18X18D.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 55.0 | 55.8 | 54.4 | 50.8 |
| tx_clk | 100 | 100.5 | 100.5 | 95.9 FAIL | 89.4 FAIL |
| rx_clk | 100 | 119.0 | 116.8 | 115.3 | 104.8 |
| sys_clk | 125 | 121.0 FAIL | 136.9 | 122.9 FAIL | 129.6 |
| fwd_clk | 200 | 616.1 | 616.1 | 557.1 | 558.0 |
| osc_clk | 2.4 | 290.8 | 283.4 | 281.1 | 306.5 |
| hold, every clock | | met | met | met | met |
| nextpnr exit | | 1 | 0 | 1 | 1 |

Seed 2 meets every clock, setup and hold, and nextpnr exits 0 on it. Seed 1, the committed seed, misses sys_clk by 0.27 ns, so the target of seed 1 and one other seed is not met. The remaining failures are routing, not logic:

| Seed | Clock | Worst path | Delay (ns) | Logic and routing (ns) |
|---|---|---|---|---|
| 1 | sys_clk | register block address through the status read mux into reg_rdata | 8.27 | 1.50 and 6.77 |
| 3 | sys_clk | forwarded-clock level of the clock monitor into its edge flags | 8.14 | 1.29 and 6.85 |
| 3 | tx_clk | transmit alignment flag into the framer's nibble enables | 10.43 | 1.71 and 8.72 |
| 4 | tx_clk | phase capture into fifo_read | 11.18 | 1.50 and 9.68 |

The transmit framer and the system registers sit between the link pins, the clock monitor and the core, and the static placer spreads them, so their short paths take long routes. A region for the link and system logic is the next step; nextpnr's static placer does not use region constraints while it solves, only when it legalizes, so it would have to be fixed cells again, as for the slices. On seed 4 the core_clk worst path is the core reset, which reaches most of the core's flip-flops through the fabric: 19.67 ns with 18.86 ns of routing, inside the period.

`runs/top/crossings.md` is the crossing summary of seed 1 of this run. Its placement picture was replaced by that of the fifth run.

## Fifth run, not routed

Commit b3f941b, `make -j4 pnr` in a fresh build folder, the same flow and tools. This is the first run with the trace unit and SDRAM controller, the Ethernet unit, the core at two samples per symbol and the link-timing changes. Synthesis took 17 minutes and placement about 40 minutes per seed, on a machine that was also running the CI and long simulations (load 12 to 19 on 15 cores).

| Resource | Fourth run (536db15) | Fifth run (b3f941b) | Device |
|---|---|---|---|
| LUT4 and CCU2C after synthesis | | 36,381 and 10,053 (56,487 LUTs) | |
| logic cells after packing (TRELLIS_COMB) | 45,675 (55 %) | 63,832 (76 %) | 83,640 |
| flip-flops | 41,460 | 52,739 (63 %) | 83,640 |
| LUT RAM (TRELLIS_RAMW) | 189 | 486 | 10,455 |
| DP16KD | 96 | 112 | 208 |
| MULT18X18D | 110 | 126 | 156 |

No seed finished: each was stopped by the flow's 75-minute limit (exit 124 after 4,501 s). Router2's overused wires fell quickly and then rose again until the limit:

| Seed | Lowest overused wires | At the last iteration logged |
|---|---|---|
| 1 | 7,993 | 13,601 (iteration 25) |
| 2 | 6,491 | 10,112 (iteration 23) |
| 3 | 8,532 | 12,978 (iteration 22) |
| 4 | 9,500 | 12,988 (iteration 20) |

    Info:     iter=15 wires=1331321 overused=6491 overuse=6526 archfail=NA
    Info:     iter=23 wires=1354237 overused=10112 overuse=10218 archfail=NA

This is the pattern of the unfloorplanned attempts below, at a fill of 76 % instead of 55 %. The floorplan fixes only the core's history blocks and multipliers, so the static placer spreads the trace and Ethernet units and the 18,000 new logic cells over what was free, and the picture of this run (seed 1 before routing, then committed as `runs/top/placement.png`) showed tiles filled over the whole die. No routed Fmax, hold result, crossing check, worst path or bitstream exists for this commit.

Routed runs of the link-timing changes alone, on main before the trace, Ethernet and core changes (commit 7a58f3d, seeds 1 and 4, recorded in runs/ooc-link.md), met rx_clk (106.4 and 108.0 MHz) and core_clk, missed tx_clk on seed 1 by 0.07 ns and sys_clk on seed 4 by 0.10 ns, and met hold with all 244 crossing paths inside their bounds.

### Congestion diagnosis

The netlist of the fifth run was placed and routed again on seed 2, one change at a time, on an otherwise quiet machine. Placement is deterministic, so the runs with the slice floorplan share the fifth run's placement (wirelength 524,819 after refinement). `--router2-heatmap` writes the overused wires of every iteration by tile and by net.

At the lowest point of the unchanged run (iteration 15, 6,491 overused wires), the overuse sat in the upper half of the die, in the strips of slices 0 and 1 between tile rows 12 and 48, and almost none below row 54, where the link path, the trace and Ethernet units and the register bus sit at the same 70 to 80 % fill. By unit, the nets of the four LMS blocks held 5,121 of the 13,122 overused wire uses, the 16 entries 4,189, the controller 1,041 and the trace unit 644. The fill is even over the die, 60 to 100 % per 8 by 6 tile block, so the congestion comes from the wire demand of the core's units, not from a dense corner.

| Run on seed 2 | Wirelength after placement | core_clk estimate (MHz) | Overused wires, lowest (iteration) | Then |
|---|---|---|---|---|
| unchanged (fifth run) | 524,819 | 38.87 | 6,491 (15) | rose to 10,112 at iteration 23 |
| timing-driven placement and routing off (`--no-tmdriv`) | 514,811 | 38.67 | 4,371 (15) | rose to 8,010 at iteration 24 |
| LMS alone on the middle multiplier row, entries 2 and 3 on the third | 559,726 | 47.37 | 5,276 (17) | rose to 7,331 at iteration 23 |
| HeAP placer, density limit 0.75 | 658,698 (refinement, stopped) | | not routed | |
| router2 alternate weights | 524,819 | 38.87 | 6,790 (76) | still falling by under 1 % an iteration when stopped |
| alternate weights and the LMS on its own row | 559,726 | 47.37 | 5,403 (164) | level from iteration 140 on, stopped |

The sys_clk estimate of 45 to 56 MHz on every placement comes from the trace and Ethernet units themselves: placed and routed alone out of context, the trace unit reached 61.7 MHz and the Ethernet unit 71.2 MHz on sys_clk, against 125 MHz. The Ethernet unit now meets 167 MHz alone (runs/ooc-eth.md), and the trace unit is still being brought to timing.

Turning timing off lowered the floor but did not stop the rise, so the router's timing weights are not the cause. The rise comes from router2's default weights: the present-congestion cost starts at 0.5 and grows by 2 every iteration, so late iterations push arcs into long detours that overuse wires elsewhere. The alternate weights hold it at 5 with half the history weight. With them the overuse fell steadily instead of turning, but slowly, and it levelled off above 5,000 overused wires, spread over the whole core instead of in one region. No setting of the router or placer routes this netlist, so the wire demand of the core has to come down.

With the LMS on a row of its own, the LMS share of the overuse fell from 5,121 to 2,719 and that of the entries from 4,189 to 2,595, the core clock estimate rose from 38.87 to 47.37 MHz, and the wirelength grew by 7 %. The sixth run uses both changes. The HeAP placer spread the cells but added a quarter to the wirelength and was stopped before routing.

## Sixth and seventh runs, not routed

Commit 4678f8e (sixth run) has the floorplan with the LMS on its own row, router2's alternate weights and a 150-minute limit, with the Ethernet unit's pipelining in and the trace unit unchanged. Commit b9feda1 (seventh run, in a second build folder beside the sixth) adds the core reset on a global network: the reset reaches 21,630 flip-flop resets, and through the wrapper cell `lib_global_buffer` (a DCCA in the ECP5 view) nextpnr promotes it to a primary clock network instead of routing it through the fabric.

| Resource | Fifth run (b3f941b) | Sixth run (4678f8e) | Device |
|---|---|---|---|
| LUT4 and CCU2C after synthesis | 36,381 and 10,053 | 35,924 and 9,707 | |
| logic cells after packing (TRELLIS_COMB) | 63,832 (76 %) | 62,611 (75 %) | 83,640 |
| flip-flops | 52,739 | 52,795 | 83,640 |
| LUT RAM (TRELLIS_RAMW) | 486 | 502 | 10,455 |
| DP16KD and MULT18X18D | 112 and 126 | 112 and 126 | 208 and 156 |

Placement took 25 to 28 minutes per seed with four seeds and the seventh run's synthesis side by side. The estimates after placement, before routing:

| Clock (MHz) | Target | Sixth, seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 47.66 | 43.13 | 46.81 | 47.33 |
| sys_clk | 125 | 45.18 | 45.79 | 51.01 | 55.65 |
| tx_clk | 100 | 84.24 | 81.79 | 95.82 | 87.37 |
| rx_clk | 100 | 112.47 | 111.67 | 115.26 | 107.24 |

With the alternate weights the overuse no longer turned upwards after 20 iterations, but it settled above 4,000 overused wires and moved between 4,000 and 5,000 from iteration 90 on. The sixth run was stopped before the limit after about 65 minutes of routing, when the trend was clear:

| Sixth run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| lowest overused wires (iteration) | 4,454 (90) | 4,461 (103) | 4,074 (88) | 4,412 (99) |
| at the last iteration | 4,926 (114) | 4,721 (105) | 4,483 (106) | 4,651 (122) |

The seventh run followed the same course with less overuse at every iteration. It was still routing when this record was written, and is not counted as a result:

| Overused wires at iteration | Sixth run, seeds 1 to 4 | Seventh run, seeds 1 to 4 |
|---|---|---|
| 20 | 9,661, 10,274, 9,841, 10,561 | 9,572, 8,650, 7,609, 8,702 |
| 30 | 8,479, 8,841, 7,994, 8,872 | 7,364, 7,149, not reached, 6,440 |

Taking the reset off the fabric removes about a fifth of the overuse at the same iteration, which is worth keeping, but it does not change the picture of a router that settles above zero.

The placement picture of these runs (`runs/top/placement.png` then) was of seed 1 of the sixth run, before routing; it is now of the eighteenth run (green where a tile holds flip-flops, blue logic only, orange and red block RAM and multipliers, purple I/O). No routed Fmax, hold result, crossing check, worst path or bitstream exists for any of these commits.

Three different changes, each from a report, have now failed to route the complete design: the fifth run's flow, a floorplan that gives the LMS its own row (which halved the LMS share of the overuse and raised the core clock estimate by 8.5 MHz on one seed), and router2's alternate weights that stop the overuse from rising, together with the reset on a global network. What remains is the cause that the heat maps name: at 75 % fill the core's LMS blocks and entries need more wire than their strips hold. The fourth run, at 55 %, routed in 9 to 13 minutes. The next step is to bring the core units that are over their rows back towards them, which is a change of the core's RTL against its bit-exact tests, not of the flow.

## Eighth run, not routed

Commit 2adcef7 adds the trace unit's pipelining (runs/ooc-trace.md) to the seventh run's design, with the same flow and a limit raised to 270 minutes for this run only (`make BUILD=... TOP_PNR_LIMIT=270m -j4 pnr`). It packs to 62,448 logic cells (75 %) and 53,457 flip-flops. The sys_clk estimate after placement (nextpnr names the clock after its `sdram_clk` output) rose from 45 to 56 MHz on the sixth run to 79 to 102 MHz, so the trace unit no longer sets it.

| Clock (MHz), estimate after placement | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50 | 37.23 | 47.71 | 52.96 | 42.13 |
| sys_clk | 125 | 78.52 | 84.13 | 102.44 | 96.82 |
| tx_clk | 100 | 97.26 | 97.26 | 79.58 | 97.82 |
| rx_clk | 100 | 106.52 | 115.33 | 101.90 | 86.23 |

Routing followed the seventh run: 9,524 to 11,842 overused wires at iterations 14 to 21, and 3,595 to 6,039 at iterations 67 to 88, where the run was stopped before the limit to free the cores for the restructured core below. It is not counted as an attempt, because nothing in the flow or the core's wire demand had changed.

## Ninth run, not routed

Commit 6b24f10 is the first step of the core's restructuring for routing (runs/top/utilization-by-unit.md): sys_rst, the core's clock enable and the search's window clear each reach their loads through `lib_global_buffer` on a primary clock network, and every entry keeps its delay-line taps 5 to 20 in LUT RAM rings. Seeds 1 and 2 ran with the alternate weights and a limit of 200 minutes for this run only. The design packs to 61,739 logic cells (73 %), 43,409 flip-flops and 694 LUT RAM cells. Seed 1 came down to a single overused wire at iteration 423 and then rose again to 73 at iteration 590, and seed 2 got no lower than 251. Both were stopped before the limit for the tenth run, which has the next units restructured.

## Tenth run, two seeds routed

Commit 55b3878 adds the restructured LMS and phase tracker to the ninth run's design, with the controller still in its old form, the alternate weights and the 150-minute limit. It packs to 59,474 logic cells (71 %), 44,625 flip-flops and 742 LUT RAM cells. Seeds 1 and 2 finished routing at iterations 597 and 589, in 4,918 s and 4,677 s from start to end, with no hold violation on either, and nextpnr exited 1 because setup failed. Seeds 3 and 4 were stopped by the limit at iterations 573 and 677 with 95 and 22 overused wires.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core_clk | 50 | 37.95 FAIL | 44.54 FAIL |
| sys_clk | 125 | 100.94 FAIL | 111.07 FAIL |
| tx_clk | 100 | 118.82 | 102.11 |
| rx_clk | 100 | 100.31 | 108.84 |
| rgmii_rxc | 125 | 192.23 | 201.65 |
| fwd_clk | 200 | 642.67 | 638.16 |

The worst core_clk path (26.35 ns on seed 1) started at a phase flip-flop, ran 4.57 ns to the clock enable's DCCA in the middle of the die, came out of the primary network with no delay at all and went on through the core bridge's hold write into the old controller's event queue. Two things follow. The clock enable on a primary network made the path look shorter than it is, because nextpnr gives the network no delay, and did nothing for it, so the enable went back to the fabric (commit 259420f) while the resets and the search clear stay on their networks. And the controller's queue, restructured for the eleventh run, is the end of the path. The sys_clk paths are routing: on seed 1 the Ethernet transmit count through the position adder into the answer RAM's read address (9.91 ns, 7.26 ns of it routing), on seed 2 the register bus window acknowledge and error flags through the window read data into the read data register (9.00 ns, 7.5 ns routing).

## Eleventh and twelfth runs, not finished

Commit 09790d9 completes the restructuring with the controller's event queue in LUT RAM and its pilot formed from the pilot LFSRs. It synthesizes to 29,758 LUT4 and 9,651 CCU2C and packs to 57,825 logic cells (69 %), 43,806 flip-flops and 767 LUT RAM cells. The eleventh run routed its four seeds with the alternate weights. The estimates after placement were core_clk 45 to 52 MHz, sys_clk 82 to 91 MHz, tx_clk 96 to 117 MHz and rx_clk 98 to 112 MHz. 100 minutes after the start the seeds were at iterations 754 to 897 with 1 to 68 overused wires, still converging.

The twelfth run placed the same netlist with router2's default weights, to see whether the alternate weights that the fuller designs needed still help at 69 %. They do not: seeds 2, 3 and 4 reached 16, 25 and 20 overused wires at iterations 127, 120 and 76, where the alternate weights had needed 500 to 900 iterations, and seed 1 was at 436 after 21 iterations. Seed 2 went 10,204 overused wires at iteration 5, 2,159 at 10, 287 at 20, 44 at 40, 23 at 60, 16 at 100 and 7 at 110. Both runs ended with the machine before they finished, and their logs are not kept, so these figures are the last ones read from the logs and neither run has a routed result. From the thirteenth run on, `make pnr` uses router2 with its default weights.

## Thirteenth run, two seeds routed

Commit 58fe7ee: the restructured core with its clock enable back in the fabric, and router2 with its default weights (`make -j4 pnr`, 150-minute limit). It packs to 57,786 logic cells (69 %), 43,806 flip-flops, 767 LUT RAM cells, 112 DP16KD and 126 MULT18X18D. Synthesis took 10 minutes and placement 21 to 24 minutes per seed, with four seeds, a CI run and the core's out-of-context run beside them.

Seeds 3 and 4 routed in 36.0 and 34.0 minutes from start to end, at router2 iterations 235 and 143, with hold met on both (no hold-violation line after routing). Seeds 1 and 2 came down to 35 and 153 overused wires at iterations 185 and 51 and then rose again, to 1,693 at iteration 293 and 3,702 at iteration 132, and were stopped before the limit after 49 minutes, because the overuse had grown for 100 and 80 iterations on end. nextpnr names sys_clk after the SDRAM clock pad that it drives (`sdram_clk$TRELLIS_IO_OUT`) and the RGMII receive clock after its input buffer.

| Clock (MHz), routed | Target | Seed 3 | Seed 4 |
|---|---|---|---|
| core_clk | 50 | 48.78 FAIL | 49.83 FAIL |
| sys_clk | 125 | 99.50 FAIL | 105.03 FAIL |
| tx_clk | 100 | 105.70 | 114.40 |
| rx_clk | 100 | 99.31 FAIL | 93.38 FAIL |
| rgmii_rxc | 125 | 176.96 | 196.04 |
| fwd_clk | 200 | 618.05 | 616.14 |
| osc_clk | 2.42 | 259.94 | 214.18 |

Worst paths, read from the logs and from `scripts/report_paths.py` run on each clock of the routed seeds, with the cells traced back to their source lines:

- core_clk, seed 3 (20.50 ns, 3.67 ns logic): from the controller's pending-event pick through the 32-bit subtraction that forms the event's sample index into the write data of the controller's event queue in LUT RAM. The first route alone is 6.66 ns over four tiles, and the subtraction's carry chain was placed in three pieces with 3.9 and 3.7 ns between them. Of the 30 worst endpoints, 27 are this queue's write data.
- core_clk, seed 4 (20.07 ns, 3.46 ns logic): the re-centering decision of slice 3's LMS, from its comparison through the shift and the entry's switch back to the LMS's sum-valid enable, routed across 50 columns.
- sys_clk, both seeds (10.05 and 9.52 ns, 1.92 ns logic): from the register bus master's block address through the trace unit's command decode into its capture bases. Of the 40 worst sys_clk endpoints on seed 3, most start at the block address or the request and end in the trace and Ethernet register decodes and in the master's read data, and the rest are the Ethernet bridge's answer write data, the transmit count into the answer memory's address and the trace unit's record buffer address. All of them are 7 to 8 ns of routing.
- rx_clk, seed 3 (10.07 ns): the receive register bridge's address into the receive path's register read mux; seed 4 (10.71 ns): lane 7's header checks, and rx_rst into the lane registers at 10.3 to 10.5 ns.

The crossing check (`scripts/report_crossings.py`) first failed on both seeds with 266 of 353 paths unmatched, because the table names sys_clk and rgmii_rxc as the design does and the report named them after their pads. The script now maps the two pad names to the clock names, and the table has rows for the ends of the sys, core, trace capture and Ethernet reset chains, which flattening names after the nets they drive. With these, 337 of the 353 paths on seed 3 and 345 on seed 4 match their rows and are inside their bounds. The rest are the SDRAM read data from the pins into the capture registers, a new row held against the 3.1 ns of setup that the SDRAM chapter's read budget leaves at the pin: data bits 0 to 15 take 3.7 to 4.6 ns on seed 3 and bits 16 to 31 take 1.1 to 2.0 ns, because the capture registers are fabric flip-flops and not the I/O cells' input registers. This is a miss, listed in the known issues.

## Fourteenth run, one seed routed

Commit a9a8662 adds to the thirteenth run a read position register in the Ethernet transmitter and a register for every block's answer in the register bus master, both against the sys_clk paths of the tenth run, with the same flow. It packs to 57,835 logic cells (69 %) and 44,063 flip-flops. Seed 4 routed in 32.5 minutes with hold met, and met every clock but sys_clk: core_clk 53.49, sys_clk 100.31 FAIL, tx_clk 127.47, rx_clk 104.51, rgmii_rxc 198.41, fwd_clk 562.14 MHz. Its sys_clk path is again the master's block address into a register decode. Seeds 1, 2 and 3 came down to 112, 84 and 275 overused wires and rose again to 878, 1,111 and 642, and were stopped before the limit after 36 minutes.

Both runs show router2's default weights settling some seeds in 140 to 240 iterations and sending others back up after 50 to 190. This is not an overflow of the present-congestion weight, which would turn every seed at the same iteration, but the usual oscillation of negotiated routing in crowded regions. The fifteenth run therefore places one netlist twice, with the default and with the alternate weights.

## Fifteenth run, one netlist with both router weights

Commit 346eebb adds to the fourteenth run a register for each request in the register bus master, with its address decoded on the way in, a register stage in front of the sys, trace and Ethernet blocks and the trace window, and the controller's event index picked from n and two registers beside it instead of a 32-bit subtraction (each change against a path of the thirteenth run, above). The netlist packs to 57,906 logic cells (69 %) and 44,247 flip-flops. It was placed and routed twice side by side, with the same seeds and so the same placement: with the default weights (`make -j4 pnr`) and with the alternate weights (`make ... TOP_PNR=<the same command with --router2-alt-weights> TOP_PNR_LIMIT=200m -j4 pnr`).

| | Default weights | Alternate weights |
|---|---|---|
| seeds routed | 3 (44 min, iteration 138) | all four: 2 (82 min, iteration 757), 3 (86 min, iteration 650), 1 (129 min, iteration 1,339) and 4 (155 min, iteration 1,767) |
| seeds not routed | 1, 2 and 4: lowest 202, 1 and 27 overused wires at iterations 35, 189 and 117, then rising to 1,189, 657 and 254; stopped before the limit | none; seed 4 swung between 27 and 211 overused wires from iteration 550 to 1,700 before it settled |

| Clock (MHz), routed | Target | Default, seed 3 | Alternate, seed 1 | Alternate, seed 2 | Alternate, seed 3 | Alternate, seed 4 |
|---|---|---|---|---|---|---|
| core_clk | 50 | 52.45 | 51.58 | 56.75 | 51.72 | 48.53 FAIL |
| sys_clk | 125 | 96.50 FAIL | 94.29 FAIL | 100.72 FAIL | 102.24 FAIL | 96.17 FAIL |
| tx_clk | 100 | 102.04 | 105.97 | 110.58 | 104.35 | 119.89 |
| rx_clk | 100 | 104.73 | 97.68 FAIL | 107.55 | 108.75 | 102.95 |
| rgmii_rxc | 125 | 191.98 | 186.85 | 196.50 | 187.90 | 191.06 |
| fwd_clk | 200 | 560.22 | 644.75 | 619.96 | 561.80 | 614.25 |

So the alternate weights routed all four seeds of this netlist, which is the first complete design routed on four seeds. Every routed seed met hold. No seed met sys_clk; alternate seed 1 also missed rx_clk (97.68 MHz) and alternate seed 4 core_clk (48.53 MHz, 20.61 ns from the trace unit's event sorter, whose insert logic was placed across 15 tiles, 17.48 ns of the path routing). Its crossing check, run with the later table, matches every one of its 353 paths, and 337 to 348 of them are inside their bounds on seeds 1 to 3; the rest are the SDRAM read data from the pins, which this commit still captured in fabric registers (see the sixteenth run). The placement picture was of seed 1 of this netlist until the eighteenth run replaced it. The core clock paths through the controller's event index are gone. On the default seed 3 the worst sys_clk path (10.36 ns, 9.07 ns of it routing) ran from the master's new answer registers, which the placer had pulled towards the blocks, through the block select into the response, and 30 of the 40 worst sys_clk endpoints were the master's read data and error flag. On the alternate seeds the worst paths start at the Ethernet block's request stage (9.93 ns) and at the trace unit's sample intake into its sample buffer (9.78 ns, 8.91 ns routing).

## Sixteenth and seventeenth runs

Commit 7b56b70 adds the SDRAM read capture in the data pins' input registers and a register stage between the receive register bridge and the receive path, with the default weights. Seeds 2, 3 and 4 routed in 33, 33 and 44 minutes (iterations 122, 65 and 133), seed 1 came down to 162 overused wires and rose again to 877 and was stopped. The netlist packs to 57,803 logic cells and 44,234 flip-flops.

| Clock (MHz), routed | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50 | 51.99 | 53.32 | 47.66 FAIL |
| sys_clk | 125 | 84.59 FAIL | 88.11 FAIL | 80.42 FAIL |
| tx_clk | 100 | 96.51 FAIL | 104.37 | 104.94 |
| rx_clk | 100 | 99.76 FAIL | 102.91 | 101.66 |
| rgmii_rxc | 125 | 206.48 | 191.79 | 209.12 |

sys_clk got worse, and the reports showed why: the worst path on seed 2 (11.82 ns) starts at the Ethernet block's stage and ends in the trace unit's command decode. The stages of the sys, trace and Ethernet blocks take the same inputs, and yosys had merged their flip-flops into one set, so one copy served three blocks across the die. A two-stage test netlist keeps 88 flip-flops with `keep_hierarchy` on the stage module and 43 without it. The other worst sys_clk paths are inside the trace unit: the SDRAM read data into the read-ahead memory (10.51 ns), the records-lost flag and the arm decision into the header shadow memory (10.21 and 10.24 ns), and the sample intake into the sample buffer. With the capture registers in the I/O cells, the SDRAM data pins no longer appear among the crossings; the read data into sys_clk takes 1.3 to 1.6 ns against its 4 ns bound.

The crossing check on seeds 2, 3 and 4 matched 320 of 321 paths inside their bounds. The one left is the core bridge's request write flag, a core_clk register that flattening names after a controller net (`u_core.controller.commit_addr_..._TRELLIS_FF_Q`), which the table's bridge rows did not match; its source is the bridge's held write flag, 2.30 ns through one LUT. A row for it was added.

The seventeenth run (commit 975fc63, a second answer stage in the master that picks the block in use next to the response registers) was stopped during placement, when the merged stages were found, and is not counted.

## Eighteenth run

Commit d01b1a5 adds the seventeenth run's second answer stage and keeps each stage's hierarchy. The netlist packs to 57,932 logic cells (69 %) and 44,430 flip-flops. It was again placed once per seed and routed with both weights.

With the default weights no seed routed: seeds 1 to 4 came down to 13, 146, 447 and 195 overused wires at iterations 188, 44, 38 and 33, rose to 1,247, 2,286, 1,523 and 1,128, and were stopped before the limit after about 60 minutes of routing. The placement estimates of sys_clk were 67.0 MHz on seed 1 and 90 to 92 MHz on the others. With the alternate weights seeds 1, 2 and 4 routed in 101, 114 and 114 minutes (iterations 1,151, 1,064 and 1,348), each with hold met, and seed 3 was still routing when this was written (303 overused wires at iteration 916, lowest 110 at iteration 470).

| Clock (MHz), routed, alternate weights | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50 | 53.91 | 53.05 | 51.46 |
| sys_clk | 125 | 86.27 FAIL | 106.95 FAIL | 108.50 FAIL |
| tx_clk | 100 | 98.42 FAIL | 99.66 FAIL | 103.35 |
| rx_clk | 100 | 107.87 | 109.22 | 103.19 |
| rgmii_rxc | 125 | 179.82 | 177.90 | 173.49 |
| fwd_clk | 200 | 565.61 | 635.73 | 616.14 |

Seed 4 misses only sys_clk, at the best figure so far, 108.50 MHz. The worst sys_clk paths are now inside the trace unit: its record decision into the header shadow memory's address and data (11.59 and 11.15 ns on seed 1, 9.22 to 9.26 ns on seeds 2 and 4), the trace block's request stage into its sample intake (9.35 ns on seed 2), the sys block's own request address (10.34 ns on seed 1) and the Ethernet block's register read from its stage (9.86 ns on seed 1); the register bus master no longer appears among them. The worst core_clk paths on seed 1 are the trace unit's event sorter (18.55 ns) and the switch state of an entry of slice 3 into its LMS (18.10 ns). The crossing check matches all 346 crossing paths of seeds 1, 2 and 4 and finds each inside its bound. The placement picture (`runs/top/placement.png`) is of this run's seed 1.

### Where routing stalls

To see why some seeds stop converging, seed 2 of the fifteenth run was routed once more with the default weights and `--router2-heatmap`, which writes the overuse per tile, per net and per wire type after every iteration. It followed the same course as in the run, down to one overused wire at iteration 189 and up to 3,523 at iteration 510. From iteration 150 on, the overused wires are general short wires in one small area, x 33 to 38 and y 17 to 25, and the nets on them are the core controller's own (`train_next`, `clear_line`, `searched_now`), the entries' state into the controller and the re-centering decisions of the LMS of slices 2 and 3. At iteration 400, 45 tiles are overused, most of them there. The core controller is where the state of the 16 entries and the 4 LMS blocks converges, and at 69 % fill the router cannot find room for all of it around one spot. This is a property of the design and not of the router weights; the next step is to register the entries' and LMS blocks' state in their own slices and to send the controller only what it needs, or to give the controller a region of its own in the floorplan.

## Nineteenth run, a trial of sys_clk regions

The sys_clk logic of the eighteenth run was spread between the SDRAM pins, the RGMII pins and the core strips, and the trace unit's block RAMs had gone to RAM rows 70 and 82, because the history copies fill rows 22 and 46 up to four sites each. As a fourth attempt at sys_clk, of a different kind from the three register changes, `flow/floorplan.py` was given three regions on the right of the die (Ethernet, trace, register bus) and the copies 2 and 3 were moved to RAM row 70, which freed row 46 for the trace and Ethernet memories. The trial placed the netlist that was left in the build folder, which predates the kept register bus stages (its placement holds no cell of them), on seeds 1 and 2 with the flow of `make pnr`.

The placer kept every constrained cell inside its region, and the 16 trace and Ethernet block RAMs went to row 46 between x 71 and 120. Routing converged in 332 and 443 iterations, 26 and 30 minutes of router2 against 100 to 155 minutes before, and each seed took 48 and 56 minutes in all.

| Clock (MHz), routed | Target | Eighteenth run, seeds 1 / 2 | Trial, seed 1 | Trial, seed 2 |
|---|---|---|---|---|
| sys_clk | 125 | 86.27 / 106.95 | 98.72 FAIL | 109.25 FAIL |
| rx_clk | 100 | 107.87 / 109.22 | 82.62 FAIL | 94.36 FAIL |
| tx_clk | 100 | 98.42 / 99.66 | 109.58 | 116.01 |
| core_clk | 50 | 53.91 / 53.05 | 52.12 | 56.19 |

The worst sys_clk paths ran from the register bus master's block address, unstaged in this netlist, into the Ethernet counters' read select and the trace unit, at 1.9 ns of logic and 7.2 to 8.2 ns of routing. The worst rx_clk paths (9.8 to 11.0 ns of routing) ran from the receive link's reset and run flags into the receive bridge, because moving copies 2 and 3 of slices 0 and 1 to row 70 had taken the left half of that row, next to the receive pins, from the receive link. The floorplan was therefore changed to move only the copies of slices 2 and 3, which frees the right half of row 46 and leaves row 70's left half to the link.

## Twentieth run, regions and output registers

Commit cf3f330 kept the three sys_clk regions of the trial and moved only the copies of slices 2 and 3 to RAM row 70. It also sent the SDRAM command, address and byte mask from the I/O cells' output registers, delayed write data and output enable by one cycle in fabric registers, and registered the transmit framer's launch-slot compare. Seeds 1 and 2 routed in 80 minutes each with hold met. Seeds 3 and 4 were still routing at about iteration 1,050 when the session ended, and the run folders were lost with the machine, so only the figures below remain.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| sys_clk | 125 | 112.45 FAIL | 119.88 FAIL |
| rx_clk | 100 | 92.83 FAIL | 89.96 FAIL |
| tx_clk | 100 | 105.47 | 108.00 |
| core_clk | 50 | 55.04 | 52.51 |
| rgmii_rxc | 125 | 194.63 | 189.97 |

The worst sys_clk paths ran from the Ethernet block's stage through the MAC register read select (7.4 ns of routing), from the clock monitor's divided level into its state enables, from the register bus master's block write into the receive bridge, from the SDRAM controller's write pop into the sample buffer address and from its read data into the read-ahead memory. The worst rx_clk paths (9.3 to 10.8 ns) ran from the register stage in front of the receive registers, which the placer had pulled towards the register bus, back into the receive path. The next commit answers each of them: the MAC register read is pipelined, each far bridge gets a register stage at the edge of the register bus region, the SDRAM read data get a second register, and the clock monitor, the SDRAM controller's fabric logic and a new receive region on the left are constrained.

## Twenty-first run, receive region and bridge stages

Commit 7cca4f2 (RTL of a6fdb24) synthesizes to 29,604 LUT4, 9,659 CCU2C, 45,080 flip-flops, 112 DP16KD and 126 MULT18X18D and packs to 57,989 logic cells (69.3 %). `make -k -j10 pnr full` on a clean clone routed all four seeds in 29 to 35 minutes each (router2 in 998 to 1,463 s, 421 to 765 iterations), against 80 to 155 minutes before, with hold met on each. This netlist is the first with the core slices' register copies of their state, which had cut router2's iterations out of context from 152 and 85 to 61 (runs/ooc-core.md), and the first with the receive region. The run does not separate the two effects. Routing now converges well inside `make pnr`'s limit on every seed.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 103.30 FAIL | 109.03 FAIL | 99.31 FAIL | 105.61 FAIL |
| rx_clk | 100 | 97.30 FAIL | 104.49 | 100.34 | 112.75 |
| tx_clk | 100 | 111.56 | 123.67 | 123.56 | 118.81 |
| core_clk | 50 | 59.94 | 60.15 | 58.89 | 60.96 |
| rgmii_rxc | 125 | 202.02 | 203.38 | 195.66 | 187.90 |
| fwd_clk | 200 | 616.14 | 610.87 | 541.71 | 502.51 |

sys_clk is worse than on the two seeds of the twentieth run. Its worst paths now have 6 levels or fewer and 7.5 to 8.8 ns of routing inside one block each: the sys block's request address decode into its own registers (9.17 to 9.68 ns on seeds 1, 2 and 4), the core bridge's request tag behind its new stage (10.07 ns on seed 3), the Ethernet transmitter's position count (8.66 ns, 8 levels) and the trace unit's trigger decision from its stage (8.45 ns). The register bus region spans 51 columns and 47 rows, and the placer spreads a block over it. The worst rx_clk path on each seed is inside one lane's word alignment (`last_valid` into `aligned_good`, 8.87 to 10.28 ns with 6.5 to 8.0 ns of routing).

The crossing check failed on the first pass, because the table's row for the SDRAM read data still named `rd_data`, which the new second register had moved, and the check listed the 32 read paths as unmatched. With the row moved to `read_stage` (commit 508b22e, no change to the routed result), all 351 crossing paths of every seed match a row and are inside their bounds, and the three primary-network rows are reported as bounds (known issue 20). The I/O budgets fail the LVDS receive budget for want of a figure, because the receive edge clock still came from the fwd_clk primary network, and the SDRAM command and write hold at -1.30 ns, as forecast when the registers moved into the I/O cells.

## Twenty-second run, first release candidate

Commit ff1400b adds to the twenty-first run's RTL the clock monitor's change that leaves fwd_clk unpromoted, so that the receive edge clock is fed from its pin (runs/top/edge-clock.md). It synthesizes to 29,926 LUT4, 9,666 CCU2C, 45,133 flip-flops, 767 LUT RAM cells, 112 DP16KD and 126 MULT18X18D and packs to 57,999 logic cells (69.3 %). `make -k -j10 pnr full` on a clean clone ran the four seeds side by side with the rest of the release targets. Every seed routed with hold met, in 24.5 to 33.7 minutes (router2 at 319 to 704 iterations).

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 105.84 FAIL | 110.77 FAIL | 109.54 FAIL | 106.61 FAIL |
| rx_clk | 100 | 113.35 | 104.52 | 108.01 | 104.08 |
| tx_clk | 100 | 109.84 | 106.79 | 113.69 | 102.57 |
| core_clk | 50 | 60.70 | 56.98 | 58.31 | 58.76 |
| rgmii_rxc | 125 | 192.42 | 182.28 | 167.31 | 195.47 |
| fwd_clk | 200 | 629.72 | 618.05 | 644.75 | 639.80 |
| osc_clk | 2.42 | 278.6 | 303.9 | 232.3 | 274.4 |

Every clock but sys_clk is met on every seed. Seed 2 has the best sys_clk and was the committed seed of this run. Its worst sys_clk paths, grouped by the units at their ends (`scripts/report_paths.py`, 300 paths over 6.5 ns):

| Delay (ns) | Logic levels | From | To |
|---|---|---|---|
| 9.03 | 6 | clock monitor | clock monitor (`core_on_link` enable through its counter compare) |
| 8.73 | 7 | Ethernet unit | Ethernet unit |
| 8.50 | 5 | clock monitor | sys block |
| 8.49 | 3 | trace unit | its header shadow memory |
| 8.18 | 8 | Ethernet transmitter | Ethernet transmitter (position count) |
| 7.75 | 1 | trace unit | its sample buffer |

Each has 1.3 to 2.9 ns of logic and the rest is routing inside or next to one region. The worst rx_clk paths are the lane alignment (`last_valid` into `aligned_good`, 8.82 to 9.26 ns on seeds 1 and 3) and rx_rst into the receive run flags (9.57 ns on seed 2, 8.69 ns of routing), all inside the receive region.

The crossing check matches all 351 crossing paths on every seed. On seeds 2 and 4 every one is inside its bound. On seeds 1 and 3 the sys reset release from osc_clk into the synchronizer chain takes 8.51 and 8.10 ns against 8 ns (runs/top/crossings.md). The I/O budgets close on every interface but the SDRAM command and write hold (runs/top/io-budgets.md).

### sys_clk after four attempts, at this run

sys_clk has now been missed after four attempts of different kinds, each taken from the routed paths: registers on the Ethernet answer and the bus answers (fourteenth run), request registers and stages in front of the far blocks (fifteenth and sixteenth), a second answer stage with the stages kept apart (eighteenth), and regions for the sys_clk units with stages at their edges (nineteenth to twenty-second). The best figure is 119.88 MHz (twentieth run, commit cf3f330, seed 2), and 110.77 MHz on the release commit. The regions took the worst paths from 7 to 9 ns of routing across the die to 6 to 8 ns inside a region, but the regions are large (the register bus region spans 51 columns and 47 rows), and the paths that remain are spread over six units. Registers on the clock monitor's enables and the Ethernet transmitter's position count, and regions per unit that the static placer can legalise (the twenty-third run below could not), are the next steps.

### Runtime

| Run, commit | Seeds routed | Minutes per seed | router2 iterations |
|---|---|---|---|
| fifteenth, 346eebb | 4 of 4 | 82 to 155 | 650 to 1,767 |
| eighteenth, d01b1a5 | 3 of 4 | 101 to 114 | 1,064 to 1,348 |
| twentieth, cf3f330 | 2 of 4 at the session's end | 80 | about 1,050 on the other two |
| twenty-first, 7cca4f2 | 4 of 4 | 29.0 to 35.3 | 421 to 765 |
| twenty-second, ff1400b | 4 of 4 | 24.5 to 33.7 | 319 to 704 |
| twenty-fourth, fd8841e | 4 of 4 | 25.6 to 37.9 | 517 to 1,174 |

## Twenty-third run, smaller regions, not placed

To follow the twenty-second run's paths, which spread inside the large register bus region, the netlist of commit ff1400b was placed with four more regions taken from seed 2's placement: the register bus master (x 86 to 106, y 20 to 40), the sys block (x 82 to 98, y 28 to 42), the clock monitor (x 100 to 122, y 36 to 50) and the reset block (x 88 to 110, y 52 to 64), the last to keep the sys reset source beside its synchronizer. The static placer finished its 531 iterations on all four seeds and then stayed in its strict legalisation for 22 minutes without a further log line, against seconds on the twenty-second run, and the run was stopped. The change was not kept. Smaller regions need either a placer that legalises them or regions that do not overlap the large ones, which was not tried.

## Twenty-fourth run, the release

Commit fd8841e forwards `sdram_clk` from its output DDR cell on a new reference PLL output, sdram_pin_clk, 2.75 ns after sys_clk, and puts every SDRAM register in its pin's I/O cell on sys_clk: command, address and mask, and on each data pin the write word, its output enable and the read capture (runs/top/sdram-clock.md). The fabric write registers one cycle behind the command, the second read register and sdram_read_clk are gone, and the read latency drops from 7 to 6. It synthesizes to 30,015 LUT4, 9,666 CCU2C, 45,131 flip-flops, 767 LUT RAM cells, 112 DP16KD and 126 MULT18X18D and packs to 58,088 logic cells (69.5 %). `make -k -j10 pnr full` on a clean clone took 48 minutes in all, and every seed routed with hold met in 25.6 to 37.9 minutes (router2 in 911 to 1,631 s, 517 to 1,174 iterations).

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 121.4 FAIL | 114.0 FAIL | 123.55 FAIL | 123.37 FAIL |
| rx_clk | 100 | 93.5 FAIL | 102.5 | 101.21 | 100.84 |
| tx_clk | 100 | 119.2 | 124.3 | 115.78 | 110.42 |
| core_clk | 50 | 58.6 | 55.2 | 55.44 | 58.18 |
| rgmii_rxc | 125 | 186.6 | 164.4 | 203.29 | 183.92 |
| fwd_clk | 200 | 634.5 | 565.3 | 616.1 | 618.0 |
| osc_clk | 2.42 | 240.0 | 243.7 | 236.4 | 258.5 |

sys_clk rose to 121.4 to 123.55 MHz on three seeds, against 105.84 to 110.77 MHz at ff1400b. The write data registers, which the placer had put up to 5.8 ns from their pads, and the read stage behind the capture are now in the I/O cells, and the clock monitor, which led the list at commit ff1400b, is no longer among the worst paths. The run does not show which part of the change gave the gain. Seeds 3 and 4 meet every clock but sys_clk, and seed 3 has the best sys_clk and is the committed seed (`TOP_SEED`, commit bc0e755); `make -k pnr` at commit daf5c3c wrote its reports, bitstream and placement picture from the same routed seeds. On seed 3 only two sys_clk paths are over 8 ns, both inside the Ethernet unit (8.09 ns, 5 logic levels), followed by its receive parser and bridge (7.90 to 7.93 ns), the core bridge's crossing into sys_clk (7.79 ns) and the trace unit's stage into its intake (7.68 ns). Seed 1 misses rx_clk at 93.5 MHz in the receive path.

The crossing check matches all 319 crossing paths on every seed, every one inside its bound, and the I/O budgets close on every interface of every seed (runs/top/crossings.md, runs/top/io-budgets.md). The link PLL's phase step arrives 3.13 to 3.85 ns after its tx_clk edge, against 10 ns.

### sys_clk after five attempts

sys_clk is still missed, now by 0.09 ns (123.55 against 125 MHz) on the committed seed. The attempts were: registers on the Ethernet answer and the bus answers (fourteenth run), request registers and stages in front of the far blocks (fifteenth and sixteenth), a second answer stage with the stages kept apart (eighteenth), regions for the sys_clk units with stages at their edges (nineteenth to twenty-second), and every SDRAM register in its pin's I/O cell (twenty-fourth). The last two paths are inside the Ethernet unit, and a register in its read or count logic is the next step.

## Twenty-fifth run, aborted in placement

Commit bf60e83 bound the sys reset request register and its three chain flip-flops to fixed slice bels beside the top clock buffers. `make -j4 pnr` aborted all four seeds at the start of the placer's refinement, about six minutes in, with `Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)`, because the refinement tried to place a cell on a slice bel that the binding had already taken. The next commit gives these four cells a region of 4 by 4 tiles instead, which the placer legalises.

## Twenty-sixth run, Ethernet read, receive paths and sys reset

Commit fb826e3 follows the release run's paths, and its crossing table was corrected in the commit after it (d343175):

- The Ethernet unit's outcome counters are read from the request's word into a register, and their read copy sits at the word's low bits, so the 8.09 ns answer path (word_held through the slot subtraction and the LUT RAM into reg_rdata) starts and ends at flip-flops. The receive parser's 448 held bytes are shifted from a registered enable, which took the shift enable (7.93 ns, 2 levels) off the LUTs.
- The receive block takes a register write into a register before it performs it, so rx_rst no longer reaches the counters' data inputs (10.69 ns on seed 1 of the release run). Each lane selects its word checks at the pick position a cycle ahead, which takes the 16-way select off the path into `aligned_good`.
- The sys chain is reset from its own osc_clk request register, and the register and the chain share a floorplan region in the middle of the sys_clk units.
- sys_rst leaves the chain through six branch registers, one per unit, instead of a DCCA. No insertion delay of a primary network was found (doc/clock_reset_plan.rst, section Resets on primary networks), so the release is now a set of ordinary sys_clk paths that nextpnr times.

It synthesizes to 30,053 LUT4, 9,659 CCU2C, 45,037 flip-flops, 112 DP16KD and 126 MULT18X18D. `make -j4 pnr` routed all four seeds with hold met in 40.5 to 53.1 minutes, on a machine shared with other runs.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 | Release, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 125 | 104.73 FAIL | 113.15 FAIL | 118.95 FAIL | 117.34 FAIL | 121.4, 114.0, 123.55, 123.37 |
| rx_clk | 100 | 104.22 | 103.17 | 112.82 | 103.78 | 93.5, 102.5, 101.21, 100.84 |
| tx_clk | 100 | 106.09 | 114.17 | 113.33 | 100.98 | 119.2, 124.3, 115.78, 110.42 |
| core_clk | 50 | 57.12 | 60.16 | 61.93 | 61.98 | 58.6, 55.2, 55.44, 58.18 |
| rgmii_rxc | 125 | 177.49 | 189.25 | 189.32 | 202.88 | 186.6, 164.4, 203.29, 183.92 |
| fwd_clk | 200 | 581.40 | 538.50 | 583.77 | 531.07 | 634.5, 565.3, 616.1, 618.0 |
| osc_clk | 2.42 | 242.31 | 263.09 | 215.80 | 258.26 | 240.0, 243.7, 236.4, 258.5 |

rx_clk now meets on every seed, and every clock but sys_clk meets on every seed. The Ethernet answer path and the parser's shift enable are gone from the sys_clk list. sys_clk is worse than on the release run, and the routed paths (`scripts/report_paths.py` on the sys_clk of each seed) show why:

| Seed | Delay (ns) | Levels | Path |
|---|---|---|---|
| 1 | 9.55 | 1 | trace branch of sys_rst through the crossings' clear into the reset pins of the trace crossings |
| 2 | 8.84 | 0 | trace branch of sys_rst straight into registers of the trace unit's sample intake (`in_start`) |
| 3 | 8.41 | 7 | the receive parser's queue push through the queue-full test and the verdict into the outcome |
| 3 | 8.37 | 4 | the trace window stage into the header shadow memory's enable |
| 4 | 8.52 | 8 | the trace stage into the trace unit's sample intake, 7.68 ns on the release run |

Before this run, sys_rst reached these loads over a primary network that nextpnr gives no delay, so the same release paths were reported at the delay into the DCCA only. The trace unit's branch alone drives its whole sys_clk side, including logic that uses the reset as data, across the trace region, and on seed 1 it is the worst sys_clk path. The Ethernet unit's own worst path is 8.41 ns on seed 3 and 7.86 ns on seed 4. The next step is more branches for the trace unit, one per region of its loads, and a register on the parser's queue-full test.

The worst rx_clk paths are rx_rst into the reset pins of the receive checks (9.60 ns, seed 1), the register stage into the receive block's read data (9.69 ns, seed 2) and lane 0's word and good flag into its pick (8.86 and 9.64 ns, seeds 3 and 4), all inside the 10 ns period.

The crossing check (`scripts/report_crossings.py`) matches all 319 crossing paths on every seed, each inside its bound. The sys reset release from the request register into its chain takes 1.00 to 1.29 ns against 8 ns on every seed, against 8.51 and 8.10 ns on two seeds of the twenty-second run. The first pass of the check failed on seeds 1 and 2 because a new row for the reference PLL's lock into the request matched no routed path, since the report lists no path from the lock. The row was dropped (next commit) and the check then passed. The two remaining primary-network rows stay unchecked: core_rst leaves 10.33 to 10.77 ns for its network and the window clear 6.20 to 7.21 ns. The I/O budgets close on every interface of every seed with the release run's margins.

`make -j2 lint test-eth test-link` and `make test-top` pass on this commit. `make test-fourstate` fails: the transmit data pins go unknown at 391.29 us and the transmit framer never launches, so the run times out at 2,000 us with four link-ups and no frame. The same run passes on the release RTL and on this commit with the reset controller and top level of the release, and fails with only the request register added. The reference PLL's lock term holds the combined reset source high from the start, so the tx_clk configuration chain, fed from the source and clocked only after sys_rst, never saw its reset rise (no qualified edge of tx_config_rst) and left the transmit configuration unknown. The next commit resets every chain from the request register, after which `make test-fourstate` passes (link-up at 409.901 us, a frame launched at 498.192 us) and `make test-top` and `make floorplan` pass. That commit was not placed and routed, so its routes from the register into the rx, tx and core chains are not measured (known issue 26). `make ooc-eth` was run after the seeds and misses the guide on seed 2 (runs/ooc-eth.md).

## Twenty-seventh run, the LMS change in the complete design

Commit be0cade holds everything of the twenty-sixth run and the LMS leakage and acquisition staircase, the trace rules, the register rules and the clock limits of the benches. Each trace crossing's reader is now cleared from a register of its own beside it, which removed the 9.55 ns clear path of seed 1 of the twenty-sixth run from the list. It synthesizes to 31,133 LUT4, 10,048 CCU2C (51,229 LUTs), 45,860 flip-flops, 112 DP16KD and 126 MULT18X18D, against 30,053, 9,659 and 45,037 at the twenty-sixth run, and packs to 60,174 logic cells (71 %). The four LMS instances take 11,126 LUTs and 9,032 flip-flops in this flat synthesis (`scripts/report_flat_units.py`), against 9,826 and 8,600 at the release commit.

`make -j4 pnr` routed seeds 1 to 3 with hold met in 31.1, 43.0 and 32.3 minutes. Seed 4 stayed in the static placer's strict legalisation for more than 20 minutes, as every seed of the twenty-third run did, and was stopped by hand, so it has no figure. The crossing and I/O reports were run by hand on seeds 1 to 3 from the same command lines as the stage.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 113.91 FAIL | 103.37 FAIL | 118.13 FAIL | stopped in placement |
| rx_clk | 100 | 103.00 | 98.73 FAIL | 101.30 | |
| tx_clk | 100 | 114.43 | 110.34 | 107.75 | |
| core_clk | 50 | 55.86 | 54.96 | 53.89 | |
| rgmii_rxc | 125 | 187.86 | 185.63 | 195.16 | |
| fwd_clk | 200 | 597.01 | 623.83 | 639.80 | |
| osc_clk | 2.42 | 221.24 | 230.10 | 207.08 | |

Seeds 1 and 3 meet every clock but sys_clk. core_clk keeps 8 to 12 % with the LMS change in. The worst sys_clk paths are still the reset branches and a few unrelated logic paths:

| Seed | Delay (ns) | Levels | Path |
|---|---|---|---|
| 1 | 8.78 | 0 | Ethernet branch of sys_rst into the reset pins of the Ethernet bridge (35 of the paths over 8 ns) |
| 1 | about 8.1 | 1 to 3 | the heartbeat counter into the LED register's enable, the trace arming into the header shadow's enable, the core bridge's timeout |
| 3 | 8.46 | 8 | the Ethernet transmitter's count into its position |
| 3 | 8.43 | 0 | trace branch of sys_rst into the records-lost synchronizer of the trace unit (35 paths) |

One register per unit cannot reach a unit that spreads over its region within the period, so the branches need a second level beside each group of loads. The worst rx_clk path of seed 2 is the receive register stage into the receive block's write data (10.13 ns, 7 levels).

The I/O budgets close on every interface of seeds 1 to 3. The crossing check matches 331 of 332 paths on each seed, and those are inside their bounds, with core_rst leaving 3.51 to 4.19 ns and the window clear 6.68 to 7.44 ns for their networks (UNCHECKED). The one path that no row fits runs from the core bridge's held request into its read strobe, which flattening named after the controller net that it drives (`u_core.controller.state_read_LUT4_D_C_TRELLIS_FF_Q`), so the request-field rows, which match the bridge's own names, missed it. With a row for that name, added after this run, the check passes on seeds 1 to 3 with all 332 paths inside their bounds.

## Twenty-eighth run, release 1.1

Commit b2b67b8 is the release 1.1 candidate: the twenty-seventh run's design, the crossing row for the core bridge's read strobe, an arming held while an SDRAM request starts in the trace unit, and the sys reset region enlarged from 4 by 4 to 8 by 8 tiles. Two earlier release runs were stopped. The one at commit 7243ba8 found the missing crossing row, a coverage exclusion left on old line numbers and a gate-level build that failed on the new register rule cases, which watch nets the netlist does not have. The one at commit 3fa696c ran out of disk space in the gate-level build, and three of its four seeds stayed in the static placer's strict legalisation for over ten minutes. The small sys reset region is the likely cause, because other logic fills it as well (171 to 181 cells in its 16 tiles on the twenty-seventh run), so it was enlarged, and all four seeds then legalised at once.

`make -k -j10 pnr full` on a clean clone of b2b67b8 with an empty HOME took 59.8 minutes. Synthesis gives 31,155 LUT4, 10,048 CCU2C (51,251 LUTs), 45,860 flip-flops, 112 DP16KD and 126 MULT18X18D, and the design packs to 60,196 logic cells (71 %) and 771 LUT RAM cells. All four seeds routed with hold met, in 27.5, 49.8, 38.1 and 43.2 minutes.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| sys_clk | 125 | 109.93 FAIL | 125.34 | 111.12 FAIL | 119.05 FAIL |
| core_clk | 50 | 48.04 FAIL | 53.84 | 49.26 FAIL | 55.88 |
| rx_clk | 100 | 106.36 | 102.16 | 101.71 | 110.71 |
| tx_clk | 100 | 113.40 | 112.87 | 104.80 | 119.80 |
| rgmii_rxc | 125 | 195.12 | 183.35 | 187.70 | 192.27 |
| fwd_clk | 200 | 616.14 | 566.89 | 441.30 | 701.75 |
| osc_clk | 2.42 | 237.02 | 261.51 | 237.10 | 252.02 |

Seed 2 meets every clock, sys_clk included, with hold met, the first routed seed of the complete design to do so. Seed 4 misses only sys_clk. Seeds 1 and 3 miss sys_clk and core_clk. The committed seed was 3 when the run started, and it was set to 2 afterwards (commit 3d34d09), after which `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture again from the same routed seeds. No other seed meets every clock, so the rule of the committed seed and one of three others is not met.

The core_clk misses of seeds 1 and 3 are one path family, the trace unit's event sorter on core_clk, from an entry register through the insertion compare of its 16 slots into the leaving record (20.82 ns and 28 levels on seed 1, 20.30 ns and 26 levels on seed 3, a single path over 20 ns there). The sorter is unchanged since release 1.0, whose seeds had it at about 16 to 17 ns. It is placed freely beside the core, which the LMS change made denser. The worst sys_clk paths of seed 4 are the Ethernet transmitter's state into its position (8.40 ns, 8 levels) and the receive bridge's branch of sys_rst into its reset synchronizer (8.38 ns, 0 levels), 17 paths over 8 ns in all.

The crossing check matches all 332 paths on every seed, each inside its bound, with the two primary-network rows UNCHECKED (runs/top/crossings.md). The I/O budgets close on every interface of every seed with the margins of the release 1.0 run (LVDS receive 0.63 and 0.63 ns, LVDS transmit 0.44 and 0.44, RGMII receive 0.65 and 0.75, RGMII transmit 0.30 and 0.30, SDRAM read 0.60 and 1.80, command 0.55 and 3.75, write data 0.55 and 3.70).

Utilization by unit in the flat synthesis of the run, charged by `scripts/report_flat_units.py`, against the requirements' estimates (LUTs are LUT4 plus two per CCU2C):

| Unit | Estimate (LUTs) | Release 1.1 | Release 1.0 |
|---|---|---|---|
| LMS adaptation and re-centering, four `eq_lms` | 8,000 | 11,071 LUTs, 9,016 FF, 28 multipliers | 9,826 LUTs, 8,600 FF, 28 multipliers |
| Delay-search correlator | 6,000 | 6,400 | not charged |
| Per-stream phase tracking with its rotator, four `eq_phase` | 4,400 | 5,630 | not charged |
| Sample-history wrappers | 4,000 | 68 and 96 DP16KD | not charged |
| Trace unit with its SDRAM controller | 6,000 | 5,258 and 12 DP16KD | not charged |
| Ethernet unit | 4,000 | 2,911 and 4 DP16KD | not charged |
| Link path, receive and transmit | 3,700 | 4,600 | not charged |
| Core control | none | 1,766 | not charged |

The LMS unit grew by 1,245 LUTs (1.127 times) in the flat synthesis and by 1,200 (1.128 times) in the per-unit synthesis (runs/lms-change-rtl.md). The entries found no instance scope in the flat netlist, so they have no row here.

## Twenty-ninth run, resets off the datapath and a second level of the sys reset tree

The worst sys_clk paths of the release 1.1 run were read on every seed (`scripts/report_paths.py --sdf seedN/goanna_eq.sdf --report seedN/report.json --clock '$glbnet$sys_clk' --count 200`, commit b2b67b8) and grouped by cause:

| Seed (sys_clk) | Delay (ns) | Levels | Path |
|---|---|---|---|
| 1 (109.93 MHz) | 9.10 | 0 | Ethernet branch of sys_rst into the reset pins of the bridge and the counters, 78 endpoints over 7.7 ns |
| 1 | 8.35 | 3 | the trace unit's arming state into the header shadow's write enables |
| 1 | 8.26 | 4 | the core bridge's timeout timer through its 12-bit compare into the timer's enables |
| 1 | 8.22 | 8 | the Ethernet transmitter's count through the state's count compares into count and position |
| 2 (125.34 MHz) | 7.98 | 4 | the core bridge's timer, as on seed 1, inside the period |
| 3 (111.12 MHz) | 9.00 | 1 | the trace intake's word select into the data inputs of the sample buffer's block RAMs |
| 3 | 8.91 | 4 | the core bridge's timer, as on seed 1 |
| 3 | 8.65 | 8 | the Ethernet transmitter's count into its position |
| 3 | 8.56 | 4 | the trace unit's register read into the window answer |
| 4 (119.05 MHz) | 8.40 | 8 | the Ethernet transmitter's state into its position |
| 4 | 8.38 | 0 | receive bridge branch of sys_rst into the bridge's strobes and synchronizer |
| 4 | 8.08 | 0 | trace branch of sys_rst into the intake pointers |

The reset branches fail because one register drives a whole unit. The Ethernet branch reached about 600 flip-flops, most of them request fields, header words and answer data that are loaded before they are read. The commits 3348416 to 04315c6 change the following:

- Datapath and storage registers of the Ethernet unit, the register bus master, bridges and sys block, the trace unit and the SDRAM controller lose their reset where a reset flag or state says that they are loaded before they are read. The registers that drive pins keep theirs. The table of what is reset, per unit, is in doc/clock_reset_plan.rst (Reset registers of the sys_clk units).
- Every first-level branch drives second-level `rst_branch` registers only: four in the Ethernet unit, five (six from commit de62bb7) in the trace unit, one for the register bus and one for each register bridge in the top level. Every unit still leaves reset in the same cycle, one cycle later than before.
- The Ethernet transmitter loads count, position and state from a flag that marks the last cycle of each state a cycle ahead.
- The register bridges register the end of their timeout a cycle ahead.
- The sample buffer's write port is registered once more next to its block RAMs.

The floorplan was not changed, because each second-level register is named inside its unit and takes the unit's region.

Commit 04315c6 synthesizes to 30,894 LUT4, 10,040 CCU2C, 45,874 flip-flops, 771 LUT RAM cells, 112 DP16KD and 126 MULT18X18D. `make -j4 pnr` routed all four seeds with hold met, in 70.9, 48.9, 39.8 and 56.3 minutes. Synthesis of the next netlist ran beside the last seed.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Release 1.1, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 125 | 111.48 FAIL | 104.07 FAIL | 121.46 FAIL | 123.55 FAIL | 109.93, 125.34, 111.12, 119.05 |
| tx_clk | 100 | 98.43 FAIL | 93.66 FAIL | 96.77 FAIL | 109.05 | 113.40, 112.87, 104.80, 119.80 |
| rx_clk | 100 | 113.28 | 110.13 | 110.33 | 104.61 | 106.36, 102.16, 101.71, 110.71 |
| core_clk | 50 | 55.19 | 56.74 | 54.74 | 52.14 | 48.04, 53.84, 49.26, 55.88 |
| rgmii_rxc | 125 | 203.62 | 201.65 | 167.67 | 193.54 | 195.12, 183.35, 187.70, 192.27 |
| fwd_clk | 200 | 545.85 | 616.14 | 695.41 | 616.14 | 616.14, 566.89, 441.30, 701.75 |
| osc_clk | 2.42 | 274.12 | 251.95 | 231.16 | 258.80 | 237.02, 261.51, 237.10, 252.02 |

The worst sys_clk path of each group, before and after (ns and logic levels, 200 paths per seed):

| Group | Release 1.1, seeds 1 to 4 | Twenty-ninth run, seeds 1 to 4 |
|---|---|---|
| sys_rst tree into its loads | 9.10/0, under 7.8, 7.93/0, 8.38/0 | 7.82/0, under 6.9, 7.17/0, 8.09/0 |
| Ethernet transmitter | 8.22/8, 7.91/8, 8.65/8, 8.40/8 | under 6.9, 6.97/4, under 6.9, under 6.9 |
| rest of the Ethernet unit | 7.71/6, 7.97/5, 8.66/8, 7.75/6 | 7.48/8, 7.40/7, 7.44/5, 6.92/3 |
| register bridges | 8.26/4, 7.98/4, 8.91/4, 7.76/4 | 7.56/2, under 6.9, 6.79/2, 7.66/3 |
| trace unit | 8.35/3, 7.84/1, 9.00/1, 7.80/4 | 8.97/2, 9.61/5, 8.23/7, 7.88/2 |

The Ethernet unit, the register bridges and every branch but one are now inside the period on every seed. sys_clk still misses on every seed, now in the trace unit alone:

| Seed | Delay (ns) | Levels | Path and cause |
|---|---|---|---|
| 1 | 8.97 | 2 | the arming term of the serial sample words' load, added by this change, on the enables of 64 flip-flops |
| 1, 3 | 8.71, 8.11 | 2 | the sample pop through the next read address of the sample crossing's LUT RAM into its held head (130 bits) |
| 2 | 9.61 | 5 | the window read's header word, a one-hot select of ten words and the answer select in one cycle |
| 2 | 8.03 | 1 | the SDRAM controller's write pop into the read address of the sample buffer's block RAMs |
| 3 | 8.23 | 7 | a register write's command decode into the trigger toggle |
| 4 | 8.09 | 0 | the trace capture block's own second-level register into its 43 farthest reset pins |

tx_clk fails on seeds 1 to 3 in the link transmitter's gearing (the cycle count through the nibble select into the gear register, 10.33 and 10.68 ns and 6 levels on seeds 3 and 2). That logic is unchanged since release 1.1, where it met on every seed, and it was already short after placement here (80.4 to 99.8 MHz against 99.0 to 122.3 MHz before), so the placement of the changed netlist moved it. No change was made for it.

The crossing check failed on the committed seed: the row for the core bridge's read strobe under the controller's name, added at release 1.1, matched no path, because this netlist names the strobe after the bridge's held write flag, which the row of the held fields matches. Commit 04f4e50 joins both names in one row, and the check then passes on seed 2 of this run and of release 1.1 (332 paths, 0 failing, the two network rows UNCHECKED). Seed 1 also has one path over its bound, the forwarded clock divider's top bit into the detector's synchronizer, reported at 8.24 ns against 8 ns (6.35 to 7.15 ns on release 1.1), which the detector's placement decides. The I/O budgets close on every seed (20 checks each).

## Thirtieth run, trace unit paths of the twenty-ninth

Commit de62bb7 (RTL unchanged up to 04f4e50) follows the trace paths of the twenty-ninth run. The serial sample words shift in every cycle without an enable, and the loads of the capture datapath lose the arming term that the twenty-ninth run's netlist had put on their enables (commit f6763e9). The window read picks its header word from the address into a register a cycle before the answer, and a trigger command is decided a cycle before it toggles the crossing (same commit). The capture's settings, indices and counts get a block and a sixth second-level register of their own (commit de62bb7). It synthesizes to 30,944 LUT4, 10,048 CCU2C, 45,941 flip-flops, 771 LUT RAM cells, 112 DP16KD and 126 MULT18X18D. Seeds 2 to 4 were run by hand with the stage's command (`make BUILD=build/r30 -j3 build/r30/top/pnr/seedN/report.json`), seed 1 after the twenty-ninth run's seed 1 ended, so that no more than four nextpnr processes ran, and `make BUILD=build/r30 -k pnr` then wrote the reports.

Seed 1 stayed in the static placer's strict legalisation from 19:20 to 19:35 without a further log line and was stopped, so it has no figure. Seeds 2 to 4 routed with hold met in 40.1, 34.9 and 46.6 minutes.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 (committed) | Seed 3 | Seed 4 | Twenty-ninth run, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 125 | stopped | 110.62 FAIL | 102.32 FAIL | 111.77 FAIL | 111.48, 104.07, 121.46, 123.55 |
| tx_clk | 100 | | 104.60 | 97.02 FAIL | 97.83 FAIL | 98.43, 93.66, 96.77, 109.05 |
| rx_clk | 100 | | 115.66 | 95.71 FAIL | 108.20 | 113.28, 110.13, 110.33, 104.61 |
| core_clk | 50 | | 54.70 | 54.32 | 55.65 | 55.19, 56.74, 54.74, 52.14 |
| rgmii_rxc | 125 | | 215.29 | 173.64 | 196.43 | 203.62, 201.65, 167.67, 193.54 |
| fwd_clk | 200 | | 654.88 | 452.49 | 456.00 | 545.85, 616.14, 695.41, 616.14 |
| osc_clk | 2.42 | | 250.75 | 205.63 | 231.32 | 274.12, 251.95, 231.16, 258.80 |

The fixes removed their paths: the serial words and the capture loads are gone from the lists, and the trace unit's reset tree reaches its loads in at most 6.74 ns on seed 4 (8.09 ns before). The Ethernet unit stays at or below 8.03 ns and the register bridges at or below 8.10 ns. But the header word register brought a worse path of its own, and sys_clk is lower on seeds 3 and 4:

| Seed | Delay (ns) | Levels | Path and cause |
|---|---|---|---|
| 2 | 9.04 | 8 | a register write's address and data from the trace stage through the command decodes into the intake's write flag. Synthesis builds the 10-bit address compare as a chain of LUTs shared by every command and setting decode |
| 2, 3, 4 | 8.37, 9.77, 8.95 | 9 | the window address from the window stage through the same kind of shared compare chain (the header read decode) into the new header word register. The one-hot select that it replaced took 4 to 5 levels |
| 2 | 8.10 | 1 | the receive bus stage's write strobe into the enables of the receive bridge's held fields, routing |
| 2 | 8.05 | 1 | the SDRAM controller's write pop into the read address of the sample buffer's block RAMs, routing |
| 4 | 8.69 | 2 | the sample pop through the sample crossing's next read address and LUT RAM into its held head, as on seeds 1 and 3 of the twenty-ninth run |

The remaining sys_clk paths are all in the trace unit, but for the receive bridge's enables (8.10 ns) and the Ethernet unit's register read (8.01 ns, 6 levels) on seed 2. The next step is a registered decode of the trace unit's register and window addresses, taken from the stages before the compare chains, with the header word answered a cycle later, and a held head of the sample crossing that does not read the LUT RAM behind the pop. Neither was built or routed in this work. tx_clk and rx_clk now also miss on seeds 3 and 4, in logic that this work did not change (the transmitter's gearing at 10.31 ns and 6 levels, and rx_rst into a receive lane's reset pins at 10.45 ns with no logic), and were already short after placement (88.4 to 99.2 MHz and 95.8 to 100.4 MHz), so the placement of the changed netlist moved them.

The crossing check matches all 332 paths on seeds 2 to 4 with the table of commit 04f4e50. On seed 2 every path is inside its bound. On seeds 3 and 4 the forwarded clock divider's top bit into the detector's synchronizer is reported at 8.55 and 8.82 ns against 8 ns (1.29 and 1.09 ns of path), as on seed 1 of the twenty-ninth run. The I/O budgets close on seeds 2 to 4 with the margins of release 1.1.

The RTL of this run is that of commit de62bb7. `make lint`, `make test-trace`, `make test-top` (36 of 36, two jobs) and `make test-fourstate` (link-up at 409.901 us, 11 of 11 requests answered, no unknown control output) pass at commit de62bb7. `make test-eth`, `make test-regs` and `make test-regbus` pass on the same Ethernet, sys block and bridge RTL (commits a36c63c, 29140f4 and be33ac9), which did not change after them. `make -j2 ooc-eth` meets 167 MHz on both seeds (runs/ooc-eth.md). The rule of the committed seed and one of three others is not met, and sys_clk now misses by more on seeds 3 and 4 than on the twenty-ninth run.

## Thirty-first run, release 1.2

`make -k -j10 pnr full` on a clean clone at commit 7413cdb with an empty HOME, 57.7 minutes. This is the first run with the interpolating load and the first stage in the core, the pipelined event sorter and the registered ring drop in the trace unit, and the sys_clk work of the twenty-ninth and thirtieth runs, with the trace unit's header word now picked by address bits 5:2 (the nine-LUT chain of the thirtieth run). Seeds 1 and 2 stayed in the static placer's strict legalisation from 20:51 and 20:52 without a further log line, and were stopped after 35 minutes. Seeds 3 and 4 routed with hold met in 42.1 and 40.4 minutes. The committed seed was 2 when the run started. It was set to 3 afterwards (commit 399f688), and `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture from the same routed seeds.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 | Release 1.1, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 125 | stopped | stopped | 113.61 FAIL | 100.49 FAIL | 109.93, 125.34, 111.12, 119.05 |
| core_clk | 50 | | | 55.99 | 57.43 | 48.04, 53.84, 49.26, 55.88 |
| rx_clk | 100 | | | 88.94 FAIL | 99.25 FAIL | 106.36, 102.16, 101.71, 110.71 |
| tx_clk | 100 | | | 108.97 | 99.73 FAIL | 113.40, 112.87, 104.80, 119.80 |
| rgmii_rxc | 125 | | | 195.54 | 186.64 | 195.12, 183.35, 187.70, 192.27 |
| fwd_clk | 200 | | | 589.97 | 459.14 | met |
| osc_clk | 2.42 | | | 247.46 | 237.02 | met |

core_clk now meets on both routed seeds with 12 to 15 % to spare, and its worst paths are in the LMS (17.41 to 17.86 ns), no longer in the event sorter. No seed meets every clock, so the rule of the committed seed and one of three others is not met. The worst paths and their causes:

| Clock | Seed | Delay (ns) | Levels | Path and cause |
|---|---|---|---|---|
| sys_clk | 3, 4 | 8.80, 9.95 | 6 | the clock monitor's settle and switch count (rtl/proto/clk_monitor.v) through its 16-bit compare with the last count into the enables of the count, the state and the 32-bit loss and relink counters. It was not among the worst paths before, and the monitor has lost no register of its own, so its placement in this netlist set it |
| sys_clk | 3, 4 | 8.29, 8.70 | 3 | the register bus master's current request into its answer data |
| sys_clk | 4 | 8.42 | 5 | the sys block's request address into the core bridge's request |
| rx_clk | 3 | 11.24 | 8 | lane 1's `last_valid` into its aligned marker, the lane alignment path that missed on seed 1 of release 1.0 |
| rx_clk | 3 | 9.47 | 0 | rx_rst into the receive bridge's target write registers and the receive run flags |
| rx_clk | 4 | 10.08 | 7 | lane 7's word into its `last_valid` |
| tx_clk | 4 | 10.03 | 4 | the transmit bridge's read pointer through the LUT RAM into the held head of its FIFO |

Of the 300 worst sys_clk paths, 24 on seed 3 and 38 on seed 4 are over 8 ns. The reset branches, the Ethernet transmitter and the trace unit's header read, which held the earlier runs, are not among them. The crossing check matches 331 paths on both seeds, every one inside its bound, once the row of the link start's reset synchronizers took the name that flattening gave their last flip-flops here (runs/top/crossings.md). The I/O budgets close on both seeds with the figures of release 1.1 (`report_io: 20 checks, 0 failures`). The sys reset request releases the chains of core_clk in 1.04 to 2.00 ns, rx_clk in 2.39 to 3.10 ns and tx_clk in 2.63 to 2.92 ns (bounds 20, 10 and 10 ns) and sys_clk in 1.25 to 2.32 ns (bound 8 ns).

Utilization: 30,829 LUT4, 9,868 CCU2C, 45,799 flip-flops, 771 LUT RAM cells, 112 DP16KD and 126 MULT18X18D after synthesis, 59,354 logic cells (71 %) and 45,679 flip-flops after packing, against 31,155 LUT4, 10,048 CCU2C and 60,196 cells at release 1.1.

The legalisation stalls of seeds 1 and 2 were not traced. The sys reset region of 8 by 8 tiles is the one the twenty-eighth run introduced, and seed 1 of the thirtieth run stalled in the same way. The next steps from these paths are a compare a cycle ahead in the clock monitor, the lane alignment register of the link receive path and a held head of the transmit FIFO outside its LUT RAM. None of them was tried.

## Thirty-second run, stopped

`make -k -j10 pnr full` on a clean clone at commit c91be15, with the transmit word grid, the trace arming record, the domain resets set at a clock edge, the power-up checks and the SDRAM clock at 5.0 ns. A design review of these changes found two serious faults (doc/design_review.rst, rows C1 and C5), so the run was stopped after seed 3 had routed, to lay out the mended RTL instead. Seed 3 met every clock but rx_clk: sys_clk 130.24, core_clk 57.44, tx_clk 120.39 and rx_clk 90.38 MHz. Its worst rx_clk path was rx_rst into lane 4's alignment registers (11.06 ns, no logic level). Seeds 1, 2 and 4 were routing when the run was stopped, and no report of this run was checked.

## Thirty-third run, release 1.3

`make -k -j10 pnr full` on a clean clone at commit cffbb57 with an empty HOME, 67.5 minutes. The RTL has every change of the thirty-second run and the mends of the review (rx_rst set only at rx_clk edges, reset pulses held until their domain shows the reset, a stall that keeps the sorting buffer's events of the next sample). For the first time since the thirtieth run every seed passed the static placer's legalisation, and all four routed with hold met, in 49.1, 47.2, 38.8 and 36.3 minutes. The committed seed was then set to 1 (commit 7d993f4), the seed that misses only sys_clk, and `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture from the same routed seeds.

| Clock (MHz), routed | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Release 1.2, seeds 3 and 4 |
|---|---|---|---|---|---|---|
| sys_clk | 125 | 120.55 FAIL | 110.60 FAIL | 117.58 FAIL | 102.16 FAIL | 113.61, 100.49 |
| core_clk | 50 | 59.57 | 60.61 | 56.75 | 55.87 | 55.99, 57.43 |
| rx_clk | 100 | 104.92 | 92.60 FAIL | 106.61 | 105.22 | 88.94, 99.25 |
| tx_clk | 100 | 119.03 | 122.84 | 114.64 | 117.11 | 108.97, 99.73 |
| rgmii_rxc | 125 | 197.67 | 194.82 | 187.34 | 200.00 | 195.54, 186.64 |
| fwd_clk | 200 | 639.80 | 618.05 | 549.45 | 594.53 | met |
| osc_clk | 2.42 | 248.69 | 249.13 | 261.16 | 221.83 | met |

No seed meets sys_clk, so the rule of the committed seed and one of three others is not met. core_clk and tx_clk meet on every seed and rx_clk on three. The worst paths:

| Clock | Seed | Delay (ns) | Levels | Path |
|---|---|---|---|---|
| sys_clk | 1, 2, 3, 4 | 8.29, 9.04, 8.25, 8.79 | 6 | the clock monitor's settle and switch count through its compare into the enables of its counters, as in release 1.2 |
| sys_clk | 1, 3 | 8.14, 8.51 | 7 | the trace stage's payload into the trace unit's start flag |
| sys_clk | 1, 2 | 8.05, 8.45 | 2 | the trace unit's sample ready into the held head of its sample crossing |
| sys_clk | 4 | 9.79 | 7 | the Ethernet parser's write pointer into its outcome |
| rx_clk | 2 | 10.80 | 11 | the receive path's marker check into its marker error |

Of the 300 worst sys_clk paths, 22, 25, 18 and 30 are over 8 ns on seeds 1 to 4. The I/O budgets close on every seed (`report_io: 20 checks, 0 failures`, runs/top/io-budgets.md). The crossing check matches 332 paths on every seed and fails on seeds 2, 3 and 4 (runs/top/crossings.md). The restored bound on the transmit detector's slot captures, at most 0.30 ns behind the toggle capture, is missed by 0.38 to 0.98 ns on those seeds, because nothing in the floorplan keeps the three captures beside the detector. On seed 4 the clock monitor's synchronizer of the divided forwarded clock takes 8.12 ns against 8 ns. The sys reset request releases the core_clk chains in 1.06 to 2.00 ns, rx_clk in 1.94 to 3.69 ns, tx_clk in 2.10 to 2.89 ns and sys_clk in 1.27 to 1.32 ns.

Utilization: 30,962 LUT4, 9,866 CCU2C, 45,823 flip-flops, 771 LUT RAM cells, 112 DP16KD and 126 MULT18X18D after synthesis, 59,479 logic cells (71 %) and 45,703 flip-flops after packing, against 59,354 cells at release 1.2.

The rest of the run passed except `eqmodel-results`, which misses the 25 dB whole-sample case as before: every CI stage, the long core, top-level, replay and trace runs, the trace settings, the four-state run (12 of 12 answers with no unknown byte) and its plant, the gate-level smoke case (46 of 46) and its plant (5 failed checks), line coverage (94.45 %), the edge-clock check and all five rate runs. The next steps for the misses, none tried, are the clock monitor's compare a cycle ahead, the trace unit's start flag and sample crossing from registers, and a floorplan region that holds the detector's toggle and slot captures together.

## Thirty-fourth run, release 1.4

`make -k -j10 pnr full` on a clean clone at commit b36c068 with an empty HOME, 77.1 minutes. The RTL has the header parity of the transmit link held while the lanes carry words, the stall release of every trace entry but the core events of the next sample, and the simulation checks held off until their reset, which synthesis does not see. All four seeds routed with hold met, in 62.2, 46.1, 38.3 and 41.8 minutes. Seed 4 meets every clock, the first seed to do so since release 1.1. The committed seed was then set to 4 (commit c320214), and `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture from the same routed seeds.

| Clock (MHz), routed | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) | Release 1.3, seeds 1 to 4 |
|---|---|---|---|---|---|---|
| sys_clk | 125 | 116.73 FAIL | 128.82 | 112.82 FAIL | 128.22 | 120.55, 110.60, 117.58, 102.16 |
| core_clk | 50 | 57.49 | 55.83 | 54.39 | 56.81 | 59.57, 60.61, 56.75, 55.87 |
| rx_clk | 100 | 101.42 | 96.56 FAIL | 107.72 | 103.24 | 104.92, 92.60, 106.61, 105.22 |
| tx_clk | 100 | 115.47 | 109.39 | 120.24 | 112.45 | 119.03, 122.84, 114.64, 117.11 |
| rgmii_rxc | 125 | 187.55 | 200.08 | 202.35 | 210.00 | 197.67, 194.82, 187.34, 200.00 |
| fwd_clk | 200 | 541.42 | 541.71 | 713.27 | 610.87 | met |
| osc_clk | 2.42 | 259.88 | 232.34 | 274.27 | 253.68 | met |

Seed 4 meets every clock, and seed 2 meets every clock but rx_clk, so the rule of the committed seed and one of three others is not met. The worst paths of the misses:

| Clock | Seed | Delay (ns) | Levels | Path |
|---|---|---|---|---|
| sys_clk | 1 | 8.57 | 3 | the register bus's current target into its answer read data |
| sys_clk | 3 | 8.86 | 4 | the clock monitor's health flag into the enable of its core-on-link flag |
| rx_clk | 2 | 10.36 | 0 | rx_rst into the receive path's expected marker, a route across the device |

Of the 300 worst sys_clk paths, 14 and 2 are over 8 ns on seeds 1 and 3. The I/O budgets close on every seed with the figures of release 1.3 (`report_io: 20 checks, 0 failures`, runs/top/io-budgets.md). The crossing check matches 332 paths on every seed and passes on seeds 1 and 3 (runs/top/crossings.md). On seed 4 the transmit detector's frame capture sits 0.42 ns behind the toggle capture against 0.30 ns, and on seed 2 three slot captures sit 0.46 to 0.99 ns behind it and the clock monitor's fwd_clk synchronizer takes 8.30 ns against 8 ns. The sys reset request releases the core_clk chains in 1.03 to 2.51 ns, rx_clk in 1.79 to 2.72 ns, tx_clk in 1.41 to 2.50 ns and sys_clk in 1.23 to 1.85 ns.

Utilization: 30,835 LUT4, 9,861 CCU2C, 45,831 flip-flops, 771 LUT RAM cells, 112 DP16KD and 126 MULT18X18D after synthesis, 59,631 logic cells (71 %) and 45,711 flip-flops after packing, against 59,479 cells at release 1.3. The sorting buffer's extra key bit accounts for most of the growth.

The rest of the run passed except `eqmodel-results`, which misses the 25 dB whole-sample case as before: every CI stage, the long core, top-level, replay and trace runs, the trace settings, the four-state run (12 of 12 answers with no unknown byte) and its plant, the gate-level smoke case (46 of 46) and its plant (5 failed checks), line coverage (94.34 %), the edge-clock check and all five rate runs. The RTL changes of this release touch none of the missing paths, so the seeds differ by placement alone. The next steps, none tried, are those of the thirty-third run: the clock monitor's compare a cycle ahead, the register bus's answer select from registers, rx_rst through a branch register beside the receive path, and a floorplan region that holds the detector's toggle and slot captures together.

## Earlier attempts without a floorplan

The whole ECP5 view was synthesized with `make synth` and placed and routed with the seed part of `make -j4 pnr` (`make -j4 -o build/top/goanna_eq.json build/top/pnr/seed{1,2,3,4}/report.json`, which holds the netlist while the core's working copy kept changing), seeds 1 to 4 side by side on one core each, `--placer static`, the default router (router1) and a limit of 75 minutes per seed. Seed 1 is the committed seed. No seed finished routing within the limit, so no seed has a routed Fmax, a hold result, a crossing report or a bitstream from this run.

### Design as run

The tree was at commit f52c73d. The core files `eq_cordic.v`, `eq_core.v`, `eq_ctrl.v`, `eq_entry.v`, `eq_history.v`, `eq_lms.v`, `eq_phase.v`, `eq_slice.v` and `eq_stream.v`, and both views of `lib_ram_dp.v`, were not yet committed. Their content matches the later commit ee3e872 except `eq_phase.v` (sha256 41b294fa), which differs from every commit. `eq_search.v`, `eq_pilot_table.v` and all of `rtl/proto` and `rtl/common` were as committed.

| Step | Figure |
|---|---|
| synthesis, `make synth` | 8 min 17 s, 1.7 GB |
| LUT4 after synthesis | 45,949 |
| CCU2C after synthesis | 10,092 (20,184 LUTs) |
| TRELLIS_FF | 43,524 |
| TRELLIS_COMB after packing | 71,032 of 83,640 (84.9 %) |
| DP16KD | 96 of 208 |
| MULT18X18D | 110 of 156 |

Against the requirements' budget of 48,100 LUTs the packed design is 22,900 over, although the trace and Ethernet units are still placeholders. The core alone is about twice its share (see the record of LUTs per core unit). The design has grown by 4,500 packed LUTs since the synthesis record, partly because the register bus is now kept.

### Result per seed

Every seed was stopped by the limit in the router's first pass. The Fmax figures are nextpnr's estimate at the end of placement, before any net was routed, and are no sign-off figure. Hold is unknown on every seed, because the final timing analysis never ran.

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 50.0 | 40.3 FAIL | 43.5 FAIL | 39.9 FAIL | 44.6 FAIL |
| sys_clk | 125.0 | 83.2 FAIL | 97.0 FAIL | 95.0 FAIL | 124.5 FAIL |
| tx_clk | 100.0 | 80.4 FAIL | 58.4 FAIL | 71.8 FAIL | 77.3 FAIL |
| rx_clk | 100.0 | 114.5 | 113.1 | 88.9 FAIL | 82.7 FAIL |
| fwd_clk | 200.0 | 722.5 | 722.5 | 552.5 | 599.5 |
| osc_clk | 2.4 | 149.1 | 127.5 | 140.2 | 263.3 |

| Seed | Exit | Static placement and legalization (min) | Refinement (min) | Routing when stopped | Arcs left of 314,494 | Setup | Hold |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 124 (limit) | 12.5 | 15.1 | 47.6 min, 338,000 iterations | 176,359 | unknown | unknown |
| 2 | 124 (limit) | 12.5 | 18.5 | 44.3 min, 319,000 iterations | 214,623 | unknown | unknown |
| 3 | 124 (limit) | 12.5 | 17.3 | 44.3 min, 243,000 iterations | 220,275 | unknown | unknown |
| 4 | 124 (limit) | 12.5 | 17.8 | 44.4 min, 132,000 iterations | 261,961 | unknown | unknown |

The five worst core_clk paths, the routed crossing table and the placement picture need a routed seed. `scripts/report_paths.py` and `scripts/report_crossings.py` failed on every seed with `goanna_eq.sdf is missing`, and `scripts/report_timing.py` reported each seed as `setup unknown (log ends before routing completed)`.

### Runtime

Placement ran to the end on every seed in 28 to 31 minutes. The static placer's density penalty starts at 2.2e-5 (`initial density penalty: 0.000022`) and grows by 2.5 % per iteration, so the cells only begin to spread after about 300 iterations, and the logic overlap reached the 10 % at which legalization starts after about 620 iterations, 12 minutes at roughly one iteration per second. The refinement that follows runs simulated annealing at zero temperature, 15 sweeps over all 115,000 movable cells per iteration, until an iteration no longer lowers the wirelength. It took 30 to 38 iterations and 15 to 18.5 minutes, the last five together lowering the wirelength by less than 0.1 %.

Routing is what does not finish. At 84.9 % of the logic cells used, the router's first pass ripped up more and more arcs as it went, and its rate fell from about 180 arcs per second in the first five minutes to about 30 per second over its last ten, after a stall of ten minutes in between, with single batches of 1,000 iterations taking up to 180 s. Seed 1 routed 138,000 of 314,494 arcs in 48 minutes, and if its last rate held the rest would take another 95 minutes. The other seeds stalled earlier in congested regions and kept ripping up the same arcs.

| Seed 1, minutes into routing | 5 | 10 | 15 | 20 | 25 | 30 | 35 | 40 | 45 | 47 |
|---|---|---|---|---|---|---|---|---|---|---|
| arcs left | 256,157 | 235,964 | 219,239 | 207,469 | 198,669 | 198,090 | 197,870 | 189,789 | 181,685 | 176,359 |

The cause is the fill. The packed design needs 71,032 of 83,640 logic cells, 39 % more than the 51,000 that the requirements' 48,100 LUTs come to after packing at the same ratio, and the core alone is twice its budget. The placer settings were not changed, because the reports point at the utilization and not at a setting.

One trial changed the router only. Seed 1 was run again with `--router router2` (the same placement, with refinement figures identical to those of seed 1) to see whether the negotiated router gets through the congestion that stalls router1. Its overuse fell by 30 % per iteration at first and then by 5 %, with each iteration taking longer, and it was stopped after seven iterations and 29 minutes of routing:

| router2 iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| overused wires | 108,023 | 76,288 | 56,483 | 44,287 | 37,885 | 34,794 | 33,089 |

Neither router gets the design routed at this fill in a useful time, so the router is not the fix either.

### Failing clocks

Without a routed seed the failing paths cannot be named from the detailed report. After placement, nextpnr estimated core_clk at 40 to 45 MHz against 50 MHz, tx_clk at 58 to 80 MHz against 100 MHz and sys_clk at 83 to 125 MHz against 125 MHz on every seed. The cross-domain estimates of seed 1 show `core_clk -> tx_clk` at 10.93 ns and `osc_clk -> tx_clk` at 10.11 ns, both longer than one tx_clk period, which the crossing report must bound once a seed routes. These estimates come from a placement in which the logic is spread to 85 % over the whole die, so paths of every clock are stretched, and the core's LUT count has to come down before the timing of a single unit is worth chasing.

### Second run at 62 % fill

While the first run was routing, the core's owner committed ba8a93f, whose LMS keeps its banks in distributed RAM and whose rotator uses one adder per operand (see the record of LUTs per core unit). The CI measurement below synthesized exactly that commit, and the same flow was started on its netlist with `make BUILD=build/top/run2 -j2 -o build/top/run2/top/goanna_eq.json build/top/run2/top/pnr/seedN/report.json`, seeds 1 to 4, the same settings and the same limit.

| | First run | Second run |
|---|---|---|
| RTL | f52c73d with the core uncommitted | ba8a93f |
| LUT4 after synthesis | 45,949 | 28,726 |
| CCU2C after synthesis | 10,092 | 9,161 |
| TRELLIS_COMB after packing | 71,032 (84.9 %) | 52,119 (62.3 %) |
| TRELLIS_FF | 43,524 | 42,535 |
| static placement and legalization | 12.5 min | 11 min |

At 62 % the packed design is 1,000 logic cells over the 51,000 that the budget comes to, with the trace and Ethernet units still missing. Refinement took 11 to 14 minutes (673 to 823 s) and left 249,400 arcs to route. The estimates after placement still fail core_clk on every seed:

| Clock | Constraint (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50.0 | 44.5 FAIL | 43.4 FAIL | 46.2 FAIL |
| sys_clk | 125.0 | 143.0 | 95.0 FAIL | 114.3 FAIL |
| tx_clk | 100.0 | 70.1 FAIL | 75.2 FAIL | 103.5 |
| rx_clk | 100.0 | 109.6 | 109.0 | 87.8 FAIL |

Routing started slower than at 85 %, about 90 arcs per second on seed 1 over its first two minutes with a third of the arcs ripped up, so lower fill alone has not made the router fast. The placement picture (`runs/top/placement.png`, seed 1, green where a tile holds flip-flops, blue logic only, orange and red block RAM and multipliers, purple I/O) shows the logic packed into the right and lower part of the die with an empty corner at the upper left, so local density is higher than the 62 % average. The second run had not finished when this record was written, and its results will be in `build/top/run2/top/pnr/seed1` to `seed4`, where `make BUILD=build/top/run2 -o build/top/run2/top/goanna_eq.json pnr` turns them into the summary, the worst paths, the crossing table and the bitstream.

### Report checks

`scripts/report_timing.py` treats hold as met on a seed only when the log contains `Info: Routing complete.`, a final block of `Max frequency for clock` lines after it, the slack histogram and `Info: Program finished normally.`, and no line containing `Hold/min time violation`. A missing log, a log cut off before any of these, or a `Max frequency` line it cannot parse makes the seed unknown and fails the stage. It was shown failing on copies of a complete log of the smaller test netlist of the previous record:

| Copy | Verdict |
|---|---|
| unchanged | setup met, hold met |
| `ERROR: Hold/min time violation for clock 'core_clk':` added after `Routing complete.` | hold not met (1 violations), exit 1 |
| last 40 lines removed | setup unknown (no slack histogram after routing), exit 1 |
| the four seeds of this run | setup and hold unknown (log ends before routing completed), exit 1 |

`scripts/report_crossings.py` was run on a routed netlist, the test netlist with the real link path, register bus and resets and a stand-in core (seed 1, 2 min). The core runs on one clock, so every crossing of the design is in that netlist. The first run listed 253 crossing paths and failed on 5 that the table did not match: the power-on reset into the sys_clk reset chain, and four paths into the rx and tx bridge targets whose write flag flattening had named after the master's `block_write` net. Both were added to `flow/crossings.txt`, after which all 253 matched and met their bounds. The largest share of a bound was taken by the rx_clk read data into sys_clk, 4.88 ns against 8 ns. A copy of the report with one planted path from a sys_clk register to a core register failed with `sys_clk -> core_clk: 1 FAIL unmatched`.

`scripts/report_paths.py` takes the five worst core_clk paths, one per end cell, from the SDF that nextpnr writes after routing, because the JSON report keeps only the worst path of each clock. On the routed test netlist its worst path (8.97 ns, from `u_link.receive_bridge.fifo.wr_gray_stable_TRELLIS_FF_Q_3.Q` to the clock enable of an `u_core.out_sample` register) is the critical path that nextpnr reports, to the picosecond.

### CI time

Every CI stage was run once, one after the other, in a fresh build folder after the seeds had stopped, with the peak memory of each stage's process tree sampled every 2 s. The core's working copy had shrunk by then, so synthesis took 5 min 30 s instead of 8 min 17 s.

| Stage | Wall time (s) | Peak memory (MB) | Cores |
|---|---|---|---|
| lint-link | 2 | 33 | 1 |
| test-link | 84 | 654 | 3 |
| test-eqmodel | 20 | 104 | 1 |
| test-modeltest | 61 | 630 | 1 |
| modeltest-faults | 61 | 1,455 | 3 |
| protocol-cases | 2 | - | 1 |
| test-search | 25 | 482 | 3 |
| lint | 7 | 78 | 1 |
| synth | 330 | 1,344 | 1 |
| pack | 18 | about 1,400 | 1 |
| pins | 2 | - | 1 |
| test-top | 230 | 841 | 3 |
| total, one after the other | 841 | | |

`make -j4 ci` runs synthesis beside the other stages without any memory concern. The four largest stages together peak near 4.3 GB (4.7 GB with the larger netlist of the run above), against 48 GB in the machine. Synthesis and packing form the longest chain, 6 minutes now and 9 minutes with the larger core, while the other stages need 8 minutes one after the other and share the three remaining slots. The whole CI should therefore take about as long as synthesis and packing, 6 to 9 minutes, against 14 minutes when run serially. Note that the stages start their own three jobs each (`-j 3`, `--jobs 3`), so `make -j4 ci` asks for up to ten cores at once.

### Not done

No routed Fmax, hold result, worst-path table, crossing table or bitstream exists yet for the full design. The crossing table was proven on the test netlist only, so crossings whose yosys names differ in the full netlist may still come up unmatched on its first routed seed. The CI time was measured one stage at a time, and `make -j4 ci` itself was not run, because it would have asked for more cores than were free beside the place-and-route runs.

### Third attempt: reset on a global network, and the negotiated router

The second run's seeds stalled in the first pass of router1 at about 106,000 of 249,000 arcs after 40 minutes, and were stopped. The netlist of the second run (62 % fill) was then routed three ways on seed 1, side by side, with no time limit:

- router2 on the unchanged netlist,
- the core reset, which drives 19,362 flip-flop LSR pins and was routed through the fabric because nextpnr promotes only clock nets, placed on a global network through a DCCA inserted by yosys (`insbuf -buf DCCA CLKI CLKO` on `core_rst`), with router1,
- the same netlist with router2.

nextpnr accepted the DCCA and routed the reset to every LSR pin over the global network. The placement estimate of core_clk rose from 44.27 to 48.39 MHz, because the reset no longer loads the fabric, but routing did not converge on any of the three.

| Run | Router | Routing, when stopped after about 50 minutes |
|---|---|---|
| unchanged netlist | router2 | overused wires 79,744, 52,712, 36,849, 27,336, then a low of 16,679 at iteration 10, rising again to 19,877 at iteration 15 |
| reset on a global | router2 | 79,744 to a low of 16,106 at iteration 8, rising again to 18,321 at iteration 16 |
| reset on a global | router1 | 116,660 of 249,000 arcs left after 52 minutes |

| Clock (estimate after placement, seed 1) | unchanged | reset on a global |
|---|---|---|
| core_clk (50 MHz) | 44.27 | 48.39 |
| tx_clk (100 MHz) | 74.84 | 68.00 |
| sys_clk (125 MHz) | 74.05 | 79.48 |
| rx_clk (100 MHz) | 107.94 | 101.49 |

Neither the router nor the reset net is the cause. The overuse that neither router clears is local: about 16,000 wires stay shared, which points at the regions where the 110 multipliers and 96 block RAMs sit in their rows and every entry's 36 multiplier inputs and 36 outputs and every history copy's ports converge. The next step is a floorplan that keeps each stream slice (its 4 history copies, 4 entries and 24 multipliers) in one region beside its own multiplier and block RAM rows, as the architecture intends, and a router2 heat map to confirm where the overuse sits. The reset change was a yosys edit for the trial only and is not in the design. Place and route of the full design therefore stays not done, with three attempts recorded here.
