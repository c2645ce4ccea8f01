# LMS leakage and acquisition step

## Baseline at release 1.0

The baseline was taken at the release commit fd8841e before any part of the change, in a checkout of that commit with its own build folder. The model was built there with `make eqmodel`, and the unit and whole-design syntheses are that checkout's `make units synth` (Yosys 0.69). The acquisition runs were simulated by the release `eqmodel` with its reset configuration and measured by the scripts of commit d596d66:

```
python3 model/results.py --eqmodel RELEASE/build/model/eqmodel --measure build/model/eqmodel \
    --cases tests/cases --out build/base-results --jobs 2 --checks acq_whole acq_half snr30
python3 scripts/report_flat_units.py RELEASE/build/top/goanna_eq.json --module eq_lms --output build/base-results/flat_lms.md
```

Here RELEASE is the checkout of fd8841e. The measuring `eqmodel` of d596d66 differs from the release in the SNR and MMSE commands only (`snr --step`), and it simulates nothing in these runs.

### Acquisition time

The acquisition time is defined in the model chapter (Result runs). It counts samples from the end of the start-up pass, which is sample 10,003 in every run, and the windows are stepped by 256 samples.

| Case | Seed | Stream 0 | Stream 1 | Stream 2 | Stream 3 |
|---|---|---|---|---|---|
| `model_acq_whole` | 11 | 28,141 | 20,973 | 21,997 | 21,741 |
| `model_acq_whole` | 12 | 24,557 | 21,485 | 19,949 | 22,253 |
| `model_acq_whole` | 13 | 26,861 | 20,973 | 20,205 | 22,253 |
| `model_acq_half` | 21 | 154,861 | 163,309 | 162,029 | 167,149 |
| `model_acq_half` | 22 | 156,909 | 182,509 | 172,013 | 174,317 |
| `model_acq_half` | 23 | 165,869 | 201,197 | 181,741 | 172,269 |

On whole-sample paths TRAIN ends at sample 24,704, 14,701 samples after the pass, so most of the time is TRAIN, and the first window within 1 dB starts about 2,000 samples before TRACK. On half-sample paths the last windows sit 0.3 to 0.6 dB below the MMSE of 29.13 dB, and the time is that of the slowest mode at ``mu_track`` 7. The same run gives the release figures of `model_snr30` again (29.29 to 29.41 dB from sample 60,000, 27.04 to 28.18 dB in the last TRAIN frame).

A 100,000-sample version of the whole-sample case reported stream 0 of seed 11 as never acquired. Its windows dipped to 28.97 dB at sample 57,344 against a bound of 29.00 dB, and the later run was shorter than the 32,768 samples that the definition asks for. The case now runs 160,000 samples.

### LMS unit

The per-unit figures are the four `eq_lms` instances of the hierarchical synthesis (`build/top/units/units.md`), each with its projection table. The flat figures are the same instances in the flattened synthesis of the whole design (`build/top/goanna_eq.json`), charged cell by cell by `scripts/report_flat_units.py`.

| Synthesis | LUT4 | CCU2C | LUTs | FF | DPR16X4 | Block RAMs | Multipliers |
|---|---|---|---|---|---|---|---|
| per unit, four `eq_lms` | 6,348 | 1,524 | 9,396 | 8,616 | 272 | 0 | 28 |
| whole design, four LMS instances | 6,778 | 1,524 | 9,826 | 8,600 | 272 | 0 | 28 |
| a tenth of the per-unit figure | | | 940 | 862 | | 0 | 2 |

LUTs are LUT4 plus two per CCU2C. The tenth is the growth that the change may take, and with 28 multipliers it allows no new one.

The flat netlist keeps no hierarchy, but flattening leaves a scope cell for every instance with its module, and most cells keep the source line that made them. A cell with a source line is charged to the instance of that file among the RTL nets it drives, or to the only instance of that file under the closest instance that its nets name, or else to the instance of the same file that its placed neighbours have. A cell without one (every LUT4, every DPR16X4 and 939 flip-flops) is charged to the instance of the RTL net it drives, or else traced forward through such cells to the first placed cells and charged to the instance that most of them belong to. Multipliers, CCU2C and DPR16X4 match the per-unit synthesis exactly. Of the 8,472 flip-flops with a source line in `eq_lms.v`, 16 are shared by synthesis between the four instances (the schedule registers also kept in the controller) and are charged to none. With the forward-traced flip-flops, the four instances hold 8,600, 16 fewer than the per-unit figure. The LUT4 figure is 430 (7 %) above the per-unit figure, because flattening merges logic across the boundaries and a LUT that feeds several instances is charged to one of them. 177 LUT4 of the whole design reached several instances, and this bounds the error of the flat LUT figure. The per-unit figure is the one that the change is judged against.

### Not run

The baseline has no weight-bound or leakage case, because release 1.0 has no leakage. Those cases run with leakage on and off in the model of the change.

## Model at the reset values of the change

Command: `make eqmodel-results MODEL_RESULTS_JOBS=2` at commit dd6ceb9, 6 min 20 s on two cores. The model is that of the change (leaky update with S_leak = 10, staircase per stream) with the reset values chosen below, ``acquire`` 0x823326 and ``train_frames`` 1. Every target but one is met, and the run ends with `missed: acq_half`.

| Target | Release 1.0 | Change |
|---|---|---|
| `model_snr30`, LMS from sample 60,000 against the same-span MMSE, largest gap (at most 1.0 dB) | 0.71 dB | 0.71 dB (29.29 to 29.36 dB against 30.00) |
| `model_drift` and `model_drift_together`, largest drop through a re-centering (at most 0.5 dB) | 0.37 dB | 0.32 dB, 20 switches |
| `model_drift_short`, `model_drift_all`, `model_whole_half`, `model_nopilot`, `model_silent`, search margin, `model_range`, `model_search_track` | met | met |
| acquisition, `model_acq_whole` (at most half of release 1.0) | 1.00 | 0.39 to 0.49, met |
| acquisition, `model_acq_half` (at most half of release 1.0) | 1.00 | 0.87 to 1.05, missed |
| weights with leakage on within their bound, `model_leak_los` and `model_leak_noise` | no leakage | met |

Acquisition times in samples after the end of the pass, with the ratio to release 1.0:

| Case | Seed | Stream 0 | Stream 1 | Stream 2 | Stream 3 |
|---|---|---|---|---|---|
| `model_acq_whole` | 11 | 12,013 (0.43) | 8,685 (0.41) | 8,685 (0.39) | 9,453 (0.43) |
| `model_acq_whole` | 12 | 12,013 (0.49) | 8,685 (0.40) | 8,685 (0.44) | 9,197 (0.41) |
| `model_acq_whole` | 13 | 12,013 (0.45) | 8,685 (0.41) | 8,685 (0.43) | 9,197 (0.41) |
| `model_acq_half` | 21 | 156,653 (1.01) | 163,821 (1.00) | 161,261 (1.00) | 167,405 (1.00) |
| `model_acq_half` | 22 | 164,845 (1.05) | 179,181 (0.98) | 172,269 (1.00) | 173,805 (1.00) |
| `model_acq_half` | 23 | 168,173 (1.01) | 174,317 (0.87) | 186,861 (1.03) | 172,269 (1.00) |

Largest weight magnitude (1.0 = 2^14) over the first and the second 300,000 samples of the 600,000-sample leakage cases:

| Case | Taps | Bound | Leakage on | Leakage off | Optimum, regularized and not |
|---|---|---|---|---|---|
| `model_leak_los` | all 64 | 0.791 | 0.624, 0.639 | 0.657, 0.694 | 0.750, 0.929 |
| `model_leak_noise` | the 16 of antenna 3 | 0.189 | 0.038, 0.042 | 0.040, 0.043 | 0 |

```
model_leak_los: ... bound with leakage on 0.7913 (regularized optimum 0.6126 0.6880 0.7499 0.6126, unregularized 0.7267 0.9276 0.9293 0.7267, LMS SNR 23.17 18.43 18.78 23.90 dB)
  leakage on : 0.6242 0.6390, change +0.0148
  leakage off: 0.6572 0.6935, change +0.0363
```

On the ill-conditioned channel the largest tap without leakage grows by 0.036 from one half of the run to the next, on its way to the unregularized optimum of 0.93, and with leakage by 0.015 towards the regularized one of 0.75. The noise-only antenna leaves four streams on three antennas, so the streams run at 5.6 to 5.9 dB and the taps of antenna 3 are driven by a large error. Its taps stay below a quarter of the bound with and without leakage and grow by the same 0.003, because the noise eigenvalues of that antenna (up to about 1.3 in level units) are larger than γ (0.49), so the leakage changes their spread little. The case shows the bound, not a difference.

The last TRAIN frame of `model_snr30`, with eight frames of TRAIN as in release 1.0, is 27.60, 27.83, 27.07 and 28.19 dB with leakage on and 27.58, 27.82, 27.04 and 28.18 dB with it off. Leakage acts only in the updates that have a pilot, so TRAIN is regularized as TRACK is. With the reset ``train_frames`` of 1, TRAIN lasts 365 samples in this case and has no frame of its own.

### Reset values

The staircase has two jobs that pull apart. On whole-sample paths the search loads every entry at its optimum, and release 1.0 spent 14,700 of its 20,000 to 28,000 samples in TRAIN, where only one symbol in four has a reference. Steps 5 and 6 sit about 2 and 1.1 dB below the MMSE in steady state, so every sample below ``mu_track`` delays the first window that counts. On half-sample paths the peak weight sits on one tap, away from the optimum, and what it leaves lies mainly in the slowest mode, which needs tens of thousands of samples at 5 or 6. The first run at the specification's tentative values left TRAIN at eight frames and gave 0.92 to 1.22 on whole-sample paths and 0.76 to 0.91 on half-sample paths. TRAIN was cut to one frame, and the stage rule was then tried over block sizes from 512 to 4,096 symbols.

| Attempt | ``train_frames`` | ``acquire`` | Whole-sample ratio | Half-sample ratio |
|---|---|---|---|---|
| 1, tentative values of the specification | 8 | 0x821325 (5, blocks of 512, 1/8) | 0.92 to 1.22 | 0.76 to 0.91 |
| 2, staircase off | 1 | 0x821327 (7) | 0.38 to 0.44 | 0.99 to 1.11 |
| 3, stage at 6, blocks of 1,024 | 1 | 0x822426 (6, blocks of 1,024, 1/16) | 0.41 to 0.54 | 0.86 to 1.04 |
| 4, stages at 5, blocks of 2,048 | 1 | 0x823525 (5, blocks of 2,048, 1/32) | 0.97 to 2.12 | 0.61 to 0.90 |
| 5, stages at 5, blocks of 4,096 | 1 | 0x823625 (5, blocks of 4,096, 1/32) | 1.16 to 4.57 | 0.45 to 0.68 |
| 6, stage at 6, blocks of 4,096 | 1 | 0x823626 (6, blocks of 4,096, 1/32) | 0.69 to 1.49 | 0.61 to 0.97 |
| reset value, stage at 6, blocks of 512 | 1 | 0x823326 (6, blocks of 512, 1/32) | 0.39 to 0.49 | 0.87 to 1.05 |

Each attempt is `python3 model/results.py --eqmodel build/model/eqmodel --cases tests/cases --out DIR --jobs 2 --checks acq_whole acq_half --config CFG` at commit 3d44f66, where CFG writes ``train_frames`` and ``acquire`` at N = 0. The first attempt was also run at commit ba1f0eb with the model's reset values of that commit, with the same figures. Every attempt keeps ``acquire_min`` 2 and ``acquire_max`` 8 and has leakage on.

With blocks of 512 symbols the block sums scatter by 5 to 10 % from block to block on whole-sample paths and alternate with the pilot block on half-sample paths, so every stage ends after the two blocks of ``acquire_min``. With 4,096 symbols the rule separates the cases (stages at 5 end after 2 to 4 blocks on whole-sample and after 3 to 8 on half-sample paths) and the half-sample case comes within 0.45 to 0.68, but the two-block minimum is 16,384 samples, and the whole-sample case takes 1.16 to 4.57 times as long as release 1.0. No value of this stage rule halves both, so the reset value is the one that halves the whole-sample case with a short stage at 6, which also holds re-centering for the first 3,000 to 6,000 samples of TRACK. The half-sample case stays at 0.87 to 1.05, and this target is missed.

A fix changes the specification. The search already decides on which side of its peak a fractional path lies, and a peak load split between the two taps would start a half-sample path near its optimum and outside the slowest mode. A stage rule whose first comparison comes after one short block, with long blocks only for the stages after it, would also let the two cases part. Either needs the review that the change had.

### Checks seen to fail

The acquisition check reported `never` for a stream of the 100,000-sample baseline run and fails on the half-sample case above. The weight check was given a leakage-on peak of 0.95 against the bound of 0.791 of `model_leak_los` and reported it missed. `snr --step` with a step that does not divide the window, and `report_flat_units.py` with a module that has no instance, stop with status 1.

### Not run

The RTL, the unit synthesis and the flattened synthesis of the change were not run here, so the LMS unit has no figure after the change in this record. The acquisition cases ran on three seeds each at 30 dB, and no other input SNR, back-off or channel. On whole-sample paths the 4,096-symbol windows of a stream scatter around a level only 0.2 to 0.4 dB above the bound, and a late window below the bound moves the time of its stream, as it did in the 100,000-sample baseline run. The bound on the noise-only antenna is loose (0.19 against 0.04 measured).
