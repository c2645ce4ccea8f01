# Open points of the specification

The reference in reference.py follows the Equalizer algorithm and Model program chapters. Where they leave a choice open, the reference takes the reading below. Points 1 to 3, 5 to 6 and 11 are not reached by any case. Point 4 is now settled by the Model program chapter in the reading below, which the model follows, so test_wait_events compares the wait events of the model and the reference. Points 8 and 9 are settled by later text of the two chapters, and the reference follows it.

| Point | Question | Reading taken by the reference |
|---|---|---|
| 1 | The sample procedure evaluates re-centering (step 7) before it steps the search (step 8). Is an entry evaluated in the period in which its own search starts? | Yes. The block starts in step 8 of that period. |
| 2 | A pass without a peak load completes in TRAIN in the period whose output marker reaches ``train_frames``. "Otherwise the mode is kept": the TRAIN in force, or the TRACK of the count? | The count is applied first and the pass keeps its result, TRACK. |
| 3 | Does the warm-up of a search switch count for "no other entry of stream i is warming up"? | Yes, every decided switch has a warm-up. |
| 4 | Which evaluations list a ``wait`` event, and what ends a wait? | An evaluation in which the entry's own conditions hold and the rule asks for a shift, while another entry of its stream warms up or the spacing holds the stream, lists a wait unless the entry already waits. The range is not checked while it waits. The next evaluation of the entry that its stream does not hold ends the wait. |
| 5 | A refusal in step 7 of the period in which a pass starts: counted before the flags are cleared in step 8? | Yes, in sample order, so the next refusal of the entry is counted again. |
| 6 | How is a write to a read-only ``entry_state[e]`` register named in a .cfg record? | Not accepted. No case writes one. |
| 7 | The LMS section puts the dead band at \|w_ext\| < 2^(S_leak + mu - 1). The update formula gives a zero leakage step for -2^(S_leak + mu - 1) + 2^S_leak <= w_ext < 2^(S_leak + mu - 1) + 2^S_leak when mu >= 1, so a negative weight within 2^S_leak of the stated edge still takes a step of +1. At mu = 0, where rnd is the identity, the band is 0 <= w_ext < 2^S_leak and a negative weight decays to zero. Which is meant? | The formula. test_dead_band checks every step against it, and the stated band only where both agree. |
| 8 | Does a lower ``mu_track`` end a staircase outside TRACK or with ``lms_enable`` cleared? | Yes, in the period of the write, as the Acquisition step section now states (stair_mu_track_paused). |
| 9 | Does a running staircase start or end a wait of an entry of its stream? | No. The stream is held as outside TRACK, so the entry is not evaluated at all, as the Model program chapter now states. |
| 10 | A stage end that reaches ``mu_track`` fits both the ``next`` and the ``end`` stage line of the event file. Are both written? | Only ``end``, one line per change of the stage or the running flag, which is what the model writes. |
| 11 | Bits 7:6, 11 and 15:14 of ``acquire`` hold no field. Are they kept? | They are kept within the 24 bits and never read. The model program has no read-back, so no case can tell. |

Two rules were read literally and are tested as such. A switch decided before a link-path restart is applied W periods after its decision, with the hold counter still running (restart_warmup), because nothing in the restart rule cancels it. In SEARCH and IDLE an entry that passes at its own delay still gets a peak load, and the switch counts for the spacing of its stream like any other.

A core reset in the middle of a run cannot be expressed in the model's input files, so the model unit tests cover a reset only at the start of a run. A restart in the middle of a warm-up is covered. For the same reason no case resets the core during a staircase, and the cleared staircase is checked only from reset, where every case writes no stage line before its first TRACK. ``acquire_status`` is in no output file of the model, so the stage lines of the event file stand in for it.
