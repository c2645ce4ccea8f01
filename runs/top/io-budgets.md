# I/O timing budgets

`scripts/report_io.py` measures every pin from the pad to its first register, or from its last register to the pad, in the SDF of a routed seed, and adds the device and board terms of each interface's setup and hold sums. `make pnr` runs it on every seed and writes build/top/pnr/seedN/io.md. Every board figure is marked as assumed in those tables, and every device figure names its source.

## Thirty-fourth run, release 1.4

`make -k -j10 pnr full` on a clean clone at commit b36c068 (scripts of the same commit), seeds 1 to 4. The interfaces and their terms are those of release 1.3, and every seed gives its figures again: LVDS receive 0.63 and 0.63 ns, LVDS transmit 0.44 and 0.44, RGMII receive 0.65 and 0.75, RGMII transmit 0.30 and 0.30, SDRAM read 1.05 and 0.95, SDRAM command 2.80 and 1.50, SDRAM write data 2.80 and 1.45 (setup, hold), with `report_io: 20 checks, 0 failures` on each seed.

## Thirty-third run, release 1.3

`make -k -j10 pnr full` on a clean clone at commit cffbb57 (scripts of the same commit), seeds 1 to 4. `sdram_clk` now leaves 5.0 ns after sys_clk, and each board flight is an assumed range of 0.2 to 0.4 ns, setup at its long end and hold at its short end (runs/top/sdram-board-flight.md). Every seed gives the same figures, because nextpnr gives the I/O cell routes fixed delays.

| Interface, check | Every seed (ns) |
|---|---|
| LVDS receive, setup and hold | 0.63, 0.63 |
| LVDS transmit, setup and hold | 0.44, 0.44 |
| RGMII receive, setup and hold | 0.65, 0.75 |
| RGMII transmit, setup and hold | 0.30, 0.30 |
| SDRAM read, setup and hold | 1.05, 0.95 |
| SDRAM command, setup and hold | 2.80, 1.50 |
| SDRAM write data, setup and hold | 2.80, 1.45 |

```
report_io: SDRAM read, setup: 1.05 ok
report_io: SDRAM read, hold: 0.95 ok
report_io: 20 checks, 0 failures
```

## Twenty-fourth run, the release

The figures below come from `make -k -j10 pnr full` on a clean clone at commit fd8841e (scripts of the same commit), seeds 1 to 4. `sdram_clk` now leaves from its output DDR cell on sdram_pin_clk, 2.75 ns after sys_clk, and every SDRAM register sits in its pin's I/O cell on sys_clk (runs/top/sdram-clock.md). Every budget closes on every seed, and the script exits with status 0 on each (`report_io: 20 checks, 0 failures`).

| Interface, check | Every seed (ns) |
|---|---|
| LVDS receive, setup and hold | 0.63, 0.63 |
| LVDS transmit, setup and hold | 0.44, 0.44 |
| RGMII receive, setup and hold | 0.65, 0.75 |
| RGMII transmit, setup and hold | 0.30, 0.30 |
| SDRAM read, setup and hold | 0.60, 1.80 |
| SDRAM command, setup and hold | 0.55, 3.75 |
| SDRAM write data, setup and hold | 0.55, 3.70 |
| Reference clock, PLL input and VCO ranges | inside |
| Reset and LEDs | static |

The figures are the same on all four seeds because every pin now has its first or last register in its own I/O cell, and nextpnr gives the cell-to-pad routes fixed delays. They therefore rest on the device's figures and on the assumed board, skew and clock-pin terms named in each seed's table, not on the placement. The SDRAM read margins are smaller than at commit ff1400b (2.55 and 1.55 ns), because the budget now counts the clock pin's own delay, which the earlier one left out.

## Twenty-second run

The figures below come from `make -k -j10 pnr full` on a clean clone at commit ff1400b (scripts of the same commit), seeds 1 to 4.

| Interface, check | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) |
|---|---|---|---|---|
| LVDS receive, setup and hold | 0.63, 0.63 | 0.63, 0.63 | 0.63, 0.63 | 0.63, 0.63 |
| LVDS transmit, setup and hold | 0.44, 0.44 | 0.44, 0.44 | 0.44, 0.44 | 0.44, 0.44 |
| RGMII receive, setup and hold | 0.65, 0.75 | 0.65, 0.75 | 0.65, 0.75 | 0.65, 0.75 |
| RGMII transmit, setup and hold | 0.30, 0.30 | 0.30, 0.30 | 0.30, 0.30 | 0.30, 0.30 |
| SDRAM read, setup and hold | 2.55, 1.55 | 2.55, 1.55 | 2.55, 1.55 | 2.55, 1.55 |
| SDRAM command and write, setup | 0.86 | 0.20 | 0.25 | 0.10 |
| SDRAM command and write, hold | -1.30 miss | -1.30 miss | -1.30 miss | -1.30 miss |
| Reference clock, PLL input and VCO ranges | inside | inside | inside | inside |
| Reset and LEDs | static | static | static | static |

The script exits with status 1 on every seed for the SDRAM command and write hold, which is a miss (README, known issues). The LVDS receive budget closes for the first time, because the clock monitor's divider now leaves fwd_clk unpromoted and the receive edge clock is fed from its pin by the dedicated path (runs/top/edge-clock.md). From seed 2:

```
| rx_clk_p | H3 | clock input | - | 0.25 | 8.56 | ok |
| clock route from the PCLK pin into the edge clock, outside the dedicated path | 0.00 | 0.00 | routed |
| setup | 0.63 | ok |
| hold | 0.63 | ok |
```

The 8.56 ns is the pad's route to the link PLL through the fabric, which the link PLL's phase alignment absorbs. The command and write setup now varies with the placement of the write data registers, which leave from the fabric one cycle after the command: 0.10 to 0.86 ns here, against -1.41 to 0.20 ns on the eighteenth run. The hold sum is set by the command registers in the I/O cells (0.10 ns to the pad), less the assumed 0.6 ns of clock skew and buffer mismatch and the part's 0.8 ns hold, as forecast below.

## Eighteenth run

`scripts/report_io.py` (commit 4011fef) was run on seeds 1, 2 and 4 of the eighteenth place-and-route run (commit d01b1a5, `make -j4 pnr` with router2's alternate weights), one seed at a time:

```
python3 scripts/report_io.py --sdf SEED/goanna_eq.sdf --netlist build/top/goanna_eq.json \
  --lpf constraints/goanna_eq.lpf --label "seed N" --output io.md
```

The script measures every pin from the pad to the first register or from the last register to the pad in the SDF, in the fabric or in the pad's own I/O cell, and adds the device and board terms of each interface's setup and hold sums. It was run by hand on the stored seed folders. `make pnr` runs it on every seed since commit 7cca4f2. Seed 3 of the eighteenth run did not finish routing and has no budget.

### Result

| Interface, check | Seed 1 (ns) | Seed 2 (ns) | Seed 4 (ns) |
|---|---|---|---|
| LVDS receive, setup and hold | no figure | no figure | no figure |
| LVDS transmit, setup and hold | 0.44, 0.44 | 0.44, 0.44 | 0.44, 0.44 |
| RGMII receive, setup and hold | 0.65, 0.75 | 0.65, 0.75 | 0.65, 0.75 |
| RGMII transmit, setup and hold | 0.30, 0.30 | 0.30, 0.30 | 0.30, 0.30 |
| SDRAM read, setup and hold | 2.55, 1.55 | 2.55, 1.55 | 2.55, 1.55 |
| SDRAM command and write, setup | 0.20 | -1.41 miss | -0.63 miss |
| SDRAM command and write, hold | 0.08 | 0.09 | -0.12 miss |
| Reference clock, PLL input and VCO ranges | inside | inside | inside |

The LVDS receive budget cannot be closed on any seed, and seeds 2 and 4 also miss the SDRAM command and write budget, so the script exits with status 1 on all three seeds. Every figure except the SDRAM output side is the same on all three seeds, because nextpnr gives the pad-to-I/O-cell routes fixed delays (0.05 ns into an input cell, 0.10 ns out of an output cell, 0.25 ns from a clock pad to its buffer or PLL). Those budgets are therefore set by the device and assumed figures and say nothing about the placement.

### LVDS receive clock

The technical note's pin setup and hold of an IDDRX2F with a centred input holds when the forwarded clock enters the bank 6 edge clock by the dedicated path from its PCLK pin. In the routed design it does not. The SDF connects the receive ECLKSYNCB's input to the fwd_clk primary network, after its DCCA:

```
(INTERCONNECT \$gbuf\$fwd_clk/CLKO u_link.rx_edge_clock.sync/ECLKI (0:0:0) (0:0:0))
(INTERCONNECT u_link.rx_clock_buffer.buffer/O \$gbuf\$fwd_clk/CLKI (250:250:250) (250:250:250))
```

and the bitstream configuration of seed 1 feeds the edge clock from a fabric input of the lower-left edge clock mux (`arc: S1W2_ECLKI0 G_JLLQECLKCIB0` in tile `CIB_R46C2:ECLK_L`). The clock therefore reaches the IDDRX2F cells through a route whose delay nextpnr does not give, and the data reach them through the 0.05 ns pad route. The sampling point sits at an unknown place in the 2.5 ns bit. Word alignment absorbs whole bits, but not a fraction of a bit, and the lanes' input delays are static settings without training. The script fails the budget for the missing figure. The cause was reproduced on a small design placed for the purpose on the same pins (H3 for the clock, K2 for one IDDRX2F lane, nextpnr-ecp5 as in the flow). With the clock pad feeding only the ECLKSYNCB, or the ECLKSYNCB and a PLL, or one fabric flip-flop besides, nextpnr takes the dedicated path (`arc: S1W2_ECLKI0 G_JPCLKT61`, and the SDF connects ECLKI to the pad's output). With six fabric flip-flops on the forwarded clock, as the detector has in its divide-by-8 counter and reset synchronizer, nextpnr promotes the clock to a global network (`promoting clock net fwd_clk to global network`) and feeds the edge clock from it through `G_JLLQECLKCIB0`, exactly as in the complete design. Taking the detector's flip-flops off the pad's net would let the edge clock take the dedicated path, as the small design with a PLL load shows. rx_clk is the nearest clock for them, but it stops while the link-path sequencer stops the edge clock, so the detector would have to allow for those windows. That is an RTL change of the detector and has not been made. The script's branch for the dedicated path returns a zero route on the small designs that use it.

Commit 08c015e removed the detector's reset synchronizer in fwd_clk, which leaves three flip-flops on the pad's net, below the weight of five at which nextpnr promotes a net. A routing of the complete design on seed 1 with that change takes `arc: S1W2_ECLKI0 G_JPCLKT61`, the SDF connects ECLKI to the pad's output, and the script (with its dedicated-path test fixed in commit 7853bab) gives 0.63 ns of setup and hold margin, as recorded in the run record Receive edge clock source. The figures above remain those of the eighteenth run.

### SDRAM command and write

The address, command, byte mask and write data registers are in the fabric, and the write data registers sit with the trace unit, far from the pins:

```
| sdram_dq[26] | C18 | fabric register | sys_clk | 5.85 | 7.31 | ok |      seed 2
| sdram_dq[22] | B17 | fabric register | sys_clk | 5.29 | 6.53 | ok |      seed 4
| sdram_dqm[0] | E8 | fabric register | sys_clk | 1.28 | 1.28 | ok |       seed 4
```

On seed 2, `u_trace.u_sdram.sdram_dq_out` bit 26 takes 7.31 ns to its pad and the output enable 5.85 ns. The setup sum is the 8 ns period less the longest register-to-pad path, 0.6 ns of assumed skew between the sys_clk network at the registers and at the `sdram_clk` pin, the output buffers and the board, and the part's 1.5 ns setup. The hold sum is the shortest register-to-pad path less the same 0.6 ns and the part's 0.8 ns hold. `sdram_clk` is sys_clk driven onto its pin straight from the primary network, with no register, so a data pin whose register is close to its pad arrives at the part barely after the clock edge that it must be held past.

Moving the command, address, write data and output enable registers into the I/O cells, as planned for the next run, removes the setup misses. It makes hold worse, because the route from an I/O cell register to its pad is 0.10 ns in the SDF. With the present terms the hold sum would be 0.10 - 0.6 - 0.8 = -1.3 ns, and the I/O cell's own clock-to-output, which the SDF does not give, would have to make up the difference. The script will report that miss on the next run. A fix that keeps both margins positive is to drive `sdram_clk` from an ODDRX1F in its own I/O cell with inverted data, so that the part samples in the middle of the sys_clk cycle, with the read capture phase moved by the same half cycle. That is a change of the SDRAM controller and the read timing, and it has not been made or simulated.

### Before and after

The hand budgets of the clocks and SDRAM chapters gave margins at the pins from assumed delays only.

| Budget | Hand budget (ns) | Script, seed 1 (ns) | What changed |
|---|---|---|---|
| LVDS receive | none | no figure | the edge clock's source is read from the SDF, and its route is outside the dedicated path |
| RGMII receive, setup and hold | 0.7, 0.7 | 0.65, 0.75 | the clock pad to buffer (0.25) and the data pad to cell (0.05) routes are routed figures, and the assumed network insertion is 1.25 to 2.25 ns after them |
| RGMII transmit, setup and hold | 0.3, 0.3 | 0.30, 0.30 | the output route spread across the six pins is routed (0.00) |
| SDRAM read, setup and hold | 3.1, 2.0 at the pin | 2.55, 1.55 at the capture register | 0.3 ns of assumed network skew between sys_clk and sdram_read_clk, the 0.05 ns route into the cell and an assumed 0.2 ns cell setup and hold are added |
| SDRAM command, setup and hold at the part | 4.0, 0.2 (from an assumed 3.0 to 4.5 ns output delay) | 0.20, 0.08 | the register-to-pad delay is routed and the clock and data paths are compared, not taken from one assumed range |

### Figures and their sources

Device figures came from documents found through the search tool. The pin setup and hold of an IDDRX2F on an edge clock with a centred input (0.32 ns) and the output skew of ODDRX2F lanes on one edge clock (0.16 ns) are the examples at 400 MHz of the ECP5 and ECP5-5G High-Speed I/O Interface technical note (FPGA-TN-02035), section on timing analysis of high-speed GDDR interfaces, which takes them from the family data sheet. They are figures at the maximum rate, used here at 200 MHz, and the data sheet table itself was not read. The PLL input range (8 to 400 MHz) and VCO range (400 to 800 MHz) are those of the ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing, as quoted by a public article on ECP5 clock generation, not read in the data sheet. The RGMII skew and PHY setup and hold are those of the RGMII specification version 1.3, and the SDRAM figures those of the ISSI data sheet named in the SDRAM chapter.

No figure was found for the insertion delay of an ECP5 primary clock network, the data valid window of an IDDRX1F with an aligned input on a primary clock (tDVA and tDVE of the data sheet), the clock-to-output of a PIO output register, the LVCMOS output buffer delays, or the DELAYG tap delay. Each of those enters as an assumed term, and every board figure is assumed. The tables that `make pnr` writes list each term with its source.

### Checks seen to fail

The I/O budget script was run on a copy of seed 1's SDF in which the pad-to-cell route of `rgmii_rxd[0]` was raised from 50 to 900 ps and the route of `rgmii_rxd[1]` deleted, with an LPF that lacks the `LOCATE` of `rgmii_rxd[2]`. At commit ab6210a, before the edge clock term was added, it exited with status 1 on exactly the three planted faults:

```
report_io: RGMII receive, setup: -0.20 FAIL negative
report_io: FAIL rgmii_rxd[2] has no site in build/iocheck/bad.lpf
report_io: FAIL RGMII receive: no routed path at rgmii_rxd[1]
report_io: FAIL RGMII receive: setup margin -0.20
report_io: 18 checks, 3 failures
```

At commit 4011fef the same input gives these three and the three LVDS receive failures that the unmodified seed also gives.

A register inside an I/O cell was checked on a small design placed and routed for the purpose (one OFS1P3DX output register and one fabric register, nextpnr-ecp5 on the same device), because the eighteenth run has no I/O cell output register on a plain output. The script found the OFS1P3DX as an I/O cell register with 0.10 ns to its pad and the fabric register at 1.51 ns.

The crossing check (`scripts/report_crossings.py`, commit b2e0a48) was run on seed 1 with two bad tables. With an added row for a synchronizer that does not exist it exited with status 1 and `FAIL line 73 of the table matches no routed path`, and with the phase step row removed it exited with status 1 and `tx_clk -> <async>: 1 FAIL unmatched`. On the committed table it passes all 351 paths of seeds 1, 2 and 4, and lists the three primary-network buffers as unchecked, with 3.51 to 14.16 ns left for the network (the Clock and reset plan, section Resets on primary networks).

### Not checked

- The input delay cells of the LVDS lanes are register settings without training, and the budget takes them at zero taps.
- The I/O cells' clock-to-output is missing from the SDF, so an I/O cell register's figure is its route alone. That is pessimistic for hold and optimistic for setup by the same unknown amount.
- The entries of the FIFOs held in LUT RAM are not timed from write to read by nextpnr or by either script (the Clock and reset plan, section Crossings that the check does not see).
