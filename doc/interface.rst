Equalizer prototype interface
=============================

The prototype takes four antennas at 25 Msps in over one LVDS link and sends four equalized streams out over a second LVDS link. A host reaches every register and the trace memory through UDP over Gigabit Ethernet (RGMII), and input traces are kept in a 64 MB SDR SDRAM. This document gives what is seen at those pins and at the register map, and at the boundary of the equalizer core, which is handed over as ASIC RTL. It was written from the RTL and compared with the specification. Where the two disagree, this document follows the RTL.

The tests that cover a rule are named by make target and case (``make test-core``, case ``search_twice``). A rule that no test checks is marked untested.

Pins
----

Only the true side of each LVDS pair is a port. Every input is asynchronous to the fabric unless a clock is given.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - I/O standard
     - Clock
     - Function
   * - ``clk_ref``
     - in
     - 1
     - LVCMOS33
     - itself, 25 MHz
     - reference of the reference PLL, which makes sys_clk (125 MHz) and its copies
   * - ``reset_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - none
     - reset button, low active. sys_rst ends after the pin has read high for 16 cycles of the internal 2.4 MHz oscillator (about 6.6 us)
   * - ``led[3:0]``
     - out
     - 4
     - LVCMOS33, 4 mA, slow
     - sys_clk, bit 3 core_clk
     - bit 0 heartbeat (toggles every 2^25 sys_clk cycles, 0.27 s), bit 1 sys_rst released, bit 2 core on the link clock and links released, bit 3 link up
   * - ``rx_clk_p``
     - in
     - 1
     - LVDS, 100 ohm termination
     - itself, 200 MHz
     - forwarded clock of the receive link, center-aligned with the data
   * - ``rx_data_p[7:0]``
     - in
     - 8
     - LVDS, 100 ohm termination
     - ``rx_clk_p``, both edges
     - receive lanes 0 to 7, 400 Mb/s each
   * - ``tx_clk_p``
     - out
     - 1
     - LVDS
     - itself, 200 MHz
     - forwarded clock of the transmit link, delayed by 1.25 ns so that its edges fall in the middle of each bit
   * - ``tx_data_p[5:0]``
     - out
     - 6
     - LVDS
     - ``tx_clk_p``, both edges
     - transmit lanes 0 to 5, 400 Mb/s each
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS25
     - itself, 125 MHz
     - PHY receive clock
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - LVCMOS25
     - ``rgmii_rxc``, both edges
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd[3:0]``
     - in
     - 4
     - LVCMOS25
     - ``rgmii_rxc``, both edges
     - low nibble on the rising edge, high nibble on the falling edge
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS25, fast
     - itself, 125 MHz
     - transmit clock, its edges 2 ns after the data changes
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - LVCMOS25, fast
     - sys_clk, both edges
     - TX_EN on both edges. TX_ER is never sent
   * - ``rgmii_txd[3:0]``
     - out
     - 4
     - LVCMOS25, fast
     - sys_clk, both edges
     - low nibble first, high nibble second
   * - ``mdc``
     - out
     - 1
     - LVCMOS25, slow
     - none
     - held low
   * - ``mdio``
     - inout
     - 1
     - LVCMOS25, slow, pull-up
     - none
     - never driven
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS25, slow
     - sys_clk
     - low while bit 1 of ``mac_control`` is set (at most 16.8 ms from the write), high otherwise, also during sys_rst
   * - ``sdram_clk``
     - out
     - 1
     - LVCMOS33, 8 mA, fast
     - itself, 125 MHz
     - sdram_pin_clk, 5.0 ns after sys_clk, from a DDR output cell, so the part samples the other SDRAM outputs 5.0 ns after they change
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - 1 each
     - LVCMOS33, 8 mA, fast
     - sys_clk
     - clock enable and command
   * - ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
     - out
     - 2, 13, 4
     - LVCMOS33, 8 mA, fast
     - sys_clk
     - bank, address, byte masks
   * - ``sdram_dq[31:0]``
     - inout
     - 32
     - LVCMOS33, 8 mA, fast
     - sys_clk, out and in
     - data

The pin of every port and its bank are in the pin and bank plan. The receive lanes, the forwarded receive clock and the reference clock need no other signal to start. The PHY must come up in 1000BASE-T from its straps with both of its RGMII clock delays off, because the prototype has no management access.

After power-up the power-on reset holds everything for 64 oscillator cycles (about 26 us). sys_rst then stays asserted until the reference PLL locks and ``reset_n`` has been high for 16 oscillator cycles, and every other reset follows it.

Receive link
------------

Each of the eight lanes carries one 16-bit word per sample period (40 ns), most significant bit first. Lane 2j carries I of antenna j and lane 2j + 1 carries Q. A frame is 2,048 sample periods, and its first sample carries the marker on every lane.

.. list-table:: Receive word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - sync header, 01 and 10 in turn from one word to the next, 01 on the marked word
   * - 13:2
     - sample component, 12 bits, two's complement
   * - 1
     - frame marker, the same on all lanes
   * - 0
     - parity, so that bits 13:0 have even parity

The link comes up without any register write. Lane 0 locks first and the other lanes after it. A lane locks at a bit position after 64 words in a row that pass the word check below, and its run of good words must hold exactly one marker within its first 2,112 words (2,048 + 64). A lane without a marker, or with two in its run, keeps searching. All lanes must then show their markers within 4 slots of each other (lane-to-lane skew of up to 3 words is absorbed), and the next marker must arrive on all lanes in the same slot. The receive path is then aligned. Link-up takes up to about seven frames (0.6 ms) from the end of the resets, because it waits for several markers.

A word passes the check when its header is 01 or 10 and differs from the previous word's header, bits 13:0 have even parity, and a word with the marker set has the header 01.

.. list-table:: Receive link while aligned
   :header-rows: 1

   * - Condition
     - Outcome
   * - one lane word fails the check
     - that component is replaced by zero in the sample given to the core, the lane's score rises by 4, and the error is counted (``header_errors`` or ``parity_errors``)
   * - a good word
     - the lane's score falls by 1, down to 0
   * - a lane's score reaches 16 (4 bad words in a row, or more than one word in five)
     - loss of alignment
   * - two or more lanes fail in one slot
     - loss of alignment at once, and that slot's sample is not given to the core
   * - a marker on lane 0 out of its place, a missing marker, or markers that disagree between lanes
     - loss of alignment at once, counted in ``marker_errors``
   * - loss of alignment, or a write of 1 to bit 0 of the rx ``control`` register
     - the whole link path restarts (both links), counted in ``realign_count``, and the output link goes through the stages of a start (see Transmit link). The samples still in the receive bridge never reach the core, at most 6 slots: the good samples of the slots before a failing one, and the first bad words of a lane whose fourth bad word ends alignment

No sample of a word that failed its check reaches the core as data. A framing shift by the front end stops the receive path before the first shifted sample reaches the core, except when seven of the eight lanes pass by chance in that slot (about one in eight per lane).

The input delay of each lane can be set in taps of the delay cell (``input_delay``, about 25 ps per tap, not measured on a device). The delay moves one tap at a time towards the setting.

Transmit link
-------------

Six lanes carry one 16-bit word per sample period, most significant bit first, in the same frame as the receive link. Bits 15:14 are the sync header as on the receive link, 01 on the marked word. Bits 13:0 of lane l carry payload bits 14l + 13 to 14l.

.. list-table:: Transmit payload, 84 bits
   :header-rows: 1

   * - Payload bits
     - Field
   * - 20i + 9 : 20i
     - I of stream i (i = 0 to 3), 10 bits, two's complement
   * - 20i + 19 : 20i + 10
     - Q of stream i, 10 bits
   * - 80
     - output frame marker
   * - 81
     - even parity of bits 27:0 (lanes 0 and 1), the XOR of those bits
   * - 82
     - even parity of bits 55:28 (lanes 2 and 3)
   * - 83
     - even parity of bits 80:56 (lanes 4 and 5 without the parity bits)

After each link-path start the output is in three stages.

1. While the transmit clock is being aligned the six data lanes are held low (at most about 60 us). ``tx_clk_p`` keeps toggling, and its phase moves with each phase step of the alignment.
2. Idle words follow, payload zero and headers alternating, with 01 in the slot where the marked word would leave. One irregular idle word can occur while the slot grid is set.
3. The first output frame leaves with the output marker of the second input frame after the restart, and one sample follows in every slot. The first input frame after a start never leaves as an output frame.

Every word leaves whole. When the framer stops on a fault or a link-path restart, tx_rst and a loss of the forwarded clock included, the word under way is finished, idle words can follow, and the lanes are held low from a word boundary. A sample that the framer refuses in its slot leaves as an idle word. Only sys_rst holds the lanes low at once. ``make test-top`` checks in every case that each word is a core output with its parity bits, an idle word or the lanes low, and its stop cases end the output by rx_rst, tx_rst, a relink, a marker error, a ``launch_offset`` write and a stopped forwarded clock.

The marked output word leaves in slot K = ``launch_offset`` (164 after sys_rst) after the slot of its input marker. The latency from the center of the first bit of the marked input word on lane 0 to the center of the first bit of the marked output word is 2,673.5 bit periods (2.5 ns each) plus θ / 2.5 ns, where θ is the phase of the transmit fabric clock behind the receive one, which every start sets to 2.29 to 2.5 ns. The latency is therefore 2,674.42 to 2,674.5 bit periods, the same after every reset and relink, with K = 164. Each step of K by one moves it by 16 bit periods. On the device, the fixed delays of the I/O buffers and clock routes add to it and do not change between starts. ``make test-top`` checks 2,674.5 ± 0.5 bit periods at every link-up of every CI case, and the project status (README, Status) records 2,674.5 after each of 20 relinks at commit 196f6c4.

Ethernet
--------

The MAC runs at 1000 Mb/s only. It answers ARP requests for its own address and one UDP protocol, described below. The addresses are fixed.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - MAC address
     - 02:00:00:47:45:51
   * - IPv4 address
     - 192.168.42.10
   * - UDP port
     - 50000 (0xC350)

A received frame is judged by the first row of the table below that applies, and the counter of that row is incremented besides ``frames_received``. The FCS is the standard CRC-32. A frame that starts before the receive side has left its reset is skipped up to its end.

.. list-table:: Received frames
   :header-rows: 1

   * - Order
     - Frame
     - Outcome
   * - 1
     - FCS wrong, RX_ER or a receive FIFO overflow in the frame, fewer than 64 bytes with the FCS, or an end lost before the next start
     - dropped, ``fcs_errors``
   * - 2
     - destination MAC neither the prototype's nor broadcast, or broadcast on an IPv4 frame
     - dropped, ``address_errors``
   * - 3
     - fewer than 42 bytes before the FCS
     - dropped, ``truncated_frames``
   * - 4
     - IPv4 with options, a fragment (MF set or an offset), or a protocol other than UDP, ARP other than an Ethernet and IPv4 request, any other EtherType
     - dropped, ``ignored_frames``
   * - 5
     - IPv4 destination or ARP target address not the prototype's
     - dropped, ``address_errors``
   * - 6
     - IPv4 header checksum wrong
     - dropped, ``checksum_errors``
   * - 7
     - frame shorter than 14 bytes plus the IPv4 total length, total length below 28, or UDP length below 8 or above the total length less 20
     - dropped, ``truncated_frames``
   * - 8
     - UDP destination port other than 50000
     - dropped, ``ignored_frames``
   * - 9
     - UDP length 28 and a nonzero UDP checksum that is wrong
     - dropped, ``checksum_errors``
   * - 10
     - request queue full (four entries)
     - dropped, ``overflows``
   * - 11
     - UDP datagram, ARP request
     - queued, ``requests`` or ``arp_requests``

A UDP checksum of zero is accepted. The checksum of a datagram whose UDP length is not 28 is not checked, and such a datagram is queued and then dropped by the protocol as a packet of the wrong length. Padding after the IPv4 total length is ignored. ARP replies are answered from the same queue, in turn with the requests.

Every answer goes to the source MAC, IPv4 address and port of its request, except a stored answer sent again under rule 1, which is the stored frame and goes to the host of the request that executed. It carries IPv4 identification 0, DF set, a time to live of 64 and a UDP checksum (0xFFFF where it computes to 0). An ARP reply is padded with zeros to 60 bytes. Every frame has seven preamble bytes and the delimiter, the FCS least significant byte first, and at least 12 idle bytes after it. A resent answer is byte for byte the same frame.

Register protocol
-----------------

All fields are big-endian. A request is exactly 20 bytes of UDP payload.

.. list-table:: Request, 20 bytes
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-1
     - ``magic``
     - 0x4551
   * - 2
     - ``version``
     - 1
   * - 3
     - ``opcode``
     - see the opcode table
   * - 4-7
     - ``session``
     - session quoted by the host, {boot count[15:0], index[15:0]}
   * - 8-11
     - ``sequence``
     - sequence number
   * - 12-15
     - ``address``
     - register bus byte address
   * - 16-19
     - ``argument``
     - write data for ``write``, word count for ``read_burst``, otherwise 0

.. list-table:: Response, 24 bytes and the words that follow
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0-1
     - ``magic``
     - 0x4551
   * - 2
     - ``version``
     - 1
   * - 3
     - ``opcode``
     - the request's opcode with bit 7 set
   * - 4-7
     - ``session``
     - the current session after the request
   * - 8-11
     - ``sequence``
     - copied from the request
   * - 12-15
     - ``address``
     - copied from the request
   * - 16-19
     - ``data``
     - see below
   * - 20-21
     - ``boot_count``
     - sys_rst releases since the device was configured, 1 after power-up
   * - 22
     - ``code``
     - see the code table
   * - 23
     - reserved
     - 0

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Sequenced
     - Action
     - ``data`` and words after the header
   * - 0x01
     - ``read``
     - yes
     - one register bus read at ``address``
     - the read data (0 on an error)
   * - 0x02
     - ``write``
     - yes
     - one register bus write of ``argument`` at ``address``
     - ``argument``
   * - 0x03
     - ``read_burst``
     - yes
     - ``argument`` reads (1 to 256) at ``address``, ``address + 4`` and on
     - ``argument``, then ``argument`` words
   * - 0x04
     - ``resynchronize``
     - yes
     - opens a new session, no bus access
     - ``argument``
   * - 0x05
     - ``status``
     - no
     - none, answered in every state
     - the last executed sequence number (0 with no session open), then four words: the current session, the same number, ``requests_dropped`` and ``requests_refused``

.. list-table:: Response codes
   :header-rows: 1

   * - Code
     - Name
     - Executed
     - Meaning
   * - 0x00
     - ``ok``
     - yes
     - done
   * - 0x01
     - ``bad_session``
     - no
     - the quoted session is not the current one, or no session is open
   * - 0x02
     - ``bus_error``
     - yes
     - the register bus answered with an error (see Register bus)
   * - 0x03
     - ``bus_timeout``
     - yes
     - a target did not acknowledge in time, and a write may or may not have taken effect
   * - 0x04
     - ``bad_request``
     - no
     - unknown opcode, ``address`` not word aligned (``read``, ``write``, ``read_burst``), a burst count outside 1 to 256, or a burst that would pass the end of the trace memory window (0x07FF_FFFC)

A burst stops at the first word that fails. Its response then carries the code of that word, ``data`` holds the index of the failing word, and that word and the rest read as zero. ``bad_session`` and ``bad_request`` answers carry no words after the header. A ``bad_request`` answer has ``data`` 0, and a ``bad_session`` answer has the request's ``argument`` in ``data``, or 0 for a ``read``.

The bridge keeps the current session {boot count, index}, an open flag, the key (session and sequence number of the last executed request) and the stored answer of that request. sys_rst closes the session, sets the index to 0 and loses the stored answer, and the boot count increments as sys_rst ends. A packet is handled by the first row that applies.

.. list-table:: Acceptance rules
   :header-rows: 1

   * - Rule
     - Packet
     - Outcome
   * - 0a
     - wrong ``magic``, ``version`` or UDP length
     - dropped without an answer, counted in ``requests_dropped``
   * - 0b
     - fails the ``bad_request`` checks
     - ``bad_request`` answer, state unchanged, nothing stored
   * - 0c
     - ``status``
     - answered, state unchanged, nothing stored
   * - 1
     - session open, and session and number equal the key
     - the stored answer is sent again, nothing executes
   * - 2
     - quoted session not the current one
     - ``bad_session`` with the current session, counted in ``requests_refused``
   * - 3
     - ``resynchronize``
     - the index increments, the session opens, the key becomes the quoted session with the request's number, and the answer (with the new session) is stored and sent
   * - 4
     - no session open
     - ``bad_session``, counted in ``requests_refused``
   * - 5
     - number one more than the key's
     - executes, the answer is stored and sent, and the key becomes the request's session and number
   * - 6
     - any other number
     - dropped without an answer, counted in ``requests_dropped``

Numbers compare modulo 2^32. A ``bus_error`` or ``bus_timeout`` answer is executed, so it takes its number. The stored answer is the whole frame (up to 1,090 bytes without the FCS, for a full burst), and its resend reads nothing again.

The bridge handles one packet at a time. It takes the next packet from the queue only after the previous answer has been handed to the transmitter, and it issues at most one register bus request at a time.

Register bus
------------

Addresses are byte addresses of 32-bit registers. Bits 19:16 select a block and bits 9:0 are the offset within it.

.. list-table:: Address map
   :header-rows: 1

   * - Base
     - Block
     - Clock
     - Path
   * - 0x0000_0000
     - sys
     - sys_clk
     - direct
   * - 0x0001_0000
     - rx
     - rx_clk (100 MHz)
     - register bridge
   * - 0x0002_0000
     - core
     - core_clk (50 MHz)
     - register bridge
   * - 0x0003_0000
     - tx
     - tx_clk (100 MHz)
     - register bridge
   * - 0x0004_0000
     - trace
     - sys_clk
     - direct
   * - 0x0005_0000
     - mac
     - sys_clk
     - direct
   * - 0x0400_0000 to 0x07FF_FFFC
     - trace memory window
     - sys_clk
     - direct, SDRAM behind it

The bus answers every access with data, an error (``bus_error``) or a timeout (``bus_timeout``).

.. list-table:: Errors of the bus
   :header-rows: 1

   * - Access
     - Answer
   * - bits 1:0 not zero, or outside the window with bits 31:20 not zero, a block number above 5, or bits 15:10 not zero
     - error, nothing passed on
   * - to an offset that a sys, trace or MAC block does not list
     - error
   * - to the rx, core or tx block while its domain is in reset, or until the end of that reset has been seen in sys_clk
     - error at once, nothing passed on
   * - to the rx, core or tx block while an earlier access to the same block is still posted after its timeout
     - error at once
   * - not acknowledged by a bridged target within 4,096 sys_clk cycles (32.8 us)
     - timeout. The access stays posted and can still complete in the target. ``timeout_count`` increments
   * - not answered by any block within 8,192 sys_clk cycles (65.5 us)
     - timeout from the master
   * - write to the trace memory window, or a read of an SDRAM word of the window before the SDRAM is initialized
     - error

Every error and timeout answer counts in ``error_count``. An error answer from a bridged block is final. A write that got one has not taken effect and never will, and a write answered without an error has taken effect when the answer arrives. Only a timed-out write is undecided.

The rx, core and tx blocks have no error of their own. An offset that they do not list reads as zero, and a write to it is acknowledged and ignored. In every block a write to a read-only register is acknowledged and ignored (checked for the core by ``make test-core``, case ``config_change``, which writes ``status`` and ``sample_count``).

Latency
~~~~~~~

The register bus request is a one-cycle pulse in sys_clk, and the answer is a one-cycle pulse a fixed or bounded number of cycles later. Cycle 0 is the cycle of the request, and the answer is counted at the Ethernet unit's bus port. The figures are counted from the RTL. ``make test-top``, case ``register-rules``, checks every row once at that port, except the SDRAM word before initialization, and fails on an answer outside its row.

.. list-table::
   :header-rows: 1

   * - Target
     - Request reaches the block
     - Answer at the master
   * - refused by the address decode
     - never
     - cycle 2
   * - sys block
     - cycle 3, a write takes effect at the end of cycle 4
     - cycle 9
   * - trace block
     - cycle 3, a write takes effect at the end of cycle 3
     - cycle 7
   * - MAC block
     - cycle 3, a write takes effect at the end of cycle 3
     - cycle 8
   * - trace window, refused write or SDRAM word before initialization
     - cycle 3
     - cycle 7
   * - trace window, header words 0 to 31 and 64 to 255
     - cycle 3
     - cycle 8
   * - trace window, header words 32 to 63
     - cycle 3
     - cycle 9
   * - trace window, SDRAM word held in the read-ahead buffer
     - cycle 3
     - cycle 10
   * - trace window, SDRAM word not held
     - cycle 3
     - cycle 10 and the fetch of its 32-word chunk, about 52 cycles more, longer while a capture or a refresh holds the SDRAM
   * - rx, core or tx block
     - the bridge posts it at the end of cycle 3, after a register stage in front of the bridge
     - 9 to 10 sys_clk cycles plus 3 + A to 4 + A cycles of the target clock, rounded up to a sys_clk edge

A is the target's own delay: 0 for a tx write, 1 for a tx read, 2 for an rx read or write, 1 for a core read or write, and 2 for a core write that arrives in a phase 0 clock of the core and for a read of ``entry_state``. A tx write thus takes 13 to 15 cycles at 100 MHz and a core read 19 to 23 at 50 MHz. A write to the rx, core or tx block has taken effect by the time the target acknowledges it.

In that case, with the links up and the trace idle, an rx read was answered in cycle 16 and an rx write in 15, a tx read in 15 and a tx write in 14, a core read and a core write in 20, an ``entry_state`` read in 23, and an SDRAM word that was not held in 59.

Registers
---------

Every block answers within its latency in every state of its domain, except as stated under Register bus. Unused bits read as zero. A reset value of "live" marks a read-only view of state that the register does not store. Every register of a block is in the clock named at the start of its section, except fields that are synchronized from another domain, which say so. Counters marked "saturating" stop at their largest value.

Sys block
~~~~~~~~~

Every register except ``boot_count`` returns to its reset value on sys_rst. Status bits of other domains pass a two-flop synchronizer and are two or three sys_clk cycles late.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``id``
     - R
     - 0x4745_5101
     - bits 31:8 "GEQ" in ASCII, bits 7:0 register map version 1
   * - 0x004
     - ``boot_count``
     - R
     - 0 at power-on
     - bits 15:0 sys_rst releases since power-on, 1 after the first
   * - 0x008
     - ``scratch``
     - RW
     - 0
     - bits 31:0, no effect
   * - 0x00C
     - ``reset_control``
     - RW
     - 0
     - bit 0 relink (rx and tx), bit 1 rx, bit 2 tx, bit 3 core. Each reset is held while its bit is set
   * - 0x010
     - ``reset_pulse``
     - W
     - 0
     - the bits of ``reset_control``. A written 1 requests its reset for 16 sys_clk cycles, and longer until the reset shows in ``clock_status``. Any write during a pulse, a write of 0 included, adds its bits and restarts the 16 cycles. Reads as 0
   * - 0x014
     - ``clock_status``
     - R
     - live
     - bit 0 reference PLL locked (always 1 when the bus answers), bit 1 link PLL locked, bit 2 forwarded clock present, bit 3 core_clk on the link PLL, bit 4 links released by the clock detector, bit 5 link up, bit 8 rx_rst, bit 9 tx_rst, bit 10 core_rst
   * - 0x018
     - ``clock_loss_count``
     - R
     - 0
     - bits 31:0 losses of the forwarded clock or the link PLL lock while running, wrapping
   * - 0x01C
     - ``relink_count``
     - R
     - 0
     - bits 31:0 releases of the links by the clock detector, 1 after the first, wrapping
   * - 0x020
     - ``fwd_clk_rate``
     - R
     - 0
     - bits 15:0 rising edges of the forwarded clock divided by 8 in the last 8,192 sys_clk cycles (1,638 at 200 MHz)
   * - 0x024
     - ``error_count``
     - R
     - 0
     - bits 31:0 error and timeout answers of the bus, saturating
   * - 0x028
     - ``timeout_count``
     - R
     - 0
     - bits 31:0 bridge timeouts, saturating

A write to ``reset_control`` or ``reset_pulse`` raises the domain's request one cycle after it takes effect, and from then on the domain's bridge refuses accesses. The reset itself is asserted two to three edges of the domain's clock later, which can be after the write's answer, and not before a stopped clock has restarted. The forwarded-clock detector also requests rx and tx reset while the forwarded clock is missing or the link PLL is unlocked, and ends the request 1,056 sys_clk cycles (8.45 us) after both are good again.

Receive block
~~~~~~~~~~~~~

The rx block is in rx_clk, which stops with the forwarded clock. Its port is silent while rx_rst is asserted or requested, so the bus answers with an error. An access already posted when the clock stops times out and stays posted, and it may still be performed when the clock returns. A write takes effect in the cycle of its acknowledge. Counters are 16 bits, saturate, and are cleared by a write of any value. The counters and the ``input_delay`` settings are kept through rx_rst and cleared by sys_rst.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``status``
     - R
     - live
     - bit 0 aligned, bit 1 lanes 1 to 7 searching, bit 2 link path running, bits 5:3 alignment state, bits 15:8 lanes locked, bit 16 b0 (bit parity of the front end's framing)
   * - 0x004
     - ``control``
     - W
     - 0
     - bit 0: a write of 1 restarts the link path, as a loss of alignment does. Reads as 0
   * - 0x008
     - ``realign_count``
     - R, W clears
     - 0
     - losses of alignment and realign commands
   * - 0x00C
     - ``header_errors``
     - R, W clears
     - 0
     - lane words with a header error while aligned
   * - 0x010
     - ``parity_errors``
     - R, W clears
     - 0
     - lane words with a parity error while aligned
   * - 0x014
     - ``marker_errors``
     - R, W clears
     - 0
     - misplaced or disagreeing markers
   * - 0x018
     - ``slip_count``
     - R, W clears
     - 0
     - receive divider slips
   * - 0x020 + 4l
     - ``lane_offset[l]``
     - R
     - live
     - lane l (0 to 7): bits 3:0 bit position, bits 9:8 word delay
   * - 0x040 + 4l
     - ``input_delay[l]``
     - RW
     - 0
     - lane l: bits 6:0 input delay setting in taps, bit 16 (R) the delay cell has reached the setting

Core block
~~~~~~~~~~

The core block is in core_clk, which runs on the link PLL while the link is up and on a 50 MHz reference otherwise, so the block answers through a clock loss. Its port is silent while core_rst is asserted. The configuration registers (``control`` and ``mu_train`` to ``acquire``) are kept through core_rst and return to their reset values on sys_rst. The counters and the status are cleared by core_rst. Every write to a configuration register or ``command`` is reported on the core's event port (see Core boundary), whether or not it changes the value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``control``
     - RW
     - 0xF
     - bit 0 ``auto_start``, bit 1 ``lms_enable``, bit 2 ``recenter_enable``, bit 3 ``phase_enable``
   * - 0x004
     - ``command``
     - W
     - 0
     - bit 0 start a search pass, bit 1 force TRAIN, bit 2 force TRACK. Reads as 0
   * - 0x008
     - ``status``
     - R
     - live
     - bits 1:0 mode (0 IDLE, 1 SEARCH, 2 TRAIN, 3 TRACK), which reads SEARCH or IDLE from the current ``auto_start`` between a core reset and the first sample, bit 2 search running, bit 3 hold after a core reset or a restart (276 sample periods), bits 7:4 entry being searched, or the last entry searched while bit 2 is clear (0 after core_rst before any pass), bits 31:16 events dropped (saturating, cleared by core_rst)
   * - 0x00C
     - ``mu_train``
     - RW
     - 5
     - bits 4:0 LMS step shift in TRAIN
   * - 0x010
     - ``mu_track``
     - RW
     - 7
     - bits 4:0 LMS step shift in TRACK
   * - 0x014
     - ``energy_beta``
     - RW
     - 8
     - bits 3:0 tap-energy smoothing shift
   * - 0x018
     - ``recenter_tau``
     - RW
     - 10
     - bits 3:0 re-centering threshold in eighths of a tap, 0 to 11
   * - 0x01C
     - ``search_ratio``
     - RW
     - 14
     - bits 6:0 required peak-to-mean ratio
   * - 0x020
     - ``train_frames``
     - RW
     - 1
     - bits 7:0 output frames in TRAIN
   * - 0x024
     - ``phase_kp``
     - RW
     - 2
     - bits 3:0 proportional shift
   * - 0x028
     - ``phase_ki``
     - RW
     - 11
     - bits 4:0 integral shift
   * - 0x02C
     - ``acquire``
     - RW
     - 0x000066
     - bits 4:0 ``mu_acquire``, step of the first stage, bit 5 ``leak_enable``, bit 6 ``load_enable``, interpolating peak load, bits 19:8 ``stage_length``, first stage in blocks of 64 symbols, 0 off (see Acquisition step and Delay search in the specification)
   * - 0x030
     - ``search_failures``
     - R
     - 0
     - bits 15:0 entries whose search failed, saturating
   * - 0x034
     - ``recenter_count``
     - R
     - 0
     - bits 15:0 re-centering switches, saturating
   * - 0x038
     - ``refusal_count``
     - R
     - 0
     - bits 15:0 refused shifts, saturating
   * - 0x03C
     - ``sample_count``
     - R
     - 0
     - bits 31:0 accepted samples since core_rst (n), wrapping
   * - 0x040 + 4e
     - ``entry_state[e]``
     - R
     - live
     - entry e = 4i + j (stream i, antenna j): bits 7:0 bulk delay D, bit 8 search failed, bit 9 shift refused, bit 10 warm-up active, bits 21:16 last peak lag. Bits 8 and 9 stay set until the next search pass starts. Bit 10 is set at the end of period n_d + 5 after a re-centering decided at the end of period n_d, and at the end of period n_d + 1 after a search switch decided in period n_d. It clears at the end of period n_d + W + 1, when the entry takes the new delay one period after the algorithm's switch
   * - 0x080
     - ``acquire_status``
     - R
     - 0
     - byte i for stream i: bits 4:0 step a_i of the first stage, bit 7 first stage running

Bits beyond a field's width are dropped on a write and read as zero. ``recenter_tau`` values 12 to 15 are stored as written and are outside the specified range.

Transmit block
~~~~~~~~~~~~~~

The tx block is in tx_clk, which keeps running through tx_rst. Its port is silent while tx_rst is asserted. A write takes effect in the cycle of its acknowledge. Counters are 16 bits, saturate, and are cleared by a write of any value. ``launch_offset`` and the counters are kept through tx_rst and return to their reset values on sys_rst.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``status``
     - R
     - live
     - bit 0 transmit clock aligned, bit 1 launched, bit 2 link path running, bit 3 margin warning at the last alignment, bits 6:4 framer state, bit 7 b0
   * - 0x004
     - ``launch_offset``
     - RW
     - 164
     - bits 10:0 K, the launch slot after the input marker's slot. A change while the output runs moves the launch slot of the marked word, and a change by an odd step before the launch moves it off the header parity, which follows K only while the lanes are low. The framer takes either as a fault, and the link path restarts with the new K
   * - 0x008
     - ``measured_phase``
     - R
     - 0
     - bits 6:0 agreeing samples of 64 in the last measurement, bits 14:8 in the first, bits 22:16 phase steps of the last alignment. Cleared by tx_rst, so by every relink
   * - 0x00C
     - ``margin_count``
     - R, W clears
     - 0
     - alignments with a margin warning
   * - 0x010
     - ``fault_count``
     - R, W clears
     - 0
     - framer faults
   * - 0x014
     - ``launch_count``
     - R, W clears
     - 0
     - launches
   * - 0x018
     - ``launch_fill``
     - R
     - 0 at power-on
     - bits 6:0 transmit bridge fill at the last launch, in samples. Kept through tx_rst and sys_rst
   * - 0x01C
     - ``step_count``
     - R, W clears
     - 0
     - link PLL phase steps

The marked output sample reaches the head of the transmit bridge about 146 slots after its input marker (138 slots and the core pipeline of 8 sample periods), and the framer takes a fill of 63 of its 64 entries as a fault. ``launch_fill`` reads K - 146 to K - 143, so 18 to 21 at K = 164, and K therefore works from about 146 to about 205. Outside that range every launch is a fault. These bounds are derived, and only K = 164 is tested.

Trace block
~~~~~~~~~~~

The trace block is in sys_clk. Every register returns to its reset value on sys_rst, and core_rst leaves them unchanged.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``trace_command``
     - W
     - 0
     - bit 0 arm, bit 1 stop, bit 2 trigger. Arming is refused with an error until the SDRAM is initialized. Bits 1 and 2 are ignored in a write that arms. A stop is ignored unless capture runs, and a trigger unless capture runs, has not triggered and has not been stopped. Reads as 0
   * - 0x004
     - ``trigger_select``
     - RW
     - 0
     - bits 2:0 trigger source (see Trace)
   * - 0x008
     - ``trigger_markers``
     - RW
     - 1
     - bits 15:0 the frame marker after arming that triggers (0 counts as 1)
   * - 0x00C
     - ``pretrigger``
     - RW
     - 0
     - bits 22:0 pre-trigger depth P. A value above 5,505,023 is stored as 5,505,023
   * - 0x010
     - ``trace_status``
     - R
     - live
     - bit 0 SDRAM initialized, bit 1 capturing, bit 2 triggered, bit 3 stopped, bit 4 overrun, bit 5 event region full, bit 6 records lost or out of order, bit 7 arming in progress
   * - 0x014
     - ``lost_samples``
     - R
     - 0
     - bits 31:0 samples lost to overruns in this trace

``trigger_select``, ``trigger_markers`` and ``pretrigger`` are copied when arming takes effect, so a write during capture acts on the next trace.

MAC block
~~~~~~~~~

The MAC block is in sys_clk. Every register returns to its reset value on sys_rst, and the Ethernet receive reset leaves the block alone. The counters are 32 bits and saturate, and a write does not clear them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``mac_control``
     - RW
     - 0
     - bit 0 holds the receive side in reset while set, bit 1 holds the PHY in reset (``phy_reset_n`` low) while set. Both bits clear themselves 2^21 sys_clk cycles (16.8 ms) after the write that set them
   * - 0x004
     - ``mac_status``
     - R
     - 0x1
     - bit 0 receive side in reset, bit 1 receive clock present, bit 2 session open
   * - 0x008
     - ``mac_address_high``
     - R
     - 0x0000_0200
     - bits 15:0 MAC address bits 47:32
   * - 0x00C
     - ``mac_address_low``
     - R
     - 0x0047_4551
     - MAC address bits 31:0
   * - 0x010
     - ``ip_address``
     - R
     - 0xC0A8_2A0A
     - IPv4 address
   * - 0x014
     - ``udp_port``
     - R
     - 50000
     - bits 15:0 UDP port of the requests
   * - 0x018
     - ``session_index``
     - R
     - 0
     - bits 15:0 index of the current session
   * - 0x01C
     - ``requests_dropped``
     - R
     - 0
     - packets dropped by acceptance rules 0a and 6
   * - 0x020
     - ``requests_refused``
     - R
     - 0
     - ``bad_session`` answers
   * - 0x024
     - ``frames_received``
     - R
     - 0
     - frames judged, whatever the outcome
   * - 0x028
     - ``fcs_errors``
     - R
     - 0
     - row 1 of the received frames
   * - 0x02C
     - ``address_errors``
     - R
     - 0
     - rows 2 and 5
   * - 0x030
     - ``truncated_frames``
     - R
     - 0
     - rows 3 and 7
   * - 0x034
     - ``checksum_errors``
     - R
     - 0
     - rows 6 and 9
   * - 0x038
     - ``ignored_frames``
     - R
     - 0
     - rows 4 and 8
   * - 0x03C
     - ``overflows``
     - R
     - 0
     - row 10
   * - 0x040
     - ``requests``
     - R
     - 0
     - UDP datagrams queued
   * - 0x044
     - ``arp_requests``
     - R
     - 0
     - ARP requests queued
   * - 0x048
     - ``frames_sent``
     - R
     - 0
     - frames transmitted to their end

Every register request arrives through the receive side and the PHY, so a write that sets bit 0 or bit 1 of ``mac_control`` cuts the host off. To avoid a prototype that only the button or a power cycle brings back, the bits are held for 2^21 sys_clk cycles (16.8 ms) from the write and then clear themselves. The time covers the PHY reset pulses of 10 ms that gigabit PHYs commonly need. A write during the hold starts it again with the new value, and a write of 0 ends it at once. A refusal of such writes was not chosen, because every write arrives from the receive side and the bits would then have no use.

The answer to the write is sent. With bit 0 it reaches the host, and requests that arrive during the hold are lost without a count. With bit 1 the PHY is in reset and the answer is lost, so the host retries after the hold and gets the stored answer (acceptance rule 1). ``make test-eth``, run ``mac_control``, checks the hold, a write of 0 and a restarted hold with a hold of 2^13 cycles, which the bench sets through the unit's parameter ``HOLD_BITS``. The full hold of 16.8 ms is not simulated.

Trace
-----

The trace taps the samples that the core accepts and stores them in the SDRAM with a header and an event region. Frame markers, link events and every write that changes the core are stored as events with the sample index from which they apply, so a trace can be replayed through the model. The host reads it through the trace memory window, trace byte offset b at bus address 0x0400_0000 + b, normally with ``read_burst``.

.. list-table:: Layout
   :header-rows: 1

   * - Byte offset
     - Size
     - Region
   * - 0x0000000
     - 1 KB
     - header, answered from registers of the trace unit
   * - 0x0000400
     - 1,047,552 bytes
     - event region, 65,472 records of 16 bytes, a ring
   * - 0x0100000
     - 63 MB
     - sample region, N_trace = 5,505,024 samples of 12 bytes, a ring

Sample t of a trace is stored at 0x0100000 + 12r as three words, ``in_sample[31:0]``, ``in_sample[63:32]`` and ``in_sample[95:64]`` of the core input at rising addresses, where the ring address r runs modulo N_trace. Header word 8 gives r of the last stored sample, so sample t of a trace without overruns is at r = (r_last - (last - t)) mod N_trace. Record k of the trace is at event slot (word 9 + k) mod 65,472.

.. list-table:: Header
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - magic 0x54524331
   * - 1
     - bits 15:0 boot count at arming
   * - 2
     - bits 7:0 event type of the trigger, bit 8 triggered, bit 9 stopped, bit 10 overrun, bit 11 event region full, bit 12 records lost or out of order
   * - 3
     - pre-trigger depth P
   * - 4
     - trigger sample index T
   * - 5
     - first stored sample index F
   * - 6
     - last stored sample index
   * - 7
     - number of event records
   * - 8
     - ring address r of the last stored sample
   * - 9
     - event slot of the oldest record
   * - 10 to 31
     - 0
   * - 32 to 63
     - core configuration in force at the oldest kept sample, the value of the core register at byte offset 4k in word 32 + k. Words for offsets that no event names hold 0, and word 33 holds the bits of the last command
   * - 64 to 255
     - 0

The header is always current, also while capture runs. Each word is read at its own time, so the words of one burst are not a snapshot, and words 6 and 8 can differ by the samples stored between their reads. The configuration words start from the core's reset values at sys_rst and follow every configuration and command event from then on. ``acquire`` (offset 0x02C) is held in word 43 and its writes are type 0x01 records with target 0x0B.

.. list-table:: Event record, 16 bytes
   :header-rows: 1

   * - Word
     - Field
   * - 0
     - trace sample index t
   * - 1
     - core sample index n (``sample_count``), 0 before the first core reset ends
   * - 2
     - ``event_code[31:0]``
   * - 3
     - bits 7:0 event type, other bits zero

.. list-table:: Event types
   :header-rows: 1

   * - Type
     - Source
     - Event
     - Target (code bits 31:24)
     - Value (code bits 23:0)
   * - 0x01
     - core
     - write of ``control`` or ``mu_train`` to ``acquire``
     - the register's word offset
     - value as stored
   * - 0x02
     - core
     - write of ``command``
     - 0x01
     - bits 2:0 command bits
   * - 0x03
     - core
     - re-centering switch
     - entry e
     - bits 7:0 new D, bits 10:8 shift (two's complement)
   * - 0x04
     - core
     - search switch
     - entry e
     - bits 7:0 new D, bit 8 peak load in either bin (the bin is not recorded, because the replay forms it again from the stored samples)
   * - 0x05
     - core
     - search failure
     - entry e
     - 0
   * - 0x06
     - core
     - refused shift
     - entry e
     - bits 10:8 shift
   * - 0x07
     - core
     - mode change
     - 0
     - bits 1:0 new mode
   * - 0x80
     - trace
     - input frame marker
     - 0
     - 0
   * - 0x81
     - trace
     - link-path start, the first sample after it
     - 0
     - 0
   * - 0x82
     - trace
     - link down, at the first sample not yet accepted in the clock in which the unit sees the link go down. A sample that the receive bridge presents in that clock is accepted one clock later, so t can be the index of the last sample of the run and one below the t of the next 0x81
     - 0
     - 0
   * - 0x83
     - trace
     - core restart, the first sample after a core reset
     - 0
     - 0
   * - 0x84
     - trace
     - trigger by register, at the first sample not yet accepted
     - 0
     - 0
   * - 0x85
     - trace
     - capture overrun, at the first lost sample
     - 0
     - number of lost samples

Capture
~~~~~~~

Arming latches P, the trigger selection, ``trigger_markers`` and the boot count, clears the trace and takes effect at the first sample accepted after it has reached core_clk, which becomes t = 0. Every core event that applies from t = 0 on is recorded, also one made between the arming and the first sample while no samples flow. A record of the trace itself (0x80 to 0x85) belongs to the trace that runs when the unit takes its event, so a trace armed with the link down holds no 0x82 of that link down. A core event is kept only by a trace that holds its sample. The trigger fires at the first kept record that matches the selection, and T is that record's t.

.. list-table:: Triggers
   :header-rows: 1

   * - ``trigger_select``
     - Fires on
   * - 0
     - 0x84, from the trigger bit of ``trace_command``
   * - 1
     - the 0x80 record of the k-th frame marker after arming, k = ``trigger_markers``
   * - 2
     - a re-centering switch, 0x03
   * - 3
     - a link-path start (0x81) or a link down (0x82)
   * - 4
     - a core restart, 0x83
   * - 5 to 7
     - never

Capture stores every accepted sample as a ring until the trigger and then runs on to sample T + N_trace - P - 1. The trace holds the samples from F = max(0, T - P, last - N_trace + 1) to the last one, and F moves further forward only when the event region fills before the trigger. Capture ends in three ways, and each sets the stopped flag once every kept sample and record has been written:

- after sample T + N_trace - P - 1,
- on the stop command, after the last sample that had reached sys_clk when the command was taken, also while no samples flow, in which case the trace's own records taken before the stop can lie at the index after the last sample,
- when the event region fills after the trigger, before the sample of the first record that does not fit, with the event-region-full flag.

Records are stored in order of t. Among records of one t, the trace's own come first and the core's follow, each in order of arrival. More than 15 core events within 48 samples can leave a record out of order or lost, which sets bit 12 of header word 2. A sample that finds the crossing into sys_clk full is lost, takes no ring address, sets the overrun flag and is reported by a 0x85 record.

Readout
~~~~~~~

The window takes reads only. Header words come from registers. SDRAM words are read in aligned 32-word chunks into a buffer of two chunks. A word in a held chunk is answered at once, and while capture does not run and the host is idle, the chunk after the last one read is fetched ahead. Any write to the SDRAM empties the buffer, so a read during capture always fetches its chunk.

SDRAM
-----

The SDRAM is a 16M x 32 SDR part at 125 MHz with CAS latency 3 (the part assumed and its timing figures are in the SDRAM chapter of the specification). After sys_rst the controller holds ``sdram_cke`` low, then raises it and waits 200 us, issues a precharge of all banks, eight auto refreshes and the mode register set with 0x037 (full-page bursts, sequential, CAS latency 3, burst writes). The SDRAM counts as initialized 2 cycles later, about 201 us after sys_rst ends. ``sdram_dqm`` is high until the mode register set and low afterwards. The trace window's word address w maps to row w[23:11], bank w[10:9] and column w[8:0].

An auto refresh falls due every 875 cycles (7.0 us) and is issued as soon as the controller is idle, ahead of any waiting request. A write burst longer than 16 words is cut at its next word when a refresh falls due and continues in a later burst. Refreshes are never more than 916 cycles (7.33 us) apart.

Core boundary
-------------

The equalizer core (``eq_core``) is ASIC RTL with one clock. Its reset ``rst`` is asserted asynchronously and released synchronously outside the core. It has no ready signal in either direction. The input side stalls the core by withholding ``in_valid``, and the output side must take every output.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning and timing
   * - ``clk``
     - in
     - 1
     - itself
     - core_clk, 50 MHz
   * - ``rst``
     - in
     - 1
     - clk
     - datapath reset, active high. Clears the datapath, the counters and the status, and keeps the configuration
   * - ``rst_config``
     - in
     - 1
     - clk
     - configuration reset, active high. Resets the configuration registers, the register port and the event queue
   * - ``in_valid``
     - in
     - 1
     - clk
     - a sample is presented. It starts a sample period of two clocks (phase 0 and phase 1) in the next clock. ``in_valid`` in the phase 0 clock of a period is ignored
   * - ``in_sample``
     - in
     - 96
     - clk
     - {Q3, I3, Q2, I2, Q1, I1, Q0, I0}, 12 bits each, two's complement, I0 in bits 11:0, valid with ``in_valid``
   * - ``in_marker``
     - in
     - 1
     - clk
     - first sample of an input frame, valid with ``in_valid``
   * - ``in_restart``
     - in
     - 1
     - clk
     - first sample after a link-path start, valid with ``in_valid``. From it the core holds adaptation, re-centering decisions and search starts for 276 sample periods, and stops the entry being searched
   * - ``out_valid``
     - out
     - 1
     - clk
     - high for the phase 1 clock of a period, one output per accepted input
   * - ``out_sample``
     - out
     - 80
     - clk
     - {Q3, I3, Q2, I2, Q1, I1, Q0, I0}, 10 bits each, I0 in bits 9:0, valid with ``out_valid``
   * - ``out_marker``
     - out
     - 1
     - clk
     - output frame marker, valid with ``out_valid``
   * - ``reg_write``, ``reg_read``
     - in
     - 1
     - clk
     - register request, one clock, at most one outstanding
   * - ``reg_addr``
     - in
     - 10
     - clk
     - byte offset within the core block, word aligned, held until ``reg_ack``
   * - ``reg_wdata``
     - in
     - 32
     - clk
     - write data, held until ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - clk
     - request done, one clock
   * - ``reg_rdata``
     - out
     - 32
     - clk
     - read data, valid with ``reg_ack``, 0 after a write
   * - ``event_valid``
     - out
     - 1
     - clk
     - one event, one clock
   * - ``event_code``
     - out
     - 40
     - clk
     - bits 39:32 event type, 31:24 target, 23:0 value (see Trace), valid with ``event_valid``
   * - ``event_sample``
     - out
     - 32
     - clk
     - index n of the sample from which the event applies, valid with ``event_valid``. A search failure and a refused shift apply to no sample and carry n + 1 for a decision in period n

The core advances exactly one sample period per accepted sample. With ``in_valid`` low at the start of a period, every state is kept. The output for input sample k leaves in the phase 1 clock of the period of input sample k + 8, so the last 8 outputs stay in the core until further samples arrive. After ``rst`` the first output belongs to the first sample after the reset and leaves with the ninth. In the prototype the receive bridge presents one sample in every second clock while the link is up.

A register request is acknowledged in every state, also during a stall. A read is acknowledged in the next clock with the value last written, except a read of ``entry_state``, which is acknowledged two clocks later because the entry state is registered in its stream's slice before the controller picks it, so ``reg_addr`` must hold until the acknowledge. A write is acknowledged in the next clock, or two clocks later when it arrives in a phase 0 clock. It applies from the next sample period, which is the first sample accepted after the write. Writes during a stall all apply from the same sample, in the order received, and command bits accumulate. A configuration write taken while ``rst`` is asserted is finished, acknowledged and reported as an event with ``event_sample`` 0. A ``command`` write taken then is acknowledged and reported but has no effect, because ``rst`` clears the command bits.

Events enter a queue of 16 and leave it one per clock, within about 35 clocks of their sample and not in order of ``event_sample``. Configuration and command events are never dropped. An event of another kind that finds the queue full is dropped and counted in ``status``.

Where requests meet
-------------------

The requests that can meet on one register, port or resource were found by reading the RTL. Each is listed below with its outcome and the test that checks it.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Test
   * - two hosts with sessions writing one register
     - The bridge executes requests one at a time in arrival order. Only the session opened last executes. The other host's requests, retries included, get ``bad_session`` and never execute, and a well-behaved host stops on it. The exception is a request of the other host that quotes the session and number of the current key (rule 1): the stored answer is sent again to the host that owns the key, and the other host gets no answer. Nothing executes twice
     - ``make test-eth``, run ``protocol`` (a request quoting another session gets ``bad_session``). Two hosts in turn untested
   * - a retry, a duplicate or a late copy of an executed request
     - Only a copy of the last executed request gets the stored answer again, byte for byte. An older copy of the current session is dropped, and one of an older session gets ``bad_session``. Nothing executes twice
     - ``make test-eth``, run ``protocol`` and cases ``protocol_late_resync``, ``protocol_retry_after_resync``, ``protocol_stale_after_reset``, ``protocol_duplicate_in_flight``, ``protocol_replay_during_commit``
   * - two requests in one UDP datagram
     - The UDP length is not 28, so the datagram is counted in ``requests`` and then dropped and counted in ``requests_dropped``. Neither request executes
     - ``make test-eth``, run ``protocol`` (a request with 4 extra bytes is dropped). Two whole requests untested
   * - a request arriving while the bridge works on another
     - It waits in the four-entry queue, and a fifth frame is dropped and counted in ``overflows``
     - ``make test-eth``, run ``traffic``. The overflow untested
   * - a register write to the core in the sample period of a re-centering decision or switch
     - The write applies from the next sample. The decision and switch of that period use the configuration in force before the write
     - ``make test-core``, case ``config_change`` (a ``recenter_tau`` write that applies from the period before a re-centering decision of entry 8, bit for bit against the model). A write in the switch period itself untested
   * - a write of ``acquire`` during a first stage
     - A new ``stage_length`` is compared with the count from the sample at which it applies, so a length at or below the count ends the stage at the next symbol instant with a reference. A new ``mu_acquire`` acts at the next start of the stage only. ``leak_enable`` applies to the updates of the next sample period
     - ``make test-core``, the cases that write ``acquire`` in mid-TRACK, bit for bit against the model
   * - a write of ``load_enable`` between a search decision and its switch
     - The bin of a peak load is fixed in the period of the decision from ``load_enable`` in force then, so a write during the warm-up acts from the next decision
     - ``make test-core``, the case that writes ``load_enable`` in mid-TRACK, bit for bit against the model
   * - a write of ``mu_track`` during a first stage
     - A value at or below the stage's step ends the stage, and the new value is the step from the sample at which the write applies. A larger value lets the stage run on to its length
     - ``make test-core``, the case that writes ``mu_track`` during a first stage
   * - a write of ``acquire`` or ``mu_track`` in the period in which a stage ends
     - The stage end of that period uses the configuration in force in the period, which includes the write, since writes apply before the sample is processed
     - ``make test-core``, the first-stage cases, bit for bit against the model. A write that applies exactly in the period of a stage end is not aimed at
   * - a commanded search pass during a first stage
     - The stage runs on while the pass runs. A pass that loads a peak weight restarts TRAIN, which stops the count, and the next entry into TRACK starts the stage again. A pass that keeps TRACK leaves it running
     - ``make test-core``, the case with a search command during a first stage
   * - ``recenter_enable`` cleared during a re-centering warm-up
     - New decisions stop from the next sample. The bit gates only the evaluation, so a switch already decided still happens at the end of its warm-up
     - untested
   * - a commanded search pass during a re-centering of the same stream
     - No entry of a stream is evaluated for re-centering while the search works on that stream, so the warm-ups of a search switch and a re-centering of one stream never overlap
     - ``make test-core``, case ``search_overlap``
   * - a search command while a pass runs
     - One further pass is queued and starts in the period after the running pass ends. More commands before it starts merge into it
     - ``make test-core``, case ``search_twice``
   * - force TRAIN and force TRACK in one write or one stall
     - TRACK
     - ``make test-core``, case ``train_count`` (``command`` 6)
   * - a write of ``search_ratio`` while a search runs
     - Each entry's decision uses the ratio in force in its decision period
     - untested
   * - a write of ``launch_offset`` while the output runs
     - The next marked word misses its slot, the framer counts a fault and the link path restarts with the new K. The latency moves by 16 bit periods for each step of K
     - ``make test-top``, case ``register-rules`` (K from 164 to 165 and back while the output runs, one fault and one launch each time, 2,690.5 and then 2,674.5 bit periods over the following markers), and case ``clock-loss``, which writes it while the links are held
   * - a write of ``input_delay`` while the link runs
     - The delay cell steps towards the setting one tap at a time and the link stays up unless the eye is lost
     - ``make test-link``, run ``skew`` (setting reached, link launches). ``make test-top``, case ``relink``, writes lane 7 and reads it back
   * - a counter clear by write in the same cycle as an increment (rx and tx blocks)
     - The counter reads 0. The event of that cycle is not counted
     - ``make test-regs``, test ``clear`` (every counter of both blocks, with its event forced in the cycle of the write)
   * - a ``reset_pulse`` write during a pulse
     - The bits add, and the 16 cycles restart, also for a write of 0
     - ``make test-regs``, test ``pulse`` (second writes 2 and 9 cycles into a pulse, with a new bit and with 0)
   * - a ``reset_pulse`` write while the link-path sequencer holds the edge clocks stopped
     - The request lasts until the reset shows in ``clock_status``, so rx_rst or tx_rst is asserted when the clocks restart
     - ``make test-regs``, test ``stopped`` (bits 0, 1 and 2 with both clocks stopped for 60 sys_clk cycles)
   * - an arming command while an earlier one is still pending (``trace_status`` bit 7)
     - The two merge into one arming
     - untested. An arming is pending only until the SDRAM client and the record path are idle, which takes a few cycles or the rest of a write burst, and not until a sample arrives. Two requests through Ethernet are about 2 us apart, so the second command meets a pending one only behind a long write burst, which no bench arranges
   * - two writes of one core configuration register that apply from the same sample (a stall)
     - Both apply in the order received, so the second value holds. Both are reported as events with the same ``event_sample``, and the trace keeps them in order of arrival
     - ``make test-top``, case ``register-rules`` (two ``mu_track`` writes with the forwarded clock stopped: the second value is read back, and the two events leave in order with one ``event_sample``). The order in the trace is not checked
   * - core writes before the first sample after an arming, with the link down
     - Recorded at t = 0 with n of that sample, so a replay applies them from N = 0, whether they come before or after the arming
     - ``make test-top``, cases ``replay-link-down`` (trace armed with the core restart as trigger, ``control`` 0xE and force TRACK written, then the first link-up. The trace holds both records and its replay equals the launched outputs) and ``replay-command-first`` (core reset, ``control`` 0xE and force TRACK written 2 us before the arming, with the same checks)
   * - a link down, then an arming with the link still down
     - The 0x82 belongs to the trace that ran at the link down. The new trace holds no 0x82, and ``trigger_select`` 3 fires at the 0x81 of its first sample (t = 0), whatever the time between the two
     - ``make test-trace``, run ``arm_link_down`` (the arming reaches core_clk within 0.96 us of the link down in one trace and over 3 us after it in the other)
   * - a link down during capture, with the link left down
     - The 0x82 reaches the writer about 1.3 us after the link down, so ``trigger_select`` 3 fires then. A stop keeps it, also at the index after the last sample
     - ``make test-trace``, run ``link_down_trigger`` (P = 100, the link goes down once with the 0x82 at the last sample and once at the index after it. ``trace_status`` reads 0x7 5 us later, and the stopped trace has T at that index)
   * - a trigger command, then an arming
     - The command acts on the trace that runs when it is given and never on the trace armed after it, also when the 0x84 and the arming hold the same index
     - ``make test-trace``, run ``trigger_before_arming`` (with the link down, arming, trigger and arming 5 us apart: the first trace reads 0x7 and the second 0x3 until its own trigger. With samples flowing, trigger and arming six times within a pause of less than 64 clocks, at least once with one index for both: each new trace reads 0x3)
   * - trace settings written during capture
     - They act on the next arming
     - ``make test-top``, case ``trace-rules`` (``trigger_select`` 1 and P = 200 written during a capture with the register trigger and P = 100. A marker passes without a trigger and the header keeps P = 100, and the next arming takes both)
   * - arming during capture or during readout
     - Capture restarts, the header changes at once and the SDRAM is overwritten, so the host reads the new trace from then on. The host must finish its readout before it arms again
     - ``make test-top``, case ``trace-rules`` (an arming during capture and one between reads of a stopped trace. The header read right after the answer shows the new trace, and the first stored sample words differ from those read before)
   * - a trigger or stop command during readout
     - Ignored unless capture runs. A trigger is also ignored after a trigger or a stop
     - ``make test-top``, case ``trace-rules`` (a trigger and a stop between reads of a stopped trace leave the status and header words 0 to 9 unchanged)
   * - a stop and a trigger in one write
     - The stop applies. The 0x84 record is still made, but it reaches the writer after the stop has been set three sys_clk cycles later, so the trace does not trigger
     - ``make test-top``, case ``trace-rules`` (``trace_status`` and header word 2 show the trace stopped and not triggered). Whether the 0x84 record is stored is not checked
   * - a window read of a region that capture is writing
     - A chunk is read in one SDRAM burst and no write runs during it, so every word is the SDRAM content before or after a write burst. Only the words between the header's first and last stored sample are defined. A sample can be split over two write bursts
     - ``make test-trace``, run ``basic`` (reads of the header and of a sample word while capturing, without an error). The values read during capture are not compared
   * - SDRAM refresh against capture
     - A due refresh is issued ahead of the next burst and cuts a long write burst. Samples wait in the 2,048-word buffer (27 us), so capture loses nothing unless the buffer overruns, which the header reports
     - ``make test-trace``, every run (the SDRAM model checks every command and the refresh interval, and every stored sample is read back and compared)
   * - SDRAM refresh against a window read
     - The fetch of the chunk waits for the refresh, well within the bus timeout
     - untested. ``make test-trace``, run ``basic`` reads during capture, but no check makes a read meet a refresh
   * - a relink, clock loss or domain reset while an access to rx, core or tx is posted
     - An access that the target performed before its reset is answered normally, any other gets an error and never runs. A withdrawn write never lands later. An access held behind a stopped rx_clk is answered with a timeout after 4,096 sys_clk cycles, stays posted and may be performed in the first two rx_clk cycles after the clock returns, and it gets no second answer
     - ``make test-regbus`` (48 writes posted at distances before the reset, rx, tx and a core-like target, the rx clock stopped 90 ns before its reset is requested), ``make test-top``, case ``clock-loss`` (writes to rx and tx across a clock loss)
   * - an access while a bridged block's previous access is timed out and still posted
     - error at once, until the old access is acknowledged or the target is reset
     - ``make test-regbus`` (a write to a target with its clock stopped times out, three later accesses get an error within one cycle, and the write lands when the clock returns, or never when a target reset comes first)
   * - a request made while the master has one outstanding
     - dropped without a response. The Ethernet bridge never does this
     - Not reachable from the pins, because the Ethernet bridge is the only requester and issues one request at a time. ``make test-eth`` checks that in every run (no request while one is outstanding). The drop in the master itself is untested
   * - a ``command`` write while the core is stalled, then core_rst before the next sample
     - The write is acknowledged and reported as an event, and its bits wait for the next sample. core_rst clears them, so the command has no effect. A trace records the event at the first sample after the reset (see Known limitations)
     - ``make test-top``, case ``register-rules`` (force TRACK written with the forwarded clock stopped, then a core reset. The event is seen, and the core never enters TRACK after the restart)
   * - a ``command`` write that the core stages in a phase 0 clock, and core_rst before it completes
     - Cannot occur. The staged write completes in the next clock and is acknowledged after it, core_rst is requested only by a later bus write, which waits for that acknowledge, and sys_rst also resets the staging register
     - none needed
   * - core_rst while the core's output is being taken
     - The link path returns to hold at once and ignores ``out_valid``, including an output in the first clock after the reset
     - ``make test-link``, run ``resets``

Access during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Access during it
     - Access in the first cycle after it
     - Test
   * - sys_rst
     - No request can be made. The Ethernet unit, the bus and every sys_clk block are held. A frame on the wire is cut and an answer being sent fails its FCS
     - The sys, trace and MAC blocks answer normally. SDRAM words of the window and arming are refused until the SDRAM is initialized. The receive side takes frames once its clock has been seen, about 100 ns after the release
     - ``make test-trace``, run ``resets`` and ``make test-eth``, run ``resets`` (trace and MAC blocks in the first cycle, a frame in the first receive cycle answered), ``make test-regs``, test ``first`` (the sys block answers a read of ``id``, a write of ``scratch`` and a write of ``reset_pulse`` made in the first cycle, two cycles later at its port)
   * - rx_rst, tx_rst, core_rst
     - error at once
     - An error or the register's value, depending on whether the end of the reset has passed the synchronizer (2 or 3 sys_clk cycles). A retry is always served, and no access returns a value from before the reset
     - ``make test-regbus`` (16 resets each, an access in every sys_clk cycle after), ``make test-link``, run ``resets`` (rx and tx ports silent in reset, answered in their first cycle), ``make test-top``, case ``relink`` (the read right behind each reset reaches the bus 58 to 63 sys_clk cycles after the reset, not in its first cycle)
   * - rx_config_rst, tx_config_rst, core_config_rst
     - They follow the sys_rst sources, so no request can be made
     - rx_config_rst ends only once rx_clk runs, and never after rx_rst, so the rx block refuses every access until rx_rst has ended
     - as for sys_rst and rx_rst
   * - Ethernet receive reset
     - Frames are lost, the frame under way is dropped without a count. The MAC block answers normally
     - A frame whose preamble starts in the first receive clock cycle is received
     - ``make test-eth``, run ``resets``
   * - capture reset (sys_rst, in core_clk)
     - The trace ignores its sample port, and the core sends no events. The trace block answers normally
     - The trace block answers normally
     - ``make test-trace``, run ``resets``
   * - core_rst alone, for the trace
     - The trace keeps capturing. It takes no samples during the reset and still takes the core's events. One that applied before the reset is recorded at its own sample, any other (a configuration write finished in the reset, or one that was to apply from the next sample) at the first sample after the reset with n = 0 (see Trace format in the specification, Events). It counts n from 0 again and records 0x83 at the first sample after the reset
     - The trace block answers normally
     - ``make test-trace``, run ``resets``

Known limitations
-----------------

- A write that sets bit 0 or bit 1 of ``mac_control`` cuts the host off for 16.8 ms.
- ``launch_fill`` is not reset by sys_rst, so it shows the fill of a launch from before the reset until the next launch.
- A change of ``launch_offset`` while the output runs is taken as a framer fault and costs a link-path start.
- A ``command`` write taken while the core is stalled waits for the next sample. A core_rst before that sample clears its bits, but the write has been acknowledged and reported as an event, and a trace records the event at the first sample after the reset, so a replay would apply a command that the core did not.
- A core event that the trace takes in the last clock before a core reset, with the index of the sample that the reset took away, keeps that index in its record at the first sample after the reset, so the converter refuses the trace.
- The latency and lock figures above are from simulation with the generic views. The input delay taps, the link PLL phase steps and the receive divider slip have not been seen on a device.

Sources and checks
------------------

This document was written from the RTL, the constraints and the benches at commit 6647126. At that commit ``make test-regbus`` was run and passed (tx, rx and core targets). The trace bench was run with the arguments of its six CI runs (``basic``, ``markers``, ``full``, ``rolling``, ``resets``, ``model``) and the Ethernet bench with those of ``basic``, ``protocol``, ``frames``, ``resets`` and ``traffic_fast``, each as its own program, not through ``make test-trace`` and ``make test-eth``, and every run passed. The other tests named here were read, not run, for this document. The cycle counts of the register bus are counted from the RTL.

The rules that were marked untested at that commit and are now covered were checked at commit f85e37c with ``make test-regs``, ``make test-eth`` and the cases ``register-rules`` and ``trace-rules`` of ``make test-top``, and the latency figures above come from that run of ``register-rules``. The timed-out bridged access was checked with ``make test-regbus`` at commit b6534b6, the two writes in a stall with ``register-rules`` at commit a9c901b, and the sys block in the first cycle after sys_rst with ``make test-regs`` at commit 34e0cb1. Each new check was seen to fail once: the two tests of ``make test-regs`` on a sys block that does not restart the pulse count and on a framer whose fault count wins over its clear, the stale write of ``make test-regbus`` on a bridge that does not refuse while it is posted, the ``mac_control`` run on a unit without the time-out, and each check of the two top-level cases on a wrong expectation given by ``+plant``.
