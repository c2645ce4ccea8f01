# Ethernet unit runs

## Unit bench

`make test-eth` at commit ed48997 passes all eleven runs: basic, protocol, frames, resets, traffic with the PHY clock at +300 and -300 ppm, and the five protocol case files. The PHY clock is 100 to 300 ppm off nominal in every run.

Each check was seen to fail on a planted fault in a copy of the tree. The FCS fault was run together with the UDP one, which then ran alone in the frames run.

| Fault | Runs that fail |
|---|---|
| the stored answer is never resent, so a copy of the last request executes again | protocol, protocol_duplicate_in_flight, protocol_retry_after_resync, protocol_replay_during_commit |
| FCS bytes sent in the wrong order | all eleven, the PHY model rejects every frame |
| UDP checksum not checked | frames: "bad UDP checksum: no answer" and "checksum errors counted 1, expected 2" |

The first reset run failed on a bench error, not on the RTL. The bench retried across sys_rst while the receive side was still held, and that frame was skipped whole, as the unit resets section of the protocol chapter now states. The bench now waits for the receive side before the retry, as the case file step for a reset does.

## Size

The unit synthesized alone (yosys `synth_ecp5 -nowidelut -top eth_unit`, commit ed48997) gives:

```
     2438   LUT4
      761   CCU2C
     2121   TRELLIS_FF
       68   TRELLIS_DPR16X4
        4   DP16KD
        5   IDDRX1F
        6   ODDRX1F
```

The whole design at the same commit (`make synth`) grows by 2,415 LUT4, 836 CCU2C, 2,073 flip-flops, 64 LUT RAM cells and 4 DP16KD against commit 103b1cf. The carry cells were put down to the twelve 32-bit counters of the MAC block, but the counters held only 192 of the unit's 761, and most of the rest came from the checksum adders and the compares against constants (runs/ooc-eth.md). The row of the estimate is 4,000 LUTs and 6 block RAMs. Place and route was not run with the unit.

## Top level

`make test-top` with every register access carried by UDP frames takes 7 min 18 s with both builds. The relink case takes 311 s against 295 s with the backdoor, after the PHY model stopped scheduling events on an idle line (384 s before that). The read that follows each reset alone reaches the bus 62 to 66 sys_clk cycles after the reset ends (relink case, seed 2).

The shift case (seed 5) now fails on the corrupted sample of known issue 5, with the same symptom as the full-length shift-2 case (input 3,258 differs from the launched word). The Ethernet power-up brings the link up later than the backdoor did, which moves the framing shift onto the timing of that issue. The case stays in CI as a listed miss. The other four cases and the loopback suite pass.

```
relink                       ok    107 passed, 0 failed  311 s
linkup                       ok    65 passed, 0 failed  236 s
drift-short                  ok    30 passed, 0 failed  50 s
clock-loss                   ok    40 passed, 0 failed  54 s
shift                        MISS  16 passed, 1 failed  30 s
```

`make pack` with the unit gives 50,295 LUTs, 43,581 flip-flops, 100 DP16KD and 110 MULT18X18D, and `make pins` checks 94 of 94 port bits.
