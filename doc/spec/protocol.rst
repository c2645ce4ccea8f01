Register protocol
-----------------

The host reaches the register bus and the trace memory over Gigabit Ethernet. The MAC runs at 1000 Mb/s only, answers ARP for its own address and carries one UDP protocol of register reads, writes, read bursts for trace readout, resynchronize and status requests. The prototype's MAC and IPv4 addresses are fixed at build time. IPv4 packets with options or fragments, other UDP ports and other IP protocols are dropped without an answer.

The host keeps one request outstanding. Every sequenced request carries a session and a sequence number, and the bridge executes a request only when it quotes the current session and its number is one more than that of the last executed request. A copy of the last executed request gets the stored response again without executing, so a retry, a duplicate or a late copy never applies a write twice. Every response carries the boot count, so the host can tell that the prototype was reset.

Ethernet unit
~~~~~~~~~~~~~

The Ethernet unit (``u_eth``, ``eth_unit``) holds the MAC, the frame checks, the bridge that applies the acceptance rules and the register bus requester. It runs at 1000 Mb/s over RGMII only and has no MDIO access, so the PHY must come up in 1000BASE-T from its straps, with both of its RGMII clock delays off (see RGMII timing in the clocks chapter). ``mdc`` is held low, ``mdio`` is released, and ``phy_reset_n`` follows bit 1 of ``mac_control``.

The MAC, IPv4 and UDP port addresses are given in the interface document (Ethernet).

Receive runs in the PHY's receive clock (rgmii_rx_clk, 125 MHz on ``rgmii_rxc``). The pins pass DDR input cells (``lib_iddrx1``), with the low nibble and RX_DV on the rising edge and the high nibble and RX_DV xor RX_ER on the falling edge. The receiver waits for preamble bytes 0x55 and the delimiter 0xD5 and passes every byte after them, the first with a start flag, into a 16-entry Gray-pointer FIFO (``gray_fifo``). When RX_DV falls it adds an end mark that records whether RX_ER or a full FIFO was seen in the frame. A frame already under way when the receive side leaves reset is skipped until RX_DV falls.

All frame checks run in sys_clk, one byte per cycle, as the bytes leave the FIFO. The FCS is checked by running the CRC-32 over the whole frame including the FCS, which must leave the register at 0xDEBB20E3. A frame is judged at its end mark by the first row of the table of received frames in the interface document (Ethernet) that applies, and the counter named there is incremented besides ``frames_received``.

The request queue holds four entries, each the sender's MAC, IPv4 address and port and the 20 bytes of the request.

The bridge builds every answer as a whole frame in a 2K x 32 block RAM (``u_answers``) of three 512-word regions. Regions 0 and 1 hold the stored response and the answer under construction in turn, and region 2 takes the answers that are not stored (``bad_session``, ``bad_request``, ``status`` and ARP replies). Frame byte k is at byte k + 2 of its region, so the words after the 66-byte header are aligned. The IPv4 header carries identification 0, DF set and a time to live of 64. Every answer carries a UDP checksum, sent as 0xFFFF where it computes to 0, so a resent frame is identical to the first.

The transmitter runs in sys_clk and reads its region through the output register of the block RAM, two cycles ahead of each byte. It sends seven preamble bytes and the delimiter, the frame, zeros up to 60 bytes where the frame is shorter (ARP replies), the FCS with its least significant byte first and at least 12 idle bytes. The pins pass DDR output cells (``lib_oddrx1``) in sys_clk, and ``rgmii_txc`` is a DDR output cell that sends 1 and 0 in rgmii_tx_clk, the 90 degree copy of sys_clk, so that the clock edges lie 2 ns after the data changes.

Unit resets
~~~~~~~~~~~

The unit has two resets. sys_rst clears all of it. The receive side (the DDR input cells, the framer and the write side of the FIFO) has a reset of its own in rgmii_rx_clk, asserted at once and released by a three-flop synchronizer. Its source is a sys_clk register that is set by sys_rst, by bit 0 of ``mac_control`` and while the receive clock is away. The receive clock divided by 8 passes a two-flop synchronizer into sys_clk, and the clock counts as away after 8 sys_clk cycles without a change of that level.

Every request reaches the unit through the PHY and the receive side, so a host that sets bit 0 or bit 1 of ``mac_control`` cuts itself off. Both bits therefore clear themselves 2^21 sys_clk cycles (16.8 ms) after the write that set them. A timer of ``HOLD_BITS`` = 21 bits is loaded by every write of ``mac_control`` and counts down while a bit is set. The hold covers a PHY reset pulse of 10 ms. Refusing such writes was not chosen, because every write arrives from the receive side and the bits would have no use.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - sys_rst
     - The session closes, the index returns to 0, the stored response is lost, and the protocol and MAC counters clear. A frame on the wire is cut and fails its FCS at the host. The receive side is held until its clock has been seen after the release, about 100 ns, and a frame that arrives before then is lost.
   * - receive reset
     - The receive FIFO is cleared on both sides and the frame under way is dropped without a count. The sys_clk side stays clear until the end of the receive reset has been seen through its two-flop synchronizer and one further register. The session, the stored response, the counters and the transmitter are kept. A frame whose preamble starts in the first receive clock cycle after the reset ends is received.

The sys_clk side of the FIFO is released only after the receive side, so neither pointer is cleared while the other side samples it. No frame is accepted while either side is in reset, and the host recovers a lost request by its retry.

Packets
~~~~~~~

The request and response formats, the opcodes and the response codes are given in the interface document (Register protocol). A packet with a wrong magic, version or length is dropped and counted, because its fields cannot be trusted. A well-formed request that fails the ``bad_request`` checks is answered before the acceptance rules and leaves the bridge's state unchanged.

Acceptance rules
~~~~~~~~~~~~~~~~

The bridge holds the boot count, the session index, an open flag, the session and number of the last executed request (the key) and the stored response of that request. The boot count is set to 0 only by configuration of the device, so it reads 1 after power-up. The rules, numbered 1 to 6 in order of precedence, are given in the interface document (Register protocol).

The stored response is the whole frame, so a resend is identical to the first answer and the trace memory is not read again.

The session holds the boot count in its upper half, so a copy that was sent before a reset can never quote a session that is current after it. A copy that survives a reconfiguration of the device or 65,536 resets could in principle match again. Frames do not live that long in a switched network, and no further guard is provided.

Host procedure
~~~~~~~~~~~~~~

The host starts with ``status``, takes the current session from the answer and sends ``resynchronize`` quoting it, with a sequence number of its choice. From then on it numbers every request one more than the previous one, across sessions as well, so that a late response can be matched to its request by opcode and sequence number. A response that matches no outstanding request is discarded.

On a timeout the host sends the identical request again, with the same session, number and contents. A retry never quotes a newer session or carries a new number, because rule 1 can only recognize an identical copy. The timeout must be longer than the bridge's worst-case answer time, which is a full burst of register bus timeouts. 20 ms is the default, and after 50 retries the link is reported down while the retries go on.

A response whose boot count differs from the last one seen means that the prototype was reset. Every configuration register is back at its reset value and any trace in progress is lost. The host resynchronizes quoting the session in that response, rewrites its configuration and restarts the trace. A ``bad_session`` answer with an unchanged boot count means that another host opened a session, and the host stops instead of taking the prototype back.

A ``bus_timeout`` answer consumes the sequence number. The host reads the register back before it repeats a write with a new number. A ``bad_request`` answer leaves the number unused, so the next request carries it again. The host checks the burst limits itself before sending, because a late copy of a refusal would otherwise match the request that reuses its number.

Trace readout
~~~~~~~~~~~~~

The trace memory is read with ``read_burst`` requests on the trace memory window (bus address 0x0400_0000 + trace byte offset). The master passes a window address on to the trace unit whole, and the window takes reads only, so a write to it gets ``bus_error``. A burst of up to 256 words reads consecutive words, one register bus read each, and a burst that would pass 0x07FF_FFFC is refused with ``bad_request`` before any read.

The host reads the header first, then the event records and the samples in bursts of 256 words, each under the next sequence number. A lost request or answer is recovered by the host's retry, which is answered from the stored response without reading the memory again. A burst answered with ``bus_error`` or ``bus_timeout`` is read again under a new number, which is safe because reads of the window change nothing. A burst that fails a second time is reported with the index of the failing word.

Bridge ordering
~~~~~~~~~~~~~~~

The bridge decodes a request (reads the key and session), executes it on the register bus, commits it (writes the key, the session and the stored response) and transmits the answer. The register bus has one transaction outstanding. Three further rules keep the pipeline equal to the acceptance rules applied one request at a time.

- Decode does not take the next request while an earlier one is executing or waiting to commit, because it would read a key that the earlier request has not yet written. A duplicate arriving back to back with its original would then execute a second time.
- Commit waits while the transmitter sends from the stored-response buffer, because a resend of a long burst can still be on the wire when the next request commits. The frame would otherwise end with the new response.
- ``bad_session`` and ``status`` answers are built in a second buffer, so that they never overwrite the stored response.

A ``resynchronize`` passes through execute and commit like a write, without a bus access, so the same stalls cover it. sys_rst empties every stage. A frame cut by the reset leaves with a bad FCS and is dropped by the host.

In the RTL the stored response and the answer under construction alternate between regions 0 and 1 of the answer memory, and commit only switches the current region. An answer is therefore built in the region that is not current, and the commit stall becomes a wait before the build while the transmitter still sends from that region. The bridge takes the next request only after it has handed the previous answer to the transmitter, which is stricter than the decode stall. The bridge never issues a register bus request while a response is outstanding.

Model check
~~~~~~~~~~~

Two Murphi models were checked with rumur before the bridge RTL was written (``make model``, outside CI). The message model has one host, one register, a network of three message slots that loses, duplicates and reorders messages, and one reset of the prototype at any point. The host runs status, resynchronize, write A, write B and read, and starts again from the resynchronize after it sees a reset. A response that the host does not expect in its state is an error, as are a write that executes twice or that the host is not waiting for, a register that differs from the value the host holds acknowledged, and a state from which the host cannot finish. The pipeline model steps the bridge one sys_clk cycle at a time with a one-entry receive FIFO, a register bus that answers after one or two cycles or times out, answer frames of any length and sys_rst in any cycle. It compares each decode with the acceptance rules applied atomically in arrival order, and checks every transmitted cycle against the buffer it was started from.

.. list-table:: Findings
   :header-rows: 1

   * - Rule set
     - Counterexample
     - Decision
   * - sequence number only, resynchronize sets the expected number
     - A retried resynchronize arrives after write 1 has executed and sets the expected number back, and a retried write 1 executes again. With a further write in between, the register returns to an older value that the host no longer holds acknowledged.
     - Sessions (rules 2 and 3).
   * - session index without the boot count
     - After a reset the index restarts at 0, a copy of the first resynchronize sent before the reset opens session 1 again, and a copy of the old write 1 of session 1 executes.
     - The session holds the boot count.
   * - pipeline with only the one outstanding transaction
     - A duplicate decoded while its original executes is classified against the old key and executes.
     - Decode stall.
   * - pipeline as above with the decode stall
     - A resend of the stored response is still being sent when the next request commits, and the frame changes in the middle.
     - Commit stall and a separate buffer for unstored answers.

The models leave out the packet contents beyond opcode, session, number and one data value, ARP, a second host, a host program that restarts and forgets its numbers, wrap of the sequence number, the boot count and the index, register bus errors in the message model, and the tagged crossings behind the register bus. The pipeline model has no boot count (a reset clears everything in it) and a receive FIFO of one entry. The message model was also checked with four slots and with two resets.

Protocol case files
~~~~~~~~~~~~~~~~~~~

Each counterexample is kept as a case file ``tests/cases/protocol_<name>.txt`` for the bridge testbench, which plays the host and the network. A case is a list of steps, one per line. Text after ``#`` is a comment, and the line ``# fails under: <rule sets>`` names the earlier rule sets (``number``, ``index``) under which the case must fail. ``make protocol-cases`` replays every case against these rules in CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Meaning
   * - ``send ID OPCODE [session=S] [seq=N] [reg=NAME] [data=V] [count=C]``
     - the host builds request ID and hands it to the network, ``reg`` names a register of the register map
   * - ``copy ID NEW``
     - the network makes a copy NEW of request ID and holds it
   * - ``deliver ID``
     - the network delivers request ID to the prototype
   * - ``drop ID``
     - the network loses request ID
   * - ``reset``
     - the prototype goes through sys_rst
   * - ``expect CODE [session=S] [boot=B] [seq=N] [data=V] [same=ID]``
     - the answer to the oldest delivery not yet checked, ``same`` meaning byte-identical to the answer to delivery ID
   * - ``expect none``
     - no answer to that delivery
   * - ``register NAME VALUE``
     - the register's value at this point
   * - ``writes N``
     - register bus writes issued since the start of the case

Deliveries on consecutive lines are sent back to back at the minimum frame gap, and their answers are checked in order afterwards. Otherwise the testbench waits for each answer before the next step. Values are decimal or 0x hexadecimal.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
   * - ``protocol_late_resync``
     - reading the plan, the number-only rule set
   * - ``protocol_retry_after_resync``
     - the message model, the number-only rule set
   * - ``protocol_stale_after_reset``
     - the message model, the index-only rule set
   * - ``protocol_duplicate_in_flight``
     - the pipeline model without the decode stall
   * - ``protocol_replay_during_commit``
     - the pipeline model without the commit stall

Trace format
------------

The trace taps the core's accepted input samples and stores them in the SDRAM with a header and a separate event region. Frame markers, link events and every write that changes the core are events with the sample index at which they take effect, so the samples need no extra bit and a trace can be replayed through the model exactly.

Layout
~~~~~~

The layout of the trace memory, the header, the event records and the event types are given in the interface document (Trace).

Offsets are within the 64 MB trace window of the register map (see Register bus in the interface document), which the host reads with ``read_burst``, and a burst never crosses the end of the window. Sample t of a trace is stored at 0x0100000 + 12 · r as three words, where the ring address r is a counter of its own that runs modulo N_trace, so that the wrap of the 32-bit index t after 2^32 samples (171.8 s) never moves the ring. The stored indices are taken modulo 2^32, ``in_sample[31:0]``, ``in_sample[63:32]`` and ``in_sample[95:64]``, at rising addresses.

The trace sample index t counts accepted samples from the arming of capture (t = 0). Capture writes the sample region as a ring. When the trigger fires at sample T, capture goes on to sample T + N_trace - P - 1 and stops, where P is the pre-trigger depth (0 to N_trace - 1). The trace then holds samples from max(0, T - P) to the last one. A trace triggered by the core's restart with P = 0 starts at the first sample after core reset, so its model run starts from reset state.

The header is not stored in the SDRAM. The trace unit answers reads of the first 1 KB of the window from its own registers, so the header is always current, also while capture runs. Words 10 to 31 and 64 to 255 read as zero.

Capture
~~~~~~~

An arming command (see the trace block in the interface document) latches P, the trigger selection and the boot count, clears the trace, and takes effect at the first accepted sample after it has crossed into core_clk, which becomes t = 0. Arming again restarts the trace. Arming is refused with an error response until the SDRAM is initialized.

Before the trigger the unit keeps the samples and records of the last P + 256 samples at least, and after it the samples from T - P on. The margin of 256 samples covers the time that a trigger record takes to reach the writer (the hold below and the crossing, under 60 samples), so a late trigger loses nothing. The first stored sample index F only ever moves forward and is

  F = max(0, T - P, last - N_trace + 1),

raised past any record that had to leave a full event region before the trigger (see Events). For P above N_trace - 257 the pre-trigger ring is the whole sample region, so before the trigger or a stop the writer leaves the newest 256 samples in its buffer. A trigger that arrives late then finds sample T - P still in the ring, and the formula holds up to P = N_trace - 1. Samples past the end of the capture are never written to the SDRAM, so they cannot overwrite kept ones. Records with t below F are dropped as they reach the head of the event ring.

Capture ends in three ways, and each sets the stopped flag (header word 2, bit 9) once every kept sample and record has been written:

- full: after sample T + N_trace - P - 1,
- the stop command: after the last sample that has reached sys_clk when the command is taken, a few clocks after the core accepted it, also when no samples flow (link down),
- a full event region after the trigger: before the sample of the first record that does not fit, with bit 11 set.

The unit knows that every record up to the stop has arrived once a record beyond the stop has passed, or a horizon at or past it. A stop before the first sample ends at once. The capture side sends a horizon every 256 samples and one when no sample has been accepted for 64 clocks, so a stop ends within about 2 us when the link is down. The stop keeps the trace's own records taken before it, also those at the index after the last sample (such as its 0x82). A core event taken while no samples flow belongs to the next sample, and a trace that stops before that sample does not hold it.

A trigger is taken only while capture runs and before a stop. A sample that finds the crossing into sys_clk full is lost. A lost sample takes no ring address, the overrun flag (bit 10) is set, and a 0x85 record at the index of the first lost sample gives their number. Header word 8 holds the ring address of the last stored sample, so sample t of a trace without overruns is at r = (r_last - (last - t)) mod N_trace. The sample rate of 75 M words/s keeps the SDRAM about 70 % busy (see Sizes and margins), and the sample buffer of 2,048 words covers 27 us without a write, or 17 us with the 256 samples held at the deepest depths, so an overrun means a fault.

Header
~~~~~~

The trace unit keeps the configuration words of the header (words 32 to 63) in a shadow of the core's configuration registers, loaded at arming from a second shadow that follows every configuration event from sys_rst on, and rolled forward as configuration records leave the event ring. The second shadow starts from the core's reset values after sys_rst, ``acquire`` (word 43) included. Replay starts from it and applies every kept configuration event in order of its index.

Events
~~~~~~

The core reports every register write and command that changes its behaviour on its event port, and the trace unit adds markers and link events. ``event_valid`` is high for one clock per event, and ``event_sample`` carries the index of the sample from which the event applies, which the record stores. For a configuration event this is the sample N of a configuration record N in the files chapter.

Events of type 0x01 and 0x02 are what replay needs. The others are for triggers and inspection, and the model reproduces them. Only types 0x01 and 0x02 update the configuration shadow.

Before the trigger the event region is a ring, like the sample region. A record whose sample has left the pre-trigger depth is dropped from the ring, and a configuration record leaving it is first folded into the configuration shadow of the header, so the header always holds the configuration in force at the oldest kept sample. After the trigger, records are appended in order of t. When the region fills after the trigger, capture stops and the header flags it. Frame markers alone take one record per 2,048 samples, so an armed trace never stops before its trigger however long it waits. If the region fills before the trigger with records that are all still inside the depth, the oldest is dropped anyway, folded like the others, and F moves past its sample, so the header configuration still holds at F.

Records are written in order of t. The core's events arrive up to about 35 clocks late and out of order, so the unit holds every event in a sorting buffer of 16 entries, in core_clk, until 48 samples have been accepted after its own, and releases them in order of their index. Within one index the trace's own events, the arming included, leave in order of arrival and ahead of the core's events, which also leave in order of arrival. An event waits one clock in a register in front of the buffer and is then inserted, so the insertion compare starts at a register, and the buffer counts as empty only when that register is empty too. When no sample has been accepted for 64 clocks, every entry leaves at once except the core's events of the first sample not yet accepted, because the core's queue is then empty too, and those stay until that sample has waited its 48 samples. An arming enters the buffer as soon as it reaches core_clk, keyed by the first sample after it, so every core event that applies from t = 0 on is recorded, whatever the time between the event and the arming. An event of the trace itself taken before the arming leaves ahead of it and stays with the trace before, also when it holds the same index (a 0x82 or 0x84), and one that still waits for a clock without a core event when the arming reaches core_clk enters the buffer first. When the buffer is full, its oldest entry leaves early, even ahead of a later arming. A record can only leave out of order, or be lost, when more than 15 events fall within 48 samples or the crossing into sys_clk is full. Bit 12 of header word 2 is set when a record is stored out of order or lost, and a burst that the buffer still releases in order sets no flag, so a trace with every entry re-centered at once stays replayable. The record of a link down (0x82) and of a trigger by register (0x84) holds the first sample not yet accepted when the unit sees it. A sample that the receive bridge presents in that clock is accepted one clock later, so a 0x82 can hold the index of the last sample of the run.

core_rst clears the unit's count n but not the core's event queue, which only the configuration reset clears, so events still leave the core during core_rst and can carry an index counted before the reset. From the assertion of core_rst to the first sample accepted after it, the unit places an event of index i against the count c of samples that it accepted before the reset:

- 0 < i < c: the event applied before the reset and is stored at that sample with n = i,
- i = 0 or i >= c: the event applies from the first sample after the reset and is stored there with n = 0, after the 0x83 record of that sample.

The second case holds a write that was to apply from a sample that the reset took away (i = c) and a configuration write that the core finishes during its reset, which the core reports with index 0, so a replay applies it from the first sample. The core stamps nothing past that sample before it has taken it, and the link path restarts microseconds after core_rst ends, by which time the queue is empty. An event with index 0 from the first sample after an earlier reset is also stored after the new one, which needs two core resets within the 35 clocks that an event waits at most. An event that the unit takes in the last clock before the reset with i = c is keyed with the count before the reset, so it is stored at the first sample after the reset with n = c, and the converter refuses such a trace.

Triggers
~~~~~~~~

A trigger can be a register write, an input frame marker, a re-centering switch, a link event or the core's restart. The trigger is selected and capture is armed through the trace unit's registers, and the trigger source is written to the header. The trigger fires at the first kept record that matches the selection, and T is its index. The sources of ``trigger_select`` are given in the interface document (Trace).

Replay
~~~~~~

The host reads the header, the event records from the slot in header word 9 and the stored samples from F to the last, and writes a core input file and a core configuration file as described in the files chapter. The marker flag of a sample comes from a 0x80 record and the restart flag from a 0x81 record at the same index. The configuration file takes the header's configuration at N = 0 and one record per 0x01 or 0x02 event, with N = t - T for a trace triggered by the core's restart. Events before the first replayed sample are folded into the records at N = 0.
