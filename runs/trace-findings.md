# Trace bench: configuration order and event bursts

The bench was run at commit 6647126 (before) and a6e68cd (after) with Verilator 5.046. The sweeps ran the resets case alone, `build/trace/obj/tb_trace +test=resets +seed=N` for N from 1 to 1000, two runs at a time, after `make test-trace TRACE_JOBS=2`. The stimulus of a seed is the same in both benches: the header line of every trace agrees between the two sweeps on all 1,000 seeds.

## Configuration order

The bench stamps each core event with a random lag of up to seven samples, so two writes to one configuration word can be sent out of index order. The unit sorts its records and applies configuration records in order of index, equal indices as received, as the trace format section of the specification asks. The bench's reference applied them in the order it sent them, so the configuration check of the resets case failed whenever such a pair fell before the first kept sample.

The reference now sorts the configuration records by index, keeping equal indices in sending order, before it folds them. It also prints how many header words the sending order would have given another value, so a log shows whether its seed exercised the case:

    after sys reset: configuration word 3 reads 0000001c, expected 000015      (seed 1, before)
    after sys reset: 1 configuration words differ between index and sending order      (seed 1, after)
    PASS resets

Out of 1,000 seeds, 28 put such a pair before the first kept sample (1, 28, 257, 359, 364, 415, 418, 438, 453, 492, 570, 573, 613, 733, 737, 754, 764, 800, 821, 824, 854, 862, 872, 937, 968, 986, 998 and 999). Every one of them failed the configuration check before and passes after.

## An event on the port when core_rst asserts

Ten seeds fail with another cause, both before and after. The core's event port is reset by its configuration reset, not by core_rst, and the bench likewise leaves an event that it sent in the last clock before the core reset on the port while core_rst is asserted. The clocks chapter has the trace unit ignore its event port during core_rst. `trace_capture` takes the event all the same (`rtl/proto/trace_capture.v`, line 148), and keys it with `event_sample + s_next - n_next` (lines 105 and 113) after core_rst has cleared `n_next`, so the record lands about 1,200 samples past its index, behind records of lower index, and bit 12 is set:

    FAIL: core reset: no record lost or out of order (flags 00001383)
    core reset: record 2 at t = 1199 follows one at t = 2402
    core reset: unexpected record 2402 1203 010a000012
    FAIL resets

The reference now drops such an event, as the specification asks, so these seeds fail only on the stored record and the flag, and their configuration check passes. Among the ten stray records are three configuration writes and three commands. Ignoring them as specified would lose writes that the core has applied, so the rule is still open, and the case stays a listed miss.

| Resets case, seeds 1 to 1000 | Before (6647126) | After (a6e68cd) |
|---|---|---|
| pass | 962 | 990 |
| configuration check fails, configuration records in sending order | 28 | 0 |
| event taken during core_rst | 10 (97, 234, 634, 798, 811, 860, 916, 929, 932, 936) | the same 10 |
| seeds 1 to 300 failing | 5 (1, 28, 97, 234, 257) | 2 (97, 234) |

The seed in CI (4) passes in both.

## Bursts of core events

The sorting buffer holds 16 events and releases its head early when 15 are waiting. Two new cases in `make test-trace` arm with the core's restart as trigger and P = 0, reset the core, and then send sixteen re-centering switches stamped at one index in sixteen consecutive clocks. In `burst` a `mu_track` write stamped three samples earlier follows them. The buffer has already let two switches go, so the write is stored after a record of higher index. In `burst_in_order` nothing follows and the switches leave in order. Each case writes the trace file from the words that it read back, and the make target then runs the converter on both.

| Case | Header word 2 | Records | Converter |
|---|---|---|---|
| burst | 0x1383, bit 12 set | 22, one out of order, none lost | refused, status 1, no file written |
| burst_in_order | 0x0383 | 21, in order | 998 samples, 16 re-centering switches |

    burst: record 5 at t = 994 follows one at t = 997
    build/trace/burst.trace: event records were lost or stored out of order

Both cases passed on seeds 1 to 40, and the converter refused every `burst` trace by bit 12 and took every `burst_in_order` trace. The specification's Events section says that a record can leave out of order or be lost only when more than 15 events fall within 48 samples or the crossing into sys_clk is full, and that "either" sets bit 12. The unit sets bit 12 only when a record is stored out of order or lost, which agrees with the header table. The bench follows the header table, so a burst that stays in order leaves the trace replayable.

## Checks seen to fail

| Planted fault, in a copy | Run | Result |
|---|---|---|
| sorting hold of 0 in `trace_capture`, so records and configuration leave in arrival order | resets, seeds 1, 28, 257 and 4 | the configuration check fails on 1, 28 and 257 with the sending-order value (seed 1, word 3 reads 0x15, expected 0x1c), and the order checks fail on all four |
| bit 12 without the writer's disorder flag in `trace_unit` | burst, seed 8 | fails, "records lost or out of order flagged (flags 00000383)", and burst_in_order passes |
| converter without its bit 12 refusal | `make test-trace` | fails, the converter refuses by record order instead and the target asks for the bit 12 reason |
| burst trace with bit 12 cleared, by hand | converter | refused, "event record 5 (type 0x01, t=994) comes after an event at t=997, out of order" |

The planted rows of the trace unit and the SDRAM controller, F004 and F008, were run again at commit a6e68cd with `scripts/plant_faults.py run --jobs 1 F004 F008`, and both are still caught. Under F004 the markers case fails and the two burst cases pass. The per-case results of F008 were not kept.

`make test-trace-long` (the wrap case) still passes at commit a6e68cd.

## Not checked

A record lost at a full crossing into sys_clk is not provoked, so the loss half of bit 12 is untested. The top-level testbench runs no burst case. A link down that is seen after the last sample before a core reset is stored at the trigger sample with the core sample index from before the reset, and the converter refuses such a trace, because a record at or after T must carry n = t - T. The first version of `burst_in_order` hit this until the bench dropped `link_up` one clock after core_rst, as the link path does. No case covers it.

# Trace rules the unit did not follow

The unit was compared with the Trace format chapter and the clocks chapter at commit 8df3e66 (the release RTL of the trace unit). The commands were `make test-trace TRACE_JOBS=2`, `make test-trace-long`, `make test-trace-settings TRACE_JOBS=1`, `make test-replay-host`, `make lint`, `scripts/plant_faults.py run --jobs 1 F004 F008` and the two replay cases through `tb/top/run_cases.py --only`, all with Verilator 5.046. "Before" is the bench of this record built against the trace RTL of an earlier commit, named in each table.

## Stop while no samples flow

A stop ended only once a record beyond the stop had passed (`records_beyond`), and with the link down no record follows. The capture side already sends a horizon record 64 clocks after the last accepted sample, so the unit now also ends a stop on a horizon at or past it. A stall horizon can arrive ahead of the periodic horizon that was due, so the horizon index only moves forward. The chapter now says that a stop ends also with no samples flowing, and that records taken before the stop (the 0x82 at the sample after the last) are kept. The new case `stop_idle` stops one triggered and one untriggered capture 5 us after a link down.

    357192000 FAIL: capture finished within 100 us
    360128000 FAIL: stop idle: stopped flag                 (trace RTL of 8df3e66, before)
    261128000 stop idle: flags 00000384, depth 300, trigger 801, samples 501 to 1200, 27 records
    PASS stop_idle                                          (after)

## First sample at a depth of N_trace - 1

Before the trigger record reached the writer, 48 samples past T had been written and had overwritten the oldest ones, and the first-sample candidate after the trigger was taken from the last sample written. At a depth above N_trace - 257 the writer now leaves the newest 256 samples in the sample buffer until the trigger or a stop, never writes a sample past the end of the capture, and takes the candidate only after the last stored index has settled on the new stop. The new case `deep` in `make test-trace-long` arms with P = N_trace - 1, triggers after 5,525,025 samples and reads back the first and last 2,000 samples.

| deep, seed 11 | F in the header | formula | result |
|---|---|---|---|
| trace RTL of fbd20a5 | 20,050 | 20,002 | fail |
| commit d541a50 | 20,002 | 20,002 | pass, 133 s |

## Core events during a core reset

The core's event queue is cleared only by its configuration reset. The unit took an event during core_rst and keyed it with the core count that core_rst had cleared, so the record landed about 1,200 samples late with bit 12 set. The rule is now in the Trace format chapter (Events): from core_rst to the first sample after it, an index 0 < i < c (c the count before the reset) is stored at its own sample with n = i, and any other index at the first sample after the reset with n = 0. The resets case now sends three writes during the core reset (index c - 3, index c, and 0 for a write finished in the reset), which fails on the old unit in every seed:

    core reset: record 3 at t = 1198 follows one at t = 2399
    core reset: unexpected record 2399 1201 0104000006      (seed 4, trace RTL of 8df3e66)

Two faults of the bench came out on the way. A sample presented in the last clocks before the reset is not taken, so the bench now withdraws it, and the bench sent random events stamped one sample ahead of the unit's count, which the core never does and which a stall flush before the reset released ahead of the 0x83 record (seeds 503 and 592).

| Resets case, seeds 1 to 1000 | Before (8df3e66, bench of a6e68cd) | After (49e122f) |
|---|---|---|
| pass | 989 | 1000 |
| event taken during core_rst, bit 12 set | 11 (146, 175, 223, 543, 601, 649, 719, 814, 827, 898, 954) | 0 |
| seeds 97, 234, 634, 798, 811, 860, 916, 929, 932, 936 | pass | pass |

The ten seeds listed at a6e68cd no longer met the case at 8df3e66, because the read latency of 6 in the release moved every stimulus, and 11 others did. The sweep ran `tb_trace +test=resets +seed=N` for N from 1 to 1000, two at a time.

## SDRAM busy figure

The Sizes and margins chapter was derived again from the measured figure. The writer starts a burst at 64 waiting words, so at the full rate a sample burst is about 64 words with about 7 cycles of activate, recovery and precharge, and samples keep the SDRAM 67.5 % busy. Records bring the mean burst to 50 words and the figure to 70.2 %. The margin comes from the page-burst rate, 0.97 words per cycle or 3.9 Gb/s against 2.4 Gb/s, because the bursts lengthen when more words wait. Whole-page bursts would lower the busy figure only, and were not built. No rate run was made again.

## acquire in the trace

The trace unit presets word 43 with 0x821325 (one constant, `ACQUIRE_RESET`), the converter takes target 0x0B as `acquire` of 24 bits, and the trace bench writes it among its random configuration writes. After the merge of the core and the model (801db28), the CI replay case passes with acquire at its reset value, and the new `replay-acquire` case of `make test-replay-long` writes 0x632204 before the trigger (every field away from its reset value) and 0x632223 at sample 20,512 in TRAIN.

    staircase running at sample 24912, acquire_status 83838383
    staircase ended by sample 33712, acquire_status 07070707
    replay: 50279 model samples, first launched output marker at 2176, 48103 launched samples compared, 747 beyond the trace
    pass: replay of the trace with the first configuration change dropped differs from the launched outputs (28500 differ, first difference at sample 20640 ...)

| Run | Commit | Result |
|---|---|---|
| `make test-trace` | 8ba8fe1 | 9 cases pass |
| `make test-trace-long` | 8ba8fe1 | wrap and deep pass |
| `make test-trace-settings TRACE_JOBS=1` | 8ba8fe1 | 7 of 7 settings trip their check |
| `make test-replay-host` | 8ba8fe1 | 43 tests pass |
| replay, `run_cases.py --only replay` on `tests/cases/top_ci.list` | 9a00b32 | 34 checks pass, 155 s |
| replay-acquire, `run_cases.py --only replay-acquire` on `tests/cases/top_replay_long.list` | 713ffaf | 39 checks pass, 216 s |
| `scripts/plant_faults.py run --jobs 1 F004 F008` | 8ba8fe1 | 2 caught of 2 |
| `make lint` | 8ba8fe1 | passes |

## Arming while a sample burst starts

After the trace rules were merged, the `trace-rules` case of `make test-top` failed at commit be0cade:

    893400000 FAIL: the header shows the new trace at once (flags 00000000, last sample 97, before 0)

The Trace format chapter gives a stopped trace without a trigger the samples from F = max(0, last - N_trace + 1) to the last sample that had reached sys_clk at the stop, so after 256 samples at P = 200 header word 6 must be near 256 and the case's expectation holds. The unit had stored no sample of that trace. The SDRAM client can start a request in the cycle in which the arming command is registered and sets its owner a cycle later, so `arm_now` saw an idle client, cleared the sample buffer and let a sample burst of the old trace read its length from the empty buffer. Arming now also waits while `started` is set (commit b66a57d).

In the failing run the buffer level wrapped to 3,995 words and fell by one word per cycle as the writer copied unwritten buffer words into the new trace's sample region. Intake had no room for 14 us, so the crossing filled, the first sample of the new trace reached the head 16 ns after the stop was applied, and the stop ended an empty trace. These figures and the header words in the table below come from a copy of the case that printed the unit's state, which was not committed.

| trace-rules, seed 8 | Stopped trace, header words 5, 6 and 8 | Result |
|---|---|---|
| commit be0cade | 0, 0, 0 (flags 0x200) | 39 passed, 1 failed |
| commit b66a57d | 0, 346, 346 (flags 0x200) | 40 passed |

The window existed before the rule changes. With `trace_unit.v` and `trace_capture.v` of commit 9cddf10, before those changes, and the rest of commit b66a57d, the case passes (40 passed, built by hand into its own folder and run with `run_cases.py --only '^trace-rules$'`), so the rule changes moved a burst start into the window for this seed. Which change did so was not isolated, and no trace bench case arms in the cycle of a burst start.

| Run at commit b66a57d | Result |
|---|---|
| `make -j3 test-trace` | 9 cases pass, the converter takes `burst_in_order` and refuses `burst` |
| `make test-top` | 36 of 36 pass, among them all 9 top-level cases and every planted fault of the loopback suite caught, 6 min 23 s |
| `make test-trace-long` | wrap and deep pass, deep with F = 20,002 as the formula gives, 4 min 16 s |
| `make lint` | passes |

`make ooc-trace`, the whole-design synthesis and the planted faults were not run again for this change, which adds one term to the arming condition.

## Size and timing of the unit alone

`make ooc-trace` was run on the unit at d541a50 and again at 27e39ee, after the unit stopped comparing each horizon with the last one and the capture side started its periodic horizon again after a stall instead. It was not run at 8df3e66, and the figures of the release record (174.34 and 172.44 MHz) are from commit 0b655e5.

| Trace unit alone | LUT4 | CCU2C | FF | sys_clk seed 1 | sys_clk seed 2 | core_clk seeds 1, 2 |
|---|---|---|---|---|---|---|
| 8df3e66, synthesis only | 3,510 | 802 | 3,322 | not run | not run | not run |
| d541a50 | 3,507 | 910 | 3,479 | 172.15 MHz | 161.63 MHz, missed | 79.14, 82.18 MHz |
| 27e39ee | 3,667 | 894 | 3,479 | 157.63 MHz, missed | 178.60 MHz | 80.42, 81.51 MHz |

    sys_clk: 157.63 MHz (6.34 ns) against 167 MHz MISSED
      worst path 6.34 ns (1.08 logic, 5.26 routing, 3 logic steps): trigger_toggle ... -> u_header_shadow.a_addr ...

The unit grew by about 210 LUTs (LUT4 and two per CCU2C), mostly the held-word levels of the writer and the 32-bit compares of the reset window, and stays inside its estimate of 6,000. sys_clk now misses 167 MHz on one of the two seeds each time, and the worst path of the failing seed at 27e39ee is 83 % routing over three logic levels, so placement decides it. The target of `make ooc-trace` is missed and stays open. The whole design at 8ba8fe1 with the merged core synthesizes and packs (`make synth pack`, 4 min 36 s) to 60,091 LUTs and 45,795 flip-flops, which includes the LMS change and was not broken down.

## Not checked

`make test-replay-long` was run only for replay-acquire, not for replay-long. The top-level CI list ran at 8ba8fe1 with one job, and every case passed but drift-short, which fails its own model check after the merge of the LMS change (`FAIL: model re-centers at least 4 entries (0 of 16)`). That check reads only the model's output on the stimulus, so the trace unit plays no part in it, and it was not pursued here. An event that the unit takes in the last clock before a core reset with the index of the sample that the reset took away keeps that index and is stored at the first sample after the reset, which the converter refuses. No top-level case sends a core event at a core reset. The hold before a late trigger lowers the time that the sample buffer covers without a write from 27 to 17 us at the deepest depths, and no rate run was made at such a depth.
