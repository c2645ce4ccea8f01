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
