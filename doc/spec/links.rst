Links
-----

Both links are source-synchronous LVDS at 2.5 V with a center-aligned forwarded clock of 200 MHz and 400 Mb/s per data pair. The receive clock must stay within the limit given in Clocks and resets (Clock limits), and the transmit clock follows it through the link PLL. Every lane sends one 16-bit word per sample period, most significant bit first. Bits 15:14 of every word are the sync header, which alternates between 01 and 10 from one sample to the next and is 01 on the marked sample.

Words
~~~~~

The receive word, the transmit payload and the lane of each field are given in the interface document (Receive link and Transmit link).

Receive path
~~~~~~~~~~~~

The forwarded clock enters a bank 6 PCLK input and drives the bank's edge clock (rx_eclk, 200 MHz) through ECLKSYNCB. A CLKDIVF divides it by 2 to give rx_clk. Each data lane passes an input delay cell (DELAYF) and an IDDRX2F, which delivers 4 bits per rx_clk cycle, so a 16-bit word takes 4 cycles (one slot). The buffered forwarded clock also leaves the unit as ``fwd_clk`` for the link PLL reference and the clock monitor.

Words are taken from every lane in the same rx_clk cycle of each slot, out of a 32-bit window of the last 8 gearbox words. Each lane has a bit position (0 to 15) in that window and a word delay (0 to 3 slots), so lane-to-lane skew of up to 3 words is absorbed in the fabric. The input delay of each lane is set through the rx registers in taps of the delay cell. It is kept through rx_rst and cleared by sys_rst.

Word alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~

A lane is locked after 64 words in a row in which

- the header is 01 or 10 and differs from the previous word's header,
- bits 13:0 have even parity,
- a word with the marker bit set has the header 01.

A bad word moves the lane to the next bit position and restarts the count. With constant samples only the true position passes, because at any other position the two header bits either stay constant or pair a constant bit with an alternating one. Marker spacing is checked from lane alignment on, where every marker must come exactly N_frame words after the previous one.

Every lane must in addition see exactly one marker in its run of good words, and within the first N_frame + 64 words at the position. A lane locks at the 64th good word if the marker has already passed, and otherwise at the marker. A second marker in the run, and a run that reaches N_frame + 64 words without one, count as bad words. Without frame markers no lane therefore locks, and its search keeps moving.

The marker rule is needed because a half-rate tone also passes the word test at a wrong position. When a lane alternates between 0x500 on the words with header 01 and 0xB00 on the others, the position two bits late passes every word, because the header read there (component bits 11:10) alternates between 01 and 10, the 14 bits behind it have even parity, and the marker bit read there is the first bit of the next header. That marker is set on every second word, so without the rule lane alignment fails at every attempt and the lane locks at the same position again. A tone whose marker bit stays clear at the wrong position is rejected by the N_frame + 64 word limit instead.

Lane 0 is aligned first and alone. When it locks at bit position p, the shared receive divider is slipped (ALIGNWD) once if bit p mod 4 is 2 or 3, which moves every word 2 bits earlier in the gearbox, and the slot grid is then moved so that lane 0's word is complete in the extraction cycle. Lane 0 then locks again at position 12 or 13 after 64 good words, with the marker of its first lock. The word taken in the first extraction cycle after the grid moves still comes from the old grid and is skipped. After this, the frame boundary of lane 0 sits at bit b0 of the gearbox word, where b0 (0 or 1) is the bit parity of the front end's framing against its forwarded clock, and the phase of rx_clk is tied to the input frame. The other lanes lock afterwards, in parallel.

Lane alignment opens a window of 4 slots at the first marker on any lane, but not before 4 slots have passed since the last lane locked, because a lane that locks on its marker can leave the markers of the same frame on the other lanes up to 3 slots ahead. Every lane must show its marker inside the window, and each lane's word delay is set so that all markers meet the latest one. The next marker must then arrive on all lanes in the same slot, and the receive path is aligned.

Loss
~~~~

Each locked lane keeps a score that rises by 4 for every word with a header or parity error and falls by 1 for every good word. The lane is lost when the score reaches 16, which takes 4 bad words in a row or a sustained error rate above one word in five. Isolated errors are counted but do not disturb the link. A marker on lane 0 in any other slot than expected, or a missing one, on a word with good header and parity, and a marker that disagrees between lanes after the word delays, are lost alignment at once. These slot checks are registered, so the loss takes effect one rx_clk cycle after the checked slot, before the next slot is taken.

No part of a lane word that failed its header or parity check reaches the core as data. While the path is aligned, every slot still forwards one sample, and the component of a failing lane word is replaced by zero in it. A slot in which two or more lanes fail, counted on the words as received or on the words lined up by the word delays, is lost alignment at once, and its sample is not forwarded. A framing shift makes nearly every lane fail in the first slot it reaches, so the path stops before the first shifted word is lined up and no sample of the new framing enters the receive bridge. A single failing lane costs one zeroed component per bad word until its score reaches 16. The chance that a shifted word passes both checks is about one in eight per lane, so a shift is missed only if seven of the eight lanes pass by chance in that slot.

Any loss of word or lane alignment, and the realign command, drops the receive path back to the search on lane 0 and repeats the whole link-path start, including the divider reset and the transmit divider alignment. This is needed because word alignment can move rx_clk by 5 ns, for example when the front end restarts its framing two bits later with its clock running.

Receive bridge
~~~~~~~~~~~~~~

The receive bridge is a 16-deep FIFO of 97 bits (sample and marker) with Gray-coded pointers, written in rx_clk and read in core_clk. After each link-path start the write side begins with the first marked sample and then writes one sample per slot. The read side waits until it sees 4 samples and then presents one sample every second core clock. The first sample presented carries ``core_in_restart`` and is always marked. The read side reports a fault when it finds the FIFO empty or nearly full, and the write side when it finds it nearly full, and either fault repeats the link-path start. The marker leaves the receive bridge with its own sample, so the bridge does not take part in the latency.

The marker given to the core is the receive path's own frame count, which equals the received marker bit on every good word. A single bit error on a marker bit is therefore a parity error and not a false frame.

Transmit path
~~~~~~~~~~~~~

The link PLL drives the bank 3 edge clock (tx_eclk, 200 MHz) through ``tx_eclk_src``, and a CLKDIVF gives tx_clk. Six ODDRX2F cells serialize the lanes. The forwarded clock is a seventh ODDRX2F sending 1010 and is delayed by 50 taps of an output delay cell (DELAYG), 1.25 ns at the assumed 25 ps per tap, so that its edges sit in the middle of each bit.

The transmit bridge is a 64-deep FIFO of 81 bits (sample and marker), written in core_clk from ``core_out_valid`` and read in tx_clk by the output framer. After a link-path start the framer

1. discards 256 samples, which removes output markers left from before the start,
2. waits for the next slot reference from the receive path (the input marker's slot) and sets its slot count to 0 there,
3. discards samples until a marked sample is at the head of the FIFO and holds it,
4. launches the marked sample at slot K = 164 after the input marker's slot and then sends one sample per slot.

The core's output after a start begins with what its pipeline still holds (at most 24 samples) and then with the restart sample, so the output marker of the first input frame after a start is always among the 256 discarded samples. The framer therefore launches first at the marker of the second input frame, and the first input frame after every start leaves no output frame. Idle words are sent in its place. This is intended. The discard has to cover the markers held in the core pipeline from before the start, and an output that starts at the second frame after ``link_up`` in every case gives the modem board the same frame sequence after every reset and relink. The link bench checks after every start that the first launched marker is that of the second input frame after the restart sample, and the top-level testbench measures the latency from that marker on.

In every following frame the marked sample must leave exactly at slot K and the slot reference must arrive at slot 0. A late marker, an empty or nearly full FIFO, or a slot reference out of place is a fault and repeats the link-path start. Before the first launch the framer sends idle words (payload zero, headers alternating with 01 at slot K), and one irregular idle word can occur while the slot grid is set. While the transmit clock is being aligned the six data lanes stay low, because each phase step moves tx_clk against the captured slot phase and would cut the idle words at random nibbles. The clock lane is a constant pattern through its output DDR cell, so it keeps toggling and its phase moves with each step.

The output slot grid takes the receive slot phase, which crosses from rx_clk in Gray code, while the lanes are low, and counts on its own while they carry words, because rx_rst freezes or moves the receive phase at once. The lanes start and stop only at a word boundary of this grid, the word is loaded only there, and b0 is held while they carry words, so every word leaves whole. When b0 is 1, every output lane is delayed by one bit, so that the output frame keeps the same bit relation to the input frame for both framing parities of the front end.

Link-path start
~~~~~~~~~~~~~~~

The two bridges and the two framers are started as one unit by a sequencer in core_clk.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Leaves when
   * - hold
     - Both bridges held and the receive path kept from aligning. Each side clears its own FIFO pointers when it sees the hold, and the core side clears its pointers once both other sides report that they are held.
     - rx_rst and tx_rst are released, both sides report held, and the hold has lasted 16 clocks
   * - divider reset
     - Both edge clocks stopped (ECLKSYNCB STOP) for 24 clocks, with both dividers and the DDR cells in reset during clocks 8 to 15.
     - 32 clocks
   * - receive alignment
     - Word alignment, lock and lane alignment as above.
     - the receive path is aligned
   * - transmit alignment
     - Transmit divider alignment.
     - the transmit divider is aligned
   * - run
     - Both bridges run, and the framer launches as above. ``link_up`` is set with the first sample presented to the core.
     - any reset of rx, tx or core, loss of receive alignment, or a fault of either bridge or the framer, which all return to hold

A start takes up to about seven frames (0.6 ms), because lane 0 waits for a marker before it locks, the other lanes wait for the next marker, lane alignment needs the two markers after that, the receive bridge begins at the marker after that, and the framer launches one frame later. In the link bench the second output marker after the first start arrives 581 us after the resets end, one frame later than when lanes 1 to 7 locked without a marker.

FIFO pointers and their synchronized copies have no reset. They are cleared only by the hold, so a pointer never changes while the other side of its FIFO samples it. Each side passes the other side's Gray pointer through a plain two-flop synchronizer, converts the second flip-flop's output to binary and registers its fill level from it, so the level leaves a register and the first flip-flop has the whole clock period to settle. The level therefore lags the other side's pointer by three clocks of its own side, which only makes the write side see a fuller FIFO and the read side an emptier one. Every flip-flop marked as a synchronizer in the link path takes its data directly from another flip-flop, which ``make lint-link`` checks on the synthesized link path. A reset of rx or tx alone is seen by the sequencer through a two-flop synchronizer, and core_rst resets it, and each returns the whole path to hold.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rx_rst
     - Word, lane and frame state cleared, the receive bridge stops writing at once, the rx register port is silent. Input delay settings and the rx counters are kept. The whole path holds and starts again when rx_rst ends.
   * - tx_rst
     - Divider alignment and framer cleared, the tx register port is silent. The word grid, the word under way and b0 are kept, so that word leaves whole and the lanes are held low from its end. The launch offset and the tx counters are kept. The whole path holds and starts again when tx_rst ends.
   * - core_rst
     - The sequencer returns to hold at once, so ``core_in_valid`` and ``link_up`` fall and ``core_out_valid`` is ignored. The whole path starts again when core_rst ends.

Counters, input delay settings and the launch offset keep their values through the domain resets and take their listed reset values on sys_rst. The sys_rst sources reach each link domain through its own reset synchronizer (rx_config_rst in rx_clk, tx_config_rst in tx_clk), asserted at once and released three edges of the domain clock after they end. Only the delay targets are cleared, and the delay cells then step back to zero taps on their own.

Deterministic latency
~~~~~~~~~~~~~~~~~~~~~

The output marker leaves a fixed number of bit periods after the input marker, after every reset and relink, because

1. word alignment slips the receive divider until lane 0's frame boundary sits at bit b0 of the gearbox word, so rx_clk is tied to the input frame,
2. the transmit clock is aligned to rx_clk at every link-path start by phase steps of the link PLL,
3. the receive path sends a slot reference at the input marker's slot, which is captured in tx_clk in one transfer between the aligned clocks, and the framer launches the marked output sample K slots later,
4. the core sets its sample phase from the restart sample, and both bridges only carry the marker.

The latency from the center of the first bit of the marked input word on lane 0 to the center of the first bit of the marked output word is

    2673.5 bit periods + θ / 2.5 ns

where θ is the delay of the tx_clk rising edge behind the rx_clk edge that changes the detector toggle, modulo 10 ns. The transmit divider alignment sets θ to 2.5 ns less up to one phase step (see Transmit divider alignment), so the latency is 2674.42 to 2674.5 bit periods, the same bit period after every reset and relink. In the generic views without an added reference delay θ is exactly 2.5 ns and the latency is 2674.5 bit periods (6686.25 ns). The top-level testbench checks 2674.5 ± 0.5 bit periods in every case, and the link bench checks the whole bit count at reference delays over a full forwarded-clock period. Of the total, K = 164 slots are 2624 bit periods, and the rest is the fixed gearing, extraction, reference transfer and output pipeline. On the device the fixed delays of the input and output buffers and of the clock routes add to it, and they do not change between starts.

The launch offset needs the core's output marker in the transmit bridge before slot K, with margin. The marker reaches the head of the FIFO about 138 + P slots after the input marker, where P is the core pipeline in sample periods, so the FIFO holds K - 138 - P to K - 135 - P samples at the launch, as ``launch_fill`` reads. With K = 164 the core pipeline must therefore lie between 0 and 24 sample periods, which keeps at least 2 samples of margin at the launch and at least 35 below the depth. The launch offset can be changed in the tx registers.

Transmit divider alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~

tx_eclk has the frequency of rx_eclk, but its phase against rx_clk depends on the route of the link PLL reference through the fabric, which the routed design does not report, and tx_clk can take either of two phases 5 ns apart. A toggle in rx_clk is sampled in tx_clk on a rising edge and on the following falling edge, and a measurement counts the cycles in which the two samples agree out of 64. The samples agree while the rising edge lies in the first 5 ns after a toggle change. The slot reference and the slot phase are captured on the same rising edge as the detector, so their setup margin is the delay θ of that edge behind the change, and their hold margin is 10 ns less θ.

The alignment moves tx_eclk later by dynamic phase steps of the link PLL, each 1/8 of a VCO period (208 ps, 24 steps per tx_eclk period, see Clocks), and measures after each step. It steps while the detector agrees in at least half of the cycles, then steps on while it disagrees. The first step at which it agrees again puts the rising edge 0 to 1 step past a toggle change, and 11 further steps set θ to 2.29 to 2.5 ns. A last measurement at that point must agree in all 64 cycles, otherwise a margin warning is counted. A measured step takes 98 tx_clk periods and a centering step 33, so a search takes at most about 60 us. A search that reaches 64 steps without the second change stops with a margin warning and keeps its phase. Because the search only needs tx_eclk to move over a whole tx_clk period, the transmit divider is never slipped, and the result does not depend on the reference route, the static phase of the PLL or the insertion delays of the two clock trees.

.. list-table::
   :header-rows: 1

   * - Term
     - Spread, ns
     - Source
   * - phase step at the set point
     - -0.21
     - one step, by design
   * - PLL output and reference jitter
     - ±0.25
     - assumed
   * - change of the reference route and the clock trees after the start
     - ±0.6
     - assumed, the corner spread of a 3 ns route
   * - toggle route against the slot reference and slot phase routes
     - ±0.3
     - bound, checked on the routed delays by the crossing check
   * - setup and hold window of the sampling flip-flops
     - ±0.2
     - assumed
   * - total
     - -1.56, +1.35
     - leaves 0.94 ns of the 2.5 ns

The same θ less the spread is the setup margin of the slot reference transfer, at least 0.94 ns, and its hold margin is 7.5 ns less the spread. In the link bench the reference delay is swept over a whole forwarded-clock period, and every start ends with all 64 samples agreeing and the same latency. With the phase steps ignored and the detector edge on a toggle change, the margin warning and the bench's check of the transfer both fire.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - rx_clk
     - core_clk
     - receive samples and marker
     - Gray-pointer FIFO, 16 deep
   * - core_clk
     - tx_clk
     - output samples and marker
     - Gray-pointer FIFO, 64 deep
   * - rx_clk
     - tx_clk
     - phase toggle, slot reference toggle, slot phase (Gray)
     - direct capture between the aligned clocks, bounded by the detector budget above
   * - tx_clk
     - link PLL
     - phase step
     - asynchronous control, one tx_clk period high, 33 periods apart
   * - core_clk
     - rx_clk, tx_clk
     - run, hold of alignment, alignment request
     - two-flop synchronizer, levels
   * - rx_clk, tx_clk
     - core_clk
     - aligned, held, fault
     - two-flop synchronizer, levels
   * - rx_rst, tx_rst
     - core_clk
     - domain reset
     - two-flop synchronizer, levels
   * - core_clk
     - edge clocks
     - ECLKSYNCB STOP, CLKDIVF and DDR cell reset
     - asynchronous controls, sequenced in time
   * - rx_clk
     - tx_clk
     - b0
     - two-flop synchronizer, static while the path runs

Link registers
~~~~~~~~~~~~~~

Each link has a register port in its own clock. A write takes effect in the clock edge that ends its request cycle and is acknowledged in that cycle, and a read is acknowledged on the next clock. Both are ignored while the domain reset is asserted, so a write is performed exactly when it is acknowledged (see Registers). The rx and tx registers are given in the interface document (Receive block and Transmit block under Registers).
