# Trace stop while no samples flow

The Trace format chapter said that a stop keeps every record taken before it, also one at the index after the last sample. A stall releases every sorting buffer entry except the core events of the next sample, and those wait for that sample. A core write taken while no samples flow is keyed to the first sample after the stall, so a trace that stops before that sample never receives it. The write applies from that sample on, and the stopped trace does not hold that sample, so its replay is the same with or without the record. A trace armed before samples flow again holds it at its own t = 0. The RTL is left as it is. The Trace format chapter (Capture) and the interface document (Capture) now say that a stop keeps the trace's own records taken before it, and that a core event is kept only by a trace that holds its sample.

## Probe

Verilator 5.046, commit ace0e7d, top-level testbench with two probe cases that are not kept in the tree, because the change is to the documents alone. Each case runs with top_relink.ini. The link is stopped by writing 2 to `reset_control`, and `mu_track` is written with 6.

| Run | Steps | Header word 2 | Last sample | Records |
|---|---|---|---|---|
| stop while down (seed 15) | arm with `trigger_select` 0 and P = 100, trigger bit 300 samples later, link down 300 samples after that, `mu_track` 5 us later, stop 10 us later | 0x384 | 735 | 0x84 at 389, 0x04 at 537, 0x80 at 687, 0x82 at 735, no 0x01 |
| link back before the stop (seed 15) | as above, with the link back up and 64 words run before the stop | 0x384 | 3054 | 0x82 at 735, then 0x81, 0x80 and 0x01 at 736 |
| arm and stop in one stall (seed 16) | link down, arm, `mu_track`, stop, 5 us apart | 0x200 | none | none |

    PROBE stop while down: flags 00000384 T 389 F 289 last 735 records 4
    PROBE stop after return: record 01 at t 736
    PROBE arm and stop in one stall: flags 00000200 T 0 F 0 last 0 records 0

Each probe passed every check of the testbench (24, 24 and 22). The probes checked only the records listed. They were not run at any other seed or with another trigger selection.
