# Interpolating peak load and first acquisition stage in the core RTL

The RTL follows the model of commit 1ea57b2, which is its bit-exact reference. The search classifies each result into a load bin from the larger neighbour's power against 23/32 of the peak's, with lags 0 and 63 always in the whole-sample bin. The controller passes the bin with the peak weight and the half flag, gated by `load_enable` as it stands in the period of the decision. Each stream's `eq_lms` keeps the bin beside the peak tap until its switch, and the switch takes the four factors from `eq_load_table` in place of the fixed 1.0 on the peak tap, through the same product, rounding and saturation as before. No multiplier and no weight store are added. `eq_load_table` is generated from `model/load_table.mem` by `scripts/gen_load_table.py`, and `make test-core` first checks the committed table against the generator (`check-load-table`), which also refuses a bin 0 that is not the single-tap load.

`eq_acquire` now holds one stage per stream: the step, the running flag and an 18-bit count of the symbols with a reference in TRACK. The stage ends when the count reaches `stage_length` times 64, with `stage_length` read in every period, or when `mu_track` is written at or below the step. The start, the end decision in phase 1 and its effect at the end of the next phase 0 keep the timing of the staircase, so no latency changes. The block sums, the serial threshold and the latched rule are gone. `acquire` has the new fields and write mask 0x0FFF7F, and its reset value 0x000066 is set in `eq_ctrl`, in the trace unit's copy (`ACQUIRE_RESET`), in the core bench and in the trace bench.

## Size

Command: `make units` and `make units-flat` at commit 1ae5e01 (RTL unchanged since), against the same targets run from an export of commit 1ea57b2, whose RTL is that of release 1.1. yosys 0.69, flow/synth_units.tcl and scripts/report_units.py, LUTs counted as LUT4 + 2 x CCU2C. The release 1.0 figures are those of runs/lms-change-rtl.md (commit fd8841e).

| LMS unit, four `eq_lms` (`make units`) | Release 1.0 | 1ea57b2 | 1ae5e01 | Limit |
|---|---|---|---|---|
| LUT4 | 6,348 | 6,996 | 6,808 | |
| CCU2C | 1,524 | 1,800 | 1,696 | |
| LUTs | 9,396 | 10,596 | 10,200 | 10,335 |
| ratio to release 1.0 | | 1.128 | 1.086 | 1.10 |
| flip-flops | 8,616 | 9,048 | 8,720 | 9,477 |
| multipliers | 28 | 28 | 28 | 28 |
| block RAMs | 0 | 0 | 0 | 0 |
| LUT RAM (DPR16X4) | 272 | 272 | 272 | |

Per stream the first stage is 55 LUTs (21 LUT4, 17 CCU2C) and 25 flip-flops against 219 LUTs and 108 flip-flops for the staircase, and the load table is 3 LUT4. The rest of `eq_lms` grew by 62 LUT4 in this synthesis. Synthesized alone (`synth_ecp5 -nowidelut -noflatten -top eq_lms`) it grew by 9 LUT4, so most of the 62 is the order effect of about 140 LUTs that runs/lms-change-rtl.md describes.

| Four LMS instances in the flat synthesis (`make units-flat`) | fd8841e | 1ea57b2 | 1ae5e01 |
|---|---|---|---|
| LUTs | 9,826 | 11,071 | 10,656 |
| flip-flops | 8,600 | 9,016 | 8,701 |

The classification is charged to the search, which grows from 5,767 to 5,965 LUTs and from 7,632 to 7,712 flip-flops in `make units`, inside its 6,000 LUTs. The whole design's synthesis goes from 30,843 to 30,669 LUT4 and from 10,041 to 9,978 CCU2C.

## Timing

Command: `make build/core/ooc/eq_core.json` once, then `make ooc-core CORE_SEED=1` and `make ooc-core CORE_SEED=2` side by side, one thread each, at commit e97ba99 (RTL of 1ae5e01). `CORE_SEED` is new, and passes `--seed` to nextpnr, with a folder per seed.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| LUT4, CCU2C, flip-flops | 20,654, 8,138, 35,786 | same |
| TRELLIS_COMB after packing | 43,122 (51 %) | same |
| Fmax after placement | 57.50 MHz | 57.02 MHz |
| router1 time | 363 s | 363 s |
| Fmax after routing | 70.00 MHz | 70.47 MHz |
| make ooc-core | 16 min | 16 min |

    seed 1: Info: Max frequency for clock 'clk': 70.00 MHz (PASS at 67.00 MHz)
      slices[3].slice.entries[2].entry.next_active ... -> slices[3].slice.lms.regressor ..., 2.96 ns logic, 11.33 ns routing
    seed 2: Info: Max frequency for clock 'clk': 70.47 MHz (PASS at 67.00 MHz)
      slices[3].slice.history.copies[3].ram ... DOA1 -> ...

Both seeds meet the 67 MHz guide, against 70.64 and 70.50 MHz for the staircase (commit 801db28). Neither worst path passes through the stage, the load table or the classification.

## Tests

`make test-core` at commit e97ba99 passes 64 of 64 cases bit for bit with the model, with `acquire_status` compared in every period. The six staircase cases are replaced by the cases below. acquire_off writes `acquire` 0x00001F and `train_frames` 8, and search_overlap writes `acquire` 0x00003F (first stage and load off, leakage on), which moves no switch of that case.

| Case | Input | What it covers | Model lines |
|---|---|---|---|
| stage_count | core_acquire.ini | a stage at 5 for 8 blocks, ended by its count | 4 starts, 4 ends at step 7 |
| stage_above | core_acquire.ini | `mu_acquire` 9 starts no stage, a lower one written in TRACK starts at the forced TRACK | 4 starts, 4 ends |
| stage_track | core_acquire_long.ini | `mu_track` written at the step in TRACK and in TRAIN, and 9 written during a stage | 12 starts, 12 ends, the last at step 9 |
| stage_pass | core_acquire_search.ini | a pass commanded while the stages run | 4 starts, 4 ends after the pass start |
| stage_length | core_acquire_long.ini | `stage_length` lowered below the count, raised, and set to 0 during stages | 12 starts, 12 ends |
| load_startup | core_acquire.ini | reset values | 11 whole, 5 fractional |
| load_edge | core_load_edge.ini | peaks at lags 0 and 63 with neighbours of 0.87, 0.76 and 0.76 of the peak | single-tap loads at both edges |
| load_search | core_load_search.ini | half-sample paths stepped three samples by a whole-sample drift, a pass in TRACK with re-centering off | 18 fractional loads, 2 from the pass in TRACK |
| load_midtrack | core_load_search.ini | the load off at start-up and turned on in mid-TRACK before the pass | 16 single-tap loads, then 2 fractional |
| acquire_off | model_drift_short.ini | leakage, load and stage off, 8 TRAIN frames | re-centering both ways, no stage |

The new checks of tb/core/run_cases.py were each run on outputs that must fail them (for example `stage_start=5` on stage_count, `edge_whole=0,63` on load_bins, `fraction_from=15000` on load_search), and each reported its failure. Four copies of the RTL with a fault each failed `test-core` bit for bit: the bin not gated by `load_enable` (load_write), the stage end at `>` in place of `>=` (the five stage cases), the bin ignored by the load table (the four load cases) and the lag edge rule removed (load_edge only). The last shows that load_edge is the only case that reaches the edge rule.

`make test-search` passes 13 of 13 cases with the bin compared against `eqmodel prim search`, which now prints it as its last line. The cases give 179 whole-sample and 5 fractional bins. A copy whose threshold is 46/32 fails on fullscale, and the run also fails when no case gives a fractional bin.

`make test-core-long` at commit e97ba99: drift_all, 700,000 samples with stalls at the reset values, bit for bit in 27 s, 28 re-centering switches that move all 16 entries both ways. Its start-up pass puts every entry in the whole-sample bin (paths at x.1 and x.9 of a sample).

`make test-top` at commit 71782a4 passes 36 of 36 (the nine top-level cases with replay and drift-short, 6 loopback cases and 21 planted bench faults, each caught) in 7 min 9 s. `make test-trace`, `make test-replay-host` and `make test-eqmodel-release` pass at commit 459ad23, and `make lint` at commit e97ba99, all with the RTL of 1ae5e01.

### Replay with acquire written

The replay-acquire case of `make test-replay-long` writes `acquire` 0x001005 before the trigger (`mu_acquire` 5, leakage and load off, a stage of 16 blocks) and a second value at sample 20,000 inside the trace. Its first run at commit 71782a4 wrote 0x002045 there (load on, 32 blocks) and failed one check:

    FAIL: replay of the trace with the first configuration change dropped differs from the launched outputs (0 differ)

The replay itself was exact, but neither field changes an output after the stage has ended and before a search, so the planted copy without that record could not differ. The case now writes 0x002065, which also turns leakage on, and passes all 39 checks at commit 408d9f7 (`run_cases.py --only replay-acquire` on tests/cases/top_replay_long.list, 213 s): the stages of all four streams were seen running at step 5 at sample 10,561 and ended by sample 12,761, 48,102 launched outputs equal the replay, and the replay without the record differs from sample 20,515 on.

`make test-replay-long` at commit c0fca07 then passed both cases in 13 min 21 s on two jobs: replay-long (34 checks, 202,705 launched outputs equal the replay, 800 s) and replay-acquire (39 checks, 206 s).

### Line coverage

`make coverage-top` at commit 3293340 (the top-level CI cases built with line coverage) gives 93.88 % against the minimum of 90 %. The load table and the classification are covered. Three lines of `eq_acquire` are not, the count and the end of a stage by its count, because every top-level CI case runs with the first stage off at its reset value. The core cases reach them, but the unit benches' coverage (`make coverage-units`) was not run.

## Fault rows

F009 to F013 sat on lines of the staircase that no longer exist. They are now `deleted`, a status added to scripts/plant_faults.py for a row whose line went with its logic, with their earlier findings kept in the notes. A run now stops when a deleted row's line is still in its file, and refuses a status it does not know. `make fault-draw FAULT_SEED=20261230 FAULT_AREAS=rtl/core/eq_acquire.v` drew F014, which holds the symbol count at zero. `scripts/plant_faults.py run --jobs 1 --build build F014` caught it (1 min 15 s): the copy lints, and `test-core` fails in the five stage cases, first on `acquire_status`:

    tb_core: period 11407: acquire_status stream 0 stage 5 running, model stage 7 stopped

`make faults` at commit 408d9f7 then caught all 8 active rows (F001 to F004, F006 to F008 and F014) in 4 min 5 s on three jobs.

## Not run or not met

- The complete design was not placed or routed, so the design is not closed again on the device by this record.
- The four-state run, the gate-level smoke case and the unit benches' coverage were not run.
- The model unit tests (`make test-modeltest`) fail in 311 of 1,420 tests, because the independent reference in tests/model still holds the staircase. The model's unit cases named stair_* run in `test-core` bit for bit, but their `acquire` values now read as the new fields.
- The specification (Algorithm, Acquisition step) and the interface document (`acquire`, `acquire_status` and the table of requests that meet) still describe the staircase and name its cases of `test-core`.
