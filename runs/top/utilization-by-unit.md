# LUTs per core unit

The core was synthesized on its own with its hierarchy kept, so that every cell is charged to the module that produced it. `make units` runs `flow/synth_units.tcl` (yosys 0.69, `synth_ecp5 -nowidelut -noflatten -top eq_core` on `rtl/core` and the ECP5 view of `lib_ram_dp`) and `scripts/report_units.py`, in 2 min 3 s on one core and 0.5 GB. A LUT count below is LUT4 plus two per CCU2C.

The RTL was the working copy of the core. Its files matched commit ee3e872 except `eq_phase.v` (an uncommitted edit, sha256 a03552c8) and `eq_search.v` (the version later committed in a53f00b). The line numbers below are those of commit a53f00b, which differs from the synthesized copy only in width fixes that do not move the lines cited, except in `eq_entry.v`, where a53f00b adds one line before line 50 and six before line 289.

## Cells per instance

The four slices are identical, so slice 0 stands for all of them.

| Instance | Module | LUT4 | CCU2C | LUTs | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| eq_core | eq_core | 51,647 | 8,826 | 69,299 | 42,727 | 96 | 110 |
| control | eq_ctrl | 1,477 | 69 | 1,615 | 577 | 0 | 0 |
| control.pilot_table | eq_pilot_table | 317 | 0 | 317 | 0 | 0 | 0 |
| search | eq_search | 1,999 | 1,629 | 5,257 | 7,219 | 0 | 2 |
| search.pilot_table | eq_pilot_table | 317 | 0 | 317 | 0 | 0 | 0 |
| slices[0].slice | eq_slice | 12,024 | 1,782 | 15,588 | 8,595 | 24 | 27 |
| slices[0].slice.entries[0].entry (one of 4) | eq_entry | 846 | 95 | 1,036 | 1,405 | 0 | 6 |
| slices[0].slice.history | eq_history | 318 | 0 | 318 | 118 | 24 | 0 |
| slices[0].slice.history.copies[0].ram (one of 4) | lib_ram_dp | 58 | 0 | 58 | 2 | 6 | 0 |
| slices[0].slice.lms | eq_lms | 6,830 | 366 | 7,562 | 1,973 | 0 | 3 |
| slices[0].slice.stream | eq_stream | 300 | 122 | 544 | 216 | 0 | 0 |
| slices[0].slice.tracker | eq_phase | 1,181 | 903 | 2,987 | 644 | 0 | 0 |
| slices[0].slice.tracker.rotator | eq_cordic | 781 | 751 | 2,283 | 308 | 0 | 0 |

No TRELLIS_DPR16X4 is used in the core.

## Against the budget

The stream sums (`eq_stream`) are charged to the matrix entries, whose outputs they add, and the rotator to phase tracking. The control unit, the core top level and the slice glue have no row in the requirements' table. The LMS row of the requirements counts one unit, which the core builds as one `eq_lms` per slice.

| Unit | Instances | LUTs | Budget | RAMs | Budget | Mults | Budget |
|---|---|---|---|---|---|---|---|
| Sample-history wrappers | 4 | 1,272 | 4,000 | 96 | 96 | 0 | 0 |
| Delay-search correlator | 1 | 5,257 | 6,000 | 0 | 8 | 2 | 4 |
| Matrix entries, bulk delay plus window | 16 | 18,752 | 12,000 | 0 | 0 | 96 | 96 |
| LMS adaptation and re-centering | 4 | 30,248 | 8,000 | 0 | 4 | 12 | 12 |
| Per-stream phase tracking and slicer | 4 | 11,948 | 4,400 | 0 | 0 | 0 | 0 |
| Control, pilot tables and glue | | 1,822 | - | 0 | - | 0 | - |
| Core total | | 69,299 | 34,400 | 96 | 108 | 110 | 112 |

The core alone is twice its share of the budget. LMS is 3.8 times its row, phase tracking 2.7 times and the entries 1.6 times, while the history and the search are inside theirs. Keeping the hierarchy stops yosys from optimizing across module ports, so the same core flattened is somewhat smaller. The flat synthesis of the whole design gave 45,949 LUT4 and 10,092 CCU2C (66,133 LUTs) for everything, link path and register bus included.

## Largest consumers

The LUTs of each module were attributed to the registers that they feed, by tracing the synthesized netlist forward from every LUT4 and CCU2C to the first flip-flop.

| Rank | Module | LUTs, all instances | Produced by |
|---|---|---|---|
| 1 | eq_lms (4) | 30,248 | weight and energy register banks with a per-element shift mux, a 16:1 read of the bank, two LUT multipliers in the re-centering compare, two LUT squares |
| 2 | eq_entry (16) | 16,576 | a 16:1 regressor mux over both delay lines, operand muxes in front of the pre-adders, 32-bit sums of the three products |
| 3 | eq_cordic (4) | 9,132 | every iteration built as both an adder and a subtractor with a mux behind them |
| 4 | eq_search (1) | 5,257 | 64 lag accumulators of 2 x 21 bits, each with its own adder |
| 5 | eq_stream (4) | 2,176 | a 34-bit four-input sum per component and 35-bit rounding and saturation |

### LMS

Of the 7,562 LUTs of one `eq_lms`, 1,640 form the next-state logic of the 16 extended weights (768 bits, about 2.1 LUTs per bit) and about 700 that of the 16 energies (512 bits). At a switch every tap register loads its neighbor through its own four-way mux (`moved_i`, `moved_q` and `moved_energy`, `eq_lms.v` lines 152 to 174, selected at lines 289 to 292), so the offset switch is a copy of the whole window rather than a change of a per-entry tap offset. The energies are only read through muxes that exist anyway (lines 272, 309 to 311 and 319), so an offset per entry folded into those read indices would remove their 512 bits of move mux outright. For the weights an offset moves the selection to the reading side, a 4:1 mux on the 34 multiplier bits of each tap instead of 48 bits, plus the 16:1 update read that is already there.

The update reads one of 16 weights (`old_i` and `old_q`, lines 138 to 143) through a 16:1 mux of 48 bits and adds and saturates at 28 bits, about 770 LUTs with its fan-out into the bank. The re-centering compare forms `scale(sum_s, 12 + tau)` and `scale(sum_s, 12 - tau)` (lines 327 to 337, 375 and 376), two 34 x 5 bit multiplications built from five shifted 39-bit adds, 616 LUTs. Since `recenter_tau` is static between register writes, `tau · S` is needed once, and the two bounds differ from `12 · S` only by its sign. The energy smoothing squares two 9-bit magnitudes in LUT adder trees (`square`, lines 197 to 212 and 267), 296 LUTs. The reads of four energies of an entry (lines 309 to 311 and 319) and of `energy[square_tag]` (line 272) add 4:1 and 16:1 muxes of 32 bits.

### Matrix entries

One `eq_entry` takes 1,036 LUTs against 750 per entry in the budget. The regressor (lines 188 to 212) picks one of four taps from either delay line and then the active or the other line, so each of its 24 bits is a 16-input mux, 304 LUTs per entry and 4,864 in all. Its tap is fixed by the update schedule one period ahead, so a register loaded as the line shifts past that tap would reduce it to a 2:1 mux. The sample pre-adders (lines 271 and 272) sit behind the `phase` and `active` muxes of `slot_x` (lines 183 to 186 and 247 and 248), about 200 LUTs, and the weight operands behind their `phase` muxes take another 104. The product sums `real_0 + real_1` and `imag_0 + imag_1` (lines 289 to 297) are three-input additions at 32 bits, 303 LUTs. The delay lines themselves (lines 147 and 148, 864 flip-flops per entry) take no LUTs, because their shift enable maps to the flip-flop clock enable.

### Phase tracking

The rotator is 2,283 of the 2,987 LUTs of one `eq_phase`. Each of its 12 iterations (`eq_cordic.v` lines 70 to 85) computes `x - (y >>> k)` and `x + (y >>> k)` under an `if` on the sign of z, and likewise y and z, so synthesis builds both carry chains and a mux after them (751 CCU2C and 781 LUT4). One adder per operand, with the operand inverted by the direction and the direction as carry-in, needs one chain and one XOR per bit. The remaining 704 LUTs are the loop filter, the slicer and the error line.

### Search and stream sums

The search is inside its LUT budget, but holds 7,219 flip-flops. The 64 lag accumulators (`eq_search.v` lines 205 to 239) are a register bank with a 21-bit adder per element for I and Q, 2,948 LUTs and two 21-bit registers for the readout of each lag. The 64-stage window FIFO (lines 268 and 289 to 291) is built from flip-flops, and none of the eight block RAMs of the search budget is used. Each `eq_stream` adds four 34-bit pair sums per component (`eq_stream.v` line 30) and rounds and saturates a 35-bit accumulator (line 52), 544 LUTs.

The control unit spends 411 LUTs on the register read mux (`eq_ctrl.v` from line 336) and 360 on the event code. The pilot table appears twice, once in the control unit and once in the search, 317 LUTs each.

## Commit ba8a93f

The same synthesis of commit ba8a93f, which the second place-and-route run used, shows the first changes to the LMS and the rotator. The LMS keeps its weights and energies in 16-deep distributed RAM (20 TRELLIS_DPR16X4 per slice, not counted in the LUT column), and the rotator uses one adder per operand.

| Unit | LUTs, as analyzed above | LUTs, ba8a93f | Budget |
|---|---|---|---|
| Sample-history wrappers | 1,272 | 1,272 | 4,000 |
| Delay-search correlator | 5,257 | 5,259 | 6,000 |
| Matrix entries, bulk delay plus window | 18,752 | 19,584 | 12,000 |
| LMS adaptation and re-centering | 30,248 | 10,720 | 8,000 |
| Per-stream phase tracking and slicer | 11,948 | 8,500 | 4,400 |
| Control, pilot tables and glue | 1,822 | 1,965 | - |
| Core total | 69,299 | 47,300 | 34,400 |

The entries are now the largest consumer and the furthest over their row. In one entry the regressor mux went from 304 to 221 LUTs, the operand muxes in front of the sample pre-adders from 172 to 274, and the product sums stayed at 303.

## Commit a52b517

The entries, the LMS and the phase tracker were then restructured without changing an output bit (each change checked by `make test-core` and `make test-top`). The entry takes both regressors of a period into registers a period ahead, sums its products per multiplier behind the multipliers and picks its slot samples as an even tap and the odd taps around it; the stream adds its entries two at a time. The LMS compares the re-centering centroid through one tau product and squares the energy magnitudes from small tables. The rotator is narrowed to the widths each iteration needs, and the tracker's saturations test top bits instead of comparing. The controller grew after ba8a93f with the event queue that gives every event its sample index, and its counters now add their flags in a tree instead of a 77-level chain. `make units` at that commit:

| Unit | LUTs, ba8a93f | LUTs, a52b517 | Budget | RAMs | Mults |
|---|---|---|---|---|---|
| Sample-history wrappers | 1,272 | 1,272 | 4,000 | 96 | 0 |
| Delay-search correlator | 5,259 | 5,258 | 6,000 | 0 | 2 |
| Matrix entries, bulk delay plus window | 19,584 | 14,944 | 12,000 | 0 | 96 |
| LMS adaptation and re-centering | 10,720 | 7,360 | 8,000 | 0 | 12 |
| Per-stream phase tracking and slicer | 8,500 | 6,164 | 4,400 | 0 | 0 |
| Control, pilot tables and glue | 1,965 | 4,116 | - | 0 | 0 |
| Core total | 47,300 | 39,114 | 34,400 | 96 | 110 |

One entry is 849 LUTs, one LMS 1,840, one tracker 1,541 with its rotator at 1,057. The core is still 4,700 LUTs over its rows, in the entries and the tracker. The rotator's 22 add-or-subtract steps with a data-dependent direction need one XOR LUT per bit in front of each carry chain, about 770 LUTs per stream, so the tracker cannot reach its row of 1,100 per stream without a different algorithm. The line numbers in the sections above refer to the older commits.

## Two samples per symbol

`make units` at commit e091e50, against the same run at commit 103b1cf before the change. Both are the hierarchical synthesis described at the top.

| Unit | LUTs, 103b1cf | LUTs, e091e50 | Budget | Mults, 103b1cf | Mults, e091e50 | Budget |
|---|---|---|---|---|---|---|
| Sample-history wrappers | 1,272 | 1,272 | 4,000 | 0 | 0 | 0 |
| Delay-search correlator | 5,258 | 5,769 | 6,000 | 2 | 2 | 4 |
| Matrix entries, bulk delay plus window | 14,944 | 15,184 | 12,000 | 96 | 96 | 96 |
| LMS adaptation and re-centering | 7,480 | 11,388 | 8,000 | 12 | 28 | 12 |
| Per-stream phase tracking and slicer | 6,164 | 6,176 | 4,400 | 0 | 0 | 0 |
| Control, pilot tables and glue | 4,132 | 4,318 | - | 0 | 0 | - |
| Core total | 39,250 | 44,107 | 34,400 | 110 | 126 | 112 |

The LMS of one stream grew from 1,870 to 2,847 LUTs, and its distributed RAM from 20 to 56 TRELLIS_DPR16X4. The growth is the switch. One unit per stream reads the four taps of the switching entry through a second read port of the weight RAM, multiplies the taps that leave the window with their column of the projection (a 16 x 24 bit product per component, two MULT18X18D each, so four per stream), accumulates the rows and saturates them. The new weights reach the multiplier-weight registers through one shared word per tap position (about 260 LUTs with the enables) and the first update of each tap through a bypass in front of the step stage (about 320 LUTs for both components). The offset and vacated-slot logic of the old move-and-clear switch is gone. Each slice now has 31 multipliers, 24 in its entries and 7 in its LMS, which `flow/floorplan.py` places in the LMS's row.

The search grew by 511 LUTs for the serial division and the shift-and-add product of the peak-weight scale and the second parity of its window sums. The entries grew by 15 LUTs each for the longer lines, the two oldest samples of a re-centering window and the regressor pick, and lost the slot rotation of their multiplier operands.

## Restructuring for routing

At 75 % of the logic cells the complete design stopped routing (runs/top/pnr.md), and the router's heat maps put most of the overuse on nets of the LMS blocks and the entries. Each core unit was then rewritten without changing a bit or a cycle at its ports. Every step passed `make test-core`, and the last of each unit passed `make test-core-long`. Steps that keep every register were also proven equal to the old module with yosys `equiv_induct`, and each such proof was seen to fail on a copy with one wrong term. Steps that reshape registers were run in lockstep against the old module, the entries in the core cases and the other units under random stimulus, with planted faults caught, and are not proven.

| Unit | What changed |
|---|---|
| Matrix entries | each delay line keeps taps 0 to 4 in registers and taps 5 to 20 in a 16-word LUT RAM ring, the regressor is fetched from the ring into one register, the two oldest samples of a re-centering window are read from the old line's ring, and the window samples of the next phase are registered a phase early so the pre-adders read registers |
| LMS | the c products and the step path narrowed to the 25 bits that c can reach, switch rows saturated once as they leave the adder, the first step after a switch reads its weight from a four-word LUT RAM, and the tau products of the re-centering compare formed from copies of S that tau clears |
| Phase tracking | the rotator holds x inverted before a clockwise step, so each step is a plain add or subtract with the direction as carry, and the phase error is one adder on two stored detector terms |
| Control | the event queue in two LUT RAMs with one-hot picks registered from their next state, the pilot symbols from the four pilot LFSRs instead of a second copy of the table, and only the control fields that the slices read delayed |

`make units` before (commit 2adcef7) and after (commit 09790d9). The DPR16X4 column was added to the report with this change, so the figure before is taken from the per-instance table.

| Unit | LUTs, 2adcef7 | LUTs, 09790d9 | Budget | DPR16X4, 2adcef7 | DPR16X4, 09790d9 |
|---|---|---|---|---|---|
| Sample-history wrappers | 1,272 | 1,272 | 4,000 | 0 | 0 |
| Delay-search correlator | 5,769 | 5,767 | 6,000 | 0 | 0 |
| Matrix entries, bulk delay plus window | 14,400 | 11,792 | 12,000 | 0 | 192 |
| LMS adaptation and re-centering | 11,476 | 9,464 | 8,000 | 224 | 272 |
| Per-stream phase tracking and slicer | 6,176 | 5,636 | 4,400 | 0 | 0 |
| Control, pilot tables and glue | 4,331 | 2,256 | - | 0 | 25 |
| Core total | 43,424 | 36,187 | 34,400 | 224 | 489 |

The core's flip-flops fell from 44,928 to 35,111, most of them the entries' delay taps. A DPR16X4 takes logic cells of its slice when packed, so the LUT column understates the packed size, and the packed figures of the whole design are in runs/top/pnr.md. The LMS is still 1,464 LUTs over its row and phase tracking 1,236 over its own. In the LMS the two step shifters, the energy shifter and the two squares (about 500 LUTs per stream) are the largest blocks left, and in the tracker the rotator's 20 carry chains.
