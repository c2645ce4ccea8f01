# Simulation checks before the first reset

Every simulation check of the RTL sits in an `ifndef SYNTHESIS` block and reads state that only a reset defines. Each module with checks has a simulation-only register, `reset_seen`, that is set at a clock edge while the module's own reset is asserted, and every check of the module is gated by it. The entry and slice checks wait for the reset of their own instance. The held-head check of gray_fifo waits until both of its sides have been cleared once. The read-position check of eth_tx already waited for its reset, and the checks of lib_pll read only parameters and a pin tied low, so neither was changed.

| Module | Checks | Reset waited for |
|---|---|---|
| link_rx | extraction spacing, word delay, slot loss | rx_rst |
| link_tx | phase-step spacing, launch compare, read spacing | tx_rst |
| gray_fifo | held head | wr_clear and rd_clear |
| eq_ctrl | event sample index | core_rst |
| eq_lms | one switch per stream | core_rst of its slice |
| eq_slice | switch announced, two switches, two refusals | core_rst of the slice |
| eq_entry | regressor fetch, oldest and second oldest sample | core_rst of the entry |
| eth_tx | read position | its sys_rst branch (unchanged) |

## Cause

With the forwarded clock and the front end running from time 0, rx_clk has edges from 1 ns on, before rx_rst has first been asserted. A check with a `!rst` term still runs at those edges, because rst is low, and it reads the random start state. The top-level power-up case of CI starts the front end only after the register bus answers, so it never reached this. A local copy of that case with `frontend.running = 1` at time 0 (not committed) stopped at the RTL of 0fffa19 on these lines:

    [1000] %Fatal: link_rx.v:464: ... tb_top.dut.u_link.receive: extractions in consecutive cycles while a hunting lane checks the header alternation formed a cycle ahead
    [6000] %Fatal: link_rx.v:476: ... tb_top.dut.u_link.receive: the word delay of lane 0 changed between its extraction and the checks that use it

The core bench now takes `+clocks_before_reset=N` and clocks the core N times from its start state before either reset. With 64 such clocks every start seed stopped at the first clock:

    [0] %Fatal: eq_ctrl.v:715: ... TOP.eq_core.controller: event sample index 1908400895 against n 1908400839 less 4294967240

## Fix

The flag is set at a clock edge inside the reset, not at the rising edge of the reset as in eth_tx, so that registers without a reset that load from reset state at that edge (`extract_d` in link_rx) are defined too. The added registers are inside the `ifndef SYNTHESIS` blocks. With SYNTHESIS defined, `verilator -E -P` gives the same text for every changed file as at 0fffa19, and `make synth` gives the same cell counts before and after (30,962 LUT4, 9,866 CCU2C, 45,823 TRELLIS_FF, 771 TRELLIS_DPR16X4, 112 DP16KD, 126 MULT18X18D).

## Results

Runs with `+verilator+rand+reset+2 +verilator+seed+N`. A run is counted when a check fires.

| Bench | Start seeds | 0fffa19 | f720d42 |
|---|---|---|---|
| top level, power-up with the front end from time 0 (local copy, top_shift.ini) | 1 to 200 | 13 (link_rx.v:464 in 7, link_rx.v:476 in 6) | 0, all 200 pass 19 of 19 checks |
| core bench, 64 clocks before the reset, model_smoke.ini | 1 to 60 | 60 (eq_ctrl.v:715) | 0, all 60 bit for bit |

Every stopped run stopped at 1 or 6 ns, and no run hung. A simulation stops at its first firing, so the checks behind it were counted on a copy of 0fffa19 in which every `$fatal` prints a line and the run goes on. Over start seeds 1 to 60 of the top level, the six seeds that stopped printed lines (only link_rx's extraction and word-delay checks) and no other seed did, all before 7 ns, and all 60 runs then passed. In the core bench every seed printed lines, and every run then matched the model bit for bit, so every firing was on start state:

| Check | Core bench seeds of 60 that fire |
|---|---|
| eq_ctrl, event sample index | 60 |
| eq_entry, regressor fetch | 60 |
| eq_slice, switch announced | 60 |
| eq_slice, two switches in a period | 58 |
| eq_entry, second oldest sample | 59 |
| eq_lms, one switch per stream | 57 |
| eq_slice, two refusals in a period | 56 |
| eq_entry, oldest sample | 0 |

The two committed core cases, `power_up_smoke` and `power_up_drift` (start seeds 1 and 2), were also run with the mend of one module left out. With eq_entry as at 0fffa19 both stop on `eq_entry.v:361` (regressor fetch), with eq_slice so both stop on `eq_slice.v:313` (switch announced), with eq_lms so both stop on `eq_lms.v:512`, and with every module mended both pass.

On f720d42 with the core cases of a19eaa4, `make lint` and `make test-fourstate-start` pass, `make test-core` passes 71 of 71 (the 69 earlier cases and the two power-up cases), `make test-link` passes 13 of 13 runs with `lint-link`, and `make -j3 test-top` passes 46 of 46 (19 top-level cases, among them power-up-1 and power-up-2, and 27 loopback cases and plants).

## Checks still seen to fire

| Copy | Case | First fatal line |
|---|---|---|
| eq_ctrl: `sample_high_more` reset to 2 | core smoke, drift_short | `eq_ctrl.v:723: ... event sample index 0 against n 0 less 0` |
| eq_entry: `switch_next` at `warm_left` 3 | core smoke, drift_short | `eq_slice.v:321: ... an entry announced a switch and did not switch` |
| link_rx, link_tx, gray_fifo | `make test-link-plants` | 8 of 8 caught |

## Not checked

No core check fired in the top-level runs, only in the core bench, and why core_clk met no check before core_rst there was not traced. The link bench has no power-up run, because its run list in mk/link.mk splits arguments at every `+` and cannot pass `+verilator+rand+reset+2`. The switch check of eq_lms and the oldest-sample check of eq_entry were not planted after the reset, and the oldest-sample check has still not been seen to fire at all. The top-level evidence comes from a local copy of the power-up case, and the committed top-level case is unchanged.
