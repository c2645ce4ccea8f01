# Full-length top-level runs at two samples per symbol

`make test-top-long` runs the cases of `tests/cases/top_long.list` against the model, pins to pins, with the registers reached through Ethernet frames. The first run was at commit b3f941b, the first commit with the core at two samples per symbol, the link-path findings, the trace unit and the Ethernet unit together.

| Case | b3f941b | 583b5f7 | 211cee8 | d5a816b |
|---|---|---|---|---|
| drift-long | missed, 12 of 16 entries re-centered (163,840 samples at -20 ppm), every compared frame equal | missed start checks on the new channel, every output frame equal, 16 of 16 entries re-centered | passes, 359 checks, 16 of 16 entries re-centered | passes, 359 checks, 833 s |
| relink-long | 60 relinks, 241 checks pass, 2674.5 bit periods after each | not run | not run | passes, 242 checks, 917 s |
| clock-loss-2 | passes | not run | not run | passes, 42 checks |
| linkup-2 | passes | not run | not run | passes, 67 checks |
| shift-2 | passes, no sample from a failed word reaches the core | not run | not run | passes, 19 checks |
| planted checks (core clock, runt, no drift) | each caught | not run | not run | each caught |

The -20 ppm channel of the symbol-spaced design re-centered only 12 of the 16 entries at two samples per symbol, so drift-long moved to the 700,000-sample channel of the core's long case (`tests/cases/model_drift_all.ini`), which shifts every entry in both directions. On that channel the run at 583b5f7 compared every output frame with the model and all matched, with all 16 entries re-centered, but three checks failed:

    853200000 FAIL: link up after power-on (800.0 us)
    961048000 link-up 1: latency 2674.50 bit periods
    28484800000 FAIL: core input starts at source record 0 (starts at 698368)
    28484800000 FAIL: core input is one run without a relink or core reset (2 restarts, 0 core resets)

The link came up after 961 us, against the case's limit of 800 us and the links chapter's figure of about seven frames (0.6 ms) for a start. The case stayed in the list as a miss until the cause was traced (below).

The core's own long case (`make test-core-long`, drift_all) passes at both commits: 700,000 samples, no output or probe mismatch, and both of its checks, which include every entry re-centering. The full-length replay (`make test-replay-long`) passes at 583b5f7 with 204,880 samples, 3 re-centering switches and 202,704 outputs equal.

## Slow start of drift-long

The start was reproduced with the same case and plusargs, stopped by `+watchdog_us=1300` (40 s of run time), which gave the same link-up at 961.048 us. A monitor bound into the receive path and the link-path sequencer of a debug build showed two complete starts, each step taking the frames that the links chapter gives. In the first, lane 0 locked on the first marker (record 690176, 69.9 us), slipped and locked again, lanes 1 to 7 locked on the next marker, and the path was aligned at 315.7 us, so the core started on record 698368. At 462.9 us the receive path lost alignment on the lane 0 marker check, and the second start ran from 464.0 us to the link-up at 961.0 us. No lane search was restarted by sample data, and the only rejected positions were the wrong bit positions of the ordinary search.

The lost alignment came from the stimulus. The channel has 700,000 samples, which is 341 frames of 2,048 and a last frame of 1,632 samples. The testbench took its five lead-in frames from the end of the file and wrapped to record 0, so the marker of record 0 came 1,632 words after the marker before it. The front end must send frames of N_frame samples (Equalizer algorithm, Frames, symbol instants and pilots), and a marker on lane 0 outside its expected slot is lost alignment at once and repeats the whole link-path start (Links, Word alignment and lock, and Loss). The receive path therefore acted as specified, and the fault was in the testbench. The short cases did not show it because their files are whole frames. The lead-in also started 416 words before a marker, so lane 0 caught the first one and the core started a frame earlier than in drift-short.

The front end now wraps the lead-in after the last whole frame and starts it on a marker, and every case checks that each marker it sends comes exactly 2,048 words after the one before. The loopback case loop-drift-tail in `make test-top` runs a file of three frames and a 600-sample tail with one lead-in frame. With the old lead-in it fails the new check, and with the fix it passes:

    377720000 FAIL: front end sends whole frames of 2048 samples (1 markers out of place, the first on source record 0, 600 words after the one before)
    377720000 pass: front end sends whole frames of 2048 samples (0 markers out of place)

No RTL changed, and the latency is 2674.5 bit periods after every start, as before. The 800 us limit of the case was not changed. Run again at 211cee8, drift-long passes in 832 s:

    551448000 link-up 1: latency 2674.50 bit periods
    552200000 pass: link up after power-on (499.0 us)
    28484800000 pass: core input starts at source record 0 (starts at 0)
    28484800000 pass: core input is one run without a relink or core reset (1 restarts, 0 core resets)
    28484800000 pass: model re-centers at least 16 entries (16 of 16)
    28484800000 pass: front end sends whole frames of 2048 samples (0 markers out of place)

| drift-long | 583b5f7 | 211cee8 |
|---|---|---|
| link-up after power-on (check limit 800 us from the front end's start) | at 961.0 us, 907.8 us after the front end started | at 551.4 us, 499.0 us after |
| link-path starts | 2 | 1 |
| first core input record | 698368 | 0 |
| latency | 2674.50 bit periods | 2674.50 bit periods over 341 output markers |
| output frames against the model | all equal | 341 of 341 equal, 697,783 words compared |
| re-centering switches in the model run | 16 of 16 entries | 16 of 16 entries, 28 switches (12 right, 16 left) |
| checks | 3 failed | 359 passed, 0 failed |

The other four full-length cases and the planted checks of `make test-top-long` were not run at 211cee8. The whole target was run at d5a816b, the same RTL and bench, in 17 min 8 s: all five cases pass with the new frame check, and each planted check is caught.
