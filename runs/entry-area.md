# Matrix entry size

The matrix entries were 2,400 LUTs over their row and sat in the congested strips of the core, so their RTL was restructured without a change at their ports. Two changes were made:

- Each delay line keeps taps 0 to 4 in registers and taps 5 to 20 in a 16-entry LUT RAM ring written at every shift (1d6faae). The regressor port is a register loaded from one ring read in phase 1 and one in phase 0. The two oldest samples of a re-centering window are read from the old line's ring, which still holds them, instead of being copied into registers, and a ring entry not written since the core reset reads as zero.
- The two window samples that each phase multiplies are registered at the end of the phase before, so the pre-adders of the op_x registers read registers instead of a four-way multiplexer of both lines (2558dd1).

The multiplier registers keep their names, and `make floorplan` places all 220 block RAMs and multipliers at 2558dd1.

## Result

`make units` at 2adcef7, 1d6faae and 2558dd1:

| Per entry | 2adcef7 | 1d6faae | 2558dd1 |
|---|---|---|---|
| LUT4 | 529 | 390 | 366 |
| CCU2C | 143 | 143 | 143 |
| LUTs (LUT4 plus two per CCU2C) | 815 | 676 | 652 |
| TRELLIS_FF | 1,412 | 736 | 784 |
| TRELLIS_DPR16X4 | 0 | 12 | 12 |

| Units table | 2adcef7 | 2558dd1 |
|---|---|---|
| Matrix entries (16 eq_entry and 4 eq_stream), estimate 12,000 | 14,400 | 11,792 |
| Core total | 43,424 | 40,816 |
| Core flip-flops | 44,928 | 34,880 |
| Core DPR16X4 | 224 | 416 |

The units table does not count LUT RAM. `make synth pack` of the whole design shows what the rings cost after packing, where nextpnr charges each DPR16X4 with four RAM LUTs and two write-port LUTs:

| nextpnr packing | 2adcef7 | 2558dd1 |
|---|---|---|
| logic LUTs | 35,819 | 33,929 |
| carry LUTs | 19,370 | 19,370 |
| RAM and write-port LUTs | 3,012 | 4,164 |
| Total LUT4s | 58,201 (69 %) | 57,463 (68 %) |
| TRELLIS_COMB | 62,448 (74.7 %) | 61,710 (73.8 %) |
| DFFs | 53,457 (63.9 %) | 43,409 (51.9 %) |

So the design loses 738 LUT sites and 10,048 flip-flops. Per entry, 13 register taps of each line, the two oldest-sample registers and one regressor register give way to the rings, and the multiplexers from line taps 13 to 17 of both lines into the regressor are gone. With registers in place of the rings and only the regressor selection rearranged, a synthesis of one entry gave 489 LUT4 and 1,460 flip-flops, against 366 LUT4, 72 LUT sites of RAM and 784 flip-flops with the rings.

## Checks

`make test-core` passes its 36 cases at both commits, and `make test-core-long` passes at 2558dd1 (drift_all, 700,000 samples, 1,505,029 clocks, no mismatch).

In a copy of the tree, each slice was given the entry of 2adcef7 beside the new one, with every output of both compared in every clock. The 36 short cases and drift_all pass with the entry of 2558dd1. With the second oldest fetch moved by one tap, 14 of the 36 cases fail on the compare, and the new assertion, which checks the oldest samples against a copy taken from tap 3, flags the same fetches.

A yosys equivalence check (`equiv_make`, `equiv_simple -seq 4`, `equiv_induct -seq 4`) of the entry of 2adcef7 against that of 2558dd1, each under the phase flags that `eq_slice` makes, proves 1,488 of 1,536 cells. The 48 unproven cells are the regressor port, whose ring entries have no counterpart in the old entry. With `active` in place of `next_active` in the window register of slot 1, 72 are unproven. On the entry alone, without the phase flags, the 48 window sample bits are unproven too, because the window registers rely on phase 1 following phase 0 in the next clock, as it always does in `eq_slice`.

No place and route was run, so the effect on the overused wires is not known.
