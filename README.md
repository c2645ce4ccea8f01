# goanna-eq

Pre-silicon prototype of the receive equalizer of a line-of-sight MIMO backhaul modem on one LFE5U-85F-7BG554. Four antennas arrive at 25 Msps over LVDS, a 4x4 equalizer (each entry a bulk delay plus a four-tap adaptive complex window, placed by a delay search and re-centered online under LMS) produces four streams, and the streams leave over LVDS. The equalizer core is target-neutral ASIC RTL behind one wrapper layer, and a bit-exact C++ model is the reference.

## Test command

```
make -j4 ci
```

`.ci/run` installs the packages it needs and runs exactly this command. It lints the design, runs the model's smoke and unit tests, the Murphi case files, the unit benches of the search, the core (two cases clock it before its first reset), the link path and its copies with each timing fact broken, the register bridge, the trace unit and the Ethernet unit (which replays the Murphi case files against the RTL), the host program against a stand-in of the bridge, the trace converter on synthetic traces, the register block with a reset pulse written while the edge clocks are stopped, the self-checking top-level testbench against the model, which reaches every register through UDP frames on the RGMII pins, stops the transmit output by every kind of restart and by `launch_offset` writes and checks every word sent, replays traces armed before and after core writes with the link down, triggers traces by a link down and by a command while no samples flow, and powers the design up from a random start state of every register and memory with the front end running from time 0, the four-state run up to the first status answer, the I/O budget and crossing scripts on the release figures and on crafted routes, synthesizes the whole design and packs it for the device, checks in the netlist that every reset which clears part of a clock domain is set at an edge of that clock (`make check-resets`), applies the floorplan to the netlist, checks every pin, and plants faults in copies of the design and the constraints, each of which must be caught.

Outside CI:

| Command | What it runs |
|---|---|
| `make model` | the Murphi models of the register protocol and the bridge pipeline (needs the Debian package rumur) |
| `make eqmodel-results` | the full-length model result runs, failing on any missed target |
| `make test-core-long`, `make test-top-long` | full-length bit-exact RTL runs against the model |
| `make test-replay-long` | a trace of about 205,000 samples after a core reset, read back and replayed through the model against the launched outputs |
| `make test-trace-long` | a trace that wraps the whole sample region before its trigger, and one at the deepest pre-trigger depth, which must keep the whole region before its trigger |
| `make -j4 test-rates` | the rate runs: a million samples with the front end at each end of its clock limit and at +400 ppm with the trace armed, a capture that fills the whole sample region, and register access and trace readout through the RGMII pins, each figure checked against its target by `scripts/check_rates.py` (about 30 minutes on four cores, an hour on two) |
| `make test-trace-settings` | the trace unit built with each of seven wrong SDRAM controller settings, each of which must trip its check in the SDRAM model |
| `make test-gate`, `make test-gate-plant` | the top-level smoke case on the synthesized netlist (ECP5 cells, the wrapper layer in its behavioral view), and the same case on a copy with one LUT inverted, which must fail, about 50 minutes for both with two jobs (runs/gate-level.md) |
| `make -j4 pnr` | place and route of the full design on seeds 1 to 4 with the slice floorplan, the regions and router2's alternate weights, up to 240 minutes per seed, the timing, hold, crossing and I/O budget reports of every seed, and the bitstream and placement picture of the committed seed (`TOP_SEED`, seed 1) |
| `make edge-clock` | the clock monitor and one receive lane placed and routed alone on the receive pins, failing unless the receive edge clock is fed from the forwarded clock pin by its dedicated path |
| `make ooc-core`, `make ooc-search` | out-of-context timing of the core and the search at 67 MHz |
| `make ooc-link` | out-of-context timing of the link path without its I/O, DDR, edge-clock and divider cells, at 133 MHz |
| `make ooc-eth` | out-of-context timing of the Ethernet unit with flip-flops for its DDR cells, at 167 MHz on seeds 1 and 2 |
| `make ooc-trace` | out-of-context timing of the trace unit with its SDRAM controller on seeds 1 and 2, failing when sys_clk misses 167 MHz or core_clk 67 MHz |
| `make test-fourstate`, `make test-fourstate-plant` | the four-state run of the whole design in Icarus (`iverilog`), from power-on through a `status` request and link-up to output frames with no start values on registers but the power-on count and flag, failing on any unknown or floating output pin or core boundary control after its reset, on an unknown answer byte or on a boot count other than 1, and a copy with the core's `out_valid` left out of its reset, which must fail on it (runs/four-state.md) |
| `make coverage` | the top-level testbench on its CI cases and the unit benches, built again with Verilator line coverage, with a report by module; fails when the top level covers under 90 % of the lines of rtl/core, rtl/proto, rtl/common and rtl/lib/generic |
| `make full` | every CI stage and everything above that is listed in FULL_TARGETS, the release run |

`build/` may be a link to a folder elsewhere. Every stage redoes its work when the content of its inputs changes.

## Host program

`host/eqhost.py` speaks the register protocol to a board over UDP, with the Python 3 standard library only. `--board ADDRESS` names the prototype, and the commands are `status`, `read ADDRESS [COUNT]`, `write ADDRESS VALUE`, `trace-arm [--source N] [--pretrigger P]`, `trace-trigger` and `trace-read CIN CFG`, which reads the trace window into a core input file and a core configuration file for the model. It reports the link down after 50 identical retries and then stops with an error, where the host procedure of the protocol chapter goes on retrying. It has been run only against the stand-in bridge of `make test-host`, not against a board.

## Planted faults

`tests/faults/table.tsv` lists faults that `scripts/plant_faults.py` drew from a fixed list of operators, each on one line of the design or the constraints, with the check that owns that area. The table was committed before its first run and only gains rows (`make fault-draw FAULT_SEED=N FAULT_AREAS=...`). A row follows its line by content, so a moved or renamed line keeps its fault, and a line that is rewritten needs its anchor updated by hand. The CI stage `faults` copies the tree once per active row, applies the fault, lints the copy and runs the owning check, which must fail. A copy that does not lint is reported as not building. Its row is then marked `no-build` with the reason in its note, stays in the table and is no longer run, and a new draw in the same area replaces it.

The first draw (seed 20261221) put one fault each in the core, the link path and the pin constraints. The second (seed 20261222) put one each in the trace unit (F004), the SDRAM controller (F005), the Ethernet bridge (F006) and the RGMII receive clock constraint (F007). F005 widens `read_capture` to 33 bits, which fails lint, so F008 (seed 20261223) replaces it and ties the controller's column address to zero. F004 makes the trace unit's marker count run down. The trace bench missed it at first, because its only marker trigger was on the third marker, which a count running down also reaches under the unit's `>=` compare. The bench's markers case now triggers on the fifth and on the second marker and catches it (runs/trace.md). The draws of seeds 20261225 to 20261229 in the LMS staircase (`rtl/core/eq_acquire.v`) gave F009, which is equivalent because it writes 0 where the line already writes 1'b0, F010 to F012, which do not lint, and F013, which reads the threshold's tap only in the first of its serial steps and fails `test-core` in smoke_search and drift_short. These five rows are `deleted` since the staircase gave way to the fixed first stage, their findings kept in their notes, and F014 (seed 20261230) holds the first stage's symbol count at zero and fails `test-core` in the five stage cases (runs/lms-load-rtl.md).

## Layout

| Folder | Contents |
|---|---|
| doc/ | the specification (reference manual), the interface document (ports, registers, formats and the outcome where requests meet), the review table, the pin and bank plan |
| model/ | the bit-exact model, channel generator, MMSE reference and SNR measurement (`eqmodel`) |
| rtl/core/ | the equalizer core, ASIC RTL, target-neutral |
| rtl/proto/, rtl/common/ | the prototype around it: links, bridges, clocks, resets, register bus, trace unit and SDRAM controller, Ethernet unit |
| rtl/lib/generic/, rtl/lib/ecp5/ | the wrapper layer, behavioral view for simulation and ECP5 view for synthesis |
| constraints/ | the LPF |
| flow/, scripts/ | synthesis, place and route and report scripts, pin and primitive checks, generators, fault planting |
| formal/ | Murphi models of the register protocol |
| tb/ | unit benches and the top-level testbench |
| host/ | the host program (`eqhost.py`, Python 3 standard library only), the trace converter (`trace_replay.py`) and the stand-in bridge that the host program is tested against |
| tests/ | model unit tests, case files, the fault table |
| runs/ | run records of every run that decided something |

## Release 1.4

Release 1.4 is commit b36c068 with the run records that follow it. It holds the transmit header parity while the lanes carry words, so a `launch_offset` write never repeats a header. A stall of the sample stream now releases every trace entry but the core events of the next sample, so a record taken while no samples flow reaches its own trace and a trigger command never acts on a trace armed after it. Every simulation check waits for its own reset. `make -k -j10 pnr full` ran on a clean clone of b36c068 with an empty HOME in 77.1 minutes. All four seeds routed with hold met, and every stage passed except two, which stand as listed misses. `eqmodel-results` misses the 25 dB whole-sample case (known issue 10). `pnr` fails because only seed 4 meets every clock, seed 2 missing rx_clk (96.56 MHz) and seeds 1 and 3 sys_clk (116.73 and 112.82 MHz). The crossing check also fails on seed 4 on the detector's frame capture (0.42 ns against 0.30 ns) and on seed 2 on three slot captures and the clock monitor's synchronizer (known issues 6 and 34, runs/top/pnr.md, thirty-fourth run). The committed seed was then set to 4 (commit c320214), and `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture. Everything else passed: every CI stage, the long runs, the four-state run and its plant, the gate-level smoke case (46 of 46) and its plant, line coverage (94.34 %), the edge-clock check, all five rate runs and the I/O budgets on every seed. CI (`.ci/run` on a clean clone with an empty HOME) passed at commit b36c068 in 20 min 50 s beside the release run. No engineering change order or metal patch was made, so none is kept in the tree.

## Release 1.3

Release 1.3 is commit cffbb57 with the run records that follow it. It mends the transmit output at a stop (every word leaves whole), the trace's arming record and its stall release, the domain resets (set at an edge of their clock, pulses held until seen, the power-on reset through a register), the simulation checks on power-up state, and restores the SDRAM read budget (sdram_clk at 5.0 ns, board flights as ranges) and the crossing bounds of the detector's slot captures and the trace read pointers. `make -k -j10 pnr full` ran on a clean clone of cffbb57 with an empty HOME in 67.5 minutes. All four seeds routed with hold met, and every stage passed except two, which stand as listed misses: `eqmodel-results` misses the 25 dB whole-sample case (known issue 10), and `pnr` fails because no seed meets sys_clk (120.55, 110.60, 117.58 and 102.16 MHz), seed 2 misses rx_clk (92.60 MHz), and the crossing check fails on seeds 2 to 4 on the restored slot-capture bound (0.38 to 0.98 ns against 0.30 ns) and on seed 4 on the clock monitor's synchronizer (8.12 ns against 8 ns) (known issues 6 and 34, runs/top/pnr.md, thirty-third run). The committed seed was then set to 1 (commit 7d993f4), and `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture. Everything else passed: every CI stage, the long runs, the four-state run and its plant, the gate-level smoke case (46 of 46) and its plant, line coverage (94.45 %), the edge-clock check, all five rate runs and the I/O budgets on every seed. CI (`.ci/run` on a clean clone with an empty HOME) passed at commit 7716410 in 16 min 11 s beside the release run.

## Release 1.2

Release 1.2 is commit a64d4a8. It adds the interpolating peak load and the fixed first acquisition stage, the pipelined trace event sorter and the sys_clk work (resets off the datapath registers, a second level of sys_rst branches, the Ethernet transmitter and trace unit paths). `make -k -j10 pnr full` ran on a clean clone of commit 7413cdb with an empty HOME in 57.7 minutes. Its RTL, constraints and flow settings are those of the release commit. Three stages failed on faults of the project's own scripts, which were fixed and run again in the same clone: the crossing check found no row for the link start's reset synchronizers under a name that flattening gave them (commit c342d50, run again on the routed seeds), the contribution table of `eqmodel-results` could not run because of broken symbol links (commits 0deea12 and a64d4a8, run again at a64d4a8), and `coverage-units` found fewer core logs than counts because three core cases shared names with model unit cases (commit ddc2bb6, `make coverage test-core` run again at 399f688). Two misses remain listed: `eqmodel-results` misses the 25 dB whole-sample acquisition case (known issue 10), and `pnr` fails because no seed meets every clock and seeds 1 and 2 stopped in the placer (known issues 6 and 29). The committed seed was then set to 3 (commit 399f688), and `make -k pnr` wrote the summary, the bitstream and the placement picture from the same routed seeds. Everything else in that run passed: every CI stage, the long core, top-level, replay and trace runs, the trace settings, every other model result, the four-state run and its plant, the gate-level smoke case and its plant, line coverage, the edge-clock check, all five rate runs, and the I/O budgets and the crossing check on both routed seeds. Later commits change only documents and run records.

## Release 1.1

Release 1.1 is commit b2b67b8. It adds the LMS leakage term and the acquisition staircase, the trace and register rules, the clock limits of the benches and the reset and timing changes of the twenty-sixth to twenty-eighth place-and-route runs. `make -k -j10 pnr full` ran on a clean clone of that commit with an empty HOME in 59.8 minutes and passed every stage but two, which stand as listed misses: `eqmodel-results` fails on the half-sample acquisition case (known issue 10), and `pnr` fails because only seed 2 meets every clock, so the committed seed and one of three others do not both meet them (known issues 6 and 29). Everything else in that run passed: every CI stage, the long core, top-level, replay and trace runs, the trace settings, every other model result, the four-state run and its plant, the gate-level smoke case (46 of 46) and its plant (5 failed checks), line coverage (93.90 %), the edge-clock check, all five rate runs, every I/O budget and the crossing check on every seed. The committed seed was then set to seed 2 (commit 3d34d09), and `make -k pnr` in the same clone wrote the summary, the bitstream and the placement picture again from the same routed seeds. Later commits change only documents and run records. Two earlier release runs, at 7243ba8 and 3fa696c, were stopped, and what they found is in runs/top/pnr.md (twenty-eighth run).

## Release 1.0

Release 1.0 is commit fd8841e. `make -k -j10 pnr full` ran on a clean clone of that commit with an empty HOME in 48 minutes and passed every stage but two, which stand as listed misses: `test-rates` fails on the stream run at +150 ppm (known issue 24), and `pnr` fails because no seed meets sys_clk, the best being 123.55 MHz against 125 (known issue 6). Everything else in that run passed: every CI stage, the long core, top-level, replay and trace runs, the trace settings, the model results, the four-state run and its plant, the gate-level smoke case and its plant, line coverage, the edge-clock check, the other rate runs, every I/O budget and the crossing check on every seed. The committed seed was then set to seed 3 (commit bc0e755) and the bitstream rule made to follow it (commit daf5c3c), and `make -k pnr` at daf5c3c wrote the reports, the bitstream and the placement picture again from the same routed seeds. Later commits change only the README and run records. An earlier candidate, commit ff1400b, is recorded in runs/top/pnr.md (twenty-second run).

## Status

Each figure names the run record that holds it and the commit it was made at. The release run is `make -k -j10 pnr full` on a clean clone at commit b36c068 (see Release 1.4).

| Item | Target | Result | Record |
|---|---|---|---|
| Post-equalization SNR, 256-QAM, 30 dB input | within 1 dB of the MMSE equalizer of the same span | met with the leakage, the interpolating load and the first stage at their reset values: 29.29 to 29.36 dB against 30.00 dB from sample 60,000 (commit 6f6be0e), as in release 1.0 (29.29 to 29.41 dB, commit 3fafe88). With eight TRAIN frames as in release 1.0 the last TRAIN frame is 27.07 to 28.19 dB with leakage on and 27.04 to 28.18 dB with it off | runs/lms-load.md, runs/model-snr30.md |
| SNR through each re-centering | within 0.5 dB of steady state | met: largest drop 0.45 dB over 20 switches in both directions at the reset values (commit 6f6be0e), against 0.37 dB in release 1.0 (commit 3fafe88), four of them with all entries of one stream at the threshold together, at 0.5 to 0.65 ppm | runs/lms-load.md, runs/model-drift.md |
| Acquisition time with the LMS change | at most half of release 1.0 on the whole-sample and the half-sample 30 dB case, every stream, three seeds each, and the 25 dB cases acquiring by the steady-state definition | met at 30 dB: whole-sample 0.38 to 0.44 (8,429 to 10,733 samples after the start-up pass against 19,949 to 28,141), half-sample 0.04 to 0.07 (8,685 to 10,733 against 154,861 to 201,197). The shorter TRAIN (`train_frames` 1) gives the whole-sample gain (1.00 to 1.06 with eight frames) and the interpolating load the half-sample gain (0.99 to 1.11 without it), while the first stage (off at reset) and the leakage add nothing. The quarter-sample case, reported only, is 0.47 to 1.23. At 25 dB the half-sample case acquires on every stream and the whole-sample case misses on 4 of 12 streams (known issue 10). Release 1.0 measured at fd8841e, the change at commit 6f6be0e | runs/lms-load.md, `make eqmodel-results` |
| Leakage bound | the largest weight inside the bound that the specification derives, with leakage on, on an ill-conditioned channel and with a noise-only antenna | met: 0.633 against 0.793 on the line-of-sight channel of condition number 7.3, where the weights grow without leakage (0.677 after 600,000 samples), and 0.038 against 0.188 on the noise-only antenna (commit 6f6be0e) | runs/lms-load.md, runs/lms-change.md |
| Model with the new terms off | release 1.0 bit for bit | met: 36 CI model cases give the 180 output files of the model built at fd8841e with leakage, the interpolating load and the first stage off, checked in CI | `make test-eqmodel-release` |
| LMS unit size | at most 1.1 times release 1.0 in LUTs, flip-flops and multipliers, no block RAM added | met with the interpolating load and the first stage: 10,200 LUTs against 9,396 (1.086), flip-flops 8,720 against 8,616 (1.012), multipliers 28 and block RAMs 0 as before, by the per-unit synthesis (commit 1ae5e01, against 10,596 LUTs with the staircase). The same four instances in the whole design's flat synthesis take 10,656 LUTs and 8,701 flip-flops against 9,826 and 8,600 | runs/lms-load-rtl.md, `make units` |
| Whole- and half-sample paths | no re-centering in steady state | met, no shift in 300,000 samples (commit 3fafe88) | runs/model-whole-half.md |
| Start-up without pilot | search fails, every delay legal | met, 16 of 16 fail (commit 3fafe88) | runs/model-startup-range.md |
| Silent or noise-only antenna | search fails and leaves the entry as it was | met, 8 of 8 entries fail and keep their state, real paths pass with 21 % margin (commit 3fafe88) | runs/model-startup-range.md |
| Drift against both ends of the delay range | shifts refused and reported | met, refusals at D_min and D_max, 8 counted (commit 3fafe88) | runs/model-startup-range.md |
| Search pass commanded in TRACK | no loss through the pass | met, the mode stays TRACK and no window is worse than without the pass (commit 3fafe88) | runs/model-search-track.md |
| Model against its independent unit tests | bit for bit | 1,722 tests pass on 53 cases, with the model bit for bit equal to the independent reference on every case, wait, stage and classify events included. 19 of the cases cover the first stage and the interpolating load, and each of 39 faults planted one rule at a time in copies of the reference is seen by a case or a check. 17 of 18 planted model faults are caught. The off-by-one spacing fault is planted but not reached, because with N_gap = 2,051 only a search switch could show it and no case has one in that place (commit 6002a25) | `make test-modeltest`, `make modeltest-faults`, `make modeltest-reference-faults` |
| Register protocol model | no double execution, order, no deadlock | passes; the number-only and index-only rules fail as expected | runs/protocol-model.md |
| Ethernet unit against the protocol rules | every case file, retries, copies, resets, bad frames counted | 11 runs pass with the PHY clock 100 to 300 ppm off, including the five case files; three planted RTL faults (no stored resend, FCS byte order, UDP checksum ignored) each fail them. The counter block passes its own bench at 32 bits and at a width that saturates (commit 7f34a56) | `make test-eth`, runs/ooc-eth.md |
| Host program | one execution per request through lost and repeated answers, trace readout to a trace file | passes against the stand-in; the stand-in with a replayed write or an ignored session fails it | `make test-host` |
| Core RTL against the model | bit for bit, every entry re-centering | 71 short cases under random stalls in CI (release 1.4 run, commit b36c068), two of which clock the core 64 times from a random start state before its first reset, with the leakage, the interpolating load and the first stage at their reset values, among them 5 first-stage cases (ended by its count, `mu_acquire` above `mu_track`, `mu_track` and `stage_length` written during a stage, a search pass commanded during a stage), 4 load cases (both bins, peaks at lags 0 and 63, a fractional load from a pass in TRACK, the load bit written in mid-TRACK), the off values, the model unit cases, and search_overlap, whose search switch falls on a re-centering of its stream; `acquire_status` is compared with the model's stage lines in every period. The 700,000-sample case in which all 16 entries re-center in both directions passes at the reset values, 28 switches (commit e97ba99) | `make test-core`, `make test-core-long`, runs/lms-load-rtl.md |
| Top level, pins to pins, against the model | bit for bit, markers included | every CI case passes (release 1.4 run, commit b36c068), and every case checks that the front end sends whole frames (commit 211cee8); the short drift case needs at least four entries re-centered with shifts both ways and re-centers six. Of the full-length cases, relink-long (60 relinks), clock-loss-2, linkup-2 and shift-2 pass (commit b3f941b), and drift-long, on the 700,000-sample channel of the core's long case, passes with link-up 499 us after the front end starts, the core input from record 0 in one run, all 341 output frames equal to the model and all 16 entries re-centered (commit 211cee8). Its earlier slow start came from a lead-in that wrapped the file through its short last frame, which the receive path rightly took as lost alignment (runs/top-long.md) | `make test-top`, `make test-top-long` |
| Trace replay through the model | reproduces the RTL's launched outputs exactly | met in simulation, trace read over Ethernet: 36,080 samples with 16 re-centering switches and a mid-trace mu_track write in CI, 33,904 outputs equal (commit 2798831); 204,880 samples with 48 switches in the full-length case, 202,704 outputs equal (commit 05a2eb4, symbol-spaced core), and again on the two-samples-per-symbol core: 204,880 samples with 3 re-centering switches, 202,704 outputs equal (commit 583b5f7). A flipped stored sample bit and a dropped configuration record are caught in every run. With acquire written away from its reset value before the trigger (load and leakage off, a first stage of 16 blocks) and again inside the trace, and a first stage in all four streams inside it, 48,102 outputs are equal (replay-acquire, commit c0fca07) | runs/top-replay.md, runs/trace-findings.md, `make test-top`, `make test-replay-long` |
| Marker-to-marker latency | identical after every relink and reset | 2674.5 bit periods after every one of 20 relinks (CI) and 60 (long), and after each reset alone; 2674.44 after every start with a link PLL reference delayed by 2.55 ns, and the same bit in the link bench at reference delays over a whole 5 ns period (commit 196f6c4) | `make test-top`, `make test-link`, doc/spec/links.rst |
| Clock loss, frequency step, stale register write | fallback, bus up, relink without reprogramming | passes, fallback 0.052 us after a frequency step | `make test-top` |
| Link-up on constant samples from every bit offset, error bursts, framing shift | lock at the right offset, same latency, no sample from a failed lane word reaches the core | passes in CI (top-level seed 5, and the link bench, which checks every sample written into the receive bridge) and in the full-length shift-2 (seed 15, commit 9026c4f) | `make test-link`, `make test-top`, `make test-top-long` |
| Timing facts of the link path | an assertion for each, each seen to fire | 6 assertions hold in every link and top-level CI case, and each stops a copy with its fact broken, 6 of 6 (commit 998e8b5) | `make test-link-plants`, runs/link-assertions.md |
| Delay search alone | 67 MHz out of context, 6,000 LUTs | 124.8 MHz, 5,262 LUTs, 2 multipliers (commit af664cf) | runs/ooc-search.md |
| Link path alone, without its I/O cells | 133 MHz out of context | met: tx_clk 138.83, rx_clk 139.16, core_clk 168.27 MHz (commit 442449e) | runs/ooc-link.md |
| Ethernet unit alone, flip-flops for its DDR cells | 167 MHz out of context on seeds 1 and 2 | met: sys_clk 171.35 and 179.60 MHz, rgmii_rxc 204.92 and 210.53 MHz with the second-level resets and the transmitter's position loaded a cycle ahead (commit a36c63c), where the release 1.1 RTL gave 183.69 and 169.69 MHz with 0.10 ns left on seed 2. The worst path, the unit's register read select, leaves 0.15 ns on seed 1 | runs/ooc-eth.md |
| Trace unit alone, with its SDRAM controller | sys_clk 167 MHz and core_clk 67 MHz out of context, seeds 1 and 2 | missed on seed 2 since the stall release (commit 9729ec0): sys_clk 168.01 and 158.40 MHz, core_clk 112.37 and 103.53 MHz, and on seeds 3 and 4 175.25 and 158.00 MHz, 114.05 and 113.64 MHz, against 162.95 and 169.26 MHz on seeds 1 and 2 before it (commit 09f23b8). The misses lie in the readout and an SDRAM control pin register, which the change does not touch (known issue 28). The sorter's deepest path is 8 logic levels | `make ooc-trace`, runs/trace-stall-release.md, runs/trace-stall-hold.md |
| Core alone | 67 MHz out of context | met with the interpolating load and the first stage: 70.00 and 70.47 MHz routed on seeds 1 and 2 (commit e97ba99), against 70.64 and 70.50 MHz with the staircase (commit 801db28) | runs/lms-load-rtl.md, runs/lms-change-rtl.md, runs/ooc-core.md |
| Whole design, synthesis and packing | fits the device | 30,835 LUT4, 9,861 CCU2C, 45,831 FF, 771 LUT RAM cells, 112 DP16KD and 126 MULT18X18D after synthesis, 59,631 logic cells (71 %) and 45,711 FF after packing (release 1.4 run, commit b36c068), against 59,479 cells at release 1.3 (commit cffbb57) and 58,088 at release 1.0 (commit fd8841e) | `make synth pack`, runs/top/pnr.md |
| Trace unit against its bench | every stored sample and record read back equal to what was sent, header and configuration exact | 13 runs pass in CI (release 1.4 run, commit b36c068), among them a stop with the link down, three core events sent during a core reset, a link-down trigger with the link left down and a trigger command before an arming, seeds 1 to 20 of nine runs pass (commit 536c65d), the resets case passes seeds 1 to 1000, and outside CI a trace that wraps the sample region and one at a pre-trigger depth of N_trace - 1 pass (commit 8ba8fe1) | `make test-trace`, `make test-trace-long`, runs/trace.md, runs/trace-findings.md |
| SDRAM model checks | each check fails on a bad input | 13 of 13 fire on their bad command sequences (CI), and 7 wrong controller settings each trip theirs (commit 5784e17) | `make test-trace`, `make test-trace-settings` |
| Trace unit size | 6,000 LUTs, 24 block RAMs (estimate) | 5,317 LUTs, 85 LUT RAM cells, 3,608 FF, 12 DP16KD in its own synthesis (commit e9f1767), against 5,450 LUTs and 3,480 FF before the sorter change (commit 62a5448), 5,041 LUTs and 3,268 FF at commit 0b655e5 | runs/trace-sorter.md, runs/ooc-trace.md, runs/trace.md |
| Whole design, place and route | every clock met, hold too, on the committed seed and one of three others | missed: in the release 1.4 run, commit b36c068 (thirty-fourth run) all four seeds route in 38 to 62 minutes with hold met. Seed 4 meets every clock (sys_clk 128.22, core_clk 56.81, rx_clk 103.24, tx_clk 112.45 MHz) and is the committed seed. Seed 2 misses only rx_clk (96.56 MHz), and seeds 1 and 3 miss only sys_clk (116.73 and 112.82 MHz). No second seed meets every clock (known issue 6) | runs/top/pnr.md, runs/top/placement.png |
| Crossings against routed delays | every crossing path matched to a row and inside its bound, on every seed | missed: in the release 1.4 run, commit b36c068 all 332 paths are matched on every seed and inside their bounds on seeds 1 and 3. The committed seed 4 has the transmit detector's frame capture 0.42 ns behind the toggle capture against 0.30 ns, and seed 2 three slot captures 0.46 to 0.99 ns behind it and the clock monitor's fwd_clk synchronizer at 8.30 ns against 8 ns (known issue 34). core_rst and the window clear on primary networks are reported as bounds, not checked (known issue 20) | runs/top/crossings.md |
| I/O timing budgets | every interface with a positive margin | met on all four seeds of the release 1.4 run, commit b36c068, as in release 1.3: LVDS receive 0.63 and 0.63 ns (setup, hold), LVDS transmit 0.44 and 0.44, RGMII receive 0.65 and 0.75, RGMII transmit 0.30 and 0.30, SDRAM read 1.05 and 0.95, SDRAM command 2.80 and 1.50, SDRAM write data 2.80 and 1.45, with sdram_clk 5.0 ns after sys_clk and each board flight a range of 0.2 to 0.4 ns. Board, skew and clock-pin terms are assumed (known issues 13 and 17) | runs/top/io-budgets.md, runs/top/sdram-clock.md, runs/top/sdram-board-flight.md |
| Receive edge clock from its pin | the dedicated path from the forwarded clock pin | met: fwd_clk is not promoted and the bitstream of every seed feeds the receive edge clock from its pin (`G_JPCLKT61`), checked by `make pack` and `make edge-clock` (commits ff1400b and fd8841e) | runs/top/edge-clock.md |
| Line coverage of the top-level testbench | 90 % of the lines of rtl/core, rtl/proto, rtl/common and rtl/lib/generic on the CI cases | met: 94.34 % (release 1.4 run, commit b36c068), 94.45 % at release 1.3 and 93.82 % at release 1.2; the unit benches together 96.2 % (commit 399f688) | `make coverage`, runs/coverage.md |
| Gate-level smoke test | the smoke case on the synthesized netlist, bit for bit with the model, latency checked | met: 46 of 46 checks in 780 s; the copy with one LUT inverted fails 5 checks (release 1.4 run, commit b36c068) | `make test-gate test-gate-plant`, runs/gate-level.md |
| Transmit output at a stop | every word leaves whole, headers alternating, up to the lanes held low at a word boundary | met in simulation: the stop cases by rx_rst, tx_rst, a relink, a marker error, a `launch_offset` write and a stopped forwarded clock, and launch-header with writes of 165, 164 and 200 while the output runs, pass with every word checked (release 1.4 run, commit b36c068). launch-header fails on the RTL of 0fffa19 with a repeated header after each odd write | `make test-top`, runs/link-word-boundary.md, runs/tx-reset-stop.md, runs/tx-header-offset.md |
| Reset assertion | every reset that clears part of a clock domain is set at an edge of that clock | met in the netlist by `make check-resets` in CI, which fails on the RTL of b447fbd (known issue 32) | `make check-resets`, runs/reset-assertion.md |
| Power-up from a random start state | no check fires before its reset, the design comes up and launches | met in simulation: power-up-1 and power-up-2 with the front end from time 0 and the core bench's power_up_smoke and power_up_drift pass (release 1.4 run, commit b36c068). On 0fffa19, 13 of 200 top-level start seeds and 60 of 60 core bench seeds fired a check before its reset (known issue 33) | `make test-top`, `make test-core`, runs/power-up.md, runs/power-up-clocks.md, runs/power-up-checks.md |
| Trace records while no samples flow | a record reaches its own trace after the 64-clock stall, a command acts on the trace that runs when it is given, and core events that apply from t = 0 of a later arming are recorded | met in simulation: trace-stall-down, trace-stall-trigger and replay-command-first, and the trace bench runs link_down_trigger, trigger_before_arming and arm_link_down pass (release 1.4 run, commit b36c068), where the two top-level cases and the three bench runs fail on 0fffa19 | `make test-top`, `make test-trace`, runs/trace-stall-cases.md, runs/trace-stall-release.md |
| Four-state run of the whole design | no unknown or floating output pin or core boundary control after its reset | met in Icarus from power-on through link-up and three output frames with every register but the power-on count starting unknown, with the resets taken off the datapath registers of the sys_clk units; the copy with the core's `out_valid` out of its reset fails on it (release 1.4 run, commit b36c068), 12 of 12 answers with no unknown byte and a boot count of 1, and the status request alone from power-on passes (`make test-fourstate-start`) | `make test-fourstate test-fourstate-plant`, runs/four-state.md |
| Stated rates | 25 Msps in and out at the clock limits with no lost or repeated sample, trace capture at 2.4 Gb/s with refresh over the whole region, readout and register rates | met: 5 of 5 runs in the release 1.4 run, commit b36c068, 25.002500, 24.997500 and 25.010000 Msps with the front end at +100, -100 and +400 ppm, 991,220 samples each, 0 inputs differing from the launched words and 989,015 outputs bit for bit; capture 2.40024 Gb/s with none lost; readout 29.65 MB/s; 555,556 single register accesses per second and 8.37 M reads per second in bursts | `make test-rates`, runs/rates.md |
| Interface document | every port, register field, frame format, protocol and trace format, with the outcome wherever requests meet | written; each rule names its test or is marked untested (known issue 22) | doc/interface.rst |
| Clock and reset plan | every clock and reset with source, settings, consumers, synchronization and sequencing | written, with the crossing summary | doc/clock_reset_plan.rst, doc/pinout.rst |
| Pins | every port has its pin and I/O standard | 94 of 94, checked against the Trellis database | runs/top/checks.md |
| Planted faults in CI | each caught | 8 of 8 active rows (core, link path, pin constraints, trace unit, SDRAM controller, Ethernet bridge, RGMII clock constraint, LMS first stage) with `make faults` (commit 408d9f7), as with the LMS staircase in CI (commit be0cade), 7 of 7 before the LMS change (commit f3d3067). F005 does not build and is replaced by F008. Of the LMS draw, F009 is equivalent and F010 to F012 do not build, so F013 was its active row. All five are deleted with the staircase, and F014 in the first stage is caught by `test-core` | tests/faults/table.tsv, runs/trace.md, runs/lms-change-rtl.md, runs/lms-load-rtl.md |
| CI | about twenty minutes | every stage passes in 20 min 50 s on a clean clone with an empty HOME under `.ci/run` (commit b36c068, beside the release 1.4 run), in 16 min 11 s at commit 7716410, and in 15 min 32 s on a clean clone with an empty HOME under `.ci/run` (commit 4d54061, the release 1.2 RTL with its records and the shared table check, beside other runs), in 14 min 31 s at commit 0ac2e5d and in 12 min 39 s at commit c342d50, and in 9 min 30 s at release 1.1 (commit a5f1c03). every stage passes in 9 min 56 s on a clean clone with an empty HOME under `.ci/run` on an otherwise idle machine (commit 067b76d, the release's RTL), and in 20 min 34 s beside a place-and-route seed (commit 920dcd6). With the front end, reference and PHY clocks on exact edges and the link bench's offset runs, `make -j4 ci` on a clean clone took 11 min 36 s (commit 253bbcc) against 11 min 42 s before them (commit 8df3e66), both on a machine shared with other simulations | `.ci/run` |


## Known issues

Targets missed, parts not built and weaknesses found, each with its reason.

1. **Drift that the windows follow.** The equalizer works at two samples per symbol, and the records of the symbol-spaced design are kept in runs/symbol-spaced/. At the reset steps a window follows path drift of up to about 0.6 ppm within the 0.5 dB target, because the slowest LMS mode of the half-symbol window lags a moving optimum. The drift cases run at 0.5 to 0.65 ppm, which is still far faster than a physical path moves. With ``mu_track`` 5 a window follows 8 ppm at about 21 dB, and ``mu_track`` 4 is unstable in TRACK (runs/model-drift.md).
2. **Routing needs the alternate weights.** Since the twenty-first run every seed routes in 25 to 38 minutes with router2's alternate weights (319 to 1,174 iterations, runs/top/pnr.md, Runtime), after the core slices began to register their own state for the controller and the receive path got a region. The run does not separate the two effects. The default weights were not tried on these netlists, and on the earlier ones they routed one to three seeds of four and let the rest rise again without end, so `make pnr` keeps the alternate weights and a limit of 240 minutes per seed.
3. **Logic over the estimate.** The design synthesizes to 30,835 LUT4 and 9,861 CCU2C (50,557 LUTs) and packs to 59,631 logic cells (71 %), 45,711 flip-flops, 771 LUT RAM cells and 126 multipliers (release 1.4 run, commit b36c068; 49,347 LUTs and 58,088 cells at release 1.0, commit fd8841e), against the requirements' estimate of 48,100 LUTs and 112 multipliers. The LUT RAM cells take further logic cells of their slices. The core is 36,187 LUTs against its rows' 34,400 (runs/top/utilization-by-unit.md). The entries are inside their row at 11,792 against 12,000, the LMS takes 9,464 LUTs and 28 multipliers against 8,000 and 12, because each stream's switch projects the weights with four multipliers of its own, and phase tracking takes 5,636 against 4,400, most of it in the rotator's 20 carry chains. These figures follow a bit-exact restructuring of the entries, the LMS, the tracker and the controller that took the core from 43,424 LUTs and 44,928 flip-flops to 36,187 and 35,111 (commit 2adcef7 to 09790d9). The trace unit (5,041 LUTs, 12 DP16KD, commit 0b655e5) and the Ethernet unit (about 3,200 LUTs, 4 DP16KD) are inside their rows in their own synthesis. The link path is 5,305 logic cells against 3,700. Nothing was padded or cut to meet the estimate.
4. **Transmit phase on the device.** At every link-path start the link PLL's CLKOS is stepped until the transmit detector's edge sits 2.29 to 2.5 ns after an rx_clk toggle change, so the unreported route of the PLL reference no longer sets that phase. The step behaviour of the EHXPLLL ports is taken from the vendor's description and has not been seen on hardware, the remaining terms of the detector budget are assumed, and the phase step input is checked on every routed seed from the SDF, because nextpnr's detailed report lists no path into it (3.13 to 3.85 ns against one tx_clk period of 10 ns on the four seeds of the release run). The receive input delays are static settings with no eye training, and the receive divider slip is taken from the vendor's description, not verified on hardware.
5. **A commanded search pass that loads a peak weight ends in TRAIN.** A pass that confirms or shifts the delays keeps TRACK, but one that moves an entry by more than two samples restarts TRAIN for the whole core.
6. **One seed meets every clock.** In the release 1.4 run (commit b36c068, thirty-fourth run) all four seeds route with hold met. Seed 4, now the committed seed, meets every clock (sys_clk 128.22 MHz), seed 2 misses only rx_clk (96.56 MHz, rx_rst routed across the device into the receive path's expected marker, 10.36 ns), and seeds 1 and 3 miss only sys_clk (116.73 and 112.82 MHz: the register bus's answer read data, 8.57 ns, and the clock monitor's health flag into an enable, 8.86 ns). So the committed seed and one of three others do not both meet every clock. The RTL changes of that release touch none of these paths. Release 1.3: in the release 1.3 run (commit cffbb57, thirty-third run) no seed meets sys_clk (120.55, 110.60, 117.58 and 102.16 MHz), seed 2 misses rx_clk (92.60 MHz, the receive marker check), and tx_clk and core_clk meet on every seed. The worst sys_clk paths are still the clock monitor's count compare (8.25 to 9.04 ns), then the trace unit's start flag and sample crossing and, on seed 4, the Ethernet parser (9.79 ns). Release 1.2: No routed seed meets sys_clk: 113.61 and 100.49 MHz on seeds 3 and 4 (commit 7413cdb, thirty-first run), against 109.93 to 125.34 MHz at release 1.1, where seed 2 met every clock. The seventh attempt took the reset off the datapath registers of every sys_clk unit and gave sys_rst a second level of branch registers beside each group, loaded the Ethernet transmitter's count, position and state a cycle ahead, and registered the trace unit's paths of the twenty-ninth and thirtieth runs. Those paths left the lists: the worst sys_clk paths are now the clock monitor's count compare into the enables of its counters (8.80 and 9.95 ns, 6 levels), which no change touched, and the register bus master's answer (8.29 and 8.70 ns). rx_clk misses on both seeds (lane alignment, 11.24 and 10.08 ns, and rx_rst into the receive bridge, 9.47 ns) and tx_clk on seed 4 (the transmit FIFO's held head through its LUT RAM, 10.03 ns), in logic that did not change, so the new netlist's placement moved them. Seeds 1 and 2 stayed in the static placer's strict legalisation and were stopped, as seed 1 of the thirtieth run did, and the cause was not traced. The next steps, none tried, are a compare a cycle ahead in the clock monitor, a register in the lane alignment and a held FIFO head outside the LUT RAM (runs/top/pnr.md).
7. **The one-switch rule of a stream rests on one case.** No entry of a stream is evaluated for re-centering while the search works on that stream, so a search switch cannot overlap a re-centering warm-up of the same stream, which the one projection unit per stream needs. The search_overlap core case reaches the overlap and stopped the RTL before the rule, and an assertion in the LMS guards it, but the rule is not proved in general. The off-by-one spacing fault of the model is planted but cannot be reached with N_gap = 2,051.
8. **Timing facts of the link path checked in simulation only.** Six assertions check the facts that the link path's registered shortcuts rely on: the spacing of extractions for the header check formed a cycle ahead, the word delay held from an extraction to its checks, a failed slot lost before the next slot, the transmit bridge head loaded at least two rd_clk periods after the write of its entry, framer reads at least two cycles apart, and the spacing of link PLL phase steps. They run in every link and top-level case, and `make test-link-plants` breaks each fact in a copy and requires its message (runs/link-assertions.md). They are not proofs. Simulation has no metastability, and the routed delay from the bridge memory into the held head is not compared with the two periods. The transmit word grid counts on its own while words leave, so a stopped rx_clk does not freeze it, and the read check has no exception. The receive bridge's reliance on rx_rst clearing `aligned` and `sample_valid` at once is not asserted. The transmit framer's launch-slot compare is registered a cycle ahead (commit cf3f330), and a simulation assertion checks the registered compare against the direct one in every link and top-level case. `make test-link-plants` breaks it in a copy and requires the assertion's message (7 of 7 caught).
9. **The trace repeats the core's configuration reset values.** The trace unit presets its configuration shadow with the core's reset values, a second copy of that table. The replay case compares the trace's configuration with the one taken at the core's ports, so a change of one copy alone fails CI, as it did once when the core's reset values moved (fixed in commit d32bff2). The copy includes `acquire` in header word 43, kept as one constant in the trace unit.
10. **The 25 dB whole-sample acquisition case misses.** By the steady-state definition (within 0.5 dB of the mean of the stream's last 100,000 samples) the half-sample 25 dB case acquires on every stream, but the whole-sample one does not: stream 1 of seed 16 never stays within the band to the end of the run, and three other streams take 80,877 to 301,037 samples (commit 6f6be0e, runs/lms-load.md). The 8,192-sample windows of that case scatter by 0.13 to 0.24 dB around the steady state and their lowest values lie 0.3 to 0.7 dB below it, so in a run of 400,000 samples a late window crosses the band by chance. Release 1.0 acquires on the same seeds only after up to 278,000 samples for the same reason, and with leakage off the same seeds happen to stay inside. No change of the design was tried against it. The 1 dB definition holds at the reset step down to 29 dB on whole-sample paths and 26 dB on half-sample paths. The quarter-sample case, which the two bins load as whole-sample paths in most entries, acquires in 0.47 to 1.23 of release 1.0.
11. **Evidence from one seed.** The LMS steps and the energy smoothing were derived by analysis and checked on one or two seeds of the 30 dB channel only.
12. **Murphi outside CI.** `make model` needs the Debian package rumur, which `.ci/run` does not install because the models run outside CI.
13. **SDRAM pin timing rests on assumed terms.** `sdram_clk` leaves from its output DDR cell on sdram_pin_clk, a reference PLL output 5.0 ns after sys_clk, and every SDRAM register sits in its pin's I/O cell on sys_clk: command, address and mask, and on each data pin the write word, its output enable and the read capture (commit fd8841e). The budgets take each board flight as an assumed range of 0.2 to 0.4 ns, setup at its long end and hold at its short end, so the read closes for any board round trip up to 1.85 ns and the pin and bank plan asks for no minimum trace length (runs/top/sdram-board-flight.md). The margins rest on assumed skew and mismatch terms and on an assumed 1.5 to 3.0 ns clock-to-pin delay of the DDR cell, because the data sheet figures for it were not found (runs/top/sdram-clock.md), and they are the same on every seed because nextpnr gives the I/O cell routes fixed delays. The trace bench has no setup or hold figures, so it passes any clock phase from 2.75 to 7.5 ns and fails at 2.5 and 8.0 ns, and the budget's phase is tied to the RTL source by a unit test, not read from the netlist. tRC, tRFC, tRRD and tMRD are taken from a comparable part's data sheet, because the fitted part's table was not available (see the SDRAM chapter). The ASIC has no such pins, so this concerns the prototype only.
14. **Trace checks that no controller setting can trip.** tRAS, tRC, tRRD, tMRD and the bus check of the SDRAM model fire only on the model's own bad sequences, because the controller opens one row at a time and its shortest burst is four words. The event sorting buffer holds 16 events. In the burst case sixteen re-centering switches at one index and a write stamped three samples earlier leave a record out of order, the header sets bit 12 and the converter refuses the trace, and without the late write the records stay in order, bit 12 stays clear and the trace converts (runs/trace-findings.md). A record lost at a full crossing into sys_clk is still not provoked. The protocol chapter now states that bit 12 is set only for a record stored out of order or lost, as the unit and the header table do.
15. **Trace replay only in simulation.** The top-level replay case arms the trace over Ethernet with the core's restart as trigger, resets the core, writes mu_track in mid-trace (and in the long case replay-acquire also acquire, with a staircase inside the trace), reads the trace back in read bursts through the RGMII pins, converts it and replays it through the model, and the model's outputs equal the launched ones bit for bit and marker for marker. The cases replay-link-down and replay-command-first arm the trace with the link down, after and before core writes that apply from the first sample, and both replays match. No trace has been taken on a board. The converter refuses a trace triggered by anything but the core's restart, because the model can only start from reset state.
16. **Access after a domain reset, through Ethernet.** The top-level testbench sends the read that follows each reset alone right behind the reset request, and it reaches the register bus 58 to 63 sys_clk cycles after the reset ends (commit 975fc63; 62 to 66 before the register bus stages), not in the first cycle. A request cannot overtake the answer of the one before it, so no frame timing puts it earlier. The first-cycle access stays covered at the register bus by `make test-regbus` (an access in every sys_clk cycle after 16 resets) and, for the Ethernet unit's own resets, by `make test-eth`.
17. **RGMII timing rests on assumed insertion delays.** The I/O budget script takes the pad-to-cell and output routes from the routed SDF, which nextpnr gives fixed delays (0.05 ns into an input cell, 0.25 ns from a clock pad to its buffer), and adds the device and board terms of the clocks chapter. The receive margins (0.65 ns setup, 0.75 ns hold) and transmit margins (0.30 and 0.30 ns) therefore depend on an assumed network insertion of 1.25 to 2.25 ns and on assumed board skew, and not on the placement (runs/top/io-budgets.md). The PHY must be strapped to 1000BASE-T with both internal delays off, because the unit has no MDIO access.
18. **Ethernet unit in the complete design.** The unit has been routed in the complete design since the thirteenth run: rgmii_rxc meets 125 MHz at 164 to 209 MHz on every routed seed (164.4 to 203.29 MHz on the release run), hold is met, and its crossings match their rows and are inside their bounds (runs/top/pnr.md). Its sys_clk paths are among those that miss in the complete design (item 6), although both of its clocks meet 167 MHz out of context (commit 7f34a56, runs/ooc-eth.md). The RGMII pin timing is still a budget (item 17).
19. **A core event just before a core reset.** The core's event queue is cleared only by its configuration reset, so events still leave it during core_rst. From core_rst to the first sample after it, the trace unit stores an event with an index below the count before the reset at its own sample and any other at the first sample after the reset with n = 0, as the Trace format chapter gives (Events), and the resets case passes seeds 1 to 1000 with three such writes in every seed (runs/trace-findings.md). An event that the unit takes in the last clock before the reset with the index of the sample that the reset took away keeps that index, so its record at the first sample after the reset carries the old n and the converter refuses the trace. No top-level case sends a core event at a core reset.
20. **Paths through the primary-network buffers are reported short.** core_rst and the search's window clear reach their loads through a DCCA and a primary clock network, because each has 3,000 to 21,600 loads that would otherwise load the general routing. nextpnr gives a primary network no delay, so the release into every register and the clear path are reported shorter than they are by the network's insertion delay. No figure was found: the Trellis timing data for speed grade 7 has only fabric wires and cells, and nextpnr writes every arc out of a DCCA as zero, for clocks too. The crossing check reports what the period leaves for each network (core_rst 10.33 to 10.77 ns, the window clear 6.20 to 7.21 ns on the twenty-sixth run) and marks the row UNCHECKED. `make pnr TOP_NETWORK_DELAY=<ns>` checks the rows against a figure and fails a row that leaves less (shown with 3.5 ns on the release run's sys_rst row). sys_rst, which left only 3.10 to 3.89 ns, now leaves its synchronizer through six branch registers that nextpnr times (commit fb826e3), at a cost to sys_clk (known issue 6). The core's clock enable was taken off its network for this reason after it set the core clock's worst path (runs/top/pnr.md).
21. **Four-state findings.** The receive slot phase `phase` in rtl/proto/link_rx.v and the register bridge's `ack_tag` and `result` in rtl/proto/regbus_bridge.v have resets since commit 1603b72, and the Icarus run of the whole design (runs/four-state.md) now starts every register from an unknown value except the power-on count `por_count`, which is the device's configuration state and which nothing else can reset, and the power-on flag `por_active`, which the copy keeps at its start value of 1 as the device does. The power-on reset reaches its synchronizer through a register that starts low, so a simulator sees a rising edge, and the run sends a `status` request first and fails on an unknown answer byte or a boot count other than 1. `ack_tag` is reset by the target's configuration reset, not by its domain reset, because the bridge relies on the tag surviving a domain reset. Five names are used before their declaration (eq_entry, eq_lms, trace_capture), which Icarus refuses and the copy moves, and lib_clkdiv's generic view seeds `$urandom` with an expression.
22. **Register rules that no test checks.** The interface document lists the outcome of every pair of requests that can meet, with the test that covers it or the reason why no test can reach it (runs/register-rules.md). Still untested are two arming commands within one pending arming (the arming completes within a few cycles, so a second command comes too late), two hosts in turn, two requests in one datagram, a full request queue, a core write in the re-centering switch period, `recenter_enable` cleared during a warm-up, `search_ratio` written during a search and a window read that meets a refresh. A write of `launch_offset` costs a link-path start. A command that the core stalls and core_rst then clears is still recorded in the trace, so a replay would apply it. A trace armed and stopped inside one stall has no test, and was run once with a core write between, by a probe case that is not kept (runs/trace-stop-stall.md). A 0x84 or 0x82 that still waits to enter the sorting buffer when an arming reaches core_clk is placed ahead of the arming, which no run reaches, because it needs more core events at one index than the buffer holds. `launch_fill` is not cleared by sys_rst. A write that sets bit 0 or bit 1 of `mac_control` now cuts the host off for 16.8 ms, after which the bits clear themselves, instead of until sys_rst. The bench checks the self-clearing with a hold of 2^13 cycles, and the full 2^21-cycle hold is not simulated.
23. **Line coverage counts modules, not instances.** Verilator's line coverage merges the instances of one module, so a line reached in one of the sixteen entries counts for all sixteen (runs/coverage.md).
24. **Rate runs.** Every rate run meets its target with the clocks at the limits of the specification (Clocks and resets, Clock limits) and with the front end at +400 ppm. The lane 0 errors of the earlier run at +150 ppm came from the testbench, not the receive path. The front end wrote lane 0's bit after a computed wait below 1 ps, which Verilator 5.046 passed on to the design only at the next pin event, at worst on the forwarded clock's sampling edge. With the front end fixed the same run passes a million samples bit for bit, and no RTL was changed (runs/rates.md). The SDRAM is 70.2 % busy during a full-rate capture, because the writer empties the sample buffer in bursts of 50 words on average instead of whole pages, and the Sizes and margins chapter now derives that figure. Two trace findings of the same runs are mended: a stop given while no samples flow now ends on a horizon (commit fbd20a5, run stop_idle of `make test-trace`), and at a pre-trigger depth of N_trace - 1 the first stored sample agrees with the header formula (commit d541a50, the deep case of `make test-trace-long`). The top level simulates about 1,100 to 1,300 samples per second of wall time, so the rate runs take about half an hour on four cores.
25. **Gate-level run covers one case without timing.** The smoke case runs on the synthesized netlist in Verilator, two-state and without delays, with the wrapper layer in its behavioral view, and before packing and place and route (runs/gate-level.md). Its planted LUT sits in front of an output register, so it shows that gates are compared, not that every gate is exercised.
26. **Reset release bound.** At commit ff1400b the sys reset release from osc_clk into its synchronizer chain took 8.51 and 8.10 ns against the 8 ns bound, because the chain and its source logic were placed 50 to 60 rows apart. Since commit fb826e3 every chain is reset from a request register that shares a floorplan region with the sys chain, now of 8 by 8 tiles. On the four routed seeds of the release 1.4 run the release takes 1.23 to 1.85 ns into the sys chain (bound 8 ns), 1.03 to 2.51 ns into the core chain (20 ns), 1.79 to 2.72 ns into the rx chain and 1.41 to 2.50 ns into the tx chain (10 ns each) (runs/top/crossings.md). The bound holds by placement inside the region, not by a proof.
27. **LMS unit inside its tenth by a small margin.** With the interpolating load and the first stage the four `eq_lms` take 10,200 LUTs, 1.086 times release 1.0 against the limit of 1.10, where the staircase took 10,596 (1.128). The margin of 135 LUTs is about the 140 LUTs that the per-unit count moves with the order of equal source, so a later change of `eq_lms` can put the unit over its limit without adding logic (runs/lms-load-rtl.md, runs/lms-change-rtl.md).
28. **Trace unit's sys_clk margin.** Since the sorter change and the registered ring drop (commits 25dc608 and 9ebbd21), `make ooc-trace` meets both guides on seeds 1 and 2 (commit e9f1767), and seeds 3 and 4 meet them too. The worst sys_clk paths out of context have six or seven logic levels and about two thirds routing, so placement still decides them, and the margin over 167 MHz is only 1.6 to 7.6 % on seeds 1 to 4. Since the stall release (commit 9729ec0), which gives every sorting buffer entry one more key bit (3,799 to 3,960 LUT4 out of context), seeds 1 and 3 meet sys_clk at 168.01 and 175.25 MHz and seeds 2 and 4 miss it at 158.40 and 158.00 MHz, in the readout and an SDRAM control pin register, which the change does not touch, where the RTL before it missed on seed 1 at 162.95 MHz (runs/trace-stall-release.md). In the complete design of the release 1.4 run the unit's paths over 8 ns are, on seed 1 only, its SDRAM controller's reset branch into three control registers (8.30 ns) and the window stage into the header shadow's clock enable (8.04 ns). In the complete design at e9f1767 the unit's worst sys_clk paths are the branch of sys_rst (item 6), and its logic paths still reach 8.03 to 8.64 ns against 8 ns on seeds 3 and 4 (runs/trace-sorter.md).
29. **core_clk no longer misses in the event sorter.** Seeds 1 and 3 of the release 1.1 run missed core_clk at 48.04 and 49.26 MHz in the trace unit's event sorter (20.82 ns, 28 levels). Since commit 25dc608 the sorter inserts from a register of its own and compares keys without carry chains, and out of context its deepest path is 8 logic levels. Both routed seeds of the release 1.2 run meet core_clk (55.99 and 57.43 MHz), and its worst paths are in the LMS (17.41 to 17.86 ns) (runs/trace-sorter.md, runs/top/pnr.md).

30. **Transmit word check in the RTL testbench only.** The checker that requires every transmit word to be a core output with its parity bits, an idle word or the lanes low runs in the top-level testbench, not in the loopback stand-in or the gate-level shell, which have no core output port, and it sees only words on its own lock grid. The stop cases need a reset inside a sample word, which their fixed seeds give in 3 of 4 and 2 of 3 stops (runs/link-word-boundary.md, runs/tx-reset-stop.md). The case launch-header keeps the checker armed across `launch_offset` writes of 165, 164 and 200, but after a header error the checker needs eight good words to lock again, so it counts only the first broken word of a run, and a word cut before its header bits would pass as the lanes held low (runs/tx-header-offset.md).
31. **rx after a forwarded-clock return.** rx_rst is set only at rx_clk edges, at the third edge after the forwarded clock returns, so the rx domain runs two edges from the state it stopped in and broken words can add to the header and parity counts. An rx access posted when the clock stops times out after 32.8 us and may still be performed when the clock returns, as any timed-out write may. No top-level case sweeps short dropouts, and the assertion at an edge is checked only on the netlist (runs/reset-assertion.md).
32. **Limits of the reset assertion check.** `make check-resets` ignores registers without a reset, LUT RAM, block RAM and DDR cells as kept state, and one allowance names the boot count by the name that flattening gave it. tx_rst is set only at tx_clk edges because the link PLL keeps running without its reference, which has not been seen on hardware. Simulation cannot show a reset set between clock edges (runs/reset-assertion.md).
33. **Power-up case in a two-state simulator.** The power-up case starts every register and memory from a random value. A flip-flop whose asynchronous reset is high from time 0 keeps its start value until its first clock edge, so the testbench holds the SDRAM model's CKE low up to the second sys_clk edge, which would also hide a random command if sdram_clk ever started before sys_clk. No core case reaches the early upper fetch of a re-centering (`warm_left` 3), so the first oldest-sample check of eq_entry has not been seen to fire (runs/power-up.md). In the power-up case the front end and the forwarded clock run from time 0, so rx_clk has edges before the first reset, but core_clk starts only when the link PLL model locks, about 29 us in, and the oscillator model's start phase ignores the start seed. Every simulation check waits for a clock edge inside its own reset, and the core checks are run on a random start state before their reset only in the core bench's power_up_smoke and power_up_drift, which clock the core 64 times before it. The link bench has no power-up run (runs/power-up-clocks.md, runs/power-up-checks.md).
34. **Detector slot routes over their bound.** The crossing check holds each slot capture of the transmit detector within 0.3 ns of the toggle route. Nothing in the floorplan keeps them together. In the release 1.4 run seeds 1 and 3 meet it, the committed seed 4 misses it on the frame capture (0.42 ns), and seed 2 on three captures (0.46 to 0.99 ns), with the clock monitor's synchronizer bound too (8.30 ns against 8 ns). In the release 1.3 run seeds 2 to 4 missed it by 0.38 to 0.98 ns. A floorplan region for the three captures is the next step, not tried (runs/top/crossings.md), and the difference is taken from the slow figures of both routes only (runs/top/crossing-bounds.md).
