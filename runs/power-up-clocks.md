# Power-up with the link clocks running before the first reset

## Case

The `power_up` case of the top-level testbench starts every register and memory from a random two-state value (`+verilator+rand+reset+2`). It now also starts the front end at time 0, so the forwarded clock and legal frames reach the design before the first osc_clk edge and before `sys_reset_request` rises. The 25 MHz reference runs from time 0 as in every case, `reset_n` is released at 2 us as before, and nothing else is driven early. The other cases keep the old order, in which the front end starts only after the register bus has answered.

The case records the first edges of rx_clk, core_clk and osc_clk and the rise of `sys_reset_request`. It fails unless rx_clk has an edge before the first osc_clk edge, because a start state that holds the rx divider until the reset tests nothing early. What the core takes in before `sys_reset_request` rises is start state, not input, so the core input log is cleared at that point. The rest is unchanged: link-up, 2,048 samples, the comparison with the model, the latency and every word on the transmit lanes. A run in which no output frame is launched fails on the link-up and on the count of compared words. Each run takes 11 to 15 s.

## Cause

Before this change rx_clk and core_clk first ran after every domain reset had been asserted, so a check that reads state which only its reset defines could not fire before that reset in any CI case. With the front end running from time 0, rx_clk has its first edge at 1.2 to 6 ns in most start states, about 345 ns before the first osc_clk edge.

## Results

Verilator start seeds 1 to 20 on the RTL of 0fffa19, front end from time 0:

| Start seeds | Outcome |
|---|---|
| 2, 14 | stopped at 1 ns by `link_rx.v:464` |
| 20 | stopped at 1 ns by `link_rx.v:476` |
| 13, 16 | stopped at 6 ns by `link_rx.v:476` |
| 3, 5, 6, 9 to 12, 15, 17 to 19 | pass, no check fires |
| 1, 4, 7, 8 | rx divider started late (first rx_clk edge at 346.3 or 356.3 ns), the case fails its rx_clk check |

So 9 of 20 fail, 5 of them in an RTL check. The committed cases use start seeds 2 (`power-up-1`) and 13 (`power-up-2`), one for each of the two checks:

    [1000] %Fatal: link_rx.v:464: Assertion failed in tb_top.dut.u_link.receive: tb_top.dut.u_link.receive: extractions in consecutive cycles while a hunting lane checks the header alternation formed a cycle ahead
    [6000] %Fatal: link_rx.v:476: Assertion failed in tb_top.dut.u_link.receive: tb_top.dut.u_link.receive: the word delay of lane 0 changed between its extraction and the checks that use it
    power-up-1                   MISS  0 passed, 0 failed  0 s
        no closing summary line (status 1)
    power-up-2                   MISS  0 passed, 0 failed  0 s
        no closing summary line (status 1)

The coverage build of the testbench (`make coverage-top`) stops the two cases at the same lines and times.

To see that the testbench passes once these checks wait for their reset, a local copy of link_rx.v was run in which both checks also require a simulation register that rx_rst sets. It was not committed. Seeds 2, 13, 14, 16 and 20 then pass, and 16 of the 20 seeds pass. The four seeds with a late rx divider fail the rx_clk check as before.

    498600000 pass: rx_clk edge at 1.2 ns, before the first osc_clk edge (345.6 ns) and sys_reset_request (345.6 ns)
    no core_clk edge before sys_reset_request, the first at 29399.0 ns
    power-up-1                   ok    20 passed, 0 failed  15 s
    power-up-2                   ok    20 passed, 0 failed  14 s

## Not reached

No core_clk edge came before `sys_reset_request` in any of the 20 seeds, so the checks of eq_ctrl, eq_entry and eq_slice that fire at early core_clk edges were not reached by this case. The first osc_clk edge is at 345.6 ns in every seed, because the start phase of lib_osc does not follow `+verilator+seed`. The link PLL model needs 64 forwarded clock periods (320 ns), its restart hold and a first rise of at least half a period before link_core_clk runs, which brings it to about the same time, and it runs at all only where the start state has the link PLL out of reset. In every seed core_clk first ran from the reference PLL, at 29,399 or 29,419 ns. The case therefore reports the first core_clk edge and does not require it to be early.

A start seed gives another start state when registers are added to the design, since the random values are drawn in declaration order. If a change of the RTL moves the rx divider of a committed seed to a late start, the rx_clk check fails and the seed is to be chosen again.

The other CI cases were run with the same testbench and passed (Transmit headers through a launch_offset write, Other cases).

The stopped output (no frame launched after a check fires) was not seen, because a `$fatal` ends a Verilator 5.046 run, and `+verilator+error+limit` does not hold it off (tried on seeds 2, 13, 14, 16 and 20).

## After the mend

With every simulation check held off until a clock edge inside its own reset (runs/power-up-checks.md), both committed seeds pass at 7763736 and at b47b027 in `make test-top`, and the rx_clk of both still has its first edge before the first osc_clk edge:

    power-up-1                   ok    20 passed, 0 failed  11 s
    power-up-2                   ok    20 passed, 0 failed  12 s
