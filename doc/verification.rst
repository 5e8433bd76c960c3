Verification
============

The testbench ``cca_tb`` drives the four sample streams, the AXI4-Lite bus and
the resets of ``cca_top`` from files that the reference model writes, and
compares what the design does against the model's expected files. The model
is Python with numpy only (``model/``) and follows :doc:`plan`,
:doc:`interface` and :doc:`engine`, not the RTL. ``python3 model/gen_cases.py``
rewrites every case under ``tests/cases/`` in a few seconds, and
``python3 model/gen_cases.py r1`` rewrites one.

Stimulus
--------

Every PPDU is a legacy 802.11 preamble built per 20 MHz subchannel: L-STF,
L-LTF, L-SIG (BPSK, rate 1/2, K = 7) and a noise-like OFDM data portion (QPSK
on the 48 data subcarriers, with pilots), at 20 Msps. The data portion has the
length that L-SIG gives or a stated number of symbols, so that a long TXTIME
can be announced without sending all of it. The 20 Msps signal is
interpolated to 40 Msps by zero stuffing and a fixed 31-tap half-band filter
(Hamming-windowed sinc, taps summing to 2). Its gain is -0.26 dB at 8.3 MHz
and -30 dB at the image edge (11.7 MHz). A PPDU wider than 20 MHz sends the
same legacy fields on every subchannel it covers, each with the legacy phase
rotation of its 20 MHz position and with its own noise.

Levels are the complex rms ``sqrt(E|x|^2)`` of the noise-free signal, in
12-bit LSB. SNR is the signal power over the power of complex white Gaussian
noise across the whole 40 MHz of a subchannel stream (the in-band SNR of a
20 MHz OFDM signal is 3.9 dB higher). Noise comes from numpy's seeded
``default_rng``, one generator per case seed, radio and subchannel. Carrier
frequency offset is given in ppm of 5.5 GHz (40 ppm is 220 kHz) and rotates
the 40 Msps samples. Samples are rounded to the nearest integer and clipped
to -2,048 to 2,047.

A preamble at threshold is sent at 512 LSB with noise at 256.6 LSB (181 LSB
per component), which is an SNR of 6 dB. Wide PPDUs (80, 160 and 320 MHz) are
sent at 8 dB, because at 6 dB the 16 copies of a 320 MHz PPDU are detected
over more than the 0.8 us grouping window in two cases of three, which
splits the job (see `Reading of the specification`_).

Detection margins
~~~~~~~~~~~~~~~~~

With the default registers (``PD_THRESHOLD`` 128, so ``|C|/P`` >= 0.707,
``PD_DWELL`` 16, ``PD_MIN_POWER`` 256), 200 preambles per point at 512 LSB
give the following, counting a detection within the L-STF:

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
   * - detected
     - 7%
     - 36%
     - 69%
     - 92%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
   * - mean median ``|C|/P`` in the L-STF
     - 0.52
     - 0.57
     - 0.62
     - 0.68
     - 0.72
     - 0.77
     - 0.80
     - 0.87
     - 0.91
   * - mean first detection (us into the L-STF)
     - 5.6
     - 5.2
     - 4.3
     - 3.6
     - 2.7
     - 2.2
     - 2.0
     - 1.8
     - 1.8

So 6 dB sits 2 dB above the point where detection stops being certain. In the
generated cases the highest ``PD_THRESHOLD`` that still detects each
preamble at threshold lies between 172 and 240 (1.3 to 2.7 dB over 128 in
``|C|^2/P^2``). Each case's ``README`` lists these figures, the largest
block energy against ``ED_THRESHOLD`` and the largest window power of the
radios that carry no PPDU. On 60 preambles per point the engine model
(``decode``) confirms 59, 58 and 60 at 6 dB for 0, +40 and -40 ppm, and
every one at 8 and 10 dB. At 4 dB it fails 5 to 6 and accepts a wrong
L-SIG in 1 or 2, nearly all after a detection later than 3 us into the
L-STF.

Streams
-------

A radio sends 16 subchannels (320 MHz) in the tag order 0, 1, ..., 15, one
beat in every rx_clk cycle, or 8 subchannels (160 MHz, tags 0 to 7). The
160 MHz streams put one beat in every pair of cycles, early or late at random,
so up to two beats come back to back and the stream is never more than one
beat ahead of the average rate. The sequence number starts at 0 and steps by
one for every beat sent. Injected faults show as follows.

.. list-table::
   :header-rows: 1

   * - Fault
     - Stream
     - Expected counters
   * - lost beat
     - the beat is not sent, its sequence number is skipped
     - ``LOST`` + 2 for every beat skipped (a skip of 2,048 or more counts
       as a repeat)
   * - repeated beat
     - the beat is sent again in the next slot with the same number
     - ``REPEAT`` + 1, and its two samples are processed again
   * - gap
     - cycles with ``rx_valid`` low, no number skipped
     - none

Test plan
---------

Each run is one ``+test=`` of ``cca_tb``. The case folders are under
``tests/cases/``; a run without a case drives streams that the testbench
generates itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - case ``workload``: four radios at 640 Msps in F for 30 us, a
       320 MHz, an 80 MHz and two 20 MHz preambles
     - detections and C exactly, events, busy windows, counters; prints the
       sample rate, busy latency, lost samples and decode cycles
     - throughput, busy within 4 us, activity for power
   * - ``mode_e``
     - case ``mode_e``: 160 MHz channels in E for 25 us
     - as ``workload``
     - mode E, 320 Msps pacing
   * - ``energy``
     - cases ``energy`` then ``silence``
     - ED changes and ``ED_COUNT``; no detection and no busy in silence
     - energy-detect fallback, the power floor (second review, case 3)
   * - ``power_start``
     - case ``power_start``: ``rst_n`` during strong signals, then a
       preamble at threshold
     - detections after the reset, busy of the weak preamble
     - R3, separate subtraction starts (second review, case 1)
   * - ``cfo``
     - cases ``cfo_p40`` and ``cfo_m40``
     - detections, confirmed L-SIG
     - offset removal (second review, case 2)
   * - ``r1``
     - case ``r1``: a 320 MHz PPDU on radio 0, a 20 MHz preamble on radio 1
       3 us later
     - one job for radio 0 with all 16 bits, both confirmed at two engines,
       16 busy bits held by the duration
     - R1
   * - ``counters``
     - generated injection; cases ``sequence`` and ``overflow`` hold the same
       checks as files
     - ``LOST``, ``REPEAT``, ``OVERFLOW``, ``SAMPLES`` exactly or as stated
     - R2, the sequence rule, overflow in E
   * - ``switch``
     - generated 8-subchannel noise, F to E to F, a switch to a stopped
       clk_fast
     - completion within 100 ns, no lost or repeated sample, SLVERR
     - requirement 6, R4
   * - ``clock_detect``
     - PLL offsets of +-5 ppm and swept phase
     - both clocks reported running, every switch accepted
     - second review, case 6
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length
     - reset values, counters, first access after each reset
     - R5, R6, the reset table
   * - ``reset_sweep``
     - every reset together from a random state, releases swept over the
       crossing cycles
     - no unknown output, clean restart
     - reset rules
   * - ``engine_release``
     - generated tone, channel change and stream reset during a job
     - kind 3 event, engine free again
     - second review, case 4

Test cases
----------

Each case is a folder ``tests/cases/<case>/`` with the files below. All are
plain ``$readmemh`` files, one fixed-width hex word a line and no comments.
The folder's ``README`` says that ``model/gen_cases.py`` generated it, what
the case sends, its seed and its margins.

.. list-table::
   :header-rows: 1

   * - File
     - Width (hex digits)
     - Line
   * - ``config.hex``
     - 11
     - ``{addr[11:0], data[31:0]}``, one AXI4-Lite write, in order
   * - ``radioN.hex``
     - 17
     - ``{valid, beat[63:0]}`` for one rx_clkN cycle, bit 64 is ``rx_validN``
   * - ``detect.hex``
     - 6
     - ``{1, 1'b0, radio[1:0], sub[3:0], index[15:0]}``, one partition
       detection, then a line of zero
   * - ``detect_corr.hex``
     - 11
     - ``{C.re[21:0], C.im[21:0]}`` of the same detection, then a line of zero
   * - ``ed.hex``
     - 6
     - ``{1, level, radio[1:0], sub[3:0], index[15:0]}``, one change of an
       energy-detect bit at the block's last sample, then a line of zero
   * - ``lsig.hex``
     - 16
     - ``{radio[3:0], primary[3:0], bitmap[15:0], rate[3:0], length[11:0],
       start_ns[23:0]}``, one PPDU sent
   * - ``events_eK.hex``
     - 17
     - ``{radio[3:0], due_us[15:0], event[47:0]}``, one expected MAC event
       at ``NUM_ENGINES`` = K (1, 2, 3), with the event's time field zero
   * - ``busy_eK.hex``
     - 26
     - ``{radio[3:0], sub[3:0], may_start, must_start, must_end, may_end}``,
       24 bits each in ns, one busy window at ``NUM_ENGINES`` = K
   * - ``meta.hex``
     - 8
     - the 32-bit words of `Case description`_

A radio with no traffic has a ``radioN.hex`` of one zero line and 0 lines in
``meta.hex``. An empty expected file holds one zero line. The whole of
``tests/cases/`` is about 2.9 MB.

Time base
~~~~~~~~~

The testbench starts the four streams together, within one rx_clk period,
after the last ``config.hex`` write has its response. Line i of
``radioN.hex`` is driven in the i-th rx_clkN cycle from then, and all times
in the expected files count from that start, line i being at i x 3.125 ns.
After its last line a stream drives ``rx_validN`` low.

Detections are compared exactly and in order within each radio (the order
between radios is free, because their clocks are asynchronous). The sample
index counts from 0 at the first sample a context takes after a reset, and C
is the pair of 22-bit two's complement sums at the detecting sample.
``ed.hex`` entries are compared the same way, on ``det_ed`` of the partition.
A reset clears the bits without an entry.

Events are compared in order within each radio, ignoring bits [47:38]. The
event must be at ``mac_eventN`` by ``due_us``. ``events_eK.hex`` and
``busy_eK.hex`` are chosen by the ``NUM_ENGINES`` that ``ENGINE_STATUS``
reads back. ``start_ns`` in ``lsig.hex`` is the line time of the PPDU's first
beat on its lowest subchannel, from which the busy latency is measured.

Busy windows
~~~~~~~~~~~~

The timers' exact cycle is not fixed by the specification, so busy is
checked against windows. For every radio and subchannel, ``mac_busyN[sub]``
must be 1 at every time inside some ``[must_start, must_end]`` of that
subchannel, and must be 0 at every time outside every ``[may_start,
may_end]``. A window with ``must_start`` after ``must_end`` only allows busy.
The tolerances follow from the specification:

.. list-table::
   :header-rows: 1

   * - Edge
     - may
     - must
   * - rise on a detection
     - line time of the detecting beat
     - 2.2 us later (2 us to follow a load, 0.2 us of pipeline)
   * - fall at the end of a PD hold
     - ``PD_HOLD`` + 2.2 us after the detection
     - ``PD_HOLD`` - 1.2 us after the detection (one tick of phase)
   * - fall at the end of a duration
     - TXTIME + 4.2 us after the first detection
     - TXTIME - 2.2 us after the first detection
   * - energy detect
     - 0.05 us before the block's last beat
     - 0.3 us after it
   * - ``rst_n``
     - 0.2 us after the assertion
     - no busy is required from before a reset

Case description
~~~~~~~~~~~~~~~~

``meta.hex`` holds 96 words. A word of 0xFFFFFFFF is not checked.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - format version, 1
   * - 1
     - clock mode the case runs in (1 F, 0 E), as ``config.hex`` leaves
       ``CLOCK_MODE``
   * - 2
     - lines in ``config.hex``
   * - 3
     - detections in ``detect.hex``
   * - 4
     - radio-0 line at which ``rst_n`` is asserted, 0xFFFFFFFF for none
   * - 5
     - ``rst_n`` low time in ns
   * - 6
     - least run time in ns from the stream start
   * - 7
     - lines in ``ed.hex``
   * - 8
     - lines in ``lsig.hex``
   * - 9 + K - 1 (K = 1 to 3)
     - lines in ``events_eK.hex``
   * - 12 + K - 1
     - lines in ``busy_eK.hex``
   * - 15 + K - 1
     - ``NO_ENGINE_COUNT`` at the end
   * - 32 + 16 N + 0
     - lines in ``radioN.hex``
   * - 32 + 16 N + 1
     - ``SUB_MASK`` that ``config.hex`` leaves for radio N
   * - 32 + 16 N + 2 to 8
     - ``SAMPLES``, ``LOST``, ``REPEAT``, ``OVERFLOW`` least, ``OVERFLOW``
       most, ``DETECTIONS``, ``ED_COUNT`` at the end
   * - 32 + 16 N + 9
     - ``SAMPLES`` + ``LOST``, exact even where the FIFO overflows
   * - 32 + 16 N + 10 + K - 1
     - ``CONFIRMED`` at ``NUM_ENGINES`` = K
   * - 32 + 16 N + 13 + K - 1
     - ``UNCONFIRMED`` at ``NUM_ENGINES`` = K

Counters are read after the run. Where ``rst_n`` is pulsed they count from
its release. The streams of such a case pause for 1 us from 0.2 us before
the assertion, so the first sample after the reset is exact, and the
detections from before the reset stay in ``detect.hex``. In ``overflow``
the last 16 beats of the overflowing radio follow a pause, so that its FIFO
has drained and no dropped beat is left uncounted at the end.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Detections (radio 0 to 3)
   * - ``workload``
     - F, 30 us, 640 Msps on all radios: a 320 MHz PPDU (8 dB) on radio 0
       at 1 us, 20 MHz preambles (6 dB) on radio 1 subchannel 5 at 3 us and
       radio 3 subchannel 14 at 7 us, an 80 MHz PPDU (8 dB) on radio 2 at
       5 us
     - 18, 2, 4, 2
   * - ``mode_e``
     - E, 25 us, 160 MHz channels: a 160 MHz PPDU (8 dB) on radio 0, a
       20 MHz preamble (6 dB) on radio 1, noise on radio 2
     - 8, 2, 0, none
   * - ``energy``
     - F, 20 us, radio 0: OFDM data without preamble from 4 to 16 us at
       1,800 LSB on subchannel 2 (+1.3 dB over ``ED_THRESHOLD``) and
       1,000 LSB on subchannel 9 (-2.8 dB)
     - 0; one ED rise and fall
   * - ``silence``
     - F, 10 us: all zero, uniform -8 to 7, a noise-free L-STF at 40 LSB
       (window power at most 204), noise alone
     - 0, 0, 0, 0
   * - ``power_start``
     - F, 37 us: strong PPDUs (20 dB) on radios 0 and 1, ``rst_n`` at 8 us
       in their L-LTF and L-STF, a slow fade, a preamble at threshold on
       radio 0 at 16 us
     - 1 before and 3 after the reset, 1
   * - ``cfo_p40``, ``cfo_m40``
     - F, 24 us, radio 0: a preamble at threshold at +40 and -40 ppm
     - 3 each
   * - ``sequence``
     - F, 23 and 15 us: lost, repeated and gap beats, a skip of 2,047
       (``LOST`` + 4,094) and of 2,048 (a repeat)
     - 1, 0, 0; ``LOST`` 212, 4,094, 0, ``REPEAT`` 4, 16, 1
   * - ``overflow``
     - E, 10 us: 16 subchannels on radio 0 overflow, radio 1 at 160 MHz with
       3 lost and 2 repeated beats
     - 0, 0
   * - ``r1``
     - F, 25 us: a 320 MHz PPDU (LENGTH 250, TXTIME 360 us) on radio 0 at
       1 us, a 20 MHz preamble on radio 1 at 4 us
     - 19, 3

Reading of the specification
----------------------------

Where the specification leaves a choice, the model reads it as below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - sample index of a detection
     - the 0-based number of the sample in its context since the last
       clear, modulo 65,536 (the fill count n of the sums saturates, this
       index does not)
   * - repeated beats
     - processed like any other beat, so their samples enter the sums again
       and count in ``SAMPLES``
   * - ``ED_COUNT``
     - one count for every rising edge of every energy-detect bit (a
       partition changes at most one bit a cycle)
   * - 160 MHz channel
     - subchannels 0 to 7
   * - a detection after a kind 2 job
     - a kind 2 job ends when it is reported, so a later detection on one of
       its subchannels, outside the grouping window, starts a new job (and at
       full engines another kind 2 event)
   * - decode outcome
     - the engine model's ``decode`` on the primary subchannel's samples
       decides kind 0 or 1, its last history word decides when the engine is
       free; a job whose samples stop before that word is aborted at
       ``JOB_DEADLINE``
   * - timing decisions
     - a case is generated only when no detection lies within 0.3 us of a
       grouping window's end and no engine becomes free within 0.8 us of a
       dispatch (1.3 us in E), so that the expected events do not depend on the cycle
       that the specification leaves open

Behaviour that the cases avoid
------------------------------

Two effects of the specification as written are kept out of the cases,
because their outcome at the top (a job without a preamble) is not
specified. Both were measured with the model on 100 trials per point.

.. list-table::
   :header-rows: 1

   * - Effect
     - Figures
   * - A signal that ends abruptly passes the threshold, because P covers
       only the newest 32 samples while C still holds the strong delayed
       ones
     - a spurious detection after the end in 1% of bursts at 8 dB over the
       noise, 5% at 10 dB, 27% at 15 dB, 48% at 20 dB and 61% at 25 dB.
       Comparing ``256 |C|^2`` with ``T P[n] P[n-32]`` instead gives none at
       20 and 25 dB and the same detection down to 4 dB.
   * - The 16 copies of a 320 MHz PPDU at threshold are detected over more
       than the grouping window
     - spread of the first detections over 0.7 us in 98% of PPDUs at 5 dB,
       65% at 6 dB, 20% at 7 dB, 5% at 8 dB and none at 10 dB, which splits
       the PPDU into two jobs

The strong signals of ``power_start`` therefore fade over 4 us, and the wide
PPDUs are sent at 8 dB with seeds whose detections group cleanly.

Model
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Main entries
   * - ``model/ppdu.py``
     - ``Transmission(subs, start, level, rate_mbps, length, symbols, ppm,
       preamble, seed, fade)``, ``subchannel_samples(length, noise_rms,
       transmissions, sub, rng)``, ``legacy_ppdu_20``, ``upsample``,
       ``frequency_offset``, ``quantize``, ``lsig_bits``, ``txtime_us``
   * - ``model/streams.py``
     - ``build_stream(samples, subs, pacing, faults, seed)`` gives the lines
       (``hex_lines``) and the beats that reach the FIFO's read side
       (``delivered``)
   * - ``model/cca_radio_model.py``
     - ``RadioModel(Config, radio).run(beats)``: detections, ED changes,
       ``samples``, ``lost``, ``repeat``, ``detection_count``,
       ``ed_count``; ``reset``, ``set_sub_mask``; ``detections_vector`` is
       an independent vectorized form that ``gen_cases`` checks the loop
       against on every clean stream
   * - ``model/cca_top_model.py``
     - ``allocate(detections, TopConfig, decoder, decode_ns)``: jobs, events,
       ``NO_ENGINE_COUNT``; ``busy_windows``
   * - ``model/cca_engine_model.py``
     - ``decode(history, job_count, corr_re, corr_im)``, described in
       :doc:`engine`
   * - ``model/gen_cases.py``
     - the cases above; ``margins`` gives the figures in each ``README``
