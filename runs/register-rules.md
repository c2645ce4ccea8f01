# Register rules where requests meet

The interface document listed the outcome wherever two requests meet on one register, and many of those rules had no test. Four benches now cover most of them: the new register rules bench (`make test-regs`), the register bridge bench (`make test-regbus`), the Ethernet bench (`make test-eth`, run `mac_control`) and two new top-level cases (`make test-top`, cases `register-rules` and `trace-rules`). All of them are in CI. The two top-level cases took 39 to 49 s and 15 to 21 s on the shared machine, and `make -j2 ci` passed at commit 09c4614 in 13 min 19 s beside other jobs (load average about 15).

## mac_control

A write that set bit 0 or bit 1 of `mac_control` held the receive side or the PHY in reset until sys_rst. Every request arrives through the PHY and the receive side, so the host cut itself off and only the button or a power cycle brought the prototype back. Refusing such writes would leave the bits without a use, because no write arrives any other way. The bits now clear themselves 2^21 sys_clk cycles (16.8 ms) after the write that set them (commit e4cb298). The bench runs the unit with `HOLD_BITS` = 13 and checks the hold to the cycle:

    pass: receive reset bit cleared itself after 8192 cycles, expected 8192
    pass: PHY reset bit cleared itself after 8192 cycles, expected 8192
    pass: a write of 0 ends the PHY reset at once (225 cycles)
    PASS control

With the time-out removed in a copy of the unit, the run stops at its watchdog (`FAIL: finished within the watchdog`).

## Bus latency

The latency table of the interface document had been counted from the RTL. `register-rules` now measures each row once at the Ethernet unit's bus port, with the links up and the trace idle (commit f85e37c):

| Target | Counted | Measured |
|---|---|---|
| refused by the decode | 2 | 2 |
| sys block, read and write | 9 | 9 |
| trace block, read and write | 7 | 7 |
| MAC block, read and write | 8 | 8 |
| trace window, refused write | 7 | 7 |
| header words 0 and 100, word 40 | 8, 9 | 8, 9 |
| SDRAM word not held, then held | about 62, 10 | 59, 10 |
| rx read, rx write | 16 to 18, 14 to 17 | 16, 15 |
| tx read, tx write | 14 to 17, 13 to 15 | 15, 14 |
| core read, core write, `entry_state` read | 19 to 23, 19 to 25, 22 to 25 | 20, 20, 23 |

The SDRAM word before initialization was not measured, because the case starts after link-up, long after the SDRAM is initialized.

## Other rules

| Rule | Check | Bench |
|---|---|---|
| `reset_pulse` written during a pulse | bits add, 16 cycles restart, also for 0 | `make test-regs`, `pulse` |
| counter clear in the cycle of an event, every rx and tx counter | reads 0, counts again after | `make test-regs`, `clear` |
| sys block access in the first cycle after sys_rst | `id` read, `scratch` and `reset_pulse` written, answered in cycle 2 at the block's port | `make test-regs`, `first` |
| access behind a timed-out bridged write | error within one cycle, write lands later or never after a reset | `make test-regbus` |
| `launch_offset` 164 to 165 and back while the output runs | one fault and one launch each, 2,690.5 and 2,674.5 bit periods | `register-rules` |
| two `mu_track` writes in a stall | second value holds, two events with one sample index | `register-rules` |
| force TRACK during a stall, then core_rst | event reported, TRACK never entered after the restart | `register-rules` |
| trace settings during capture | a marker passes without the marker trigger, P stays 100 | `trace-rules` |
| arming during capture and during readout | the header shows the new trace at once, the first stored samples are overwritten, one arming | `trace-rules` |
| trigger and stop during readout | status and header words 0 to 9 unchanged | `trace-rules` |
| stop and trigger in one write | stopped, not triggered | `trace-rules` |

A staged core command cannot meet core_rst from the bus, because the core acknowledges the write only after it completes and core_rst is requested by a later write. Two arming commands within one pending arming were tried in `trace-rules` with the forwarded clock stopped, and the first arming completed before the second command arrived (`trace_status` 0x3, two armings), because an arming waits only for the SDRAM client and the record path, not for a sample. That check was dropped, and the rule stays untested.

## Failures seen

Each new check was seen to fail once. The top-level checks failed on a wrong expectation given by `+plant`, and the unit checks also on a fault in a copy of the RTL.

| Check | Bad input | Failure |
|---|---|---|
| `pulse` | copy of regbus_sys that does not restart the count | `rx 16 and tx 14 cycles, expected 18 and 16` |
| `clear` | copy of link_tx with the fault count winning over its clear | `tx fault cleared in the cycle of an event reads 3, expected 0` |
| `first` | `+plant=first` | `id read in the first cycle after sys_rst: data 47455101 in cycle 2, expected 00000000 in cycle 2` |
| stale write | copy of regbus_bridge that does not refuse while the write is posted | `access 0 behind the timed-out write timed out after 4096 cycles` |
| `mac_control` | copy of eth_unit without the time-out | watchdog |
| bus latency | `+plant=bus_latency` | `sys block read 00000000: ok, answered in cycle 9, expected 10 to 9` |
| `launch_offset` | `+plant=launch_offset` | `latency with K = 165 is 2690.50 bit periods over 3 markers, expected 2674.50` |
| command behind core_rst | `+plant=command` | `the reset cleared the command, mode 3 after the restart` |
| two writes in a stall | `+plant=two_writes` | `two mu_track writes in a stall: reads 7` |
| trace settings | `+plant=trace_settings` | `a marker passed and the trace kept the register trigger and P = 100 (status 00000003, P 200)` |
| stop and trigger | `+plant=stop_trigger` | `stopped and not triggered (status 0000000d, header flags 00000200)` |

## Not checked

The full 16.8 ms hold of `mac_control`, the trace order of two configuration records with one sample index, whether the 0x84 record of a stop and trigger is stored, and the rules that the interface document still marks untested: two hosts in turn, two whole requests in one datagram, a full request queue, a core write in the period of a re-centering switch, `recenter_enable` cleared during a warm-up, `search_ratio` written during a search, two arming commands within one pending arming, and a window read that meets a refresh.
