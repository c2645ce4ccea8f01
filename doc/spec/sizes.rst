Sizes and margins
-----------------

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Derivation
     - Rate
   * - receive lane
     - 16 bits x 25 Msps
     - 400 Mb/s
   * - receive link payload
     - 4 antennas x 24 bits x 25 Msps
     - 2.4 Gb/s of 3.2 Gb/s
   * - transmit link payload
     - 4 streams x 20 bits x 25 Msps
     - 2.0 Gb/s of 2.4 Gb/s (84 of 96 bits carry payload, marker and parity)
   * - gearing
     - 4 bits per lane per rx_clk or tx_clk cycle at 100 MHz
     - one 16-bit word every 4 cycles
   * - core
     - 50 MHz, two clocks per sample
     - 25 Msps
   * - symbols per stream
     - two samples per symbol
     - 12.5 Mbaud
   * - LMS updates
     - 4 streams x 4 taps per symbol period
     - each tap every 4 symbols (8 samples)
   * - re-centering evaluations
     - one entry per stream per symbol period
     - each entry every 4 symbols
   * - phase loop
     - one step per symbol
     - 12.5 M steps/s per stream
   * - search
     - 16 entries x T_search = 608 periods
     - 9,728 periods (0.39 ms) per pass
   * - trace
     - 3 words of 32 bits per sample x 25 Msps
     - 75 M words/s, 2.4 Gb/s

The SDRAM is 32 bits wide at 125 MHz, 4.0 Gb/s at the pins. The requirements give 2.8 Gb/s as usable, which leaves 17 % over the 2.4 Gb/s of the trace, and that figure is the one used here. A full-page write of 512 words costs about 8 more clocks for activate, write recovery and precharge, and refresh takes about 1 % of the time, so the controller's own efficiency is near 97 % and the 2.8 Gb/s is a conservative bound. 64 MB holds 5.59 M samples of 12 bytes, 0.22 s at 25 Msps, less the event region.

Arithmetic and storage
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Count
   * - entry multipliers
     - 16 entries x 2 taps per clock x 3
     - 96
   * - LMS multipliers
     - 4 streams x 3, one complex product per clock
     - 12
   * - search multipliers
     - squared magnitudes of the lag powers
     - 4
   * - multipliers in total
     - of 156 on the device
     - 112 (72 %)
   * - history block RAMs
     - 16 copies x 6 blocks of 2K x 9
     - 96
   * - block RAMs in total (estimate)
     - of 208 on the device
     - 146 (70 %)
   * - delay lines of the algorithm
     - 16 entries x 2 lines x (L + 5) = 21 samples x 24 bits
     - 16,128 bits
   * - extended weights
     - 64 taps x 2 x 24 bits
     - 3,072

History range
~~~~~~~~~~~~~

Every read offset lies in [D_min, 4,093]. Entries read at most D_max + 2 = 257 back (a warm-up with s = +2). The search reads x_j[M] .. x_j[M + 573], 2 · N_pilot + 62 samples, and starts an entry only on a marker at most A_max old, so its oldest read is A_max + 573 = 4,093 back. The write pipeline of 3 periods leaves exactly 4,093 samples before an address is overwritten, which sets A_max = 4,093 - 573 = 3,520. T_search = 608 covers the 574 samples read, one per period, and 34 periods for the correlator pipeline, the peak decision and the serial division of the peak-weight scale.

Latency and loop times
~~~~~~~~~~~~~~~~~~~~~~

The core delays the frame by F = 128 samples (5.12 us, 64 symbols), so the output marker leaves F samples plus the fixed pipeline and link latency after the input marker. The link chapter gives the total in bit periods.

The LMS error loop takes L = 16 periods, and the later pair of a symbol uses the error one period older, so a weight sees an error at most L + 1 + 7 = 24 periods old. The line and the warm-up hold L + 5 = 21 samples, and a switch follows its decision by W = L + 6 = 22 periods, the first period before the entry's own update pair that leaves the warm-up enough time. The phase loop uses the g of the symbol instant L_p = 6 periods before the current one, so an error reaches θ at the end of the period 7 after its instant and acts from the next symbol.

R_hold = D_max + L + 5 = 276 periods refills the oldest line tap an entry can read (D_max + L + 4) and is larger than F, so the first output marker after a restart or reset arrives while no reference applies.

Re-centering switches of one stream are spaced by at least N_gap = 2,051 periods (a frame and three periods, about five time constants of the fastest LMS mode at the reset value of ``mu_track``, see Default step sizes). When all four entries of a stream reach their threshold together, the decisions follow each other after W + N_gap + 1 = 2,074 periods at least, so the last switch comes about 3 · 2,074 + W = 6,244 periods after the first decision, during which a path drifting at 1 ppm moves by 0.006 sample.

Trace buffers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Derivation
     - Size
   * - sample crossing, core_clk to sys_clk
     - drained at one sample per 3 sys_clk cycles (41.7 Msps) against 25 Msps
     - 16 samples of 130 bits, LUT RAM
   * - record crossing
     - one record per clock at most, drained at one kept record per 7 cycles and one dropped record per 3, behind the sorting buffer
     - 16 records of 104 bits, LUT RAM
   * - sorting buffer
     - the core's lateness of about 35 clocks, held for 48 samples
     - 16 entries behind a one-entry input register
   * - sample buffer
     - 75 M words/s in, written in bursts of up to 512 words, 2,048 words last 27 us without a write, 17 us with 256 samples held before a late trigger
     - 4 blocks
   * - record buffer, read-ahead buffer
     - 16 records of 4 words, two chunks of 32 words
     - 2 blocks each
   * - configuration shadows
     - 2 x 32 entries of 24 bits
     - 2 blocks each
   * - trace unit in total
     - against the estimate of 24
     - 12 blocks

The trace needs 0.6 words per sys_clk cycle. The writer starts a burst as soon as 64 words wait and takes every waiting word up to the end of the page, so at the full input rate a sample burst is about 64 words long. Each burst costs about 7 cycles more for its activate, write recovery and precharge, and refresh takes 8 of every 875 cycles, so samples keep the SDRAM

  0.6 · (64 + 7) / 64 + 8 / 875 = 67.5 %

busy. Records add a burst of 4 words for every event, which brings the mean burst to 50 words and the measured figure to 70.2 % (the Rate runs record, run trace-fill at commit fd8841e: 16,809,148 words in 334,582 activates).

The busy figure is not the margin. When the SDRAM is busier, for a readout fetch or a run of records, more words wait and the next burst is longer, and a burst of a whole page of 512 words takes 521 cycles. The controller can therefore take 512 / 521 · (1 - 8 / 875) = 0.97 words per cycle, 3.9 Gb/s, against the 2.4 Gb/s of the trace, and the 2.8 Gb/s that the requirements give as usable stays a conservative bound. Bursts of whole pages would lower the busy figure at the full rate, but the buffer would hold up to 512 words more and no rate would gain, so the writer is left as it is.
