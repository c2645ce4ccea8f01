# Trace stall release

Since the stall hold (commit 09f23b8), a stall of 64 clocks released only the sorting buffer's entries below the next sample, and the arming record was placed ahead of every entry of its own index. A link down or register trigger holds the first sample not yet accepted, so with the link left down its record stayed in the buffer. A link trigger then never fired, and a stop lost the 0x82. A 0x84 given to a running trace with the link down waited in the buffer, and an arming that came after it went ahead and took it at t = 0. With samples flowing, the same happened whenever the 0x84 or 0x82 and a later arming held one index.

The buffer now sorts by index and then by a late bit. The trace's own events, the arming included, leave in order of arrival, and core events and horizons follow them. A stall releases every entry but the core events of the next sample, so every event of the trace itself reaches sys_clk about 1.3 us after the samples stop, and the stall horizon waits only for those core events. An arming still goes ahead of the core events that apply from t = 0, at any arming time. A 0x84 or 0x82 that waits for a clock without a core event when the arming reaches core_clk now leaves first. A trace armed with the link down therefore holds no 0x82 of that link down and fires `trigger_select` 3 at the 0x81 of its first sample, which run arm_link_down now expects (commit 9729ec0).

## Tests

Verilator 5.046. The previous RTL is that of 0fffa19, run with the benches of 9729ec0 and again with those of 43aa520, with the same outcome.

| Run of `make test-trace` | 0fffa19 RTL | 9729ec0 |
|---|---|---|
| link_down_trigger (new) | fails, the link down after the last sample does not trigger | passes, T = 499 and 500 with last samples 499 and 499 |
| trigger_before_arming (new) | fails, the 0x84 triggers the trace armed after it, with the link down and three times of six with samples flowing | passes, 6 of 6 armings share the index of the 0x84 |
| arm_link_down (expects 0x81 now) | fails, trigger 0x82 and a 0x82 at t = 0 in both traces | passes |
| the other ten runs | pass | pass |

Old RTL:

    292000000 FAIL: link down after the last sample: status 00000003 5 us after the link down
    393048000 FAIL: link down after the last sample: trigger at t = 0, last sample 499
    230664000 FAIL: trigger with the link down: status 00000003 of the trace it was given to
    248496000 FAIL: trigger with the link down: status 00000007 of the trace armed after it
    505448000 FAIL: trigger with samples flowing: status 00000007 of the trace armed after it
    249296000 FAIL: arm soon after a link down: trigger source 82

New RTL:

    300984000 link down after the last sample: flags 00000382, depth 100, trigger 500, samples 400 to 499, 4 records
    trigger with samples flowing: 0x84 at 4056, arming at 4056, after a pause of 310 ns
    test-trace: passed

Seeds 1 to 20 of basic, markers, rolling, resets, stop_idle, arm_events, arm_link_down, link_down_trigger and trigger_before_arming all pass at 43aa520. At 9729ec0 basic failed on seeds 15 and 19 with one record out of order, because a random core event was sent after a 3 us link down with an index from before it, which a core cannot do once its queue is empty. While the stall held the 0x82 this went unseen, and the bench now keeps such an event at the first sample after the stall (commit 43aa520).

The bench keyed a link down at its own count, one above the unit's when a sample was presented in the clock before, which the new run exposed. It now subtracts that sample. A continuous assignment of `link_was_up && !link_up` in the capture never went high in this bench under Verilator 5.046, where `link_up` is driven from a task, so the term stays written out where it is used. `make lint` passes.

At 9729ec0 all 19 cases of tests/cases/top_ci.list pass with `tb/top/run_cases.py --jobs 3`, on a testbench built with `verilator -j 1` instead of `-j 3`, among them replay, replay-link-down, replay-command-first and trace-rules:

    replay-link-down             ok    36 passed, 0 failed  47 s
    replay-command-first         ok    37 passed, 0 failed  46 s
    19 passed, 0 failed

The converter and the replay check place records by t alone, so the core writes of a core restart's sample, which are now stored after its 0x83, replay as before. The loopback suite of `make test-top` was not run, because its stand-in contains no trace RTL.

The waiting-register order (a 0x84 or 0x82 taken just before the arming while core events fill every clock) has no run of its own, because a bench would need more core events at one index than the buffer holds. A stall with more than 14 core events of the next sample was not run either.

## Out of context

`make ooc-trace` against guides of 167 MHz (sys_clk) and 67 MHz (core_clk).

| Clock, seed | 0fffa19 | 9729ec0 |
|---|---|---|
| sys_clk, seed 1 | 162.95 MHz, missed | 168.01 MHz |
| sys_clk, seed 2 | 169.26 MHz | 158.40 MHz, missed |
| sys_clk, seed 3 | 176.30 MHz | 175.25 MHz |
| sys_clk, seed 4 | 174.73 MHz | 158.00 MHz, missed |
| core_clk, seed 1 | 112.08 MHz | 112.37 MHz |
| core_clk, seed 2 | 106.87 MHz | 103.53 MHz |
| core_clk, seeds 3 and 4 | within 106.87 to 112.08 MHz | 114.05 and 113.64 MHz |

Seeds 3 and 4 ran with `TRACE_OOC_SEEDS="3 4"` after the change only, and their figures before are those of the same RTL at 09f23b8 (Trace events held through a stall). On the committed seeds 1 and 2 the target is missed once before and once after, and over four seeds once before and twice after. The miss before ends in `fold_drop` from `copying` (6 logic levels). Those after end in the clock enable of a readout chunk register behind `write_taken` on seed 2 and of an SDRAM control pin register behind `writing` on seed 4 (4 logic levels each, about 80 % routing). None of these paths is in the changed logic, since `trace_unit` and `sdram_ctrl` are unchanged, so placement decides them. The deepest core_clk path is 9 logic levels on seed 1 and 8 on seed 2 (9.66 ns against 14.93 ns), from the insert select or the sorter's entry register through the insertion compare into the slot registers. Before, the worst of seed 2 ran through the capture's carry chains into the subtraction in front of the sorter, which is gone. The netlist grows from 3,799 to 3,960 LUT4 and from 3,692 to 3,699 flip-flops, and CCU2C falls from 781 to 775, because every entry keeps one more key bit. 