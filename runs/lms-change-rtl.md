# LMS leakage and acquisition staircase in the core RTL

The leaky update and the per-stream staircase of the specification (LMS, Acquisition step) are built into the core. Each stream's `eq_lms` subtracts the leakage from c in front of the step's shift, with the old weight read as before in the step stage, and holds one `eq_acquire` with the stream's block sum, the threshold of the next block end, the symbol and block counts, the latched rule, the stage and the running flag. The controller holds `acquire`, delays the reference flag with the error, forms the start, the first stage and the stage limits once for all streams, and reads `acquire_status` from the slices.

The comparison at a block end needs B > B' - asr(B', 2 + ratio). The threshold is formed bit by bit in place of B' with the first 26 symbols of the next block, so each stream has one 26-bit comparator and no shifter. The error magnitude is taken from the update's error operands (e_I + e_Q or e_Q - e_I, whichever has the larger magnitude), so it needs no adder of its own.

## Size

Command: `make units` at commit f674503 (RTL of commit 801db28), and again at commit 3eb96ad with the same figures, against the same target at the release commit fd8841e. Both are the hierarchical synthesis of flow/synth_units.tcl with yosys 0.69, counted by scripts/report_units.py. LUTs are LUT4 + 2 x CCU2C.

| LMS unit, four `eq_lms` | fd8841e | f674503 | Ratio | Limit |
|---|---|---|---|---|
| LUT4 | 6,348 | 7,016 | | |
| CCU2C | 1,524 | 1,800 | | |
| LUTs | 9,396 | 10,616 | 1.130 | 1.10 |
| flip-flops | 8,616 | 9,048 | 1.050 | 1.10 |
| multipliers | 28 | 28 | 1.000 | 1.10 |
| block RAMs | 0 | 0 | | none added |
| LUT RAM (DPR16X4) | 272 | 272 | | |

The unit misses its limit in LUTs by 280 (3 %). Per stream the staircase is 221 LUTs (135 LUT4, 43 CCU2C) and 108 flip-flops, and the leakage adds 84 LUTs (32 LUT4, 26 CCU2C) to the rest of `eq_lms`. The plan priced the leakage at 52 LUTs per stream and the four staircases at about 160 LUTs together. The leakage's subtracters (13 CCU2C per lane) are as priced, and the 14-bit gate of l by the leakage flag takes the rest. The staircase's own arithmetic already exceeds the plan's figure: the block sum's adder (14 CCU2C), the comparison with the threshold (13 CCU2C), the symbol count (7 CCU2C) and the threshold's load and serial step (about 45 LUT4).

The staircase was reduced in steps, each measured by synthesizing `eq_lms` alone with the hierarchy kept (one stream):

| Staircase | LUTs | Flip-flops |
|---|---|---|
| first build, threshold from a 5-bit serial counter | 283 | 108 |
| serial steps driven by the symbol count | 245 | 103 |
| error magnitude from the update's error operands, block length latched as a mask, stage limits found by equality | 221 | 108 |

Reading the old weight a stage earlier, so that c - l could be formed in the c stage, was tried first and dropped. It needs a bypass of 48 LUT4 for a tap written in the clock of the read (a marker that repeats an entry's first pair), and 48 more flip-flops, and it saved no LUTs. The count moves with the order of the source as well as with the logic: moving three continuous assignments of `eq_lms` to another place in the module, with nothing else changed, gave 10,756 LUTs (commit cf3b36e), and moving them back gave 10,616 again (commit 3eb96ad). The controller grows from 1,621 to 1,737 LUTs and from 1,407 to 1,464 flip-flops, and each slice keeps a 31-bit copy of the controller's acquisition word. These are outside the LMS unit.

## Timing

Command: `make ooc-core` at commit 801db28 (seed 1, nextpnr's default), and the same nextpnr command with `--seed 2` on the same netlist, side by side on one thread each. Router1 as committed.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| LUT4, CCU2C, flip-flops | 20,928, 8,201, 36,038 | same |
| TRELLIS_COMB after packing | 43,578 (52 %) | same |
| LUT RAM, DP16KD, MULT18X18D | 493, 96, 126 | same |
| Fmax after placement | 57.50 MHz | 56.58 MHz |
| router1 time | 6.4 min | 7.1 min |
| Fmax after routing | 70.64 MHz | 70.50 MHz |
| place and route | 17 min | 18 min |

    seed 1: Info: Max frequency for clock 'clk': 70.64 MHz (PASS at 67.00 MHz)
      slices[1].slice.entries[2].entry.next_active ... -> slices[1].slice.lms.regressor ..., 2.96 ns logic, 11.20 ns routing
    seed 2: Info: Max frequency for clock 'clk': 70.50 MHz (PASS at 67.00 MHz)
      slices[0].slice.history.copies[1].ram ... DOA2 -> search.operand ..., 6.10 ns logic, 8.08 ns routing

Both seeds meet the 67 MHz guide. Neither worst path touches the leakage or the staircase: seed 1 ends in the regressor select of stream 1's LMS after an entry's warm-up state, seed 2 runs from a history block into the search. The leakage sits in front of the step's shift in the same stage as before, between the weight read and the step register. The last router1 figure of the core before the change is 69.03 MHz at commit 58fe7ee (sixth run of runs/ooc-core.md). The release commit was not placed out of context with router1, so there is no figure of the same RTL without the change.

## Tests

`make test-core` at commit f674503 passes 43 cases, the 36 of release 1.0 and seven new ones, bit for bit against the model merged from its branch at bf157e4, with acquire at its reset value 0x821325 (both terms on) unless a case writes it. The bench now also reads back `acquire` and compares `acquire_status` in the last clock of every period with the staircase state that the model's stage lines give, the running flag always and the stage while a staircase runs. An event file with one stage line changed (step 4 to 5) and one with an end moved by two periods both fail it.

| Case | Input | What it covers |
|---|---|---|
| acquire_ratio | core_acquire.ini, 14,000 samples | blocks of 64 symbols, at least 2 and at most 15 per stage, so every stage ends on the ratio, and the four streams end them at different periods |
| acquire_max | same | least count 15 above the most of 2, so every stage ends on the maximum count |
| acquire_writes | core_acquire_long.ini, 17,000 | each field of `acquire` written in turn while the staircases run, then TRAIN and a start with the last rule |
| acquire_search | core_acquire_search.ini, 24,000 | a pass commanded during the first staircase, which steps through the pass |
| acquire_above | core_acquire.ini | `mu_acquire` 9 above `mu_track` 7, a lower `mu_acquire` written in TRACK, and a start from a forced TRACK |
| acquire_track | core_acquire_long.ini | `mu_track` written at the stage in TRAIN and in TRACK, and a larger one that the next staircase climbs to |
| acquire_off | model_drift_short.ini, 60,000 | leakage off and `mu_acquire` 31, the release 1.0 behaviour, with re-centering both ways |

The search_overlap case now turns its staircases off (`mu_acquire` 31, leakage kept on), because their hold on re-centering moved the first switches of stream 2, and its projected search switch of entry 8 was lost. Before the model was merged, a copy of the RTL of commit fefca0b with the off values in its reset constant (0x82131F) matched the release model in all 36 cases of release 1.0.

The seven cases add about 6 s to the case run of `make test-core` (25 s in all) and nothing to its build. `make test-core` took 58 s with the bench build.

`make test-core-long` at commit f674503: drift_all, 700,000 samples with stalls, both terms on, passes bit for bit in 22 s, with 28 re-centering switches that move all 16 entries both ways and `acquire_status` checked in 700,016 periods. It also passed at commit 7f06f3a.

`make test-top` at commit f674503 (two build and run jobs) passes 33 of its 34 cases, the replay case among them. drift-short fails only its two scenario checks, because in its 28,672 samples the staircases still hold re-centering when the case ends, so the model moves no entry:

    drift-short                  MISS  31 passed, 2 failed  31 s
        1633881000 FAIL: model re-centers at least 4 entries (0 of 16)

The bench found no mismatch between the RTL and the model in that case. The case belongs to the top-level bench and was left as it is.

The new fault row F013 (`make fault-draw FAULT_SEED=20261229 FAULT_AREAS=rtl/core/eq_acquire.v`) reads the threshold's tap only in the first serial step. A copy with it lints, and `test-core` fails on it in smoke_search and drift_short, first on `acquire_status` and then on the outputs. The draws before it gave an equivalent fault (F009) and three that do not lint (F010 to F012). The check was run by hand in a copy with the CI commands, with a two-job bench build, not through `make faults`.

## Fixes after the merge

### Least block count lost its upper bits

`make test-core` at commit 7988ccc failed stair_search, which writes `acquire` = 0xFF1024 (`mu_acquire` 4, leakage on, blocks of 64 symbols, ratio 1, least and most count 15) and forces TRACK at sample 1. From period 1059 the RTL had streams 1 to 3 at stage 5, while the model and the independent reference keep stage 4 until 2210:

    tb_core: period 1059: acquire_status stream 1 stage 5 running, model stage 4 running
    tb_core: sample 1060 stream 1 yq 756, model 759

The field mask of `acquire` in `eq_ctrl` was 0xF3373F, which keeps only bits 17:16 of `acquire_min`. The least count 15 was stored as 3, so the slices latched a least count less one of 2 in place of 14. A copy of the RTL that printed every block end showed streams 1 to 3 passing the ratio at their sixth block end (stream 1: block sum 31,922 against a threshold of 28,156), which ends a stage when the least count is 3 but not when it is 15. Stream 0 did not pass the ratio there and agreed with the model. The mask is now 0xFF373F, the fields of the interface document (Core block). The bench used the same wrong mask for the expected register events and for the read-back of `acquire`, so those checks agreed with the RTL. It now uses the same fields. With the fixed bench, acquire_max (`acquire` = 0x2F1023) fails on the old RTL in its event check:

    tb_core: missing event type 01 target 11 value 2f1023 at sample 0
    tb_core: unexpected event type 01 target 11 value 231023 at sample 0

No other existing case could have shown the fault on the outputs or on `acquire_status`. Every other case that writes `acquire` uses a least count of 3 or less, or a least count of 15 with a most count of 2 or 3, where every stage ends on the most count whether the least count reads 15 or 3.

### Size

Command: `make units` (yosys 0.69, flow/synth_units.tcl, scripts/report_units.py). The release figures are those of the Size section above.

| LMS unit, four `eq_lms` | fd8841e | b30fdbe | 63a37d7 |
|---|---|---|---|
| LUT4 | 6,348 | 7,016 | 6,996 |
| CCU2C | 1,524 | 1,800 | 1,800 |
| LUTs | 9,396 | 10,616 | 10,596 |
| ratio to release | | 1.130 | 1.128 |
| flip-flops | 8,616 | 9,048 | 9,048 |
| multipliers | 28 | 28 | 28 |

The unit still misses its limit of 10,335 LUTs, by 261. Two changes were kept, because they remove logic without changing behaviour. The zero step of a period without update is now the synchronous clear of the step registers, written ahead of the clock enable, in place of a gate in front of each bit. The threshold is no longer cleared at a staircase start, because the first block end of a stage never reaches the least count and loads the threshold before any comparison reads it. Together they save 20 LUTs in `make units`, which is inside the ±140 LUTs that the unit count moves with the order of equal source.

The other candidates were measured by synthesizing `eq_lms` with its staircase and projection table alone (`synth_ecp5 -nowidelut -noflatten -top eq_lms`, one stream, 2,704 LUTs at commit b30fdbe):

| Variant of one stream | LUTs | Staircase |
|---|---|---|
| commit b30fdbe | 2,704 | 221 |
| threshold not cleared at a start | 2,702 | 219 |
| and the step cleared by the flip-flops' reset (committed) | 2,685 | 219 |
| step gate removed altogether, to price it (not legal) | 2,657 | 219 |
| symbol count, block end and serial window taken from outside the staircase | 2,657 | 185 |

A symbol count shared by the four streams saves 34 LUTs per stream before the shared counter is added back in the controller and charged to the unit. Its counter and compares are about 30 LUTs (estimated, not built), so the unit would gain about 110 LUTs and still be near 10,490. It also needs a change of the specification, because a stage latches its own block length and the streams' counts part when `acquire_block` is written during a staircase. The change was not made, since it does not bring the unit inside its limit on its own. The specification is unchanged by this work.

### drift-short at the top level

`make test-top` at commit 63a37d7 runs drift-short with the tuned reset values (`acquire` 0x823326, `train_frames` 1), and the case passes its two scenario checks. The model's staircases start at period 10,368 with stage 6 and reach `mu_track` 7 in one stage each, at periods 13,454 to 16,526, after which the model re-centers 10 of the 16 entries with shifts both ways:

    1633881000 pass: model re-centers at least 4 entries (10 of 16)
    1633881000 pass: model shifts both ways (9 right, 10 left)

The miss recorded under Tests came from the earlier reset value 0x821325, whose first stage is 5 and whose ratio 1 needs a fall below an eighth, on the same 28,672 samples. The same case built from commit 7988ccc also passes (33 checks), so the fix is the tuning of the reset values and not the mask. Neither the case nor the RTL was changed for it.

### Trace header after the new reset values

The first `make test-top` on this branch failed the replay case, and the same case built from commit 7988ccc fails in the same way:

    FAIL: configuration from the trace read back equals the one from the core's ports (10 and 10 lines, first difference at line 6)
    FAIL: launched outputs equal the replay, bit for bit and marker for marker (25696 differ): first difference at sample 10385

The trace unit presets its configuration shadow after sys_rst with its own copy of the core's reset values, and that copy still had `train_frames` 8, so the trace header gave the replay eight frames of TRAIN where the core ran one. The copy also had no entry for `acquire` (header word 43), which read 0 until the first write. Both now hold the core's values (1 and 0x823326), and so does the trace bench's copy. The replay tool did not know `acquire` as a configuration register and refused a trace with a write of it. It now restores `acquire` from the header and from its records, and the replay case reads `acquire` at the core's ports with the other nine registers, so the comparison of the two configurations covers it.

### Tests after the fixes

`make -j3 test-core test-core-long test-modeltest lint` at commit 63a37d7 passed in 1 min 54 s: test-core 61 of 61 cases with stair_search among them, drift_all of test-core-long (700,000 samples with stalls) bit for bit in 22 s, 1,420 model unit tests, and lint. stair_search passed already at commit b30fdbe, before the size changes.

`make test-top` with the trace fixes passes all 36 cases (9 top-level cases, 6 loopback cases and 21 planted bench faults, each caught) in 6 min 32 s, drift-short with 33 checks and replay with 34. `make test-host` passes with its planted rules caught, and `make test-trace` and `lint` were run again after the change of the trace unit (see the commit that carries this record).

`make ooc-core` was not run after these changes, so the timing figures above are those of commit 801db28.

## Not run or not met

- The LMS unit is 1.128 times its release size in LUTs at commit 63a37d7 against the limit of 1.10 (261 LUTs over). Flip-flops (1.050) and multipliers (1.000) are inside. The shared symbol count was priced but not built.
- The complete design was not synthesized, placed or routed with the change, so the design is not closed again on the device by this record.
- `make faults` was not run as a whole. Only F013 was run, by hand.
- drift-short missed its re-centering checks at commit f674503 with the reset value of that time. It passes with the tuned reset values.
- The four-state run, the gate-level smoke case and coverage were not run with the change.
- The release RTL was not placed out of context, and only two seeds of the changed core were.
