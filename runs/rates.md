# Rate runs

`make -j4 test-rates` (mk/rates.mk) runs four top-level cases of `tests/cases/top_rate.list` and one trace unit run, and `scripts/check_rates.py` reads their logs, prints the table below and fails when a figure misses its target or is missing from its log. The table is the script's output for the runs at the clock limits of the specification (Clocks and resets, Clock limits), made by `make -j4 test-rates` with the testbench of commit 253bbcc on the RTL of the release, commit fd8841e, which no later commit changes. The runs took 583 to 891 s each, four at a time on a machine shared with other simulations, and the whole target took 27 minutes.

| Rate | Target | Result | Figure | Length simulated | Wall time | Run |
|---|---|---|---|---|---|---|
| samples in and out, 4 antennas and 4 streams | 25.002500 Msps at the front end's offset, within 1 ppm | met | in 25.002500, out 25.002500 Msps (front end +100 ppm, reference -100 ppm, PHY +100 ppm), 991219 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.40024 Gb/s, 976568 samples | 39.6 ms of core input | 891 s | rate-stream-fast |
| samples in and out, 4 antennas and 4 streams | 24.997500 Msps at the front end's offset, within 1 ppm | met | in 24.997500, out 24.997500 Msps (front end -100 ppm, reference +100 ppm, PHY -100 ppm), 991218 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.39976 Gb/s, 976571 samples | 39.7 ms of core input | 814 s | rate-stream-slow |
| samples in and out, 4 antennas and 4 streams | 25.010000 Msps at the front end's offset, within 1 ppm | met | in 25.010000, out 25.010000 Msps (front end +400 ppm, reference -100 ppm, PHY +100 ppm), 991219 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.40096 Gb/s, 976565 samples | 39.6 ms of core input | 777 s | rate-stream-grid |
| trace capture into the SDRAM | 2.40024 Gb/s, the input at +100 ppm, no sample lost | met | 2.40024 Gb/s taken (core_clk +100 ppm, sys_clk -100 ppm), 5526025 samples captured of 5526100 offered in the window, 5505024 kept, the whole region, flags 00000384, none lost, every one read back equal; sdram 2.4338 of 3.9630 Gb/s available with refresh, busy 70.2 %, 31572 refreshes, longest gap 7.329 us, sample buffer peak 102 of 2048 words | 221.0 ms of capture | 891 s | trace-fill |
| register writes, one at a time | none stated | no target | 555.556 kwrites/s, 2000 writes, 2000 exchanges, prototype 0.510 us and host 0.074 us from frame end to frame start | 3.60 ms | 583 s | rate-ethernet |
| register reads, one at a time | none stated | no target | 555.556 kreads/s, 2000 reads, 2000 exchanges, prototype 0.510 us and host 0.074 us from frame end to frame start | 3.60 ms | 583 s | rate-ethernet |
| register reads in bursts of 256 | none stated | no target | 8366.013 kreads/s, 25600 reads, 100 exchanges, prototype 21.160 us and host 0.031 us from frame end to frame start | 3.06 ms | 583 s | rate-ethernet |
| trace readout | none stated | no target | 29.653 MB/s, 1203188 bytes, 1180 exchanges, prototype 24.894 us and host 0.118 us from frame end to frame start | 40.58 ms | 583 s | rate-ethernet |

The runs are made by `make -j4 test-rates`, or one at a time by `make rates-rate-stream-fast`, `rates-rate-stream-slow`, `rates-rate-stream-grid`, `rates-rate-ethernet` and `rates-trace-fill`, and judged by `python3 scripts/check_rates.py --runs build/rates`. The derivations below were made on the first runs (see Earlier runs), and the Ethernet figures of this run equal them within 1 ns per exchange.

| Figure | Derivation from the run |
|---|---|
| 1.80 us per single access | request frame 0.58 us on the wire, 0.51 us in the prototype, answer frame 0.62 us, 0.07 us in the testbench's host |
| 30.6 us per burst of 256 register reads | 21.2 us in the prototype (83 ns per register bus read), answer frame of 1,094 bytes in 8.8 us |
| 34.4 us per trace burst of 255 or 256 words | 24.9 us in the prototype, where the SDRAM chunk fetches add 3.7 us to the register bursts, and the answer frame |
| 2.3 s for a full trace | 64 MB at 29.65 MB/s |
| SDRAM use during capture | 70.2 % of the cycles busy against about 61 % in the Sizes and margins chapter, because the writer takes the sample buffer out in bursts of 50 words on average (16,809,148 words in 334,582 activates, buffer peak 99 words) instead of full pages of 512, and every burst costs its activate, recovery and precharge |

The stream runs use a channel of 489 whole frames without drift (`tests/cases/top_rate_stream.ini`) and the `drift` case, so the core takes the file in one run from the first marker after link-up to the end. The front end's offset is constant (`+fe_wander_ppm=0`), and the trace is armed over Ethernet right after link-up with the register trigger and a pre-trigger depth of the whole region. Each stream run compares every output frame with the model bit for bit, as every top-level case does. The rate figures come from the simulated times of the samples: launched words at the front end, accepted inputs at the core's ports (the last 8, which drain the receive bridge after the front end has stopped, are left out) and transmit words at the pins, from the first to the last one compared with the model. Wall times were taken on a machine shared with place-and-route and other simulations. In these runs the top level simulated 45 to 51 us per second of wall time, about 1,100 to 1,300 samples per second, and not thousands.

## Clock offsets

The limits are those of the specification (Clocks and resets, Clock limits): ±100 ppm for the forwarded clock, the 25 MHz reference and the PHY's receive clock. The stream runs take the front end to +100 and -100 ppm with the reference at the other end and the PHY at the front end's sign, and a third stream run puts the front end at +400 ppm, beyond its limit. The trace unit bench runs core_clk at +100 ppm and sys_clk at -100 ppm.

Every delay of the testbenches is rounded to the 1 ps precision of the simulation. That is 400 ppm of a bit period, 250 ppm of the PHY's half period and 50 ppm of the reference's. Up to commit 8df3e66 the front end waited each bit period from the rounded time of the last bit, so any offset below 200 ppm ran at exactly 2.500 ns, and the front-end offsets of the CI cases (the default -25 ppm with 40 ppm of wander, and -150 ppm in `clock-loss`) never reached the link. A run without the rate runs' option `+exact_clocks` showed it:

```
rate: clocks front end 150.0 ppm, reference 35.0 ppm, PHY -60.0 ppm
rate: front end launched 16384 samples over 655.320 us, 25.000000 Msps
```

The PHY model and the reference rounded their half periods in the same way, which dropped any PHY offset below 125 ppm and moved the reference's in steps of 50 ppm, so the earlier runs gave the PHY ±250 ppm. Since commits e6aad8c and 2800f21 the front end, the reference and the PHY model time every edge from its ideal time in every case, so each offset holds on average with ±0.5 ps of jitter, and `+exact_clocks` is gone from the top-level testbench. The top-level CI cases now run the front end up to each end of its limit: `linkup` at +60 ppm and `clock-loss` at -60 ppm, each with the default 40 ppm of wander, and the reference at the other end of its limit. The full-length list's `clock-loss-2` and its two planted cases moved to the same offsets, and at commit 253bbcc the case passes and both plants are caught (`tb/top/run_cases.py` on those three lines). The rest of the full-length list was not run again. The trace unit bench keeps its own `+exact_clocks` option.

## Lane 0 errors at +150 ppm

The stream run at +150 ppm on exact periods had missed twice. At commit 6647126, 5,768 of lane 0's 980,952 words (0.59 %) failed their header or parity check and the receive path realigned once, and at the release commit fd8841e 2,990 core inputs differed from the launched words. Short runs failed the same way at +150, +200 and -200 ppm, always on lane 0. A receive path that loses margin at some offsets would look the same, so the first wrong word was traced.

### Trace

A copy of the top-level testbench with a probe was built at commit 8df3e66 and run on the `linkup` case (seed 4) with `+exact_clocks +fe_ppm=150 +fe_wander_ppm=0 +ref_ppm=-150 +phy_ppm=250`, where lane 0 failed from 8.3 ms on. The probe kept every change of lane 0's pad, of its input delay output (0 taps), of rx_eclk, of the IDDRX2F's registers and of the lane's word, and printed the last 400 at the first lane 0 word that failed its check while aligned. The probe is not kept in the repository. Each line shows the registers as they were before the edge of its own time step. Times are in ns, and `ideal_last` is the front end's ideal start of the bit it had just launched.

```
8318923.2540 pad0=0 bits=3288638 ideal_last=8318923.2522
8318924.5020 eclk=0 rise=1 new=11 old=10
8318927.0020 eclk=1 rise=1 new=01 old=11
8318929.5010 clk_p=0
8318929.5010 pad0=1 bits=3288640 ideal_last=8318928.2515
8318929.5010 eclk=0 rise=0 new=01 old=11
8318929.5010 delayed0=1
8318932.0010 eclk=1 rise=0 new=00 old=01
8318991.9920 lane 0 bad word 78b1 hdr_err=0 par_err=1
```

Lane 0's bit 3288639, a 1, was launched at 8318928.2515 but reached the pad only at 8318929.5010, 1.2495 ns late and in the same time step as the falling edge of the forwarded clock. The falling-edge pair of the IDDRX2F model took the old 0 there (`new=00` at the next rising edge). The pair entered the gearbox word at 8318932.0010 and the lane's word extracted at 8318991.9920, which failed its parity check. The input delay passed the pad through unchanged. Over the 312 ns that the probe kept, 37 of lane 0's 59 changes came 1.8 to 1,249.5 ps after their ideal start and none came early. Only the one above landed on a clock edge.

### Cause

The bit was launched wrongly by the testbench, and the RTL sampled exactly what its pin showed. Lane 0 has no fractional skew, so the front end wrote its bit after a wait of the ideal start less the current time. On exact periods that wait was often between 0 and 0.5 ps and rounded to zero. After such a computed zero delay, Verilator 5.046 passes a bit that the process then writes to its output port on to the design only at the model's next event. When no other lane changed in the same bit, that event was the clock edge half a bit later, where the pin and the sampling register changed in one time step. Two small tests showed the mechanism apart from the design:

- a module that writes one bit of its output port after `#(d)` with d = 0.38 ps, and then waits 1.25 ns: the parent saw the change only 1.25 ns later in Verilator 5.046, also with `--sched-zero-delay`, and at once in Icarus Verilog.
- the front end alone at +150 ppm for 100 us: 10,536 of lane 0's 21,336 changes came more than 1 ps off their ideal time with `+exact_clocks`, none without it, and none with the fix.

The other lanes start 50 to 360 ps into the bit, so their waits never round to zero. Whether a late change on the clock edge gives a wrong bit depends on the order in which the simulator evaluates the two, so the error rate can differ between offsets and seeds.

### Fix

The front end now rounds every wait to whole picoseconds and skips one that rounds to zero, so a pin is written either after a real delay or at once (commit e6aad8c). It times every bit from its ideal start in every case. No RTL was changed.

| Run | Before | After |
|---|---|---|
| `linkup`, seed 4, front end +150 ppm, reference -150 ppm, PHY +250 ppm | 4 checks fail, 2 input runs differ from the launched samples, no link-up within 800 us after a header error burst (8df3e66) | 67 passed, 0 of 43,484 inputs differ (2800f21) |
| `rate-stream-fast`, seed 31, the same clocks, 1,001,472 samples launched | 5,768 inputs differ and one realignment (6647126), 2,990 differ (fd8841e) | met, 0 of 991,227 inputs differ, 989,015 outputs equal to the model bit for bit, one run, 1,121 s (2800f21) |
| link bench at +150 and -200 ppm | no front-end offset in the bench | both pass, least sampling margin 1.249 ns (ca2b308) |

The run at +150 ppm was made with the top-level testbench of commit 2800f21 by `tb/top/run_cases.py`, on a list that holds the former `rate-stream-fast` line without `+exact_clocks`, and `scripts/check_rates.py` judged it met:

```
rate: core input content, 0 of 991227 samples differ from the launched words, by lane 0 0 0 0 0 0 0 0
rate: core input 991219 samples in 1 runs over 39642.774 us, 25.003750 Msps, 0 gaps over 60 ns, 8 more after the front end stopped
rate: transmit 989015 samples over 39554.627 us, 25.003750 Msps, 989015 compared with the model, 0 breaks
```

### Link bench check

The link bench had no front-end offset at all and waited fixed 1.25 ns steps, so a receive path that lost margin at an offset could not show there. Its front end now takes `+fe_ppm`, times its bits from their ideal starts, and the core clock and the latency check follow the offset (commit ca2b308). Every change at an IDDRX2F data input is checked against each rx_eclk edge, and a change closer than 0.32 ns, the pin setup and hold of the receive budget, stops the bench. Two runs of `make test-link` take the relink test to +150 and -200 ppm, the offsets where the lane 0 errors had appeared, and every run prints its least margin (1.249 ns at +150 ppm, 0.750 ns in the skew test, whose lane 5 is 20 taps late). `make test-link-plants` resets lane 3's delay target to 44 taps (1.1 ns) in a copy, and the check stops the copy at +150 ppm as soon as the lane's delay has stepped to 38 taps:

```
sampling-margin: caught, [3853000] %Fatal: tb_link.sv:399: Assertion failed in tb_link.unnamedblk16: sampling margin: lane 3 changed 0.300 ns before an rx_eclk edge, inside the 0.32 ns window
```

A plant of the old front-end waits was tried in the link bench and not caught, because its front end writes every lane right after a wait of a whole bit, so no wait there rounds to zero. It was dropped. The check watches the pins in simulation only and says nothing about the device's own margin, which the LVDS receive budget covers (runs/top/io-budgets.md).

## Trace capture over the whole sample region

The trace unit bench's `fill` test streams samples at the full input rate (one every second core_clk, no stalls, 1 % core events and a marker every 2,048 samples), arms the trace with a depth of N_trace - 1,000 and the register trigger, triggers after N_trace + 20,000 samples and lets the capture stop by itself 999 samples later, so that the kept samples are exactly the whole region. It then reads back every stored sample (16,515,072 window reads), every record and the header, and checks them against what was sent. core_clk runs at +100 ppm and sys_clk at -100 ppm on exact periods (+150 and -150 ppm in the runs before commit 253bbcc). The SDRAM figures are counted on the pins from the arm command to the stopped flag, and the bandwidth available is 32 bits per sys_clk cycle less tRFC (8 cycles) for every auto refresh.

The first fill run (commit 400693e) captured at the full rate without a lost sample, but every read-back failed:

```
rate: capture of 5525025 samples (5525125 offered) in 0.220972 s, 25.0033 Msps, 2.40032 Gb/s
rate: sdram 16806271 words written, 864 read, 2.4339 Gb/s used of 3.9628 Gb/s available with refresh
fill: sample 20049 at ring 20049 reads a571024f dbb04780 dbb04780, expected index 2775646799
1542609491000 FAIL: fill: 5504976 samples read back equal to those sent (5504976 errors)
```

The bench made sdram_read_clk as a copy of sys_clk delayed by half a period. On an exact period that copy lands up to a picosecond away from the opposite sys_clk edge, so the capture flip-flops took read data a cycle early or late. The `basic` test failed in the same way with `+exact_clocks +sys_ppm=-150` and passed with `+sys_ppm=0`. On exact periods the bench now drives the read clock as the inverted sys_clk, and `basic` passes with the offsets. The default clocks are unchanged. That run also used a depth of N_trace - 1, at which the unit's first sample (20,049) was 48 samples later than the header formula of the specification (Trace format, Capture) gives (20,001). The trigger record reached the writer 48 samples after its sample, and those samples had overwritten the oldest ones. The section says that for a depth above N_trace - 257 the formula covers a late trigger, but with the capture ending at T it does not. This was not pursued further, and the fill test now keeps the 256-sample margin.

## Trace stop with no samples flowing

A first short run stopped its trace after the front end had stopped. The stopped flag was still clear 100 us later, and the header showed flags 0:

```
831462000 FAIL: trace stopped without overrun or lost records (status 00000003)
rate: trace flags 00000000, samples 0 to 3753, ring address of the last 3753, 8 records
```

The unit ends a stop only once a record beyond the stop has passed (`records_beyond` in `trace_unit.v`), and with the link down no record follows. The specification (Trace format, Capture) says that a stop ends after the last sample that has reached sys_clk, so this looks like a fault of the unit, but the run did not wait longer than 100 us. The rate runs stop their trace six frames before the end of the stimulus, while markers still arrive. No RTL was changed.

## Checks seen to fail

`check_rates.py` failed on each kind of bad input:

- a target raised above the figure, `python3 scripts/check_rates.py --runs build/rates --target stream_msps=25.001 --target capture_gbps=2.41 --target singles=600000`, which failed every run:

```
rate-stream-slow   MISS  40.2 ms simulated
    core input 24.996250 Msps against 24.997250 Msps
trace-fill         MISS  221.3 ms simulated
    capture 2.40036 Gb/s against 2.41036 Gb/s
rate-ethernet      MISS  55.5 ms simulated
    single writes: 555555.6 writes/s below the target 600000.0
check_rates: 0 of 5 runs meet their targets
```

- a log without a figure line, where the turn-around line of the trace readout was deleted from a copy of the Ethernet log: `trace readout turn-around not found in the log`
- the run at +150 ppm of the earlier runs, and every run while its log was still being written (`no exit status`, `closing summary not found in the log`).

The link bench's sampling margin check failed on its plant (Lane 0 errors at +150 ppm, Link bench check).

Two checks of the testbench failed on their first real input because they were wrong, and both were fixed before the final runs. The count of trace samples against the core inputs took the stop at its request, while the unit takes it up to 18 samples later (first runs of rate-stream-slow and rate-stream-grid, `976572 stored, 976554 accepted`), and it now takes the window from the request to the answer. The search for the first stored sample among the core inputs started after the arm command's answer instead of its request. The bench's read clock on exact periods is described above. The fill test's own checks (every sample read back, the whole region kept) failed in the first fill run, on the read clock and the late first sample. The turn-around figures at the RGMII pins and the rate lines of the trace unit bench were not seen to fail, except by a raised target.

## Not checked

The stream runs hold each offset constant, and the wander of the front end is exercised only by the CI cases. The Ethernet case runs the front end at its default offset, which does not matter to the sys_clk side. Its host answers within 0.1 us of an answer's last byte, far faster than a host on a network, so the register and readout figures are those of the prototype and the wire, and a real host's turn-around adds to every exchange. The protocol has no write burst, so writes are counted one at a time only. The trace is read out with the front end stopped. The whole sample region is filled only in the trace unit bench, whose core side is a generator at the full input rate. The top-level runs capture up to 976,572 samples. The requirements and the specification state no target for the register access and readout rates, so the script checks only that each figure is present and that every request got its answer without a retry.

## Earlier runs at ±150 ppm

Before the clock limits were specified, the runs took ±150 ppm for the front end and the reference, and ±250 ppm for the PHY, whose model then rounded any smaller offset away. Every run named here was made on the RTL of commit 6647126, which no commit of this record changes. The table is the script's output for the runs of this record's final state: the Ethernet case at commit 400693e, the three stream runs at commit 7b83db1 and trace-fill at commit 217a68c (each run again by its own target, `make rates-rate-stream-slow` and so on), all judged by the script of commit 03a4f2c. No testbench change after 400693e touches the Ethernet case, and none after 7b83db1 touches the top-level testbench. The whole target took about an hour with two runs at a time, the runs themselves 843 to 1,350 s each.

| Rate | Target | Result | Figure | Length simulated | Wall time | Run |
|---|---|---|---|---|---|---|
| samples in and out, 4 antennas and 4 streams | 25.003750 Msps at the front end's offset, within 1 ppm | missed | in 24.744560, out 24.769744 Msps (front end +150 ppm, reference -150 ppm, PHY +250 ppm), 980944 samples in 2 run, 1 gaps, 5768 differ from the launched words, 976534 out compared bit for bit, 2 breaks; trace of the run 2.37510 Gb/s, 966293 samples | 39.6 ms of core input | 1346 s | rate-stream-fast |
| samples in and out, 4 antennas and 4 streams | 24.996250 Msps at the front end's offset, within 1 ppm | met | in 24.996250, out 24.996250 Msps (front end -150 ppm, reference +150 ppm, PHY -250 ppm), 991219 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.39964 Gb/s, 976572 samples | 39.7 ms of core input | 1326 s | rate-stream-slow |
| samples in and out, 4 antennas and 4 streams | 25.010000 Msps at the front end's offset, within 1 ppm | met | in 25.010004, out 25.010004 Msps (front end +400 ppm, reference -150 ppm, PHY +250 ppm), 991219 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.40096 Gb/s, 976565 samples | 39.6 ms of core input | 1105 s | rate-stream-grid |
| trace capture into the SDRAM | 2.40036 Gb/s, the input at +150 ppm, no sample lost | met | 2.40036 Gb/s taken (core_clk +150 ppm, sys_clk -150 ppm), 5526024 samples captured of 5526276 offered in the window, 5505024 kept, the whole region, flags 00000384, none lost, every one read back equal; sdram 2.4338 of 3.9628 Gb/s available with refresh, busy 70.2 %, 31569 refreshes, longest gap 7.313 us, sample buffer peak 99 of 2048 words | 221.0 ms of capture | 843 s | trace-fill |
| register writes, one at a time | none stated | no target | 555.556 kwrites/s, 2000 writes, 2000 exchanges, prototype 0.510 us and host 0.074 us from frame end to frame start | 3.60 ms | 960 s | rate-ethernet |
| register reads, one at a time | none stated | no target | 555.556 kreads/s, 2000 reads, 2000 exchanges, prototype 0.510 us and host 0.074 us from frame end to frame start | 3.60 ms | 960 s | rate-ethernet |
| register reads in bursts of 256 | none stated | no target | 8366.013 kreads/s, 25600 reads, 100 exchanges, prototype 21.161 us and host 0.029 us from frame end to frame start | 3.06 ms | 960 s | rate-ethernet |
| trace readout | none stated | no target | 29.653 MB/s, 1203212 bytes, 1180 exchanges, prototype 24.895 us and host 0.117 us from frame end to frame start | 40.58 ms | 960 s | rate-ethernet |

## Release run

The rate runs were repeated as part of `make -k -j10 pnr full` on clean clones at commit ff1400b and at commit fd8841e, the release. At ff1400b every figure equalled the table above. At fd8841e, whose SDRAM controller keeps every register in its pin's I/O cell with a read latency of 6, `scripts/check_rates.py` printed the table below and `check_rates: 4 of 5 runs meet their targets`. The +150 ppm stream run now stays in one run with no gap and meets the sample rate exactly (25.003750 Msps), but 2,990 core inputs still differ from the launched words, so it stays a miss. The other figures are unchanged except the wall times, which were taken with ten jobs beside four place-and-route seeds. The +150 ppm miss was later traced to the testbench (Lane 0 errors at +150 ppm).

| Rate | Target | Result | Figure | Length simulated | Wall time | Run |
|---|---|---|---|---|---|---|
| samples in and out, 4 antennas and 4 streams | 25.003750 Msps at the front end's offset, within 1 ppm | missed | in 25.003750, out 25.003750 Msps (front end +150 ppm, reference -150 ppm, PHY +250 ppm), 991219 samples in 1 run, 0 gaps, 2990 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.40036 Gb/s, 976568 samples | 39.6 ms of core input | 585 s | rate-stream-fast |
| samples in and out, 4 antennas and 4 streams | 24.996250 Msps at the front end's offset, within 1 ppm | met | in 24.996250, out 24.996250 Msps (front end -150 ppm, reference +150 ppm, PHY -250 ppm), 991219 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.39964 Gb/s, 976572 samples | 39.7 ms of core input | 680 s | rate-stream-slow |
| samples in and out, 4 antennas and 4 streams | 25.010000 Msps at the front end's offset, within 1 ppm | met | in 25.010004, out 25.010004 Msps (front end +400 ppm, reference -150 ppm, PHY +250 ppm), 991219 samples in 1 run, 0 gaps, 0 differ from the launched words, 989015 out compared bit for bit, 0 breaks; trace of the run 2.40096 Gb/s, 976565 samples | 39.6 ms of core input | 611 s | rate-stream-grid |
| trace capture into the SDRAM | 2.40036 Gb/s, the input at +150 ppm, no sample lost | met | 2.40036 Gb/s taken (core_clk +150 ppm, sys_clk -150 ppm), 5526024 samples captured of 5526100 offered in the window, 5505024 kept, the whole region, flags 00000384, none lost, every one read back equal; sdram 2.4339 of 3.9628 Gb/s available with refresh, busy 70.3 %, 31568 refreshes, longest gap 7.329 us, sample buffer peak 103 of 2048 words | 221.0 ms of capture | 683 s | trace-fill |
| register writes, one at a time | none stated | no target | 555.556 kwrites/s, 2000 writes, 2000 exchanges, prototype 0.510 us and host 0.074 us from frame end to frame start | 3.60 ms | 460 s | rate-ethernet |
| register reads, one at a time | none stated | no target | 555.556 kreads/s, 2000 reads, 2000 exchanges, prototype 0.510 us and host 0.074 us from frame end to frame start | 3.60 ms | 460 s | rate-ethernet |
| register reads in bursts of 256 | none stated | no target | 8366.013 kreads/s, 25600 reads, 100 exchanges, prototype 21.161 us and host 0.029 us from frame end to frame start | 3.06 ms | 460 s | rate-ethernet |
| trace readout | none stated | no target | 29.653 MB/s, 1203212 bytes, 1180 exchanges, prototype 24.895 us and host 0.117 us from frame end to frame start | 40.58 ms | 460 s | rate-ethernet |
