# Open points of the specification

The reference in reference.py follows the Equalizer algorithm and Model program chapters. Where they leave a choice open, the reference takes the reading below. Points 1 to 3, 5, 6 and 12 are not reached by any case. Point 4 is settled by the Model program chapter in the reading below, which the model follows, so test_wait_events compares the wait events of the model and the reference. The points on the first stage and the window load (8 to 11 and 13 to 16) were checked against the model on the cases named, and the model agrees with the reference on every one of them.

| Point | Question | Reading taken by the reference |
|---|---|---|
| 1 | The sample procedure evaluates re-centering (step 7) before it steps the search (step 8). Is an entry evaluated in the period in which its own search starts? | Yes. The block starts in step 8 of that period. |
| 2 | A pass without a peak load completes in TRAIN in the period whose output marker reaches ``train_frames``. "Otherwise the mode is kept": the TRAIN in force, or the TRACK of the count? | The count is applied first and the pass keeps its result, TRACK. |
| 3 | Does the warm-up of a search switch count for "no other entry of stream i is warming up"? | Yes, every decided switch has a warm-up. |
| 4 | Which evaluations list a ``wait`` event, and what ends a wait? | An evaluation in which the entry's own conditions hold and the rule asks for a shift, while another entry of its stream warms up or the spacing holds the stream, lists a wait unless the entry already waits. The range is not checked while it waits. The next evaluation of the entry that its stream does not hold ends the wait. |
| 5 | A refusal in step 7 of the period in which a pass starts: counted before the flags are cleared in step 8? | Yes, in sample order, so the next refusal of the entry is counted again. |
| 6 | How is a write to a read-only ``entry_state[e]`` register named in a .cfg record? | Not accepted. No case writes one. |
| 7 | The LMS section puts the dead band at \|w_ext\| < 2^(S_leak + mu - 1). The update formula gives a zero leakage step for -2^(S_leak + mu - 1) + 2^S_leak <= w_ext < 2^(S_leak + mu - 1) + 2^S_leak when mu >= 1, so a negative weight within 2^S_leak of the stated edge still takes a step of +1. At mu = 0, where rnd is the identity, the band is 0 <= w_ext < 2^S_leak and a negative weight decays to zero. Which is meant? | The formula. test_dead_band checks every step against it, and the stated band only where both agree. |
| 8 | Which event lines does the event file carry for the first stage, the classification and the window load? | Settled by the Model program chapter, which now lists ``n stage i start step=a``, ``n stage i end step=a``, ``n classify e neighbour=N peak=P bin=b`` and ``load=fraction``, as the model writes them. |
| 9 | A start that does not run (``stage_length`` 0, or ``mu_acquire`` at or above ``mu_track``) can meet a stage that still runs, left over from before a TRAIN. Is its end reported, and with which a? | An ``end`` line with the new a_i = min(``mu_acquire``, ``mu_track``), in the period of the start (stage_off at 1,601 and 2,001). |
| 10 | A start that does not run and meets no running stage changes a_i without a line, so the event file does not show every value of ``acquire_status``. | The reference keeps a_i and the running flag as the Acquisition step section states. test_acquire_status checks them against the rule applied to each run's own modes, and the model only through its stage lines. |
| 11 | Is the classify line written for a pass that leaves the delay, or moves it by up to two taps, so that no peak load follows? | Yes, after every passing search line while ``load_enable`` is set (search_in_track, search_shift, stage_search_keep). |
| 12 | Bits 7, 23:20 of ``acquire`` hold no field. Are they kept? | They are kept within the 24 bits and never read. The model program has no read-back, so no case can tell. |
| 13 | The classification has no input at its threshold: N and P are sums of two squares, and 32 N = 23 P would give 23, a prime of the form 4k + 3, an odd power in one of them. Whether the edge belongs to bin 1 (as written, >=) or bin 0 cannot be seen in any output. | The reference takes >= as written. test_classification_at_the_threshold checks it on powers that no input gives, and load_bins brackets the edge from both sides within 3 · 10^-5 of P. |
| 14 | At lags 0 and 63, which neighbour does the classify line show? | The one that exists, because P[-1] = P[64] = 0 as for h. The bin stays 0 (load_bins entries 4 and 5). |
| 15 | ``load_enable`` "is read in the period of the decision". Does a write that applies in that period count? | Yes, because writes apply before the sample is processed (load_write, entry 6). A write in the switch period does not change the bin (entry 7). |
| 16 | Which reset value of ``acquire`` holds? | Settled: 0x000066 in both the core block registers and the Model program chapter (Acquisition step and training). |

Two rules were read literally and are tested as such. A switch decided before a link-path restart is applied W periods after its decision, with the hold counter still running (restart_warmup), because nothing in the restart rule cancels it. In SEARCH and IDLE an entry that passes at its own delay still gets a peak load, and the switch counts for the spacing of its stream like any other (load_bins entry 15 gets a window of bin 1 that way).

A core reset in the middle of a run cannot be expressed in the model's input files, so the model unit tests cover a reset only at the start of a run. A restart in the middle of a warm-up and in the middle of a first stage is covered. For the same reason no case resets the core during a first stage, and the cleared stage is checked only from reset, where every case writes no stage line before its first TRACK. ``acquire_status`` is in no output file of the model, so the stage lines of the event file stand in for it (point 10).

The rounding of the window factors, against truncation, shows in the weights of the probe only where it carries a multiplier weight across a step of 128. The peak of load_bins entry 0 is chosen so that it does, and test_window_rounding_shows_in_load_bins keeps it so.
