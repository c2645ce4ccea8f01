# Transmit headers through a launch_offset write

## Case

The interface document (Transmit link) requires the sync header of every transmit word to alternate from the previous word's, with 01 on the marked word, and every word to leave whole up to the lanes held low at a word boundary. The case `launch-header` (`launch_header` in the top-level testbench) brings the link up with `launch_offset` 164 and runs the output for 256 samples. The host then writes 165, 164 and 200 through the UDP register path, each while the output runs, and waits for the link-up at the new offset and 256 more samples after each.

The other stop cases disarm the transmit checker when they disturb the link, so no header of the words between the write and the stop was checked. Here the checker must be locked and armed before each write, and it stays armed across it. With its new setting `low_ends_run`, a word on the checker's grid with all six lanes low ends the armed run without an error and disarms the checker until the next link-up arms it again, so the start stages that follow are left to the usual checks. A repeated header fails the alternation test and counts as an armed header error, as a break of parity counts as a parity error. After each write the case requires the lanes low at a word boundary within 400 us and no header or parity error from the write to that point. The case takes 44 to 50 s.

## Cause

`rtl/proto/link_tx.v` takes the header at every word start from `(slot[0] && !frame_reset) ^ launch_slots[0]`, with the live `launch_slots`. A write of an odd change flips the parity inside a run, so the word after the write repeats the header of the word before it. An even change leaves the parity alone.

## Results

| RTL | 164 to 165 | 165 to 164 | 164 to 200 | Case |
|---|---|---|---|---|
| 0fffa19 | 1 header error | 1 header error | none | MISS, 33 passed, 3 failed, 46 s |
| local copy, header parity taken from `launch_slots` only while the lanes are low (`!sending`) | none | none | none | ok, 36 passed, 44 s |
| da8060f, header parity taken from `launch_slots` only while the lanes are low (`!aligned`), and a launch off the parity taken as a fault | none | none | none | ok, 36 passed, 39 s |
| local copy, header parity taken whenever no sample word leaves (`!outgoing_valid`) | 1 header error, stop not seen | 1 header error, stop not seen | none | MISS, 31 passed, 5 failed, 40 s |

On 0fffa19 the first word after each odd write repeats its header (lane 5 reads 0x8800 after 0x8000):

    564498000 tx checker: header error, lanes 880080008000800080339c7d after 80008000800080008035bc00
    634400000 pass: lanes held low at a word boundary after the write of launch_offset 165 (69.0 us)
    634400000 FAIL: headers alternate and parity holds from the write of launch_offset 165 to the stop (1 header, 0 parity errors)
    1137312000 tx checker: header error, lanes 700040024e125fe34d845fed after 68004001561e42175b88509a
    1208200000 FAIL: headers alternate and parity holds from the write of launch_offset 164 to the stop (1 header, 0 parity errors)
    1781000000 pass: headers alternate and parity holds from the write of launch_offset 200 to the stop (0 header, 0 parity errors)
    2303000000 FAIL: transmit headers alternate (2 errors)

With the parity held while the lanes carry words, every write reaches the stop with no error, the links come up at 2,690.5 bit periods for K = 165 and 3,250.5 for K = 200, and the frames at K = 164 match the model. The second copy keeps the parity through the sample words but takes it up again in the idle words that follow the framer fault, so the idle word before the stop repeats its header (0x4000 on every lane twice). The checker then loses its lock, and the lanes go low before it locks again, so the stop is also reported missing. Neither copy was committed. The committed mend (da8060f) takes the parity while the lanes are low, as the first copy does, and passes the case with stop-launch beside it, and again at b47b027 with every other case of the list (36 passed, 53 s).

## Not checked

The checker sees only words on its own grid, and after a header error it needs eight good words to lock again, so only the first broken word of a run is counted. A word cut before its header bits has all lanes low and would pass as a stop at a word boundary. The latency of the links at 165 and 200 is excused from the 2,674.5 check and their frames are not compared with the model, as in the stop-launch case. A change from 200 back to 164 was not run in this case.

## Other cases

The other 17 cases of tests/cases/top_ci.list were run once with the changed testbench and checker on the RTL of 0fffa19 (`tb/top/run_cases.py --jobs 3`, 6 min 46 s), and all passed. The 27 loopback cases and plants of tests/cases/top_loop.list passed as well. The gate-level build was not run.

| Case | Checks passed | Time |
|---|---|---|
| relink | 110 | 221 s |
| linkup | 68 | 161 s |
| drift-short | 34 | 31 s |
| clock-loss | 43 | 40 s |
| shift | 20 | 18 s |
| relink-route | 63 | 98 s |
| replay | 35 | 188 s |
| register-rules | 64 | 51 s |
| trace-rules | 41 | 17 s |
| replay-link-down | 36 | 49 s |
| stop-rx-reset | 27 | 28 s |
| stop-relink | 29 | 37 s |
| stop-marker | 26 | 37 s |
| stop-launch | 24 | 32 s |
| stop-tx-reset | 36 | 47 s |
| stop-clock-loss | 27 | 45 s |
| replay-command-first | 37 | 56 s |
