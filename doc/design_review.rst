Design review
=============

The architecture was reviewed before design work by reviewers who had only the requirements and the plan, and a second reading of the plan added six cases. Every fault below was shown with a concrete case. The table keeps the case, its severity, the fix and the test or run that covers it. A row whose cover is not yet in place says so in the last column.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Six transmit lanes reusing the receive word carry 72 payload bits against 80 sample bits.
     - serious
     - Transmit lanes carry 14 payload bits after the header, 84 bits for 80 sample bits, the marker and three parities.
     - Transmit bit map in the specification (Links), used by the output framer and by the top-level transmit checker.
   * - R2
     - Synchronizer, sample-phase, bridge and slot-crossing spreads add to 45 ns, more than one 40 ns slot, so the output marker can leave a sample late on some link-ups.
     - serious
     - Latency is fixed to the bit period: divider slip ties rx_clk to the frame, the transmit divider is aligned at each start, the output framer launches a fixed slot count after the input marker, and the bridges only carry the marker.
     - Link unit bench and top-level latency case over 20 relinks and each reset alone, with generic dividers and PLLs at random phases.
   * - R3
     - core_rst alone leaves the receive bridge at fill 3, 4 or 5, and rx_rst alone clears a Gray pointer while the reader samples it.
     - serious
     - Both bridges and framers form one link path. A reset of any one domain holds every side, clears pointers while all are held and repeats the start.
     - Each reset alone in mid-traffic with latency and sample stream checked, and an access in the first cycle after each reset ends.
   * - R4
     - A late copy of request 41 arrives after 42 executed and runs again.
     - serious
     - Execute only number last + 1, resend the stored response for the last, drop and count the rest. Responses carry a boot count and a resynchronize sets the expected number.
     - Murphi message model (formal/protocol.m, number-only variant fails, specified rules pass) and the case files protocol_stale_after_reset and protocol_duplicate_in_flight, checked against the rules in CI and replayed against the bridge RTL by the Ethernet unit bench (make test-eth), which also has late-copy, duplicate and retry-across-reset cases.
   * - R5
     - A register write abandoned at a timeout during clock loss executes when the clock returns.
     - serious
     - Tagged request and acknowledge. The initiator withdraws on timeout or target reset, the target acts only on a change seen after its own reset, and a stale acknowledge is discarded.
     - Top-level case with the forwarded clock stopped during a write to each link domain.
   * - R6
     - The link PLL unlocks while the forwarded clock keeps toggling, and the receive bridge slips.
     - moderate
     - Loss of link PLL lock is handled like loss of edges.
     - Top-level case with a forwarded-clock frequency step.
   * - R7
     - Delays reset to 0, a failed search leaves them there, and shifts can leave the range.
     - moderate
     - Reset loads D_def = 95, the search clamps to [4, 255], and a shift that leaves the range is refused and counted.
     - Model runs with no pilot at start-up and with drift against both ends of the range, and the model unit tests.
   * - R8
     - No dedicated route takes the forwarded clock of bank 6 to the bank 3 edge clock.
     - moderate
     - The link PLL sits at the lower-right corner with its reference through the fabric. The added jitter is an assumed figure in the transmit budget.
     - Place and route of the full design with the link PLL at the lower-right site (runs/top/pnr.md). nextpnr routes the reference over the fwd_clk global network and gives that route no delay in its SDF, so the transmit clock is now aligned at every start by dynamic phase steps of the link PLL and the route delay drops out of the transmit budget. The link bench sweeps an added reference delay over a whole forwarded-clock period (test margin of make test-link). The design has not been routed again since the phase steps were added.
   * - R9
     - Out-of-context packing fails for units with DDR cells.
     - moderate
     - Out-of-context runs cover the core units only. I/O units take their slack from the routed full design.
     - Out-of-context run records of the core, the search, the link path without its I/O cells (runs/ooc-link.md) and the Ethernet unit with flip-flops in place of its DDR cells (runs/ooc-eth.md, both clocks meet 167 MHz on seeds 1 and 2 at commit 7f34a56), and the I/O units' slack in the routed full design (runs/top/pnr.md), where tx_clk and rx_clk still miss 100 MHz. The link path run leaves out the link PLL as well, so the phase step controller is timed there (all three clocks meet 133 MHz at commit 5787734) but its output to the PLL is not. The full design has not been routed since the phase steps and the plain pointer synchronizers were added.
   * - R10
     - On constant samples an offset one bit early passes a 64-word header test.
     - moderate
     - The header alternates by sample, and lock needs 64 words with alternation, parity and marker spacing.
     - Link unit bench and top-level case with constant samples from every bit offset.
   * - R11
     - With a threshold at or below half a tap, a whole-sample path shifts back and forth every 4 + L periods.
     - moderate
     - The threshold is above half a tap with margin (0.75 tap by default in the symbol-spaced design, 1.25 tap at half-symbol spacing), and the energies follow the weights at the switch.
     - Model run with whole- and half-sample paths and no re-centering in steady state.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The front end restarts its framing with its clock running. Word alignment moves rx_clk by 5 ns, but no link-path start follows, so tx_clk keeps its old phase and the latency can change.
     - serious
     - Any loss of word or lane alignment repeats the whole link-path start, including transmit divider alignment.
     - Link unit bench and top-level case with a two-bit framing shift while the clock runs.
   * - S2
     - The transmit divider alignment samples near an rx_clk transition and picks either of two phases, 5 ns apart, from one start to the next.
     - serious
     - At every start the link PLL's dynamic phase steps move the detector's sampling edge past an rx_clk toggle change and then 2.29 to 2.5 ns after it, so neither the reference route nor the clock trees enter the phase. The remaining budget terms are stated in the links chapter.
     - Link unit bench with random divider phases and reference delays, a sweep of the reference delay over a whole forwarded-clock period with the set point, the margin count and the latency checked at every start, and a start with the steps ignored that must raise the margin warning. Top-level relink case with an added reference delay of 2.55 ns, at 2674.44 bit periods after every start. The remaining budget terms are assumed.
   * - S3
     - A late copy of a resynchronize resets the expected number, and a late copy of an old write then executes again.
     - serious
     - Every request carries a session number. A resynchronize must quote the current session and opens a new one, and requests of another session are not executed.
     - Murphi message model, whose number-only and index-only variants reproduce the case, and the case files protocol_late_resync and protocol_retry_after_resync, replayed against the bridge RTL by make test-eth.
   * - S4
     - The frame delay shared by the search, the pilot reference and the output marker was undefined, so the output marker could sit 100 samples before the equalized frame.
     - serious
     - One frame delay F = 128. The search sets D = F - 1 - lag, and the pilot reference and the output marker sit F samples after the input marker.
     - Specification (Equalizer algorithm), model unit tests of the search placement, and the bit-exact top-level comparison of markers.
   * - S5
     - A search result and a re-centering in progress both change one bulk delay, and the shadow line holds samples from the wrong offset.
     - moderate
     - Re-centering of an entry is blocked from the start of its search until its switch. A search result goes through the same warm-up and switch and clears the entry's weights.
     - Specification (Delay search), model unit tests, and the core bench against the model.
   * - S6
     - A replayable trace records no register writes, so a step change in mid-trace makes the replay diverge.
     - moderate
     - The core reports every write or command that affects it with the sample index at which it takes effect, and the trace stores these and the configuration at the restart.
     - Specification (Protocol, trace events) defines the event records and the saved initial configuration. The trace unit bench (make test-trace) captures register writes, commands and re-centerings stamped up to seven samples late, and checks every record and the header configuration read back. The top-level replay case writes mu_track in mid-trace, replays the trace read back through the model against the launched outputs, and must catch the same trace with that configuration record dropped.

Review of later changes
-----------------------

The plan was reviewed again after the specification had fixed the numbers, the search placement, the mode rules, the link path, the clocks and the protocol. The reviewer had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A core write issued in the first cycle after core_rst waits for the first sample, which comes about 82 us later, so the bridge times out and every core access errors until the link is up.
     - serious
     - The core acknowledges every request at once, also while stalled, and applies the writes received during a stall together at the next period.
     - Core interface chapter. Top-level reset cases with an access in the first cycle after each reset ends, and the clock-loss case.
   * - V2
     - Four entries of one antenna switch in the same period, and the event port carries one event per clock in phase 0, so records are lost and replay diverges.
     - moderate
     - A 16-entry event queue with a sample index per event. Configuration events are never dropped.
     - Core bench comparing the event port with the model's event lines.
   * - V3
     - An entry held at a range end is refused every 8 periods, which would take 0.4 Gb/s of trace records.
     - moderate
     - A refusal is counted and reported only when the entry's refusal flag is clear.
     - Model unit tests of refusals over many evaluations, and the range result run (8 counted refusals).
   * - V4
     - Frame markers alone fill the event region in 5.4 s, so a long-armed trace stops before its trigger.
     - moderate
     - The event region is a ring before the trigger, and configuration records leaving it roll the header configuration forward.
     - Specification (Trace format). The rolling case of make test-trace waits 20,000 samples before the trigger with configuration writes throughout, and checks that the records before the first kept sample were dropped and folded into the header configuration.
   * - V5
     - The register map gives each block 1 KB, so the 64 MB trace memory cannot be read.
     - serious
     - A 64 MB trace memory window at 0x0400_0000 in the address map.
     - Registers chapter, and the trace readout rules in the protocol chapter. The master decodes the window and the trace unit serves it. The trace unit bench reads every stored word through the master, the Ethernet unit bench reads full bursts from a model of the window and checks that a burst across its end is refused, and the top-level replay case reads a trace in read bursts over the RGMII pins.
   * - V6
     - The bus response has one error bit, so a bridge timeout is reported like an undecoded address and the host repeats a write that may have run.
     - moderate
     - A timeout bit in the bus response, mapped to the protocol's bus_timeout code.
     - The master's response carries a timeout bit, set by its own timer and by a register bridge's timeout, and the bridge answers it with bus_timeout. The Ethernet unit bench checks the code for a block that times out.
   * - V7
     - The transmit divider detector's phase was never set on the device. tx_eclk came from the feedback output, whose phase the loop cancels.
     - serious
     - tx_eclk comes from CLKOS, which the transmit alignment steps at every start until the detector's edge sits half way between rx_clk toggle changes, in both views. The generic PLL models the steps and an added reference delay.
     - Top-level relink cases at 2674.5 bit periods every time, and at 2674.44 in the case with an added reference delay of 2.55 ns, and the link bench sweep of the reference delay. The step behaviour of the device PLL is taken from the vendor's description and has not been seen on hardware.
   * - V8
     - The host clears auto_start after core_rst and before the first sample, and replay disagrees with the RTL about the start mode.
     - moderate
     - The start mode is chosen in the first sample period from auto_start after that period's writes.
     - Model unit tests start_search and start_idle.
   * - V9
     - A pass commanded in TRACK lets freshly cleared windows be evaluated hundreds of times before they are trained.
     - moderate
     - Re-centering of a searched entry waits until the mode next enters TRACK, and never runs during its own search.
     - Model unit test search_in_track and the recenter_left case with a second pass.
   * - V10
     - A commanded pass moves converged whole-sample entries by one tap on noise in h and clears them, which drops a stream below 13 dB.
     - moderate
     - A search change of at most two taps moves the weights like a re-centering.
     - Model result run of a pass commanded in TRACK (29.84 to 30.11 dB through the pass), and the model unit test search_shift.
   * - V11
     - With the new placement, the drift case re-centers only 9 of 16 entries, so the bit-exact case of every entry fails.
     - moderate
     - A drift case with three times the drift re-centers all 16 entries.
     - Model result run of that case (16 of 16) and the full-length bit-exact RTL comparisons.
   * - V12
     - sys_rst left the link delays, launch offset and counters at their old values.
     - minor
     - Configuration resets derived from sys_rst in the receive and transmit domains.
     - Links and clocks chapters, and the link unit bench.
   * - V13
     - A half-rate tone on lane 0 passes the lock test two bits late, and lane alignment never sees a marker.
     - minor
     - Every lane locks only with exactly one marker in its run of good words, within the first N_frame + 64 words at a position. At the late position the marker bit reads as the next header's first bit, so a rule asking only for some marker would not have closed it. A start takes one frame longer, because lanes 1 to 7 wait for the marker after lane 0 has locked.
     - Link bench tone cases from every bit offset, on lane 0 and on lane 3 two bits behind lane 0 (tone_lane3 in make test-link). The lane 3 case failed while lanes 1 to 7 locked on good words alone.
   * - V14
     - The 32-bit trace sample index wraps after 171.8 s and the ring address jumps.
     - minor
     - The ring address runs on its own counter modulo the ring size.
     - Specification (Trace format). The trace unit keeps the ring address in its own counter. No test runs the 5.5 M samples needed to wrap the ring or the 2^32 samples that wrap t.

Review of the change to fractional spacing
------------------------------------------

The move to two samples per symbol was reviewed from the requirements, the plan and the symbol-spaced algorithm chapter, with short calculations of the four-tap MMSE and LMS behaviour for one path per entry at 30 dB. The cases below come from those calculations.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A raised-cosine path drifts to tap 2.65 and the window shifts by +1. Moving the weights and clearing the vacated tap leaves (-0.25, 0.65, 0.52, 0) against an optimum of (-0.07, 0.38, 0.73, -0.09), and the stream falls from 30.8 to 27.2 dB, or to 23.0 dB when its four entries switch together.
     - serious
     - A switch loads the projection P_s · w, the least-squares fit of the old response over the spectrum of the core input, from a generated table. Only one entry of a stream warms up at a time, and switches of a stream are at least N_gap = 2,051 periods apart.
     - Model drift runs with one row per switch against the 0.5 dB target, including a case in which all four entries of one stream reach their threshold together (met, runs/model-drift.md). The bit-exact RTL runs follow it: the core's 700,000-sample drift case with every entry re-centering in both directions (`make test-core-long`), the short CI case, and the search_overlap case, with an assertion in the LMS that one stream never runs two switches at once.
   * - F2
     - The symbol-spaced steps leave the slowest mode of the half-symbol window (eigenvalue 0.015 P) at 1,400 updates in TRAIN and 22,000 in TRACK, so TRACK starts at 23.7 dB and the stream is at 25.3 dB at sample 60,000 against 30.4 dB.
     - serious
     - The steps are derived from the eigenvalue spread (``mu_track`` 7, ``mu_train`` 5, eight TRAIN frames), and a searched entry whose delay changes by more than two samples starts from one weight on the peak tap, scaled from the correlation.
     - Model 30 dB run against the 1 dB target with the SNR at the end of TRAIN reported (met, runs/model-snr30.md), and the start-up cases.
   * - F3
     - With the root-raised-cosine pulse at the core the four-tap MMSE is 25.0 to 27.0 dB, and a path half a sample off placed on tap 1 has a centroid of 0.52 to 0.70, so the first evaluation in TRACK shifts it.
     - moderate
     - The front end applies the matched filter, so the core sees the raised-cosine pulse, and the search keeps the rule that puts the peak on tap 2 when its later neighbour is larger.
     - Core interface chapter, and the model run with paths at whole and half-sample offsets, checked for no re-centering in steady state.
   * - F4
     - With L = 16 the later update pair of a symbol reads line taps 19 and 20, and a line and warm-up of L + 4 samples hold taps 0 to 19, so the first update of tap 3 after a switch uses a sample that was never loaded.
     - moderate
     - The delay line and the shadow line hold L + 5 samples, and the switch follows its decision by W = L + 6 periods.
     - Bit-exact RTL run across switches, with an assertion in the entry that no update reads an unloaded line position, shown to fire on a copy without the two oldest line samples (`make test-core`, `make test-core-long`).
   * - F5
     - One pilot symbol on every symbol instant needs x[M] to x[M + 573], so with the frame-age limit of 3,600 the oldest read is 4,173 samples back, beyond the 4,093 that the write pipeline leaves.
     - moderate
     - The pilot length is stated in symbols, and the search time (T_search = 608) and the frame-age limit (A_max = 3,520) are derived from it.
     - Sizes chapter, and a search case on the oldest frame that the limit allows. The model unit cases test the limit at 3,520 and 3,521.

Review of the LMS change
------------------------

The leakage term and the acquisition step were reviewed from the requirements and the plan, with the specification as built for background. Five faults were shown, and the plan was fixed for each before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - On the whole-sample 30 dB case release 1.0 acquires in about 17,000 to 25,000 samples after the search, and only ``mu_track`` 7 is within 1 dB, so any fixed dwell at steps 5 and 6 adds to that time and halving it needs dwells under about 4,000 samples. On a half-sample path the slowest mode has a time constant of about 26,700 samples at 5 and 107,000 at 7, so two 4,000-sample stages give about 0.86 of the release time, and halving it needs stages of about 22,000 samples, which would double the whole-sample case.
     - serious
     - A stage ends on the stream's own error. The error magnitude is summed over blocks of symbols, and a stage ends after a least number of blocks once a block's sum has fallen by less than a set ratio from the one before, or after a largest number of blocks.
     - Acquisition times of both cases against the release 1.0 baseline on three seeds in ``make eqmodel-results``, and core cases with stage changes on the ratio and on the largest count, bit for bit against the model (runs/lms-change.md).
   * - L2
     - A programmable leakage shift needs a 24-bit shifter for a 4-bit shift in each of the eight update lanes (640 to 768 LUTs) and a 26-bit subtracter (208 LUTs), and four staircases add about 160, 1,010 to 1,140 LUTs against about 950 for the tenth.
     - serious
     - The leakage shift S_leak is fixed by the specification and enabled by one bit, so the scaling is wiring into the subtracter.
     - The LMS unit's per-unit synthesis against its release 1.0 baseline, at most 1.1 times in LUTs, flip-flops and multipliers (runs/lms-change.md).
   * - L3
     - TRAIN schedules 256 updates per tap and frame, of which only the 64 in the pilot block have an error, so leakage in all of them makes the regularization four times larger in TRAIN than in TRACK (19 % instead of 4.8 % of the slowest eigenvalue for a path at tap 1.0 with a shift of 10) and moves the optimum at the change to TRACK. With c = 0 the rounded leakage is also zero for every weight below 2^14, a dead band that the plan ruled out.
     - moderate
     - Leakage acts only in updates whose error has a reference. The specification states the dead band and shows that no limit cycle forms.
     - A model unit test of an update without a reference and of the dead band, and the SNR of the last TRAIN frame with leakage on and off in ``make eqmodel-results``.
   * - L4
     - The trace header's configuration words hold the core's offsets 0x000 to 0x07C, with only 0x02C free. A new field written at power-up, before the oldest kept sample, appears in no record and no header word, so the converter gives the model its reset value and the replay differs from the first update.
     - moderate
     - Every new field is packed into ``acquire`` at 0x02C within 24 bits, which header word 43 holds, and the trace unit's copy of the core reset values gains its reset value.
     - The top-level replay case with every new field written away from its reset value before the trigger and a write of ``acquire`` in mid-trace.
   * - L5
     - With ``mu_acquire`` 8 and ``mu_track`` 7 the stage starts at 8 and rises away from 7, the step halves at every stage, re-centering of the stream stays blocked, and a 5-bit stage that wraps from 31 to 0 gives rnd(c, 0) and saturates the weights.
     - moderate
     - The staircase starts at min(``mu_acquire``, ``mu_track``), ends when the stage reaches ``mu_track`` and holds there, and a stage never exceeds ``mu_track``.
     - Core cases with ``mu_acquire`` above ``mu_track`` and with ``mu_track`` written during a staircase, bit for bit against the model, and the model unit tests of both.

Review of the interpolating load
--------------------------------

Release 1.1 missed the half-sample acquisition target, and its whole-sample figure came from the shorter TRAIN. The plan for an interpolating peak load and a fixed first stage was reviewed from the requirements and the plan, with the specification and the release 1.1 run record for background, and with a copy of the model that had the load added. Three serious faults and one minor one were shown, and the plan was fixed for each before the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The pulse alone gives a neighbour-to-peak ratio of 0.394 on a whole-sample path and 1.0 on a half-sample one, but on the frames that the search reads in ``model_acq_whole`` the whole-sample entries read 0.37 to 0.66, set by the pilots' side lobes and the other three streams. With three bins (0, 1/4, 1/2) every entry of stream 2 got a quarter-sample window, and stream 2 took 2.3 to 3.6 times release 1.0 or never acquired.
     - serious
     - Two bins, whole and half sample, with the threshold at 23/32 between the measured spreads of the ratio (whole-sample 0.37 to 0.66, half-sample 0.76 to 1.00 on the acquisition cases), so no whole-sample path leaves the whole-sample bin.
     - Every entry's ratio and bin printed in the acquisition runs of ``make eqmodel-results``, which fails on a whole-sample entry in the fractional bin, and the quarter-sample case ``model_acq_quarter`` (runs/lms-load.md).
   * - A2
     - At 25 dB input SNR and step 7 the steady state sits 0.4 to 1.1 dB below the same-span MMSE, so most streams of the 25 dB cases never acquire by the 1 dB definition, whatever the load or the stage does.
     - serious
     - The specification states the lowest input SNR at which the 1 dB definition holds at the reset step. Below it a stream is judged against its own steady state, within 0.5 dB of its mean SNR over its last 100,000 samples.
     - ``model_acq_whole25`` and ``model_acq_half25`` on three seeds each in ``make eqmodel-results``, with release 1.0 beside them (runs/lms-load.md).
   * - A3
     - One stream's staircase synthesizes to 245 LUTs and 108 flip-flops, 980 LUTs for four against a tenth of 940. The four streams' blocks end in the same period, so one shared accumulator cannot serve them, and with a correct load the staircase is slower than no staircase on stream 0 of the whole-sample case.
     - serious
     - The error-driven stage rule is replaced by a fixed first stage at ``mu_acquire`` for ``stage_length`` blocks of 64 symbols, one counter per stream, turned off by its reset value because it buys nothing at 30 dB.
     - The LMS unit's per-unit synthesis against release 1.0, and the contribution table of ``make eqmodel-results`` with the first stage on and off on every acquisition case and on ``model_leak_los``.
   * - A4
     - Holding four search-formed weights per stream until the switch takes 144 bits per stream, 576 flip-flops for four, two thirds of the flip-flop tenth.
     - minor
     - The search passes a bin with the single peak weight, and the switch forms the four weights through its projection multiplier with factors from a table per bin.
     - The LMS unit's per-unit synthesis, and core cases with a peak load in each bin, bit for bit against the model.

Review of the reset assertion, transmit stop and trace arming changes
---------------------------------------------------------------------

Domain resets requested by register became set at an edge of the domain clock, the SDRAM clock phase moved to 5.0 ns, the transmit word grid became the transmit side's own while words leave, and the trace's arming record began to enter the sorting buffer when the arming reaches core_clk. These changes were reviewed from the requirements and the documents alone. Two serious and four minor faults were shown, and the SDRAM change gave none.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The forwarded clock stops for 25 to 40 ns and returns. The clock monitor's silence flag rises after the clock has already restarted, and rx_rst, set at once from that flag, is asserted about 12 ns into a running rx_clk, so registers kept through rx_rst can take a partial update.
     - serious
     - rx_rst is set only at rx_clk edges, like tx_rst and core_rst. While the forwarded clock is missing the rx domain stays frozen under its request, and an rx access that was posted when the clock stopped times out in the bridge like any other.
     - ``make check-resets`` on the synthesized netlist with no allowance for rx_rst, and the register bridge bench, which stops the target clock under posted accesses (runs/reset-assertion.md).
   * - C2
     - A ``reset_pulse`` for rx or tx written while the link-path start has both edge clocks stopped (480 ns) ends before the first edge, so the domain reset is never set.
     - minor
     - Each pulse request stays high until ``clock_status`` shows its domain reset.
     - Register block bench, test ``stopped`` (``make test-regs``).
   * - C3
     - A core reset request sets core_rst 2 to 3 core_clk edges after ``core_hold`` changes, usually after the write's answer has left the master, which the interface document said could not happen.
     - minor
     - The documents give the assertion 2 to 3 target-clock edges after the request register changes, which can be after the answer.
     - Interface document (Register bus).
   * - C4
     - tx_rst alone, or a clock loss, sets the framer's reset inside a word, and the rest of the word was thought to leave as zeros.
     - minor
     - None needed, because the word grid, the word register and the lanes-low flag have no tx_rst term and the word under way leaves whole. The links chapter says so.
     - Top-level cases stop-tx-reset and stop-clock-loss, which require a reset inside a sample word and fail on a framer whose word path follows tx_rst (runs/tx-reset-stop.md).
   * - C5
     - With the link down the host resets the core, forces TRACK and arms the trace 2 us later with the restart trigger. The sorting buffer has already released the command at the stall, so the trace holds no 0x02 record and the replay stays in IDLE.
     - serious
     - A stall releases every entry but the core events keyed to the next sample, and within one index the trace's own events, the arming included, go ahead of the core's. An arming therefore goes ahead of every core event that applies from its t = 0, and after the trace's own events taken before it.
     - Top-level case replay-command-first (runs/trace-stall-hold.md), and top-level cases trace-stall-down and trace-stall-trigger with trace bench runs ``link_down_trigger`` and ``trigger_before_arming`` for the records of the trace itself (runs/trace-stall-release.md).
   * - C6
     - A link down is recorded in a trace armed within 64 clocks after it, and not in one armed later, so the trigger on link events depends on a time the host cannot see.
     - minor
     - A link down or register trigger taken before an arming belongs to the trace that ran when it was taken, whatever the arming time, so the new trace never holds it. A trace armed with the link down and ``trigger_select`` 3 fires at the 0x81 of its first sample.
     - Trace bench run ``arm_link_down`` (``make test-trace``).
