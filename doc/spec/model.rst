Model program
-------------

The bit-exact model is a C++17 program, ``eqmodel``, built by ``make eqmodel`` into ``build/model/eqmodel``. It runs the core of `Equalizer algorithm`_ sample by sample in the order of `Sample procedure`_, and it carries the channel generator, the post-equalization SNR measurement and the MMSE reference that the model results are judged by. Integer arithmetic is 64-bit throughout, so every rounding and saturation is exactly the one written in the algorithm chapter and no intermediate can overflow. The history of every antenna is kept for the whole run.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Function
   * - ``eqmodel run --cin F.cin [--cfg F.cfg] --cout F.cout [--probe F.probe] [--probe-weights F.w] [--events F.ev]``
     - runs the core from reset over every record of the core input
   * - ``eqmodel gen --scenario S.ini --cin F.cin --sym F.sym [--truth F.truth]``
     - writes the core input and the transmitted symbols of a scenario
   * - ``eqmodel snr --scenario S.ini --cout F.cout --sym F.sym [--from N] [--to N] [--window K [--step S]]``
     - post-equalization SNR per stream
   * - ``eqmodel mmse --scenario S.ini [--delays F] [--leak S]``
     - SNR of the MMSE equalizer of the same span, per stream, and with ``--leak`` that of the optimum regularized by a leakage shift S
   * - ``eqmodel prim NAME ARGS``
     - one primitive of the algorithm (see `Primitives`_)

Every command exits with status 0 on success. A malformed record, an unknown register or scenario key, an unknown option or a file that cannot be opened stops the program with a message naming the file and line, and the exit status is 1. A wrong command name gives status 2.

Core run
~~~~~~~~

Configuration records with N = 0 are applied before the core leaves reset, so ``control`` at N = 0 decides between SEARCH and IDLE. This is the choice that the algorithm chapter makes in the first sample period from ``auto_start`` after that period's writes, because a reset changes no register and nothing before sample 0 depends on the mode. ``command`` records at N = 0 are applied after the choice, before sample 0 is processed, so a search command at N = 0 with ``auto_start`` cleared leaves the mode IDLE with a pass pending. Records with N > 0 are applied before sample N is processed, in file order when several share a sample. A written value is masked to the width of its register field, so ``recenter_tau`` values 12 to 15 are kept and disable the shift in that direction arithmetically. A write to a read-only register is accepted and ignored, and an unknown name is an error.

The probe has one line per sample. Its values are those of the period itself: the mode, the hold counter and the delays are the ones in force while the sample is processed, before the end-of-period updates of steps 9 and 10.

.. list-table::
   :header-rows: 1

   * - File
     - Fields per line
   * - ``.probe``
     - n, then y_I y_Q z_I z_Q e_I e_Q of streams 0 to 3, the mode (0 IDLE, 1 SEARCH, 2 TRAIN, 3 TRACK), the hold counter and D of entries 0 to 15, all decimal (43 fields)
   * - ``.w``
     - n, then the multiplier weights w_I w_Q used for sample n, entry e = 4i + j major and tap k minor, decimal (129 fields)
   * - ``.ev``
     - n, then an event of period n as below

.. list-table::
   :header-rows: 1

   * - Event line
     - Meaning
   * - ``n pass start`` and ``n pass end``
     - a search pass starts, or its last entry is decided
   * - ``n search e marker=M lag=l result=pass delay=D``
     - entry e found its peak at lag l, and D is the clamped new delay
   * - ``n search e marker=M lag=l result=fail``
     - the peak is below the required ratio, the entry is unchanged
   * - ``n search e marker=-1 result=noframe``
     - no marker between 4 and A_max = 3,520 samples old when the entry started
   * - ``n recenter e shift=s delay=D switch=m``
     - a shift s is decided on delay D and will switch at the end of period m = n + W
   * - ``n refuse e shift=s delay=D``
     - the shift would leave [D_min, D_max] and is refused, listed only for a refusal that the refusal counter counts
   * - ``n classify e neighbour=N peak=P bin=b``
     - written after the ``search`` line of a passing entry while ``load_enable`` is set, with the larger neighbour's power N, the peak's power P and the bin b of the peak load
   * - ``n switch e kind=search|recenter delay=D load=project|peak|fraction``
     - the switch is applied at the end of period n, D is the new delay. A search switch of up to two taps projects the weights like a re-centering and is still of kind search. ``load=peak`` is a peak load in the whole-sample bin and ``load=fraction`` one in the half-sample bin.
   * - ``n mode NAME``
     - the mode changes from sample n + 1 on
   * - ``n wait e shift=s``
     - entry e would shift by s but its stream holds it, listed once per wait (model only, the core reports no such event)
   * - ``n stage i start step=a``
     - the first stage of stream i starts at the end of period n with step a, listed only when it runs
   * - ``n stage i end step=a``
     - the first stage of stream i stops running in period n, and a is the step a_i that ``acquire_status`` keeps. The step from sample n + 1 on is ``mu_track``. A start that does not run over a stage that still runs also writes this line.
   * - ``# samples=.. search_failures=.. recenter_count=.. refusal_count=..``
     - the counters at the end of the run

The stage lines give the step and the running flag of every stream after each change, which is the model's view of ``acquire_status``. Without a running stage no stage line is written, and without ``load_enable`` no classify line, so with ``leak_enable`` and ``load_enable`` cleared and ``mu_acquire`` at or above ``mu_track`` every file of a run is the one that release 1.0 writes. ``make test-eqmodel-release`` checks this on every model case of CI, with ``acquire`` written to 0x82131F at N = 0 (bits 19:8 are a ``stage_length`` there, which ``mu_acquire`` 31 leaves unused), against the hashes in ``tests/cases/model_release.sha256``. Those were written by ``scripts/model_release.py --write`` with the model built at the release commit fd8841e.

Points left open by the algorithm chapter are implemented as follows, and the RTL must match them.

.. list-table::
   :header-rows: 1

   * - Point
     - Model behavior
   * - energy steps
     - run for the two taps of the schedule in every period with u below 4095, in every mode and also when ``lms_enable`` is cleared, except in the six periods before a switch of the entry
   * - ``command`` bits 1 and 2
     - act in step 10 of the sample from which the write applies, so the new mode starts one sample later. With both bits set, TRACK wins.
   * - ``command`` bit 0 during a pass
     - leaves one more pass pending, which starts after the running pass ends
   * - TRAIN count
     - an output marker is counted in a period whose mode is TRAIN, and TRACK follows when the count reaches ``train_frames``, so ``train_frames`` = 0 gives a TRAIN of one sample
   * - pass completion
     - the pass completes in the period that decides entry 15, so the mode turns to TRAIN before the last search switch is applied, and a peak load decided for entry 15 counts for that choice. A ``command`` bit 1 or 2 written for the same sample acts after the pass and wins.
   * - restart during a pass
     - the entry that is running or about to start waits and starts again in the first period with the hold counter at zero
   * - last peak lag
     - updated by every entry that had a frame, whether it passed or failed
   * - ``recenter_count``
     - counts re-centering switches when they are applied, not search switches, including those that move the window
   * - failure and refusal flags
     - cleared in the period in which a pass starts, before its first entry
   * - release of the search block
     - an entry without a peak load is released in the period of its decision. An entry with a peak load is released at the end of a period whose mode update turns the mode into TRACK from another mode (the TRAIN count or ``command`` bit 2), so re-centering is evaluated from the first TRACK sample on. Bit 2 in TRACK releases nothing.
   * - entry under search
     - no entry of its stream is evaluated for re-centering from the period after its start to its decision, even when the mode has entered TRACK in between (for example in a pass commanded in TRAIN that reaches the TRAIN count), so a re-centering warm-up never meets a search switch of its stream
   * - spacing of switches
     - the model keeps the period of the last switch of each stream, search or re-centering, and evaluates an entry in period n only when n is at least N_gap + 1 after it
   * - first stage and waits
     - A running first stage holds the re-centering of its stream as a mode other than TRACK does. No wait starts or ends in that period, and no refusal is flagged or counted.
   * - waits
     - A wait starts at an evaluation in which the entry itself may be evaluated and asks for a shift, but its stream holds it because another entry warms up, the spacing runs or the search works on an entry of the stream. The range of the shift is not checked then. The wait ends at the next evaluation of the entry that its stream does not hold, whether or not the entry shifts there, and an evaluation in which the entry asks for no shift while the stream still holds it does not end it.

Channel generator
~~~~~~~~~~~~~~~~~

The generator builds the four antenna signals as the front end delivers them, at two samples per symbol after the root-raised-cosine receive filter. Stream i sends level indices s_i[m] (odd, -15 to 15), symbol m at sample 2m. The first marker must be on an even sample. Frames start at it and every 2,048 samples (1,024 symbols) after it. The first 256 symbols of a frame are the pilot 9 · p_i[k], and the rest are uniform 256-QAM data. With ``pilot = 0`` every symbol is data. Antenna j receives

::

    x_j(n) = A · (g_j · sum over i of h_ji · exp(j·φ_i(n)) · sum over m of s_i[m] · p(n - 2m - τ_ij(n)) + v_j(n))

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - p(t)
     - raised-cosine pulse of two samples per symbol, p(t) = rc(t / 2), roll-off 0.25 unless the scenario sets another, truncated to |t| < ``pulse_span`` samples. It is the transmit root-raised-cosine filter followed by the matched receive filter.
   * - h_ji
     - exp(-j·π·(i - j)^2 / 4) · exp(j·``path_phase_deg``), the line-of-sight channel of a uniform four-element array at the optimal spacing, whose columns are orthogonal, with an extra phase per path that is 0 unless the scenario sets it
   * - g_j
     - ``antenna_signal`` of antenna j, 1 by default
   * - τ_ij(n)
     - path delay in samples, ``delay`` + ``drift_ppm`` · 10^-6 · max(0, n - ``drift_start``), entry e = 4i + j
   * - φ_i(n)
     - carrier phase, ``phase_deg`` plus 2π · ``frequency_hz`` · n / 25 MHz
   * - v_j(n)
     - sum over |k| <= ``pulse_span`` of r[k] · ω_j(n - k), where ω_j is complex white Gaussian noise of variance σ² = 4 · 170 / 10^(``snr_db`` / 10), independent per antenna, and r[k] = rrc(k / 2) is the root-raised-cosine receive filter scaled to unit energy. v_j is zero when ``antenna_noise`` of antenna j is 0.
   * - A
     - 2048 · 10^(-``backoff_db`` / 20) / sqrt(4 · 170)

The product A · x is rounded to the nearest integer (halves upward) and clipped to 12 bits, and the number of clipped components is printed. The pulse is read from a table of 4,096 points per sample with linear interpolation, which is far below the 12-bit quantization. Random numbers come from the raw output of ``std::mt19937_64`` (symbols from ``seed``, noise from ``seed`` XOR 0x9E3779B97F4A7C15) with a Box-Muller transform, so the same scenario file gives the same files with any standard library.

A path with delay τ carries pilot symbol k into antenna sample M + τ + 2k, so the search finds its peak at the lag nearest τ and its larger neighbor on the side of the fraction. A path at τ = l + f with 0 < f < 1 is therefore placed at D = F - 2 - l, where it sits at tap 2 - f, and a whole-sample path lands on tap 1 or 2, whichever way noise and pilot side lobes tip its neighbors. A path delay in the generator is counted in the same samples as the search lag, and a drift towards larger delays moves the path towards tap 0 of its window.

The ``.sym`` file has one line per symbol m (sample 2m), from m = 0 to the last symbol before ``samples``. The optional ``.truth`` file has one line every 256 samples with n, the 16 path delays and the four carrier phases in radians.

Scenario files
~~~~~~~~~~~~~~

A scenario is an INI file of ``key = value`` lines. Lines starting with ``#`` or ``;`` are comments. A list key takes one value for all or one value per entry (16), per stream (4) or per antenna (4).

.. list-table::
   :header-rows: 1

   * - Key
     - Default
     - Meaning
   * - ``seed``
     - required
     - random seed, non-negative integer
   * - ``samples``
     - required
     - number of samples
   * - ``snr_db``
     - required
     - input SNR per antenna in dB, or ``none`` for no noise
   * - ``rolloff``
     - 0.25
     - roll-off of the overall pulse
   * - ``pulse_span``
     - 32
     - pulse and noise filter truncation in samples each side
   * - ``backoff_db``
     - 12
     - RMS of the noise-free signal at the symbol instants below full scale
   * - ``first_marker``
     - 0
     - sample of the first frame marker, even
   * - ``pilot``
     - 1
     - 0 sends data in place of the pilot
   * - ``delay``
     - 0
     - fixed part of each path delay in samples, 16 values
   * - ``drift_ppm``
     - 0
     - drift of each path delay in samples per 10^6 samples, 16 values
   * - ``whole_sample_drift``
     - 0
     - 1 rounds the drift part of every delay down to whole samples, so a path steps instead of gliding
   * - ``drift_start``
     - 0
     - sample from which the delays drift
   * - ``phase_deg``
     - 0
     - carrier phase per stream in degrees
   * - ``frequency_hz``
     - 0
     - carrier offset per stream in Hz at 25 Msps
   * - ``antenna_signal``
     - 1
     - 0 removes the signal of an antenna, 4 values
   * - ``antenna_noise``
     - 1
     - 0 removes the noise of an antenna, 4 values
   * - ``path_phase_deg``
     - 0
     - extra phase of each path in degrees, 16 values. A path with 0 keeps the gain of the array exactly, so a scenario without the key gives the same files as before it existed.
   * - ``mmse_sample``
     - last sample
     - sample at which ``mmse`` takes the path delays

SNR definitions
~~~~~~~~~~~~~~~

The input SNR of an antenna is the nominal signal power at a symbol instant over the noise power per sample, 4 · 170 / σ² in level units, both at the core. Four streams of unit channel gain and mean level power 170 arrive at every antenna, and for whole-sample path delays this is exactly the power of the noise-free samples at the symbol instants. Between the instants and at fractional delays the sampled signal power is lower, which the definition does not follow.

The post-equalization SNR of stream i is measured on the 10-bit output at the symbol instants against the transmitted levels on the grid of 16:

::

    SNR_i = sum |16 · s_i[m]|^2 / sum |out_i[n] - 16 · s_i[m]|^2

Output sample n of the frame whose output marker is at M_o, with u = n - M_o even, is paired with frame symbol u / 2, which is symbol m = (M_o - F + u) / 2 of the ``.sym`` file. Only data symbols count (u / 2 >= 256 when the scenario has pilots), and samples with u odd are not measured. Samples before the first output marker are skipped. ``--from N`` skips output samples before N, and ``--to N`` those from N on. ``--window K`` also prints the SNR of every K consecutive output samples from N on that contain data, one line ``window START snr0 snr1 snr2 snr3``. With ``--step S``, where S divides K, the windows of K samples start every S samples from N on, and only windows that end inside the file are printed. The summary has one line per stream, ``stream i snr_db X symbols COUNT``.

The MMSE reference is the linear equalizer of the same span as the core, four taps per entry half a symbol apart at the bulk delays D_ij, with the channel, the pulse and the noise known. For stream i the 16 taps see x_j[n - D_ij - k] at a symbol instant n, and the target is the symbol at n - F. With R the covariance of the taps over every symbol of every stream and the noise (σ² times the autocorrelation of the receive filter within an antenna, plus the 12-bit quantization noise of 1/6 LSB² per complex sample), and r the correlation with the target,

::

    SNR_MMSE = E_s / (E_s - r^H · R^-1 · r),    E_s = 170

which is the SNR of the biased MMSE output, the quantity the LMS equalizer converges towards and the measurement above sees. Carrier phase and frequency are common factors of a stream and drop out. Without ``--delays`` the delays are those a search would set on a noise-free path at ``mmse_sample``, D = F - 1 - round(τ) - h with h = 1 when τ > round(τ). For a whole-sample path h is taken as 0, although a search decides it on noise and side lobes. ``--delays`` takes a file whose last record is either 16 delays or a probe line, and in the second case the path delays are taken at that line's sample index. The output is ``sample n delays D0 .. D15`` followed by one line ``stream i mmse_snr_db X`` per stream.

Leakage moves the optimum of LMS to the regularized one. At the fixed point of the leaky update E[e · conj(r)] = asr(w_ext, S), and with z = G · y and e = G · e', this is (R + γ·I) · w = r with γ = 2^(19 - S) / G² in raw sample units (LSB²), G = 1.647. ``--leak S`` solves for these weights, with γ converted to level units, and reports their SNR on the true covariance, E_s / (E_s - 2·Re(w^H · r) + w^H · R · w), as ``leak_snr_db`` after the MMSE figure. It also prints γ and γ / P.

Result runs
~~~~~~~~~~~

``make eqmodel-results`` runs the result cases of ``tests/cases`` with the reset configuration unless a case has its own ``.cfg``, checks each target below and exits with status 1 when any target is missed or any check cannot run. It is a full-size target, outside CI.

The steady state of a switch is the LMS SNR of its stream, measured from output sample 200,000 to 300,000, of a run of the same scenario in which every path delay keeps, from sample 0 on, its value at the switch. The no-drift SNR of the same stream, with the delays of sample 0, is printed beside it. The SNR before a decision is the mean of the 4,096-sample windows in the 16,384 samples that end 8,192 samples before it, and the SNR through it is the lowest 4,096-sample window between 4,096 samples before the decision and 16,384 samples after the switch. A window of 4,096 samples holds 2,048 symbols (1,536 of them data), as many as the 2,048-sample window of the symbol-spaced design, because the lowest of several shorter windows would mostly measure their scatter. The same-span MMSE at the switch is printed beside them as an upper bound.

The acquisition time of a stream is counted from the ``pass end`` event of the start-up search. Below 29 dB input SNR the 1 dB definition does not hold on whole-sample paths at the reset step (see `Acquisition step and training`_), and a stream is judged against its own steady state instead. The steady state is the stream's SNR over the last 100,000 samples of the run, and the acquisition time is the end of the first 8,192-sample window from which every later window is within 0.5 dB of it, with the same window grid and the same 32,768-sample rule as below. Windows of 8,192 output samples (4,096 symbols, 3,072 of them data) start at every multiple of 256 samples (``snr --window 8192 --step 256``), and only windows that end inside the run count. A step of one frame would round every time up to the frame grid, which is a fifth of the half of a whole-sample time. A window is within 1 dB when its LMS SNR is at least the same-span MMSE at the delays in force at its last sample, less 1 dB. The acquisition time is the end of the first window from which every later window is within 1 dB, less the sample of the pass end. A stream whose last window misses, or whose first such window ends less than 32,768 samples before the end of the run, has not acquired, and the time is reported as ``never``. The 4,096-symbol windows of a whole-sample path scatter by about 0.1 dB around a steady state 0.6 to 0.8 dB below the MMSE, so a late window can fall below the bound by chance and move the time of that stream, and a longer run makes this more likely. The acquisition cases run on the seeds listed in ``model/results.py``, each from a copy of its scenario with the seed replaced. The leakage cases run 600,000 samples with the reset ``acquire`` and with its ``leak_enable`` bit cleared, and the weight probe is read through a pipe, because its file would take 0.5 GB per run.

.. list-table::
   :header-rows: 1

   * - Case
     - Target
   * - ``model_snr30``
     - LMS SNR from output sample 60,000 on within 1 dB of the same-span MMSE, every stream. The SNR of the last frame of TRAIN is reported.
   * - ``model_drift``, ``model_drift_together``
     - SNR through every re-centering at most 0.5 dB below its steady state, the decisions of one stream at least W + N_gap + 1 periods apart, every entry of ``model_drift`` re-centered with shifts in both directions, and in ``model_drift_together`` the other three entries of stream 0 waiting from the evaluation round of its first decision (re-centering is enabled only when the paths are past the threshold)
   * - ``model_drift_short``
     - at least eight re-centering switches within its 60,000 samples
   * - ``model_drift_all``
     - every entry re-centered
   * - ``model_whole_half``
     - no re-centering decided from sample 40,000 on
   * - ``model_nopilot``
     - all 16 search entries failed, every delay in [D_min, D_max] in every sample
   * - ``model_silent``
     - every entry of the silent antenna and of the noise-only antenna failed its search and kept its delay, weights and energies, and every other entry passed
   * - ``model_range``
     - refusals at D_min and at D_max, every delay in [D_min, D_max] in every sample, no entry refused twice in one pass and ``refusal_count`` equal to the number of ``refuse`` lines
   * - ``model_acq_whole``, ``model_acq_half``
     - acquisition time of every stream at most half of that of release 1.0, on seeds 11 to 13 and 21 to 23, on the channel of ``model_snr30`` with whole-sample paths and with every path half a sample later. The release figures are kept in ``model/results.py`` (run record LMS leakage and acquisition step). Every entry's neighbour-to-peak ratio and bin are printed, and an entry of ``model_acq_whole`` in the half-sample bin is a miss.
   * - ``model_acq_quarter``
     - the same channel with every path a quarter sample late, seeds 31 to 33, reported against release 1.0 on the same seeds without a target
   * - ``model_acq_whole25``, ``model_acq_half25``
     - every stream acquires by the steady-state definition below, seeds 14 to 16 and 24 to 26, with the release 1.0 times beside them. An entry of ``model_acq_whole25`` in the half-sample bin is a miss.
   * - contribution
     - the acquisition time of the three 30 dB acquisition cases against release 1.0 with each of ``train_frames`` 8, ``load_enable`` cleared, the first stage on (``mu_acquire`` 6, 16 blocks) and ``leak_enable`` cleared, one at a time, and ``model_leak_los`` with the first stage off and on, reported without a target
   * - ``model_leak_los``, ``model_leak_noise``
     - with leakage on, the largest weight magnitude over each half of the run within the bound of `Weights of a poorly excited direction`_, on every tap of the ill-conditioned channel and on the four taps of the noise-only antenna in every stream. The same runs with ``leak_enable`` cleared are reported beside them.
   * - ``model_snr30`` with leakage off
     - the SNR of the last TRAIN frame with ``leak_enable`` set and cleared is reported
   * - ``model_search_track``
     - all 16 entries of the pass commanded in TRACK passed, the mode stayed TRACK, and no 4,096-sample window from one before the pass to four after it more than 0.5 dB below the same window of the same input run without the pass

``model_drift_all`` and ``model_drift_short`` are the bit-exact comparison cases for the RTL. Two cases run with their own ``.cfg``. ``model_drift_short`` lowers ``recenter_tau`` to 4, so that windows of paths at tap 1.9 and 1.1 shift back and forth N_gap apart, because at the reset values no window re-centers within 60,000 samples (a path moves at most about 0.6 ppm between switches, see Default step sizes). ``model_range`` sets ``mu_track`` to 5, the fastest step that stays stable in TRACK, so that its windows follow 8 ppm to both ends of the delay range, and it writes no probe file. Its delays are followed through the switch events. ``test-eqmodel`` keeps under hash the outputs of the short one, of ``model_smoke`` and of ``model_smoke_search``, a 22,100-sample start-up with one training frame and a pass commanded in TRACK. From that pass on, its ``recenter_tau`` is 4, so that the other windows re-center while the searched ones are held, and four entries move by a search shift.

Primitives
~~~~~~~~~~

Integer arguments are decimal or hexadecimal with ``0x``.

.. list-table::
   :header-rows: 1

   * - Command
     - Output
   * - ``prim cordic A B ANGLE``
     - ``X Y``, the rounded outputs rnd(X, 2) and rnd(Y, 2) before saturation, ANGLE taken modulo 2^16
   * - ``prim slice Z``
     - the decision d = 128 · lvl
   * - ``prim pilot I``
     - 256 lines ``pI pQ`` of stream I
   * - ``prim lfsr SEED N``
     - N lines of one output bit each, from a 16-bit seed
   * - ``prim energy WI WQ``
     - en of a multiplier weight
   * - ``prim recenter E0 E1 E2 E3 TAU``
     - the shift s, 0 for none
   * - ``prim search --cin F.cin --stream I --antenna J --marker M``
     - 64 lines with P[0] to P[63], then ``lag l``, ``result pass`` or ``result fail`` at ratio 14, ``half h``, ``delay D`` with D = clamp(F - 1 - l - h, D_min, D_max) and ``weight WI WQ``, the peak weight w_ext (0 0 after a failure), read from records M to M + 573 of the file
   * - ``prim project S W0I W0Q W1I W1Q W2I W2Q W3I W3Q``
     - the four extended weights after a switch with shift S, one ``WI WQ`` line per tap

Default step sizes
~~~~~~~~~~~~~~~~~~

The reset values of ``mu_train``, ``mu_track``, ``train_frames`` and ``energy_beta`` follow from the loop gains below, for an input whose RMS at the symbol instants sits 12 dB below full scale (P = 2.64 · 10^5 per complex sample). In the z domain the update of a tap is Δv = 4 · G² · e' · conj(r) / 2^(mu + 21), where G = 1.647 is the CORDIC gain, which enters once through z and once through the rotated error. A mode of the weight vector with eigenvalue λ · P therefore converges with a time constant of 2^mu / (1.37 · λ) updates, eight sample periods each, and the misadjustment of the 16 taps of a stream is about 8 · 1.37 / 2^mu.

The half-symbol window has a wide eigenvalue spread. For one path of the raised-cosine pulse at 30 dB, with the channel known, the covariance of the four regressors at the symbol instants has these eigenvalues, relative to P:

.. list-table::
   :header-rows: 1

   * - Path at tap
     - Eigenvalues / P
     - Same-span MMSE
     - Share of the optimum weights in the slowest mode
   * - 1.0 (whole sample)
     - 0.015, 0.35, 1.43, 1.96
     - 30.0 dB
     - 34 %
   * - 1.5 (half sample)
     - 0.007, 0.47, 1.31, 1.97
     - 29.1 dB
     - 0 %
   * - 2.5
     - 0.028, 0.25, 1.53, 1.95
     - 29.7 dB
     - 38 %

The slowest mode is the weight pattern that alternates in sign, which acts near half the sample rate where the pulse has little energy, and the optimum weights of a path away from the window center lie partly along it. Its time constants and the other figures that set the steps are:

.. list-table::
   :header-rows: 1

   * - mu
     - Fastest mode, updates (samples)
     - Slowest mode, updates (samples)
     - Misadjustment
     - Drift loss at 1 ppm, path at tap 1.25 and 1.5
   * - 5
     - 12 (95)
     - 1,560 to 3,340 (12,500 to 26,700)
     - 0.34, 1.3 dB
     - 0.02, 0.05 dB
   * - 6
     - 24 (190)
     - 3,100 to 6,700 (25,000 to 53,000)
     - 0.17, 0.69 dB
     - 0.09, 0.20 dB
   * - 7
     - 48 (380)
     - 6,200 to 13,400 (50,000 to 107,000)
     - 0.086, 0.36 dB
     - 0.37, 0.82 dB
   * - 9
     - 190 (1,520)
     - 24,900 to 53,400 (200,000 to 427,000)
     - 0.021, 0.09 dB
     - 4.0, 6.6 dB

The drift loss is the excess error of the lag of each mode behind an optimum that moves with the path, Σ (dv_i / dt)² / (μ² · λ_i), against the MMSE and misadjustment of the frozen channel. It is large in the slowest mode, because a small eigenvalue means both a slow mode and a large move of its weight component per sample of drift. This is why the symbol-spaced step of 9 does not carry over: it would lose several dB at 1 ppm and would take 200,000 samples to settle the slowest mode of a fresh window.

``mu_track`` is 7. The misadjustment in the 30 dB case is about 1.7 times the estimate above: the case runs 1.1 to 1.3 dB below the same-span MMSE with a step of 6 and 0.6 to 0.7 dB with 7 (run record Model SNR at 256-QAM and 30 dB input SNR), so only 7 meets the 1 dB target with margin. Its drift loss is set by the slowest mode, and it is largest where the path crosses the window center and near the switch point at tap 2.85. For the path positions between two switches (tap 1.85 to 2.9 with the threshold below) the one-path estimate is at most 0.05 dB at 0.5 ppm up to tap 2.75 and 0.22 dB at tap 2.9, and four times that at 1 ppm. A step of 7 therefore follows drift of up to about 0.6 ppm within the 0.5 dB of the switch target, and the drift cases run at 0.5 to 0.65 ppm. A physical path drifts far slower (1 ppm is a path length change of 300 m/s), so the cases are already accelerated. The slowest mode of a fresh window settles within about 200,000 samples at 7.

``mu_train`` stays 5. TRAIN has a reference only in the pilot block, which gives every tap 64 updates per frame. No stable step trains the slowest mode within a few frames (at 4 it takes 1,670 updates, 26 frames, for a half-sample path). The 16 taps of a stream share one error, so the loop gain that bounds the step is about 1.37 · 16 / 2^mu summed over the taps, 0.69 at 5 and 1.37 at 4. A step of 4 is unstable in TRACK: in a 60,000-sample run at 30 dB every stream fell to about 10 dB within a frame of entering TRACK (run record Model drift with re-centering of every entry). TRAIN therefore has to set the fast modes and the gain, which a step of 5 does in 12 updates, and keep the misadjustment low for the first decisions of TRACK. Steps of 3, 4 and 5 end eight frames of TRAIN within 0.2 dB of each other for a half-sample path (22.7 to 22.9 dB on the one-path figures), and 5 gives 28.7 dB against 27.7 at 4 for a whole-sample path. The peak load puts a whole-sample path at its optimum from the start, so what TRAIN leaves is mainly the slowest mode of fractional paths, which TRACK removes with its own step.

``train_frames`` is 1, so TRAIN lasts until the first output marker after the start-up pass and TRACK, with a reference at every symbol instant, starts at most one frame after it (see `Acquisition step and training`_). Release 1.0 had 8, 512 updates per tap, and that TRAIN alone took 14,700 samples of its 20,000 to 28,000 samples of acquisition on whole-sample paths.

The tap energies are smoothed over 2^beta updates of their tap, which is 8 · 2^beta samples, and the smoothed centroid lags the weights by that time. A path drifting at r samples per sample is r · 8 · 2^beta samples further off when the smoothed centroid crosses the threshold. ``energy_beta`` stays 8, a lag of 2,048 samples (0.002 samples at 1 ppm, 0.02 at 10 ppm), and the centroid noise at 30 dB is already averaged by LMS.

N_gap = 2,051 periods spaces the switches of a stream by about five time constants of the fastest mode at ``mu_track`` = 7, so the part of a switch transient that LMS can remove quickly is gone before the next switch of the stream.

The phase loop keeps its reset values and now steps once per symbol. With the mean |d_I| + |d_Q| of 2,048 at the symbol instants, the phase detector gives g = 2,048 · φ, so K_p = 2 gives a proportional gain of 3.1 · 10^-3 rad per rad per symbol and K_i = 11 a natural frequency of 2.4 · 10^-3 rad per symbol with a damping of 0.63, a loop bandwidth of about 15 kHz.

Acquisition step and training
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reset value of ``acquire`` is 0x000066: ``mu_acquire`` 6, ``leak_enable`` and ``load_enable`` set, and ``stage_length`` 0, so the first stage is off. ``train_frames`` is 1. With these values the whole-sample case acquires in 0.38 to 0.44 of the release 1.0 time and the half-sample case in 0.04 to 0.07, on every stream and seed (run record Interpolating load and first stage). The derivation follows.

A whole-sample path is loaded at its optimum by the search, so its acquisition is set by how soon TRACK runs at ``mu_track``. TRAIN gives a reference to one symbol in four, and with release 1.0's eight frames it took 14,700 of the 20,000 to 28,000 samples of acquisition. ``train_frames`` 1 ends TRAIN at the first output marker after the pass, and 0, which ends it after one sample, gives the same times within one window step. Two frames slow stream 0 to 1.06 to 1.64 of release 1.0 on the three seeds, for a reason that was not traced, and the other streams to 0.44 to 0.54.

A half-sample path loaded on one tap leaves its error in the slowest mode of the window, whose time constant is 107,000 samples at 7. The interpolating load puts the path at its one-path optimum on taps 0 to 3 instead, and the half-sample case then acquires as fast as the whole-sample one. Its neighbour-to-peak ratio reads 0.76 to 1.00 on the acquisition cases and that of whole-sample paths 0.37 to 0.66, well away from the threshold of 23/32 (0.72) on both sides. A quarter-sample path reads 0.48 to 0.91, so most are loaded as whole-sample paths and a few as half-sample ones. Either window leaves a quarter-sample path about as far from its optimum as the single tap did before, and that case stays at 0.47 to 1.23 of release 1.0.

With the interpolating load the first stage has nothing left to shorten. On the 30 dB cases a stage at 6 of 16 blocks gives 0.39 to 0.57 on whole-sample paths against 0.38 to 0.44 without it, and stages at 5 and 4 are slower still, so the reset value turns it off. On the ill-conditioned channel of ``model_leak_los`` the stage moves the time to its own steady state by a few percent either way and leaves one more stream without a settled steady state within the run (the contribution table of the run record). A stage is still available by writing ``stage_length``. Every step that it can take is stable in TRACK, because no step is faster than ``mu_acquire`` and a step of 5 is the fastest stable one (see ``mu_train`` above).

The 1 dB definition holds at the reset step only where the steady state at ``mu_track`` 7 sits well within 1 dB of the same-span MMSE. On whole-sample paths it sits 0.6 to 0.9 dB below, and every stream of three seeds acquired by it at 29 and 30 dB, while at 28 dB one stream of seed 12 took 98,000 samples and at 26 dB most never held it. On half-sample paths it sits 0.4 to 0.6 dB below and held down to 26 dB. The lowest input SNR of the 1 dB definition is therefore 29 dB, and below it acquisition is judged against the stream's own steady state (see `Result runs`_).

``mu_train`` stays 5, because with a TRAIN of one frame it acts in one pilot block at most.

Leakage shift
^^^^^^^^^^^^^

The leaky update moves the optimum of every step to (R + γ·I)^-1 · r with γ = 2^(19 - S_leak) / G² raw LSB² (see `SNR definitions`_). Against the signal power P = 2.64 · 10^5 this is γ = 2^-S_leak / 1.37 · P, the same factor 1.37 that sets the time constants above, and ``mmse --leak`` prints 7.13 · 10^-4 · P for S_leak = 10. That is 4.8 % of the slowest eigenvalue of a whole-sample path and 10 % of that of a half-sample path. The cost in SNR is that of the regularized optimum against the same-span MMSE, at the delays that the search sets (``eqmodel mmse --leak S``):

.. list-table::
   :header-rows: 1

   * - S_leak
     - γ / P
     - Whole-sample paths, 30 dB (``model_acq_whole``)
     - Half-sample paths, 30 dB (``model_acq_half``)
     - Ill-conditioned channel, 35 dB (``model_leak_los``), streams 0 and 1
   * - 8
     - 2.9 · 10^-3
     - 0.56 dB
     - 0.02 dB
     - 2.31, 2.44 dB
   * - 9
     - 1.4 · 10^-3
     - 0.17 dB
     - 0.01 dB
     - 1.35, 1.48 dB
   * - 10
     - 7.1 · 10^-4
     - 0.05 dB
     - 0.00 dB
     - 0.77, 0.87 dB
   * - 11
     - 3.6 · 10^-4
     - 0.01 dB
     - 0.00 dB
     - 0.38, 0.44 dB
   * - 12
     - 1.8 · 10^-4
     - 0.00 dB
     - 0.00 dB
     - 0.15, 0.18 dB
   * - 13
     - 8.9 · 10^-5
     - 0.00 dB
     - 0.00 dB
     - 0.05, 0.06 dB

S_leak = 10 costs at most 0.05 dB on the 30 dB cases, a twentieth of the 1 dB margin of the SNR target. The whole-sample path pays most because a third of its optimum lies in the slowest mode, and the half-sample path nothing because none of it does. On the ill-conditioned channel the MMSE inverts a weak direction of the array, and leakage gives up 0.8 to 0.9 dB of that gain in exchange for bounded weights. The shift is fixed, because a programmable shift in the eight update lanes would take most of the growth allowed for the change.

With c = 0 the leakage step of a weight is zero within about ±2^(S_leak + mu - 1) of zero, which is 1/32 at 7, 1/64 at 6 and 1/128 at 5 in units of 1.0 (the algorithm chapter gives the exact, slightly asymmetric band and shows that no limit cycle forms there). A weight without signal therefore settles anywhere inside that band, and the band is part of its bound.

Weights of a poorly excited direction
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Along an eigenvector v of R with eigenvalue λ (raw units), the leaky weights have the mean r_v / (λ + γ), the component of the regularized optimum. Because |r_v|² <= E_s · λ, that mean is at most sqrt(E_s · λ) / γ and goes to zero with λ. Without leakage the mean is r_v / λ, which grows without limit as λ goes to zero and is reached only with the time constant of the mode, so the weights keep wandering towards it for the length of any run. The spread about the mean has the variance

::

    2^-mu · σ_e² · λ / (2 · (G² · λ / 2^19 + 2^-S_leak))      (w_ext units²)

where σ_e² is the power of the LMS error e. For every λ it is at most 2^(18 - mu) · σ_e² / G², its value without leakage, and as λ goes to zero it falls to 2^(S_leak - mu - 1) · σ_e² · λ. With σ_e = G · 128 · σ, where σ is the RMS error of the stream in level units, the largest spread of a multiplier weight is σ · 2^((18 - mu) / 2 - 14) in units of 1.0, which is 0.0028 · σ at 7 and 0.0055 · σ at 5.

The bound that the result runs check is therefore the largest tap of the regularized optimum (``mmse --leak``, converted to multiplier weights by w = 2^19 / (G · A) · w_level) plus five times the largest spread at a step of 5, with σ taken from the stream's LMS SNR over the second half of the run. A tap of an antenna that carries no signal has a regularized optimum of zero, so its bound is the spread alone, and it is never below the dead band. The bound holds with leakage on in both leakage cases (run record LMS leakage and acquisition step). With leakage off, the ill-conditioned channel moves its largest tap towards the unregularized optimum through the whole run, and the noise-only antenna's taps grow from one half of the run to the next.

