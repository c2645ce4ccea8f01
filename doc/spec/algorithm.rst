Equalizer algorithm
-------------------

The core receives one vector of four antenna samples per sample period and produces one vector of four equalized stream samples per sample period. The antennas are sampled at two samples per symbol, so each stream carries 12.5 Mbaud and the four taps of an entry are half a symbol apart. Every output sample is computed, and both samples of a symbol period leave on the output link. The slicer, the LMS error and the phase detector work on the symbol instants only. Everything in this chapter is defined per sample, in the order given under `Sample procedure`_, and the bit-exact model implements that order literally. The RTL is free to pipeline the work in any way that gives the same numbers.

Notation
~~~~~~~~

The sample index n counts the samples accepted by the core since the end of core reset, starting at 0. It keeps counting across a link-path restart. Complex values are pairs of two's-complement integers (I, Q), and every operation is applied to I and Q alike unless a complex product is written.

.. list-table::
   :header-rows: 1

   * - Operator
     - Meaning
   * - ``asr(v, s)``
     - arithmetic shift right by s bits, which rounds toward minus infinity
   * - ``rnd(v, s)``
     - ``asr(v + 2^(s-1), s)`` for s > 0, and v for s = 0
   * - ``sat_b(v)``
     - v clamped to [-2^(b-1), 2^(b-1) - 1]
   * - ``conj(v)``
     - (I, -Q)
   * - ``sgn(v)``
     - +1 for v >= 0, otherwise -1

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - F
     - 128
     - frame delay from input marker to output marker, in samples
   * - D_min
     - 4
     - smallest bulk delay (see `History and read ports`_)
   * - D_max
     - 255
     - largest bulk delay
   * - D_def
     - 95
     - bulk delay loaded at reset (search lag 32)
   * - L
     - 16
     - LMS error-loop latency, in sample periods
   * - L_p
     - 6
     - phase-loop latency, in sample periods (even)
   * - W
     - 22
     - periods from a switch decision to the switch, L + 6
   * - N_gap
     - 2,051
     - smallest spacing of two switches of one stream, in sample periods
   * - N_pilot
     - 256
     - pilot symbols per frame and stream
   * - N_lag
     - 64
     - lags searched per entry, one sample apart
   * - T_search
     - 608
     - sample periods per searched entry
   * - A_max
     - 3,520
     - oldest input marker that a searched entry may use, in samples
   * - C_init
     - 11 · 2^42
     - dividend of the peak-weight scale
   * - R_hold
     - 276
     - hold after reset or restart, D_max + L + 5
   * - N_frame
     - 2,048
     - front-end frame length, in samples
   * - S_leak
     - 10
     - leakage shift (see `Default step sizes`_ in the model chapter)

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Definition
   * - antenna sample x
     - 12 + 12
     - link input, full scale ±2048
   * - extended weight w_ext
     - 24 + 24
     - LMS state, 1.0 = 2^21
   * - multiplier weight w
     - 17 + 17
     - ``asr(w_ext, 7)``, 1.0 = 2^14
   * - entry sum acc
     - 35 + 35
     - exact sum of 16 complex products w · x
   * - equalized sample y
     - 16 + 16
     - ``sat_16(rnd(acc, 12))``
   * - de-rotated sample z
     - 16 + 16
     - CORDIC output, decision grid 128
   * - decision d
     - 16 + 16
     - odd multiple of 128 up to ±1920, or pilot ±1152
   * - rotated error e'
     - 16 + 16
     - ``sat_16(d - z)`` at a symbol instant with a reference, else 0
   * - LMS error e
     - 12 + 12
     - ``sat_12`` of e' rotated back
   * - phase error g
     - 14
     - ``sat_14(sgn(d_Q) · e'_I - sgn(d_I) · e'_Q)``
   * - phase θ_acc
     - 20
     - unsigned, 2π = 2^20, wraps
   * - frequency ν_acc
     - 28
     - signed, saturating, 256 units per θ_acc unit
   * - tap energy E
     - 32
     - unsigned, smoothed, 4096 units per energy unit
   * - projection constant P_s[k][m]
     - 16
     - signed, 1.0 = 2^13
   * - peak-weight scale q
     - 24
     - unsigned
   * - output sample
     - 10 + 10
     - ``sat_10(rnd(z, 3))``, decision grid 16

The product of a 12-bit sample and a 17-bit weight is exact, and so is every sum of products, so any decomposition of the complex product (the three-multiplier form with an 18-bit weight pre-sum or a 13-bit sample pre-sum) gives the same acc.

Frames, symbol instants and pilots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core input carries the raised-cosine pulse of roll-off 0.25 at two samples per symbol (see `Core interface`_). The front end marks the first sample of every frame, and every marker sits on a symbol instant. A frame is N_frame samples (1,024 symbols) long. Each stream sends its pilot in the first N_pilot symbols, at ±9 on the ±1 .. ±15 level grid, followed by 256-QAM data. The core does not rely on the frame length. It follows the markers it receives.

The output marker is the input marker delayed by F samples, om[n] = mk[n - F] (0 for n < F). The frame position u counts samples since the latest output marker (u = 0 on the marked sample, saturating at 4095, and 4095 until the first output marker). Sample n is a symbol instant when u[n] is even. With u saturated at 4095, which is odd, there are no symbol instants, and a period with u = 4095 makes no LMS update, energy step, phase step or re-centering evaluation. A symbol instant is in the pilot block when u < 2 · N_pilot, and its pilot reference is 1152 · p_i[u / 2].

Because the search places a path with lag ℓ at D = F - 1 - ℓ (tap 1) or D = F - 2 - ℓ (tap 2), and every switch keeps the response of the window at the same absolute delay, every path of every stream delivers pilot symbol p_i[k] in output sample M + F + 2k, where M is the input marker. The output marker therefore marks the first symbol instant of the equalized frame, and the parity of the symbol instants is the same after every shift, search switch, link-path restart and core reset. N_frame is a multiple of 8, so u keeps the phase of the LMS schedule below across frames. After a restart or reset the hold counter (R_hold > F) runs past the first output marker before any reference applies. A marker at an unexpected position moves the instants and the schedule with it, and because e is zero away from the instants, no update uses a sample that is not an instant.

The pilot of stream i is p_i[k] = (1 - 2 · b[2k], 1 - 2 · b[2k + 1]) for k = 0 .. 255, where b is the bit sequence of a 16-bit Galois LFSR. Each step takes the output bit b = s & 1, shifts s right by one and, when b is 1, XORs s with 0xB400. The seeds are 0xACE1, 0x3B5F, 0x7E22 and 0xC0D9 for streams 0 to 3. Their first symbols are (-1, 1), (-1, -1), (1, -1) and (-1, 1). Over ±63 symbols the largest cross-correlation and side lobe is 85, against a peak of 512.

Matrix entries
~~~~~~~~~~~~~~

Entry (i, j) connects antenna j to stream i. It holds a bulk delay D_ij, four extended weights w_ext[i][j][k] (k = 0..3) and four smoothed tap energies E[i][j][k]. Its delay line holds x_j[n - D_ij - t] for t = 0 .. L + 4. Taps 0 to 3 feed the stream sum, and taps L to L + 4 are the regressors of delayed LMS. A sample whose index is negative (older than the core reset) reads as zero.

::

    acc_i[n] = sum over j, k = 0..3 of w[i][j][k] · x_j[n - D_ij - k]
    y_i[n]   = sat_16(rnd(acc_i[n], 12))

The weights and delays used for sample n are those left by the end of period n - 1.

Phase tracking and slicer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has one CORDIC rotator. It de-rotates both samples of a symbol period and rotates the error back at the symbol instant, three uses per symbol period. It rotates a 16-bit complex value (a, b) counterclockwise by a 16-bit angle α (2π = 2^16).

::

    q = α >> 14,  r = α & 0x3FFF
    (a1, b1) = (a, b), (-b, a), (-a, -b) or (b, -a) for q = 0, 1, 2, 3
    X = 4 · a1,  Y = 4 · b1,  Z = 4 · r
    for i = 0 .. 11:
        if Z >= 0:  X, Y, Z = X - asr(Y, i), Y + asr(X, i), Z - A[i]
        else:       X, Y, Z = X + asr(Y, i), Y - asr(X, i), Z + A[i]
    result = (rnd(X, 2), rnd(Y, 2))

A[0..11] = 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, which is atan(2^-i) in units of 2π/2^18, rounded. X and Y need 20 bits. The CORDIC gain of about 1.647 is not compensated, because LMS absorbs it into the weights.

With θ_i[n] = θ_acc,i >> 4 (16 bits) as it stands at the start of period n:

::

    z_i[n] = sat_16(cordic(y_i[n], (2^16 - θ_i[n]) mod 2^16))
    slicer: per component, lvl = clamp(2 · asr(z, 8) + 1, -15, 15), d = 128 · lvl
    d_i[n] = pilot reference in the pilot block, else the slicer decision
    e'_i[n] = sat_16(d_i[n] - z_i[n])   at a symbol instant when a reference applies (see Modes), else 0
    g_i[n]  = sat_14(sgn(d_Q) · e'_I - sgn(d_I) · e'_Q)
    e_i[n]  = sat_12(cordic(e'_i[n], θ_i[n]))

The phase loop is second order and steps once per symbol, at the end of every period n with u[n] odd and below 4095, that is after the second sample of a symbol period:

::

    g = g_i[n - 1 - L_p]   (0 for n < 1 + L_p, and 0 while phase tracking is disabled)
    ν_acc = sat_28(ν_acc + asr(g · 256, K_i))
    θ_acc = (θ_acc + asr(ν_acc, 8) + asr(g, K_p)) mod 2^20

Both samples of a symbol period are therefore de-rotated by the θ in force at its symbol instant. The g used is that of the symbol instant L_p periods before the instant of the current symbol period.

The equalized output of stream i is ``sat_10(rnd(z_i[n], 3))`` at every sample, so the 256-QAM levels sit at ±16, ±48 .. ±240 of the 10-bit range at the symbol instants.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Reference
     - LMS step
   * - IDLE
     - none
     - none
   * - SEARCH
     - none
     - none
   * - TRAIN
     - pilot, at the symbol instants of the pilot block only
     - ``mu_train``
   * - TRACK
     - pilot in the pilot block, slicer decision elsewhere, at symbol instants
     - ``mu_acquire`` while the stream's first stage runs, else ``mu_track``

No reference applies while the hold counter is non-zero. Without a reference e' is zero, so the weights, the phase loop and the energies see no error on that sample.

After core reset the mode is SEARCH and a search pass is pending, or IDLE when ``auto_start`` is cleared. The choice is made in the first sample period after the reset, from ``auto_start`` as it stands after the writes that period applies, because the host can write ``control`` while the core waits for its first sample. TRAIN counts output markers and moves to TRACK after the ``train_frames``-th. A commanded search pass runs in any mode, and LMS keeps adapting while it runs. When a pass completes, the mode becomes TRAIN with its frame count restarted if the mode is SEARCH, or if the pass loaded a peak weight into any entry (see `Delay search`_). Otherwise the mode is kept, so a pass that confirms or shifts the delays of a converged link leaves it in TRACK. IDLE is never left by a pass. The command register can also force TRAIN (restarting the frame count) or TRACK. Mode changes take effect from the next sample.

LMS
~~~

Updates are delayed, partial and made on the symbol instants. In every symbol period each stream updates the four taps of one entry, two taps per sample period, so each of the 64 taps is updated every four symbol periods (eight sample periods). The schedule is keyed by the frame position u of the period n that makes the update, for u < 4095:

.. list-table::
   :header-rows: 1

   * - u of period n
     - Entry
     - Taps k
     - Error
     - Regressor, line tap
   * - even
     - j = (u >> 1) & 3
     - 0 and 1
     - e_i[m], m = n - L
     - L + k
   * - odd
     - j = (u >> 1) & 3
     - 2 and 3
     - e_i[m], m = n - L - 1
     - L + 1 + k

The regressor of tap k is therefore always x_j[m - D_ij - k] for the symbol instant m of its error, and the line must hold taps 0 to L + 4.

::

    r     = x_j[m - D_ij - k]
    c     = e_i[m] · conj(r)                          (exact, 25 bits)
    l     = asr(w_ext, S_leak)  when leakage applies, else 0    (14 bits)
    w_ext = sat_24(w_ext + rnd(c - l, mu))              (c - l exact, 26 bits)

D_ij here is the delay in force in period n, and mu is the step in force for stream i in period n (see `Acquisition step`_). e_i[m] is zero for m < 0 and at every sample that is not a symbol instant. The reference flag ref_i[m] is 1 when a reference applied at symbol instant m, that is when e'_i[m] was formed from a pilot or a decision, and 0 otherwise, also for m < 0. Leakage applies when ``leak_enable`` is set and ref_i[m] is 1. An error with a reference can be zero, and the leakage still applies to it.

Leakage acts only with a reference because TRAIN makes four updates per tap and symbol period of the pilot block, of which only one has a pilot, and leakage in the other three would make the regularization of TRAIN four times that of TRACK. Tied to the reference, the leakage is a fixed fraction 2^-S_leak of the step in every mode and every stage, so every step has the same regularized optimum. With c = 0 the leakage step is zero for 2^S_leak · (1 - 2^(mu - 1)) <= w_ext < 2^S_leak · (1 + 2^(mu - 1)), about ±2^16 (1/32) at a step of 7 and ±2^14 at 5. The band is not symmetric, because asr rounds the leakage of a negative weight down, so a step of 7 leaves -64,512 and 66,559 untouched but moves -64,513 and 66,560 by one. This dead band cannot hold a limit cycle. A leakage step alone has the sign opposite to w_ext and a magnitude of at most |w_ext|, because asr rounds towards minus infinity and rnd adds less than one, so a weight without data never crosses zero and stops in the dead band. With data, c dithers the weight across the band. With ``leak_enable`` cleared, l is zero in every update and the update is that of release 1.0. When ``lms_enable`` is cleared, or the mode is IDLE or SEARCH, the weights are left unchanged. After the update, in every mode, the tap energy is smoothed from the new multiplier weight w:

::

    m   = min(|w| >> 7, 511)     per component
    en  = m_I^2 + m_Q^2
    E   = E + asr(4096 · en - E, beta)      (E = 4096 · en at the tap's first step after a switch)

The energy step after a switch loads the energy instead of smoothing it, so the centroid starts from the projected or loaded weights and not from the old window.

Acquisition step
~~~~~~~~~~~~~~~~

Each stream can start TRACK with a first stage at a faster step. Its state is the step a_i (5 bits), a running flag and a count k_i of symbol instants with a reference (18 bits). The stage is set by two fields of ``acquire``:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``mu_acquire``
     - step of the first stage, used as min(``mu_acquire``, ``mu_track``)
   * - ``stage_length``
     - length of the first stage in blocks of 64 symbol instants with a reference, 0 turns the stage off

The step in force for stream i is ``mu_train`` in TRAIN. In TRACK it is a_i while the stage runs and a_i < ``mu_track``, and ``mu_track`` otherwise.

When the mode changes to TRACK, at the end of a period, every stage starts from the configuration in force in that period: a_i = min(``mu_acquire``, ``mu_track``), k_i = 0, and the stage runs when a_i < ``mu_track`` and ``stage_length`` is not zero. A stage therefore starts after TRAIN, after a forced TRACK from another mode and after a commanded search pass that restarted TRAIN. A forced TRACK in TRACK, a pass that keeps TRACK, a re-centering and a link-path restart leave it as it is. Core reset clears every stage, so a_i reads as 0 and none runs. Outside TRACK a stage does not count and keeps its state until the next start.

A running stage is handled in every period n after the LMS updates of the period:

::

    if a_i >= mu_track:                     the stage ends, in every mode and with lms_enable cleared too
    else if TRACK, lms_enable set, u[n] even, below 4095, and ref_i[m] (m = n - L):
        k_i = k_i + 1
        if k_i >= 64 · stage_length:        a_i = mu_track and the stage ends

``stage_length`` is read in the period of the compare, so a write during the stage moves its end. A shorter length at or below the count ends the stage at the next symbol instant with a reference, a longer one lets it run on. A write of ``mu_acquire`` acts at the next start only. A write of ``mu_track`` at or below a_i ends the stage at once, and the new ``mu_track`` is the step from the period in which the write applies. It ends in the period of the write also outside TRACK and with ``lms_enable`` cleared, so the running flag and the hold on re-centering never outlast the step. ``mu_acquire`` at or above ``mu_track``, or a ``stage_length`` of zero, when the stage starts turns it off, so TRACK runs at ``mu_track`` from its first period as in release 1.0.

The stage has a fixed length because, with the interpolating load of `Delay search`_, a peak load leaves little in the slow modes of the window for the stream's own error to show. The reset value turns the stage off (see the model chapter, Acquisition step and training).

Re-centering
~~~~~~~~~~~~

In a period with u odd and below 4095, the entries j = (u >> 1) & 3 of all four streams are evaluated after their updates. Entry (i, j) is evaluated when all of the following hold:

- re-centering is enabled, the mode is TRACK and the hold counter is zero,
- the first stage of stream i does not run,
- the entry is neither warming up nor blocked by the search,
- no other entry of stream i is warming up,
- the search is not working on an entry of stream i, that is, it has not started one in an earlier period without deciding it yet,
- no switch of an entry of stream i was applied at the end of any of the periods n - N_gap .. n - 1.

::

    S = E0 + E1 + E2 + E3
    C = E1 + 2 · E2 + 3 · E3
    right when 8 · C > (12 + tau) · S:   s = +2 if C >= 3 · S, else +1
    left  when 8 · C < (12 - tau) · S:   s = -2 if C = 0, else -1

An entry that is not evaluated is simply evaluated again at its next turn, four symbol periods later. The last three conditions let only one entry of a stream switch at a time, and space the switches of a stream by N_gap, because the transients of simultaneous switches in one stream add and the RTL forms the new weights of a stream with one projection unit. When all four entries of a stream reach their threshold together, the first one evaluated switches, and the others follow at least N_gap periods apart.

N_gap is set so that W + N_gap + 1 = 2,074 is 2 mod 8. After a re-centering of entry j, the spacing then ends on the turn of entry j + 1 in an undisturbed frame phase, and the other three entries of the stream are evaluated before entry j again. With 7 or 0 mod 8 (N_gap = 2,048 or 2,049) the spacing would end on the turn of entry j itself, and an entry that reaches its threshold after every switch could take every turn of its stream.

tau is the threshold in eighths of a tap (``recenter_tau``, 10 by default, which is 1.25 tap, a tap being one sample). The threshold must stay above half a tap, because a fresh search result puts a path on taps 1 to 2 (centroid about 1.2 to 1.8) and a just-shifted window can land up to half a tap from the center. The half-symbol window holds one path well up to its edge taps. Its same-span MMSE at 30 dB is 29.7 to 30.0 dB for a path anywhere between taps 1.0 and 3.0 and falls below 29.2 dB only beyond tap 3.15, while a path at the center (tap 1.5) gets 29.1 dB. A shift is therefore made where the old window and the new one serve the path equally, at tap 2.85 (or 0.15), where the centroid of the MMSE weights is 2.75 (or 0.25). There the projection also costs least, because little of the response sits in the tap that leaves the window. A threshold of 0.75 tap shifts at tap 2.6 and puts the path at tap 1.6, near the center, and the drift runs with it missed the switch target (run record Model drift with re-centering of every entry). With S = 0 neither condition holds. 4096 · en fits 31 bits, so for beta up to 12 E never loses a tap with en >= 1 to the rounding of asr. ``energy_beta`` values above 12 are legal but lose that guarantee.

Re-centering waits for TRACK because the weights of a fresh window are mostly gradient noise early in training. It also waits for the stream's first stage to end, for the same reason, because a fast step leaves more gradient noise in the energies. A shift whose new delay D_ij + s is outside [D_min, D_max] is refused, and the entry is evaluated again at its next turn. A refusal sets the entry's refusal flag, and the refusal counter counts only refusals that find the flag clear, so an entry held at a range end is counted and reported once per search pass.

Switches
~~~~~~~~

A re-centering decided at the end of period n_d, or a search result decided in period n_d that changes the delay or loads a peak weight, is applied at the end of period n_d + W. In between, the warm-up fills a shadow delay line from the history at the new delay while the old window keeps running and LMS keeps updating. The line holds L + 5 samples and W = L + 6. For a re-centering, n_d is the period of the later update of the entry's pair, so the switch falls at the end of the period just before the entry's third update pair after the decision (u[n_d + W + 1] even and (u[n_d + W + 1] >> 1) & 3 = j in an undisturbed frame phase).

An update of the entry in one of the six periods n_d + W - 5 .. n_d + W is not applied, and its energy step is skipped too. The weights that the switch uses are therefore those at the end of period n_d + W - 6, and the RTL has twelve clocks to compute the new ones. After a re-centering decision the entry has no update in those periods, so nothing is dropped. After a search decision, whose period has no fixed relation to the schedule, at most one update pair is dropped.

At the switch:

- D_ij becomes the new delay and the shadow line becomes the delay line,
- the weights become the projection P_s · w_ext for the shift s = D_new - D_ij, or the window of a peak load (see `Delay search`_),
- the energy of every tap is marked to load at its next step,
- the switch period n_s,i of stream i is recorded for the spacing rule.

The projection is applied to I and Q alike, tap by tap:

::

    w_new[k] = sat_24(rnd(sum over m = 0..3 of P_s[k][m] · w_ext[m], 13))     k = 0 .. 3

P_s is a constant real 4 x 4 matrix per shift s in {-2, -1, +1, +2}, with 16-bit signed entries and 1.0 = 2^13. It is the least-squares fit of the old window response by the new window over the power spectrum of the core input, S(f) = H(f)^2 + 10^-3 · H(f), where H is the raised-cosine spectrum (1 in the passband, f in cycles per sample) and the second term is the noise shaped by the receive filter at about 30 dB. With r(t) the autocorrelation of S at a lag of t samples, R[a][b] = r(a - b) and C_s[a][b] = r(a + s - b), P_s = R^-1 · C_s. New tap k sits at old position k + s, so every old tap that stays in the window carries over exactly (an entry of 1.0), and only the taps that leave the window are spread over the new ones by linear prediction. The constants are generated by ``scripts/projection.py`` into ``model/projection.mem`` (hexadecimal, one 16-bit word per line, s = -2, -1, +1, +2, then row k, then column m), and ``model/projection.h`` is generated from the same script. The largest constant is 22,355 (2.73), the products need 40 bits and the sum 42 bits before rounding.

.. list-table::
   :header-rows: 1

   * - s
     - Row k = 0
     - Row 1
     - Row 2
     - Row 3
   * - -2
     - 0, 0, -5375, -8085
     - 0, 0, 14224, 19097
     - 8192, 0, -19915, -22355
     - 0, 8192, 16834, 12661
   * - -1
     - 0, 0, 0, -5375
     - 8192, 0, 0, 14224
     - 0, 8192, 0, -19915
     - 0, 0, 8192, 16834
   * - +1
     - 16834, 8192, 0, 0
     - -19915, 0, 8192, 0
     - 14224, 0, 0, 8192
     - -5375, 0, 0, 0
   * - +2
     - 12661, 16834, 8192, 0
     - -22355, -19915, 0, 8192
     - 19097, 14224, 0, 0
     - -8085, -5375, 0, 0

The LMS updates after the switch use the new delay line, with errors that the old window produced. They are applied, because the projection keeps the response of the window nearly unchanged, so those errors remain valid gradients for the new weights. From period n_d + W + 1 on, each regressor stays aligned with the absolute delay of its tap.

Delay search
~~~~~~~~~~~~

A search pass visits the entries in the order e = 4i + j, one at a time, T_search periods each. A pass starts in the first period in which one is pending, none is running and the hold counter is zero. Entry e + 1 starts in the period after entry e ends.

When entry (i, j) starts in period t, it takes the latest input marker M with t - M >= 4. It has a frame when such a marker exists and t - M <= A_max, which keeps every sample it reads inside the history. It reads x_j[M] .. x_j[M + 573] (574 samples) and forms 64 correlations with the pilot of stream i, one for each lag of one sample:

::

    a[l] = sum over k = 0..255 of x_j[M + l + 2k] · conj(p_i[k]),   l = 0 .. 63   (22 bits, exact)
    P[l] = asr(a_I[l], 3)^2 + asr(a_Q[l], 3)^2                                   (36 bits, unsigned)
    ℓ    = smallest l with the largest P[l]
    h    = 1 when P[ℓ + 1] > P[ℓ - 1], else 0   (P[-1] = P[64] = 0)
    pass when 64 · P[ℓ] > ratio · (P[0] + .. + P[63])

The extremes are reached only with every sample at -2048, where a = 2^20. asr(a, 3) then needs 19 bits signed, but its magnitude fits an unsigned 18-bit multiplier input. h puts the peak on tap 2 when its larger neighbor is the later lag, so the peak and its larger neighbor always sit on taps 1 and 2, on either side of the window center, and a path half a sample off lands near the center instead of half a tap from the threshold.

The pass test is strict, so an antenna of all-zero samples fails. ``search_ratio`` is the required ratio of the peak to the mean (14 by default). On noise alone, shaped by the receive filter, the ratio reached 8 in 0.86 % of 400,000 trials, 10 in 0.072 %, 12 in 19 trials and 14 in none (``scripts/search_noise.py``), so a noise-only antenna passes an entry with a probability below 3 · 10^-6. A real path at 30 dB gives about 20 to 27 on a whole sample and 17 to 23 half a sample off, where two lags share the peak (``make eqmodel-results``, search margin), so the default leaves at least 20 % to the weakest path. The ratio of a real path is set by the pulse's own neighbours, the pilot side lobes and the other three streams, not by the noise.

In the last period of the entry, t + T_search - 1, the result is decided:

- With a frame and a pass, D_new = clamp(F - 1 - ℓ - h, D_min, D_max). An equal delay leaves the entry untouched, weights, energies and all. When |D_new - D_ij| <= 2, the entry switches W periods later with the projection for s = D_new - D_ij, as at a re-centering. A larger change switches W periods later to the window of the peak weight given below. This is a peak load. In SEARCH and IDLE, where the weights are not adapted, every entry that passes gets a peak load whatever its delay, because after reset an entry whose path lies within two samples of D_def would otherwise start from zero weights.
- Otherwise the entry is untouched, and the failure counter and the entry's failure flag are updated.

The peak weight is scaled from the correlation so that a unit-gain path on all four antennas gets the weight that puts its symbols on the decision grid:

::

    q = min(floor(C_init / P[ℓ]), 2^24 - 1)                 (P[ℓ] > 0 after a pass)
    w_ext[1 + h] = sat_24(rnd(conj(a[ℓ]) · q, 16))          per component

q can be formed by a serial division during the pipeline periods of the entry.

The peak load puts the peak weight into a window chosen by the path's fraction. The search classifies the path from the power of the larger neighbour of the peak, N = max(P[ℓ - 1], P[ℓ + 1]), the same two powers that give h:

::

    b = 1 when 1 <= ℓ <= 62, 32 · N >= 23 · P[ℓ] and load_enable is set, else 0
    w_ext[k] = sat_24(rnd(G_b,h[k] · q_w, 13))    per component, k = 0 .. 3, q_w the peak weight above

``load_enable`` is read in the period of the decision, and b is kept with the peak weight until the switch. Lags 0 and 63 have one neighbour only and keep b = 0. G_b,h is a constant real window with 16-bit signed factors and 1.0 = 2^13:

.. list-table::
   :header-rows: 1

   * - Bin b
     - Fraction
     - Peak on tap 1 (h = 0), taps 0 to 3
     - Peak on tap 2 (h = 1)
   * - 0
     - whole sample
     - 0, 8192, 0, 0
     - 0, 0, 8192, 0
   * - 1
     - half sample
     - -706, 4324, 4324, -706
     - -706, 4324, 4324, -706

The window of a bin is the four-tap window of best SNR for one path whose centre lies the bin's fraction of a sample from the peak tap towards its neighbour, at 30 dB input SNR, with the raised-cosine pulse at the core (roll-off 0.25) and the noise shaped by the receive filter. It is scaled so that the path is passed with unit gain, and then expressed in units of the peak weight, which inverts the pulse at the peak tap, p(fraction). At a whole sample the window is the single tap, so bin 0 is the peak load of release 1.1 exactly. The factors are generated by ``scripts/load_table.py`` into ``model/load_table.mem`` (one 16-bit word per line, bin, then h, then tap k) and ``model/load_table.h``. The threshold sits between the spread of the ratio N/P[ℓ] on whole-sample paths and on half-sample paths, which the pulse alone puts at 0.394 and 1.0 but the pilots' side lobes and the other three streams widen (see the model chapter, Acquisition step and training). The pulse alone gives a quarter-sample path a ratio of 0.64, and the quarter-sample case reads 0.48 to 0.91, so most such paths are loaded as whole-sample ones. With ``load_enable`` cleared every peak load is the single tap, as in release 1.0.

Without the interpolating load, the remaining error of a half-sample peak load lies mainly in the slowest mode of the window (see `Default step sizes`_), which is why TRAIN follows a peak load.

Re-centering of an entry is blocked from the start of its search. An entry that was given a peak load stays blocked until the mode next enters TRACK from another mode, so the fresh window is trained before it is evaluated. Every other entry is released at its decision, and an entry that switches is held by its warm-up until the switch. A search switch of stream i counts for the spacing rule of that stream, but a search decision does not wait for it. Instead no entry of stream i is evaluated while the search works on an entry of that stream, even when TRACK is entered meanwhile. A re-centering decided before the entry's search starts has switched long before the result, and one decided after the result waits for the warm-up of the search switch, so the warm-ups of one stream never overlap. A link-path restart stops the current entry until it starts again.

A link-path restart during a pass restarts the current entry once the hold counter returns to zero. Entries already searched keep their results.

Hold after reset and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset and every link-path restart load the hold counter with R_hold. The first sample after a link-path start is marked and carries the restart flag. While the hold counter is non-zero, no reference applies and no search starts, so the history is refilled past D_max + L + 4 before any update uses it. Weights, delays, energies and the phase loop are kept through a restart and cleared by core reset. The history is not cleared by either. After core reset, reads of samples older than the reset return zero.

Sample procedure
~~~~~~~~~~~~~~~~

For each accepted sample n, with configuration writes already applied:

1. When the sample carries the restart flag, load the hold counter and restart the current search entry.
2. Write x_j[n] to the history. Record a marker.
3. Compute om[n] and u.
4. Compute y_i, z_i, d_i, e'_i, g_i and e_i for every stream, and the output sample.
5. Apply the LMS updates and energy steps of the schedule for u, then step the first stages.
6. Step the phase loops when u is odd and below 4095.
7. Evaluate re-centering when u is odd and below 4095.
8. Step the search (start, decide).
9. Apply every switch due at the end of period n.
10. Update the mode, start the first stages when the mode changes to TRACK, decrement the hold counter, and advance n.

Reset values
~~~~~~~~~~~~

Core reset loads D_ij = D_def, clears every weight, energy, load mark, θ_acc, ν_acc, delay line, reference flag, first stage, counter and switch record, and sets the mode as above. Configuration registers keep their values.
