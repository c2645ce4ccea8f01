# Trace records taken while no samples flow

Two top-level cases check what the trace keeps when the link goes down during capture and when a trigger command meets a new arming with the link down. Both reach the design only through register accesses over UDP, as the other trace cases do, and hold rx in reset by writing 2 to `reset_control`.

| Case | What it does | What it checks |
|---|---|---|
| trace-stall-down | Four times in one run: `trigger_select` 3, `pretrigger` 100, arming, 500 samples, then the `reset_control` write 0, 10, 20 or 30 ns after a sample reaches the core. After the checks rx is released and the link comes up again | `trace_status` reads 0x7 within 10 us of the link down. After the stop it reads 0xD, header word 2 reads 0x382, and the trace holds exactly one 0x82, at T, with F = T - 100. The 0x82 must lie at the index after the last sample when the core took no sample after the link down, and at the last sample when it took one. The run must meet both timings |
| trace-stall-trigger | Link down, `trigger_select` 0 and `pretrigger` 0, an arming, the trigger bit 5 us later and a second arming 5 us after that, then rx released | The first trace reads 0x7 within 3 us of the command. 300 samples after the link-up the second trace reads 0x3, and once stopped its header word 2 shows it stopped and not triggered and it holds no 0x84 |

Events that apply from t = 0 of a trace armed while no samples flow stay covered by replay-command-first, which was run beside them.

The testbench tells the two link-down timings apart by itself. It counts the samples that the core takes at or after the first core_clk edge that finds `link_up` low, and the trace takes each of them one clock later. A probe of the capture's link-down index, used once while the case was written and not kept, gave index 591 with the stall at 591 for the 0 and 10 ns writes and index 592 with the stall at 593 for the 20 and 30 ns writes, as the count predicts.

## Results

Both cases were run at 0fffa19 and on a copy of it whose `trace_capture.v` and `trace_sorter.v` were taken from before 09f23b8, so that a stall empties the whole sorting buffer again. That copy is not the repair, but it shows the checks pass where records taken in a stall reach the trace. Verilator 5.046, `tb/top/run_cases.py --jobs 3`.

| Case | 0fffa19 | stall flush of every entry |
|---|---|---|
| trace-stall-down | 69 passed, 6 failed (0 and 10 ns miss, 20 and 30 ns pass), 44 s | 75 passed, 47 s |
| trace-stall-trigger | 30 passed, 3 failed, 19 s | 33 passed, 19 s |
| replay-command-first | 37 passed, 45 s | 36 passed, 1 failed (the replay) |
| replay, trace-rules, replay-link-down | 35, 41 and 36 passed | not run |

At 0fffa19 the 0x82 of a link down that no sample follows carries the index of the next sample. The stall keeps the entries of that sample in the sorting buffer, so the 0x82 never reaches the trace and the stop ends without it:

    635216000 FAIL: link down 0 ns after a sample, 0 samples taken after it: triggered 11.7 us after the link down (status 00000003)
    638816000 FAIL: trace stopped and triggered (status 00000009)
    644216000 FAIL: link down with 0 samples after it: header flags 00000200, T 0, F 234, last 590, 0 records of 0x82 at t -1, expected one at 591
    1186840000 FAIL: link down 10 ns after a sample, 0 samples taken after it: triggered 11.7 us after the link down (status 00000003)
    1190440000 FAIL: trace stopped and triggered (status 00000009)
    1195840000 FAIL: link down with 0 samples after it: header flags 00000200, T 0, F 234, last 590, 0 records of 0x82 at t -1, expected one at 591

The 0x84 of the trigger command is held in the same way, and the second arming is placed ahead of it, so the first trace never triggers and the second one takes the command at T = 0:

    616000000 FAIL: the running trace triggered by the command 3.6 us after it (status 00000003)
    1057800000 FAIL: the trace armed after the command runs untriggered 300 samples after the link-up (status 00000007)
    1078000000 FAIL: the trace armed after the command is stopped untriggered and holds no 0x84 (flags 00000384, 1 records of 0x84)

With the full stall flush the same cases give:

    626216000 pass: link down 0 ns after a sample, 0 samples taken after it: triggered 2.7 us after the link down (status 00000007)
    635816000 pass: link down with 0 samples after it: header flags 00000382, T 591, F 491, last 590, 1 records of 0x82 at t 591, expected one at 591
    614200000 pass: the running trace triggered by the command 1.8 us after it (status 00000007)
    1071800000 pass: the trace armed after the command is stopped untriggered and holds no 0x84 (flags 00000200, 0 records of 0x84)

## Not run

The repaired RTL was not available here, so neither case has been seen to pass on it. The loopback testbench builds with the new cases left out, and its suite was not run. The cases read `link_up` inside the design and are left out of the gate-level build, which was not built. The other cases of `make test-top` were not run.

Which timing a write delay gives depends on the register path and the clocks of the run. At 0fffa19 the 0 and 10 ns writes leave no sample after the link down and the 20 and 30 ns writes leave one. A change that moves this split so that one timing is no longer met makes trace-stall-down fail on its coverage check.

## After the mend

At b47b027, where the stall releases every entry but the core events of the next sample (runs/trace-stall-release.md), both cases pass in `make test-top`, beside every other case of the list:

    trace-stall-down             ok    75 passed, 0 failed  52 s
    trace-stall-trigger          ok    33 passed, 0 failed  25 s
    replay-command-first         ok    37 passed, 0 failed  54 s
