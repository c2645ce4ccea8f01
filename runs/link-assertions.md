# Timing assertions of the link path

Several registered shortcuts of the link path, taken to meet the out-of-context guide (runs/ooc-link.md), are correct only because of a timing fact that the surrounding logic keeps. Each fact now has an assertion in the RTL, inside an `ifndef SYNTHESIS` block, so Yosys leaves it out and every Verilator bench that contains the link path checks it.

| Assertion | Module | Fact | Message |
|---|---|---|---|
| extraction spacing | `link_rx` | The lanes form the header alternation a cycle ahead against the last header, so two extractions in a row are allowed only at the grid shift of lane 0, whose check restarts, while lanes 1 to 7 are not hunting. | extractions in consecutive cycles while a hunting lane checks the header alternation formed a cycle ahead |
| word delay held | `link_rx` | The flags after the word delay are registered at the extraction, so the word delay must not change between an extraction and the checks in lane alignment and in the aligned state that use them. | the word delay of lane N changed between its extraction and the checks that use it |
| loss before the next slot | `link_rx` | A slot whose checks failed reaches `loss` two cycles after its check, and the path must leave the aligned state before the next slot is checked. | a slot is checked while aligned after the checks of the slot before it failed |
| held head settled | `gray_fifo` (held head, the transmit bridge) | The head that the reader may use (level not zero) must be loaded at least two rd_clk periods after the write of its entry, which the level gives by counting an entry only after two synchronizer edges. | the head is used although its entry was written at T1, later than the rd_clk edge at T2 two edges before the load |
| read spacing | `link_tx` | The framer decides each read from the level and head of the cycle before the read takes effect, so reads of the transmit bridge must be at least two cycles apart, unless the slot grid has stopped (see below). | the transmit bridge is read in consecutive cycles, before the level and head show the first read |
| phase step | `link_tx` | PHASESTEP is one tx_clk period high and steps are at least 33 tx_clk periods apart (Clocks, link PLL). | a link PLL phase step N tx_clk periods after the one before, against one period high and 33 apart |

The allowed pair of extractions does occur. A copy of the link bench with a display on every pair saw it twice in offsets (seed 2), twice in relink with 4 relinks (pipe 0, seed 5) and once in skew (seed 4), each time with only lane 0 hunting and its check restarted, so the exception of the first assertion is reached and holds.

The head check keeps the time of each entry's write and of the last two rd_clk edges. An edge at the same time as the write counts as seeing it, because the simulator may schedule the generated tx_clk after the core_clk write in the same time step.

## Shown to fire

`make test-link-plants` (`tb/link/plant_assertions.py`) copies the link bench and the link RTL into `build/link/plants/NAME`, applies one edit that breaks one fact, builds the copy with the bench's Verilator flags and runs one bench case. The plant passes only when the first `%Fatal` line of the run carries the expected message. An edit whose text is not found exactly once, a copy that does not build, a time-out and a run stopped by another assertion all fail. The copies stay in the build folder and are never committed. At commit 998e8b5 all six were caught in 1 min 42 s:

| Plant | Edit | Case | First fatal line |
|---|---|---|---|
| extract-twice | `extract = phase[1]`, a word taken in phases 2 and 3 | offsets, seed 2 | `[3693000] ... receive: extractions in consecutive cycles while a hunting lane checks the header alternation formed a cycle ahead` |
| delay-at-extraction | word delays set only in an extraction cycle | skew, seed 4 | `[247139000] ... receive: the word delay of lane 0 changed between its extraction and the checks that use it` |
| late-loss | slot checks reach `loss` through two more registers | shift, seed 7 | `[581256000] ... receive: a slot is checked while aligned after the checks of the slot before it failed` |
| early-count | read level taken from the first synchronizer stage, one edge early | relink, pipe 0, seed 5 | `[409959000] ... transmit_bridge.fifo.held: the head is used although its entry was written at 409930000, later than the rd_clk edge at 409929000 two edges before the load` |
| read-twice | drain read without the `!fifo_read` guard | relink, pipe 0, seed 5 | `[410009000] ... transmit: the transmit bridge is read in consecutive cycles, before the level and head show the first read` |
| step-spacing | settle of 16 instead of 32 tx_clk cycles | relink, pipe 0, seed 5 | `[338556000] ... transmit: a link PLL phase step 17 tx_clk periods after the one before, against one period high and 33 apart` |

The same script run on the RTL of commit 4678f8e, before the assertions, catches none of the six and fails (3 min 14 s with a 120 s limit per run). There the bench itself passes four of the broken copies (delay-at-extraction, late-loss, early-count and step-spacing), reports 4 errors on read-twice, and extract-twice never links up within the limit.

## Failed first runs

The first version of the head check required the write to come strictly before the edge two before the load. It stopped 4 of the 11 link runs (relink, tone, tone_lane3, margin), for example

    [984840000] %Fatal: ... the head is used although its entry was written at 984810000, after the rd_clk edge at 984810000 two edges before its load

The write and that edge had the same time, and the synchronizer had already taken the new pointer at that edge, so the load still came two whole rd_clk periods after the write. The check now counts such an edge as seeing the write, and every link run passes.

The first version of the read check stopped four top-level cases (relink, linkup, clock-loss and relink-route). The logs of the first three show it shortly after the forwarded clock stops, in relink 37 ns after:

    1054207000 disruption: forwarded clock stopped for 3 us
    [1054244000] %Fatal: link_tx.v:418: ... the transmit bridge is read in consecutive cycles, before the level and head show the first read

When rx_clk stops, the captured slot phase freezes. If it freezes on the value that decodes to the word start, `word_start` stays high, and the framer reads the bridge in every tx_clk cycle until the clock monitor asserts tx_rst. The framer may then send one head twice and read an empty FIFO, but its fault and the link-path start that follows clear both sides of the bridge, and the output during a lost forwarded clock carries no valid samples. The check therefore leaves out reads at a stopped slot grid (word start high in both cycles that decided the two reads) and still catches the drain read of read-twice. A word start that marks only the change into cycle 0 would remove the exception and is not done here.

## Results

| Check | First version of the checks | Commit b902500 (assertions), 998e8b5 (plants) |
|---|---|---|
| `make lint-link` | passes | passes, 74 synchronizer bits, none with logic at its input |
| `make test-link` | 7 of 11 runs pass, the head check stops 4 | 11 of 11 pass |
| `make test-top` | the read check stops relink, linkup, clock-loss and relink-route | 34 passed, 0 failed, planted faults of the loopback suite all caught |
| `make test-link-plants` | 6 of 6 caught (0 of 6 on the RTL of 4678f8e) | 6 of 6 caught in 1 min 42 s |
| `make -j4 test-link test-top lint` | not run | passes in 6 min 48 s |
| `make synth pack` | not run | passes in 9 min 43 s, 62,611 TRELLIS_COMB, 52,795 TRELLIS_FF, 502 TRELLIS_RAMW, 112 DP16KD, 126 MULT18X18D, and no register of an assertion block in the netlist |

## Not checked

The assertions run in simulation only and prove nothing beyond the cases that reach them. Simulation has no metastability, so the head check sees the synchronizer's ordinary latency and not the extra edge that a metastable first stage can add. The routed delay of the path from the bridge's LUT RAM into the held head is not compared with the two periods. The write side of the receive bridge relies on rx_rst clearing `aligned` and `sample_valid` at once, and that is not asserted.
