# Interpolating load and first stage

Release 1.1 halved the whole-sample acquisition case only through the shorter TRAIN and left the half-sample case at 0.87 to 1.05 of release 1.0, because a half-sample path loaded on one tap keeps its error in the slowest mode of the window. The peak load now puts the peak weight into a window chosen from the neighbour-to-peak ratio of the search (two bins, whole and half sample, threshold 23/32), and the error-driven staircase is replaced by a fixed first stage of `stage_length` blocks of 64 symbols, off at reset. `acquire` resets to 0x000066 and `train_frames` to 1.

All figures below are from `python3 model/results.py --eqmodel build/model/eqmodel --cases tests/cases --out <folder> --jobs 6` (the body of `make eqmodel-results`) at commit 6f6be0e, whose model is that of 1ea57b2. It took about 13 minutes with six jobs. Every check passed except `acq_whole25`. Release 1.0 times of the new cases come from the model built at fd8841e on the same inputs, measured by the same script, and are kept in `model/results.py`.

## Classification

Neighbour-to-peak ratio N/P of the start-up pass, all 16 entries of three seeds per case.

| Case | Ratio | Bin 1 entries |
|---|---|---|
| `model_acq_whole` | 0.37 to 0.66 | 0 of 48 |
| `model_acq_whole25` | 0.37 to 0.66 | 0 of 48 |
| `model_acq_half` | 0.76 to 1.00 | 48 of 48 |
| `model_acq_half25` | 0.76 to 1.00 | 48 of 48 |
| `model_acq_quarter` | 0.48 to 0.91 | 13 of 48 |

The pulse alone gives 0.394 for a whole sample, 0.64 for a quarter and 1.0 for a half. The threshold 0.719 leaves 0.06 to the highest whole-sample entry and 0.04 to the lowest half-sample one.

## Acquisition at 30 dB against release 1.0

Samples from the end of the start-up pass, streams 0 to 3, and the ratio to release 1.0 on the same seed.

| Case, seed | Reset values | Release 1.0 | Ratio |
|---|---|---|---|
| whole 11 | 10733 8685 8685 9453 | 28141 20973 21997 21741 | 0.38 0.41 0.39 0.43 |
| whole 12 | 10477 8685 8685 9197 | 24557 21485 19949 22253 | 0.43 0.40 0.44 0.41 |
| whole 13 | 10733 8685 8429 9197 | 26861 20973 20205 22253 | 0.40 0.41 0.42 0.41 |
| half 21 | 10477 9453 8685 9709 | 154861 163309 162029 167149 | 0.07 0.06 0.05 0.06 |
| half 22 | 10733 8685 8685 9453 | 156909 182509 172013 174317 | 0.07 0.05 0.05 0.05 |
| half 23 | 9965 8685 8685 9453 | 165869 201197 181741 172269 | 0.06 0.04 0.05 0.05 |
| quarter 31 | 109805 79085 82157 88045 | 115693 78061 66541 90349 | 0.95 1.01 1.23 0.97 |
| quarter 32 | 76013 74733 104685 307181 | 161261 77037 103661 307181 | 0.47 0.97 1.01 1.00 |
| quarter 33 | 71405 311277 284141 70893 | 133357 318701 284909 69357 | 0.54 0.98 1.00 1.02 |

Both targets are met. The quarter-sample case has no target. Most of its entries stay in the whole-sample bin, so it acquires much as release 1.0 does.

## Contribution of each mechanism

Each mechanism switched alone from the reset values, lowest to highest ratio to release 1.0 over every stream and seed.

| Configuration | Whole | Half | Quarter |
|---|---|---|---|
| reset | 0.38-0.44 | 0.04-0.07 | 0.47-1.23 |
| `train_frames` 8 | 1.00-1.06 | 0.10-0.14 | 0.18-1.22 |
| interpolating load off | 0.38-0.44 | 0.99-1.11 | 0.47-1.00 |
| first stage on (`mu_acquire` 6, 16 blocks) | 0.39-0.57 | 0.04-0.06 | 0.48-1.23 |
| leakage off | 0.38-0.44 | 0.04-0.07 | 0.88-1.23 |

The shorter TRAIN gives the whole-sample gain, and the interpolating load the half-sample gain. The first stage makes the whole-sample case slower and the half-sample case no faster, so its reset value is off. Leakage leaves both targeted cases unchanged.

On the ill-conditioned channel (`model_leak_los`, 35 dB, 600,000 samples), judged against each stream's own steady state:

| First stage | Acquisition, streams 0 to 3 | Mean SNR of the last 100,000 samples (dB) |
|---|---|---|
| off (reset) | 518125 never 516333 342253 | 23.81 18.86 18.96 24.32 |
| on | 474605 never 516077 never | 23.73 19.43 18.72 24.17 |

With the stage on, stream 0 settles 8 % sooner, stream 3 no longer settles within the run, and the mean SNRs move by at most 0.6 dB, so the stage does not help on this channel either.

## Stage trials before the reset value

From the reset values with the load on and `train_frames` 1, acquisition against release 1.0 (runs on scratch folders of the same commit).

| `mu_acquire`, blocks | Whole | Half |
|---|---|---|
| off | 0.38-0.44 | 0.04-0.07 |
| 6, 16 | 0.39-0.57 | 0.04-0.06 |
| 6, 64 | 0.43-0.65 | 0.04-0.07 |
| 5, 8 | 0.41-1.67 | 0.04-0.07 |
| 5, 32 | 0.49-1.64 | 0.06-0.08 |
| 4, 8 | 0.58-2.65 | 0.06-0.11 |

`train_frames` 0 gave the same times as 1 within one window step. With 2, stream 0 of the whole-sample case took 1.06 to 1.64 of release 1.0.

## 25 dB cases

Judged against each stream's own steady state (within 0.5 dB of the mean of its last 100,000 samples).

| Case, seed | Reset values | Release 1.0 |
|---|---|---|
| whole25 14 | 9965 8685 7917 301037 | 21485 20205 18669 20717 |
| whole25 15 | 80877 268269 7917 8685 | 82925 21485 24045 20205 |
| whole25 16 | 276461 never 7661 8685 | 277997 195565 19949 18413 |
| half25 24 | 10733 8685 8429 8685 | 139501 214765 249837 189677 |
| half25 25 | 10477 8685 8429 9709 | 196589 219373 198381 245741 |
| half25 26 | 10477 8685 8685 9965 | 174061 245741 205037 254189 |

The half-sample case acquires on every stream. The whole-sample case is a miss: stream 1 of seed 16 never stays within 0.5 dB to the end of the run, and three other streams take 80,000 to 301,000 samples. The 8,192-sample windows of that case scatter by 0.13 to 0.24 dB around the steady state (non-overlapping windows from sample 100,000 on), and their lowest values lie 0.3 to 0.7 dB below it, so in a run of 400,000 samples a late window crosses the 0.5 dB band by chance. Release 1.0 shows the same, with times up to 278,000 samples on the same seeds. With leakage off the same seeds all stay within the band (116,205 to 278,253 samples on the slow streams), which is chance as well, since leakage lowers the mean by only 0.03 to 0.06 dB. No change of the design was tried against this.

## Lowest input SNR of the 1 dB definition

`model_acq_whole` and `model_acq_half` with only `snr_db` changed, three seeds each.

| Input SNR | Whole-sample streams acquired | Half-sample streams acquired |
|---|---|---|
| 30 dB | 12 of 12 | 12 of 12 |
| 29 dB | 12 of 12 | not run |
| 28 dB | 12 of 12, one at 98,029 | 12 of 12 |
| 27 dB | 11 of 12, two of them after 100,000 | 12 of 12 |
| 26 dB | 6 of 12 | 12 of 12 |
| 25 dB | not run | 10 of 12, two of them after 270,000 |

29 dB is the lowest input SNR at which every whole-sample stream acquired by the 1 dB definition within half of release 1.0.

## Other result cases

| Case | Figure |
|---|---|
| `model_snr30` | gap to the same-span MMSE 0.64 to 0.71 dB |
| `model_drift` | 16 of 16 entries re-centered, largest drop through a switch 0.45 dB |
| `model_drift_together` | largest drop 0.31 dB |
| `model_leak_los` | largest weight 0.6132 and 0.6331 against the bound 0.7925 |
| `model_leak_noise` | largest weight 0.0374 and 0.0383 against the bound 0.1884 |
| `model_search_track` | no window more than 0.5 dB below the run without the pass |

Every other result case of `make eqmodel-results` passed as before.
