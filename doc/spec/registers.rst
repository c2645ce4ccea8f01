Registers
---------

One register bus in sys_clk serves the whole prototype. Its master (``u_bus``) takes one request at a time from the Ethernet bridge, decodes the address into one of six blocks and returns exactly one response. The sys, trace and MAC blocks run in sys_clk and answer directly. The rx, core and tx blocks sit in other clock domains and are reached through a register bridge each (``u_rx_bridge``, ``u_core_bridge``, ``u_tx_bridge``). Every register table gives the reset value, the access and the clock domain of each register. A reset value of "live" marks a read-only register that shows the current state of its domain and stores nothing of its own.

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A request is a one-cycle pulse of ``req`` with ``write``, ``addr`` and ``wdata`` valid in the same cycle. The response is a one-cycle pulse of ``ack`` with ``err``, ``timeout`` and ``rdata`` valid in the same cycle. ``rdata`` is zero on a write and on every error. ``timeout`` is set with ``err`` when the master's own timer expired or when a register bridge gave up on its target (rule 6 below), so the requester can tell a write that may have taken effect from one that did not. A requester must wait for the response before the next request, and a request made while one is outstanding is dropped without a response. The only requester is the Ethernet bridge in ``u_eth``. The master registers each request with its address decoded as it arrives, and every block's acknowledge, flags and read data as they arrive, and picks the answer of the block in use into a second register before the response, so that no route from the far side of the die ends in its decisions. The sys, trace and Ethernet blocks and the trace window see the request through one more register stage of their own (``regbus_stage``), and so do the receive path's registers behind their bridge. A request therefore reaches a staged block three cycles after ``req``, and the response follows the block's acknowledge by three cycles.

Address map
~~~~~~~~~~~

Addresses are byte addresses of 32-bit registers. Bits 19:16 select the block and bits 9:0 are the offset within it.

.. list-table::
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
     - rx_clk
     - register bridge
   * - 0x0002_0000
     - core
     - core_clk
     - register bridge
   * - 0x0003_0000
     - tx
     - tx_clk
     - register bridge
   * - 0x0004_0000
     - trace
     - sys_clk
     - direct
   * - 0x0005_0000
     - mac
     - sys_clk
     - direct
   * - 0x0400_0000
     - trace memory, 64 MB window
     - sys_clk
     - SDRAM through the trace unit

The trace memory window holds the trace header, event region and sample region at their offsets in the Trace format chapter, so trace byte offset b is bus address 0x0400_0000 + b. A read burst never crosses the end of the window. The master answers with an error, without passing the request on, when the address is outside the trace memory window and bits 31:20 are not zero, when the block number is above 5, when bits 15:10 are not zero, or when bits 1:0 are not zero. An access to the window goes to the trace unit's window port with its byte offset (bits 25:0). A block or the window that does not answer within 8,192 sys_clk cycles (65.5 us) gets an error response from the master.

Target port
~~~~~~~~~~~

Each block presents the same port in its own clock. Exactly one of ``reg_write`` and ``reg_read`` is high for one cycle per request. ``reg_addr`` and ``reg_wdata`` hold from that cycle until the acknowledge. The target raises ``reg_ack`` for one cycle, in the cycle of the request or any later cycle, with ``reg_rdata`` valid in the same cycle. The blocks in sys_clk also have ``reg_error``, valid with ``reg_ack``.

A target behind a register bridge must acknowledge every write that it performs. Either the write takes effect in the clock edge that ends its ``reg_ack`` cycle and is gated by the domain reset together with the acknowledge (rx and tx), or the target finishes a write that it has taken even while its domain is in reset and acknowledges it within 3 of its clock cycles of ``reg_write`` (core). A target whose clock can stop (rx) must use the first form.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``reg_write``, ``reg_read``
     - in
     - 1
     - request, one cycle, one outstanding
   * - ``reg_addr``
     - in
     - 10
     - byte offset within the block, word aligned
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - request done, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``

Register bridge
~~~~~~~~~~~~~~~

A bridge carries one request at a time from sys_clk to its target domain with a two-bit request tag that counts in Gray code. To post a request, the initiator stores the write flag, offset and data and changes the tag in the same cycle. The target synchronizes the tag, and when it differs from the last tag that it took, it copies the stored request, drives its port and records the tag. On ``reg_ack`` it stores the read data and returns the tag as the acknowledge tag. The initiator synchronizes the acknowledge tag, and when it equals the posted tag it answers the master with the stored read data.

The target is in reset from the initiator's view while its sys_clk reset request (rx_hold, tx_hold or core_hold) is high or while its domain reset, synchronized to sys_clk, is high. The rules are:

1. A request to a target in reset is answered with an error at once and is not posted.
2. When the target enters reset while a request is posted, the initiator waits until the domain reset has been seen in sys_clk and then 8 more sys_clk cycles (the settle time). A request acknowledged before the settle time ends is answered normally, and any other gets an error response. An acknowledge takes priority over the reset in the same cycle.
3. While the target is in reset, its last-taken tag follows the synchronized request tag, so the target acts only on a tag that changes after its reset has ended. A request posted before or during the reset and not yet started never runs. The request strobes are cleared asynchronously by the domain reset, so a request that had started but not reached the target's register when the reset came is dropped, also when the target clock stops at the same time.
4. The acknowledge tag changes only when the target acknowledges, in reset too. An acknowledge whose tag is not the posted tag is discarded.
5. A new request normally takes the next tag in the Gray sequence. When that tag equals the synchronized acknowledge tag, which happens only after three withdrawn requests in a row, the tag steps back one place instead, so a stale acknowledge can never match a new request.
6. A posted request that is not acknowledged within 4,096 sys_clk cycles (32.8 us) is answered with an error and increments ``timeout_count``. It stays posted, with its data unchanged, until its acknowledge arrives and is discarded or the target enters reset and the settle time has passed. Until then every new request to that block is answered with an error at once.

Together these rules make an error response final. A write that got an error response has not taken effect and never will, except after a timeout, and a write answered normally has taken effect. The settle time covers the slowest acknowledge after a reset. The core acknowledges at most 2 core_clk cycles (40 ns) after its reset is asserted, and the synchronizer adds up to 24 ns, so the acknowledge is seen within 64 ns. The reset is seen at the earliest 8 ns after it is asserted, so the settle time ends at least 80 ns after it.

A timed-out request whose target is not reset can therefore still complete in the target. No target clock stops without a reset of its domain, because a lost forwarded clock holds rx and tx in reset and core_clk falls back to the reference. A timeout therefore means a target that did not acknowledge in time.

A bridge access takes two synchronizer stages each way plus the target's own latency, about 2 sys_clk cycles, 3 target cycles and 3 sys_clk cycles with an immediate acknowledge.

Access after a domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to the rx, tx or core block is answered with an error response until the end of the target's domain reset has been seen in sys_clk, and every later access is served normally. The end is seen when the domain reset, after the bridge's two-flop synchronizer, is low in sys_clk and the sys_clk reset request is low, which is 2 or 3 sys_clk cycles after the domain reset falls in its own clock. The choice is made in the sys_clk cycle in which the master passes the request to the bridge. A served access is never answered with data from before the reset or with part of a register, because the target takes the request only after its reset has ended and answers it from its own registers. An access in the first sys_clk cycle after a domain reset has ended therefore gets an error response or, when the end has already passed the synchronizer, the register's value, and its retry is always served.

The three domains follow this rule in the same way. Whether the first access is refused depends only on the phase of the domain clock against sys_clk at the end of the reset.

The register-bus bench (``make test-regbus``) checks rules 2 to 5 and this access rule against the transmit framer's register port on a running clock (as tx_clk), the same port on a clock that stops with the reset (as rx_clk), and a staged port like the core's. A write is posted at 48 distances before the reset, so that some land and some are refused, and the register is checked at the response, after the reset and 300 cycles later. Six withdrawn writes in a row are followed by a read, and 16 resets end with an access in every following sys_clk cycle.

Sys block
~~~~~~~~~

Offsets are within the sys block. The block registers each request, then the two halves of its read mux, and acknowledges in the third sys_clk cycle after the request. Unused bits read as zero. An access to an offset that is not listed gets an error response, and a write to a read-only register is acknowledged and ignored. Every register except ``boot_count`` returns to its reset value on sys_rst.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Clock
     - Fields
   * - 0x000
     - ``id``
     - R
     - 0x4745_5101
     - sys_clk
     - bits 31:8 "GEQ" in ASCII, bits 7:0 register map version 1
   * - 0x004
     - ``boot_count``
     - R
     - 0 at power-on
     - sys_clk
     - bits 15:0 number of sys_rst releases since power-on, so 1 after the first
   * - 0x008
     - ``scratch``
     - RW
     - 0
     - sys_clk
     - bits 31:0 free
   * - 0x00C
     - ``reset_control``
     - RW
     - 0
     - sys_clk
     - bit 0 relink (rx and tx), bit 1 rx, bit 2 tx, bit 3 core; each reset is held while its bit is set
   * - 0x010
     - ``reset_pulse``
     - W
     - 0
     - sys_clk
     - the bits of ``reset_control``; a written 1 asserts the reset for 16 sys_clk cycles, and a write during a pulse restarts the count
   * - 0x014
     - ``clock_status``
     - R
     - live
     - sys_clk
     - bit 0 reference PLL locked (always 1 when the bus answers), bit 1 link PLL locked, bit 2 forwarded clock present, bit 3 core_clk on the link PLL, bit 4 links released by the detector, bit 5 link up, bit 8 rx_rst, bit 9 tx_rst, bit 10 core_rst
   * - 0x018
     - ``clock_loss_count``
     - R
     - 0
     - sys_clk
     - bits 31:0 entries into fallback from RUNNING
   * - 0x01C
     - ``relink_count``
     - R
     - 0
     - sys_clk
     - bits 31:0 entries into RUNNING, so 1 after the first link-up
   * - 0x020
     - ``fwd_clk_rate``
     - R
     - 0
     - sys_clk
     - bits 15:0 rising edges of the forwarded clock divided by 8 in the last 8,192 sys_clk cycles
   * - 0x024
     - ``error_count``
     - R
     - 0
     - sys_clk
     - bits 31:0 error responses of the master, saturating
   * - 0x028
     - ``timeout_count``
     - R
     - 0
     - sys_clk
     - bits 31:0 bridge timeouts, saturating

The status bits of other domains pass a two-flop synchronizer, so a read shows them two or three sys_clk cycles late. A write to ``reset_control`` or ``reset_pulse`` that resets the domain of a posted bridge request is answered under rule 2.

Trace block
~~~~~~~~~~~

The trace block runs in sys_clk and answers in the cycle after the request. Offsets are within the block, unused bits read as zero, an access to an offset that is not listed gets an error response, and a write to a read-only register is acknowledged and ignored. Every register returns to its reset value on sys_rst, and core_rst leaves them all unchanged.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Clock
     - Fields
   * - 0x000
     - ``trace_command``
     - W
     - 0
     - sys_clk
     - bit 0 arm, bit 1 stop, bit 2 trigger. Arming is refused with an error response until the SDRAM is initialized, and bits 1 and 2 are ignored in a write that arms.
   * - 0x004
     - ``trigger_select``
     - RW
     - 0
     - sys_clk
     - bits 2:0 trigger source (see Triggers)
   * - 0x008
     - ``trigger_markers``
     - RW
     - 1
     - sys_clk
     - bits 15:0 frame marker that triggers, counted from arming
   * - 0x00C
     - ``pretrigger``
     - RW
     - 0
     - sys_clk
     - bits 22:0 pre-trigger depth P, a larger value stored as N_trace - 1
   * - 0x010
     - ``trace_status``
     - R
     - live
     - sys_clk
     - bit 0 SDRAM initialized, bit 1 capturing, bit 2 triggered, bit 3 stopped, bit 4 overrun, bit 5 event region full, bit 6 records lost or out of order, bit 7 arming in progress
   * - 0x014
     - ``lost_samples``
     - R
     - 0
     - sys_clk
     - bits 31:0 samples lost to overruns in this trace

The settings are latched when arming takes effect, so a write during capture acts on the next trace. The header of the window gives the rest of the trace state.

Trace memory window
~~~~~~~~~~~~~~~~~~~

The window is read only. A write gets an error response. The first 1 KB (the header) is answered from the trace unit's registers within 3 cycles. Every other word is read from the SDRAM, and until the SDRAM is initialized (about 201 us after sys_rst ends) such a read gets an error response.

Host readout uses sequential single-word reads, so the unit keeps a read-ahead buffer of two 32-word halves, each holding one aligned chunk. A read in a held chunk is answered in 4 cycles. A miss fetches the chunk, which takes about 52 cycles. While capture is not running and the host is idle, the unit fetches the chunk after the last one read into the other half, so a sequential run is served from the buffer. Any write to the SDRAM empties the buffer, so reads during capture always see the SDRAM, one fetch per chunk.

MAC block
~~~~~~~~~

Offsets are within the MAC block. Every field is in sys_clk and returns to its reset value on sys_rst, and the receive reset leaves the block alone. Unused bits read as zero, an access to an offset that is not listed gets an error response, and a write to a read-only register is acknowledged and ignored. The counters are 32 bits wide and saturate. Their rules are in the register protocol chapter (Ethernet unit).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Clock
     - Fields
   * - 0x000
     - ``mac_control``
     - RW
     - 0
     - sys_clk
     - bit 0 holds the receive side in reset while set, bit 1 holds the PHY in reset (``phy_reset_n`` low) while set
   * - 0x004
     - ``mac_status``
     - R
     - 0x1
     - sys_clk
     - bit 0 receive side in reset (the receive reset after its two-flop synchronizer, or its source), bit 1 receive clock present, bit 2 session open
   * - 0x008
     - ``mac_address_high``
     - R
     - 0x0000_0200
     - sys_clk
     - bits 15:0 MAC address bits 47:32
   * - 0x00C
     - ``mac_address_low``
     - R
     - 0x0047_4551
     - sys_clk
     - MAC address bits 31:0
   * - 0x010
     - ``ip_address``
     - R
     - 0xC0A8_2A0A
     - sys_clk
     - IPv4 address
   * - 0x014
     - ``udp_port``
     - R
     - 50000
     - sys_clk
     - bits 15:0 UDP port of the requests
   * - 0x018
     - ``session_index``
     - R
     - 0
     - sys_clk
     - bits 15:0 index of the current session
   * - 0x01C
     - ``requests_dropped``
     - R
     - 0
     - sys_clk
     - requests dropped by rule 6 and packets of a wrong magic, version or length (the ``status`` count)
   * - 0x020
     - ``requests_refused``
     - R
     - 0
     - sys_clk
     - ``bad_session`` answers (the ``status`` count)
   * - 0x024
     - ``frames_received``
     - R
     - 0
     - sys_clk
     - frames judged, whatever the outcome
   * - 0x028
     - ``fcs_errors``
     - R
     - 0
     - sys_clk
     - frames with a wrong FCS, RX_ER, an overflow, a lost end mark or fewer than 64 bytes
   * - 0x02C
     - ``address_errors``
     - R
     - 0
     - sys_clk
     - frames for another MAC, IPv4 or ARP target address
   * - 0x030
     - ``truncated_frames``
     - R
     - 0
     - sys_clk
     - frames shorter than their headers say
   * - 0x034
     - ``checksum_errors``
     - R
     - 0
     - sys_clk
     - IPv4 header or UDP checksum wrong
   * - 0x038
     - ``ignored_frames``
     - R
     - 0
     - sys_clk
     - other EtherTypes, IPv4 options and fragments, other protocols and ports, other ARP packets
   * - 0x03C
     - ``overflows``
     - R
     - 0
     - sys_clk
     - requests lost to a full request queue
   * - 0x040
     - ``requests``
     - R
     - 0
     - sys_clk
     - UDP requests queued for the bridge
   * - 0x044
     - ``arp_requests``
     - R
     - 0
     - sys_clk
     - ARP requests queued for a reply
   * - 0x048
     - ``frames_sent``
     - R
     - 0
     - sys_clk
     - frames transmitted to their end
