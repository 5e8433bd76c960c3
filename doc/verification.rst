Verification
============

The testbench ``cca_tb`` drives the four sample streams, the AXI4-Lite bus and
the resets of ``cca_top`` from files that the reference model writes, and
compares what the design does against the model's expected files. The model
is Python with numpy only (``model/``) and follows :doc:`plan`,
:doc:`interface` and :doc:`engine`, not the RTL. ``python3 model/gen_cases.py``
rewrites its 24 cases under ``tests/cases/`` in a few seconds, and
``python3 model/gen_cases.py r1`` rewrites one. ``model/gen_engine_cases.py``
writes the ``engine_*`` cases, and the rest (``slow_eco``, ``slow_eco_bad``,
``switch_lost_beat`` and the bad inputs of the scripts' own checks) are
written by hand, as their ``README`` files say.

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

The main cases send their preambles at threshold, 512 LSB with noise at
256.6 LSB (181 LSB per component), which is an SNR of 6 dB. Each case's
``README`` gives its own levels where they differ (``confirm``, ``cfo_pair``,
``threshold``, ``power_floor``, ``low_levels``, ``silence_preamble`` and the
``engine_*`` cases). The strong
PPDUs of ``power_start`` (20 dB over the noise) and the bursts of ``energy``
(up to 20 dB) end abruptly.

Detection margins
~~~~~~~~~~~~~~~~~

With the default registers (``PD_THRESHOLD`` 128, so that
``|C|/sqrt(P D)`` >= 0.707, ``PD_DWELL`` 16, ``PD_MIN_POWER`` 256), 200
preambles per point at 512 LSB give the following, counting a detection
within the L-STF. The figures in this section are printed by
``python3 model/sweeps.py all`` (run ``sweeps-34``, 12 s, the same output on
every run).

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
     - 0%
     - 5%
     - 31.5%
     - 88%
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
   * - mean median ``|C|/sqrt(P D)`` in the L-STF
     - 0.52
     - 0.57
     - 0.62
     - 0.68
     - 0.72
     - 0.77
     - 0.81
     - 0.87
     - 0.91
   * - mean first detection (us into the L-STF)
     - \-
     - 4.6
     - 4.5
     - 3.8
     - 2.6
     - 2.0
     - 1.8
     - 1.7
     - 1.7

So 6 dB sits 2 dB above the point where detection stops being certain, and
at 6 dB the latest first detection is 2.4 us into the L-STF. In the
generated cases the highest ``PD_THRESHOLD`` that still detects each
preamble at threshold lies between 168 and 200, which is 1.2 to 1.9 dB over
128 in ``|C|^2/(P D)``. Noise alone at 181 LSB per component (40 ms of one
subchannel) never passes a single sample, and its largest ``|C|^2/(P D)``
is 0.35 against 0.5. Each case's ``README`` lists the threshold figures,
the largest block energy against ``ED_THRESHOLD`` and the largest window
power of the radios that carry no PPDU.

On 60 preambles per point (random RATE and LENGTH, the first detection in
the L-STF decoded) the engine model (``decode``) confirms 57, 60 and 60 at
6 dB for 0, +40 and -40 ppm, 58, 60 and 60 at 8 dB and 59, 59 and 60 at
10 dB. At 6 dB one of the 180 is accepted with a wrong L-SIG, and so is one
at 10 dB. At 4 dB it confirms 50 to 53 and accepts a wrong L-SIG in one. The
failures above 4 dB follow an early first detection (1.6 to 1.8 us into the
L-STF), after which the timing search locks on a lag of 16 to 18.

Because the compare normalizes by the power of both windows, the end of a
strong burst does not pass. Over 100 bursts per point that end abruptly at
8, 10, 15, 20 and 25 dB over the noise, no detection follows the end,
where a compare against ``T P^2`` alone would detect after 2, 6, 32, 50 and
55 of them. The ``energy`` case holds 18 such ends and ``power_start`` two.
``T P^2`` would detect after four of the ends in ``energy`` and after the end
on radio 1 of ``power_start``.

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

Each run is one ``+test=`` of ``cca_tb``, and ``+then=`` can name further
tests (separated by commas) that follow it in the same run, each after a fresh
power-up. The case folders are under ``tests/cases/``; a run without a case
drives streams that the testbench generates itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - case ``workload``: four radios at 640 Msps in F for 30 us, a
       320 MHz, an 80 MHz and two 20 MHz preambles
     - the number of detections of each radio, events, busy windows,
       counters; prints the sample rate, busy latency, lost samples and
       decode cycles
     - throughput, busy within 4 us, activity for power
   * - ``mode_e``
     - case ``mode_e``: 160 MHz channels in E for 25 us
     - as ``workload``
     - mode E, 320 Msps pacing
   * - ``energy``
     - cases ``energy`` then ``silence``, ``dc_level``, ``zero_corr`` and
       a full-scale DC level
     - ``ED_COUNT`` and the busy windows; no detection and no busy in
       silence
     - energy-detect fallback, the power floor (R13), no detection after
       abrupt ends of strong bursts, the activity clear (R21), a DC level
       (R30)
   * - ``power_start``
     - case ``power_start``: ``rst_n`` during strong signals, then a
       preamble at threshold
     - detections after the reset, busy of the weak preamble
     - R3, separate subtraction starts (R11), abrupt ends
   * - ``cfo``
     - cases ``cfo_p40``, ``cfo_m40`` and ``cfo_p80``
     - detections, confirmed L-SIG
     - offset removal (R12)
   * - ``r1``
     - case ``r1``: a 320 MHz PPDU on radio 0, a 20 MHz preamble on radio 1
       3 us later; cases ``group_16`` and ``group_255``
     - one job for radio 0 with all 16 bits, confirmed, and its 16 busy bits
       held by the duration; at one engine radio 1's job is reported as kind
       2 and kept busy by its PD hold
     - R1, R29
   * - ``counters``
     - generated injection; cases ``sequence`` and ``overflow`` hold the same
       checks as files
     - ``LOST``, ``REPEAT``, ``OVERFLOW``, ``SAMPLES`` exactly or as stated
     - R2, the sequence rule, overflow in E
   * - ``switch``
     - generated 8-subchannel noise, F to E to F, a switch to a stopped
       clk_fast, a write of F 10 ns after clk_fast stops in E with 8 and 12
       subchannels
     - completion within 100 ns, no lost or repeated sample, SLVERR; no
       loss at 8 subchannels, the loss counted at 12
     - requirement 6, R4, R25, R31
   * - ``clock_detect``
     - PLL offsets of +-5 ppm and swept phase
     - both clocks reported running, every switch accepted
     - R16
   * - ``resets``
     - each reset alone in mid-traffic at its minimum length
     - reset values, counters, first access after ``rst_n``, ``cfg_rst_n``
       and ``por_n`` (after ``rx_rst_n0`` in ``overflow_reset``)
     - R5, R6, the reset table
   * - ``reset_sweep``
     - every reset together with random register values and reset times,
       releases swept over the crossing cycles
     - reset values, exact counts, clean restart (unknown outputs are checked
       by the four-state run)
     - reset rules
   * - ``engine_release``
     - generated tone, channel change and stream reset during a job, an
       event-queue wrap on every radio
     - kind 3 event, engine free again, queue order and drops
     - R14, R15

The ``cfo`` run also plays ``confirm``, ``mode_e`` plays ``cfo_pair`` and
``energy`` plays ``energy_stop``. The ``resets`` run also pulses ``rst_n``
with each rx clock stopped and checks that no stale beat returns (R17).

Fourteen more tests run at the top's decision limits, at the edges of the
resets and clocks, after digital silence and beside a disabled subchannel.
Each follows one of the shorter runs above, or leads one, which keeps the
bench at twelve runs:

.. list-table::
   :header-rows: 1

   * - Test
     - Follows
     - Drives
     - Checks
   * - ``hover``
     - ``counters``
     - case ``engine_hover``: in E, a correlation held near ``PD_THRESHOLD``
       245 with ``PD_DWELL`` 1, with P and D above 2^19
     - the partition's counters exactly (its jobs are timed too near the
       top's decisions to be compared)
   * - ``decode``
     - ``power_start``
     - case ``engine_decode``: one weak-signal-field PPDU per radio in turn
     - as ``workload``
   * - ``round``
     - ``mode_e``
     - case ``engine_round``: PPDUs whose decode turns on the rounding of
       single butterfly products, in E
     - as ``workload``
   * - ``join``
     - ``resets``
     - case ``engine_join``: subchannels 4 and 5 detected a few cycles apart
       at ``GROUP_WINDOW`` 0, in four phases; case ``engine_join_window``:
       detections 1.6 us and 4.6 us after a job's first
     - as ``workload``
   * - ``dispatch``
     - ``join``
     - case ``engine_join_dispatch``: subchannels 3 and 6 detected 2 to 4
       core cycles apart at ``GROUP_WINDOW`` 0, twice at the same phase of
       the core clock, so that the second detection of one trial comes in
       the cycle of the hand-over
     - as ``workload``, both subchannels in each job's bitmap
   * - ``floor``
     - ``hover``
     - case ``power_floor``: ``PD_MIN_POWER`` 2^18 and a preamble on radio 2
       whose P and D lie between 2^18 and 2^19 through the L-STF
     - as ``workload``
   * - ``slow_eco``
     - ``clock_detect``
     - clk_eco at the period of case ``slow_eco`` (200 MHz)
     - clk_eco reported absent, the switch to E refused, then accepted at
       560 MHz
   * - ``overflow_reset``
     - ``switch``
     - ``rx_rst_n0`` at its minimum length in 28 successive core cycles
       while radio 0's FIFO overflows in E
     - every episode in ``OVERFLOW`` shows in ``LOST``, nothing counted after
       the release, no repeat
   * - ``clock_mode_por``
     - ``overflow_reset``
     - a ``CLOCK_MODE`` write for the other source with ``por_n`` falling
       0.05 to 6 ns after the edge that takes its last beat (12 steps), and a
       write presented as a ``por_n`` of 100 to 150 ns ends (6 steps)
     - exactly one response to each write, OKAY for 0 and SLVERR with
       status bit 4 for 1, ``CLOCK_MODE`` reads 0, a later write is taken
   * - ``rx_clock_late``
     - leads ``clock_detect``
     - power-up from a random start state (``+verilator+rand+reset+2``) with
       every rx clock held low, started 0.3 to 1 us after the resets end,
       beats of 16 subchannels 300 to 600 ns later for 2 us
     - every counter 0 and no busy bit or event before a beat is sent, then
       every sample counted exactly (1,280 a radio) and nothing repeated
   * - ``cfg_clock_start``
     - ``slow_eco``
     - six ``por_n`` pulses of 100 to 150 ns in E and F at several phases of
       clk_eco
     - cfg_clk_out starts again and a register reads back after each
   * - ``deadline``
     - ``reset_sweep``
     - a DC level of I = 100 on radio 0 subchannel 8, detected once, at
       ``JOB_DEADLINE`` 0 and 1 with ``GROUP_WINDOW`` 16 and at 3 with
       ``GROUP_WINDOW`` 0
     - one kind 3 event for that subchannel alone, 1.2 to 1.8 us after the
       PD busy rise in the first two steps (aborted at the hand-over) and
       1.7 to 3.2 us in the third, the engine free again
   * - ``silence_preamble``
     - ``deadline``
     - case ``silence_preamble``: in F with every other register at its
       reset value, radio 3 subchannel 11 at zero after requantization for
       3 us and then a noise-free legacy PPDU at 500 LSB per component
     - one event, kind 0, with the PPDU's RATE and LENGTH, its duration on
       the busy bits, ``UNCONFIRMED`` 0
   * - ``puncture``
     - ``r1``
     - case ``puncture``: radio 2 with ``SUB_MASK`` 0xFBFF, as for a
       punctured subchannel 10, and noise on all 16 subchannels in tag order,
       so that every beat of subchannel 11 follows a dropped beat, with a
       40 MHz preamble on subchannels 11 and 12 at 4 us
     - two detections, one event, kind 0, with the PPDU's RATE and LENGTH,
       and ``SAMPLES`` of the 15 enabled subchannels

In every run a monitor checks that after each rise of ``por_n`` the first
rise of cfg_clk_out comes with the fifth rise of core_clk_out, and that
cfg_clk_out stops within 10 ns of ``por_n`` falling. The bench drives every
reset high at time zero and low at once, so that a random start state meets
the asynchronous clears on an edge, as a two-state simulator needs.

The runs in ``designs/cca_top.json`` are therefore ``test=workload``,
``test=mode_e,then=round``, ``test=energy``,
``test=switch,then=overflow_reset,clock_mode_por``,
``test=rx_clock_late,then=clock_detect,slow_eco,cfg_clock_start``,
``test=resets,then=join,dispatch``,
``test=reset_sweep,then=deadline,silence_preamble``, ``test=r1,then=puncture``,
``test=counters,then=hover,floor``, ``test=power_start,then=decode``, ``test=cfo``
and ``test=engine_release``. The partition's ``designs/cca_radio.json`` runs
``cca_tb`` too, with the twelve runs of the test plan alone and
``test=r1,then=puncture`` in place of ``test=r1``.
``model/gen_engine_cases.py`` writes the ``engine_*`` cases. ``engine_bad``
(``+test=hover``), ``engine_round_bad`` (``+test=round``) and
``slow_eco_bad`` (``+test=slow_eco``) are bad inputs, given with
``+cases=``, on which the bench must fail.

In every run the bus master checks that read data and every write response
except that of ``CLOCK_MODE`` rise one cfg_clk cycle after the edge that took
the address or the last write beat, and the ``resets`` run checks that a write
presented at the release of ``cfg_rst_n`` is taken within 9 cfg_clk cycles.

The partition has a testbench of its own, ``cca_radio_tb``, which is run
beside ``cca_tb`` at the partition level (an extra bench in
``signoff/cca_radio.toml``). It drives ``cca_radio`` alone with a history model
written from the specification (two banks, bit 0 of the address selects the
bank, read data 5 cycles after the request, random contents), plays each
radio of a case, and compares every ``det_valid`` (subchannel, index and C),
every ``det_ed`` change and the sums of the ``stat_*`` outputs exactly. Its
runs are ``workload``, ``mode_e``, ``energy``, ``power_start``, ``rx_reset``,
``both_resets``, ``cfo``, ``r1``, ``sequence``, ``dwell`` and ``clock_stop``
(a reset while rx_clk is stopped, and ``rx_rst_n`` while core_clk is stopped).
Its ``energy`` run also plays ``silence_preamble``, and its ``dwell`` run
``low_levels``.

Sign-off figures
----------------

At a release only ``cca_tb`` binds, and its twelve runs are the whole bench
of ``signoff/cca_top.toml``. Run ``top-bench-33`` (``--only
lock,design,bench,coverage,mutants`` on the RTL of e010db3 with these
tests, 28 December 2026) gave these figures, the same as ``top-bench-30``
before the ``puncture`` case, and its twelve runs took 64.1 s of
simulation on a machine shared with a CI run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - lines
     - 100% (1,983 of 1,983)
     - 90%
   * - branches
     - 100% (805 of 805)
     - 90%
   * - mutants, all
     - 83.3% (25 of 30)
     - 85%
   * - mutants, control
     - 85% (17 of 20)
     - 70%

Mutants 2, 9, 10, 19 and 26 of the draw over all modules survive, and so do
102, 106 and 109 of the control draw. For the first five no input that the
specification allows is known to reach a port. 2 holds a propagate bit at 1
in the prefix adder that resolves radio 1's square of re_high (level 3, bit
11, since Yosys flattens the array with level 0 in its top bits). ``make
square-carry`` runs the multiplier and this adder over all 2,048 values of
re_high with that bit held, and no square differs. With the bit at level 2
instead, 22 squares differ, which is the bench's bad input. 9 is the history's last-grant flag,
which at one engine only adds an idle RAM read. 10 leaves an
energy-detector select out of reset, which the 64 ns minimum reset flushes.
19 is bit 3 of a group's microsecond count, which is at most 2 at the
hand-over. 26 differs only at correlator lag 1, while the lag is 0 or 10 to
69. The ``floor`` and ``dispatch`` tests catch 17 and 24 of this draw, the
delayed window's power floor in radio 2 and the subchannel bit of a
detection that joins a job in its dispatch cycle.

No test was found for the other three. 102 leaves the engine's decode count
running through a reset, but ``DECODE_CYCLES`` takes only confirmed results,
and every confirmed job restarts the count at its last L-SIG word. In a trial
with a reset 150 ns before a result, the same PPDU played before and after it
read 322 cycles both times, with and without the mutant. 106 and 109 let the
job's stored C follow later detections after the dispatch. In two trials, a
detection with C = 0 a cycle after a primary with C > 0 on the same radio,
and one on another radio 0 to 7 rx_clk cycles after the dispatch, gave the
same events with and without the mutants, so the engine appears to take C
only at the hand-over. The trials are not part of the bench.

In the partition's draw, ``cca_tb`` alone catches 26 of 30 and 19 of 20
(``radio-low-33``), and with ``cca_radio_tb`` 30 of 30 and 19 of 20. The
``puncture`` case catches control mutant 97, which lets subchannel 11's
mature flag follow the beat looked up before it. The ``low_levels`` case of
``cca_radio_tb`` catches 6 and 28, which move the lowest bits of abs(C)^2
through the normalizer's product of the low halves of C's imaginary part,
since its weak preambles start their runs a sample earlier or later under
them. ``cca_tb`` sees no detection sample at its ports. Its cases keep
detections 0.3 us from the top's timing decisions, and it compares busy
edges within windows. 91 leaves the energy
detector's activity period out of reset, and the period's phase is free.

Test cases
----------

Each case is a folder ``tests/cases/<case>/`` with the files below. All are
plain ``$readmemh`` files, one fixed-width hex word a line and no comments.
The ``README`` of a generated case names its generator and gives what the
case sends, its seed and its margins. A case written by hand describes what
it holds.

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
   * - ``first_eK.hex``
     - 8
     - the line of ``radioN.hex`` whose beat gave the job's first detection,
       for each line of ``events_eK.hex``
   * - ``busy_eK.hex``
     - 26
     - ``{radio[3:0], sub[3:0], may_start, must_start, must_end, may_end}``,
       24 bits each in ns, one busy window at ``NUM_ENGINES`` = K
   * - ``meta.hex``
     - 8
     - the 32-bit words of `Case description`_

A radio with no traffic has a ``radioN.hex`` of one zero line and 0 lines in
``meta.hex``. An empty expected file holds one zero line. The whole of
``tests/cases/`` is about 9 MB.

``group_16`` and ``group_255`` carry a 40 MHz preamble at those
``GROUP_WINDOW`` values. ``dc_level`` carries a DC level of I = 100 on one
subchannel. ``zero_corr`` gives C = 0 at its detection, with
``PD_MIN_POWER`` and ``ED_THRESHOLD`` at exactly the level of its samples.
``cfo_p80`` is a preamble at +80 ppm.

Time base
~~~~~~~~~

The testbench starts the four streams together, within one rx_clk period,
after the last ``config.hex`` write has its response. Line i of
``radioN.hex`` is driven in the i-th rx_clkN cycle from then, and all times
in the expected files count from that start, line i being at i x 3.125 ns.
After its last line a stream drives ``rx_validN`` low.

Detections are listed exactly and in order within each radio (the order
between radios is free, because their clocks are asynchronous). The sample
index counts from 0 at the first sample a context takes after a reset, and C
is the pair of 22-bit two's complement sums at the detecting sample. ``ed.hex``
lists the changes of ``det_ed`` of the partition the same way. A reset, a
cleared ``SUB_MASK`` bit and the activity rule clear bits without an entry,
and the busy windows cover them. ``cca_tb`` checks the number of detections
of each radio against ``DETECTIONS``. The subchannel, index, C and the
energy-detect changes are compared on the partition's ``det_*`` ports by
``cca_radio_tb``, for the cases that it plays, and not by ``cca_tb``.

Events are compared in order within each radio, all 48 bits. The time field
must hold the microseconds from the end of ``rst_n`` to the first detection,
modulo 1,024. The detection reaches the top within 64 core cycles and two
rx_clk periods of its beat's line time, the timer starts up to four core
cycles after ``rst_n`` rises, and each mode switch pauses core_clk for less
than its write latency, so the count lags by that much. When a microsecond
boundary falls inside that span, both values are accepted. For generated
traffic the testbench times the first detection from the busy rise of its
subchannel instead, which follows ``det_valid`` by 6 cycles to one sweep and
8 cycles. The event must be at ``mac_eventN`` by ``due_us``, since the model
only estimates when an engine ends. ``events_eK.hex``, ``first_eK.hex`` and
``busy_eK.hex`` are chosen by the ``NUM_ENGINES`` that ``ENGINE_STATUS``
reads back. ``start_ns`` in ``lsig.hex`` is the line time of the PPDU's first
beat on its lowest subchannel, from which the busy latency is measured.

After each case ``DECODE_CYCLES`` must read 321 to 323 in F and 395 to 397 in
E when the case confirmed a job (the engine's schedule and up to two cycles
of history arbitration), and 0 otherwise. A few counters stay bounded where
the specification leaves the cycle free: ``SAMPLES`` after a reset, because
the beats of the first 16 rx_clk cycles may be dropped uncounted (32 samples
more while a stopped rx clock restarts), ``OVERFLOW`` in an overflowing case,
because the cycle in which a FIFO fills depends on the phase of rx_clkN
against core_clk, and the loss of a refused switch with 12 subchannels, which
depends on the length of the pause.

Busy windows
~~~~~~~~~~~~

The timers' exact cycle is not fixed by the specification, so busy is
checked against windows. For every radio and subchannel, ``mac_busyN[sub]``
must be 1 at every time inside some ``[must_start, must_end]`` of that
subchannel, and must be 0 at every time outside every ``[may_start,
may_end]``. A window with ``must_start`` after ``must_end`` only allows busy.
The bounds are the timers' bounds in the plan, measured from the detecting
beat's line time with the detection's latency L of 64 core cycles and two
rx_clk periods (63 ns in F, 121 ns in E). A sweep S is 256 core cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - may
     - must
     - F, E
   * - rise on a detection
     - line time of the detecting beat
     - L + S + 8 cycles later
     - 0.30, 0.59 us
   * - fall at the end of a PD hold
     - ``PD_HOLD`` + L + 2 S + 8 cycles after the detection
     - ``PD_HOLD`` - 1 us after the detection
     - +0.53, +1.05 us
   * - fall at the end of a duration
     - TXTIME + 1 us + L + 3 S + 8 cycles after the first detection
     - TXTIME - 2 us after the first detection
     - +1.76, +2.51 us
   * - energy detect set
     - line time of the block's last beat
     - L + 3 cycles later
     - 0.07, 0.13 us
   * - energy detect cleared at the end of a block
     - L + 3 cycles after the block's last beat
     - line time of that beat
     - 0.07, 0.13 us
   * - energy detect cleared by the activity rule
     - 16,384 cycles + L + 3 cycles after the subchannel's last beat
     - 8,192 core cycles after it
     -
   * - ``rst_n``
     - 6 core cycles after the assertion
     - no busy is required from before a reset
     -

A confirmation clears the PD holds and loads the durations in one timer
visit, so the window of each subchannel of a confirmed job runs without a gap
from its detection to the end of the duration. Only where no duration is left
at the result does busy fall there, and then the window keeps 1.2 us before
and 2.2 us after the model's estimate of the result.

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
     - F, 30 us, 640 Msps on all radios: a 320 MHz PPDU on radio 0 at 1 us,
       20 MHz preambles on radio 1 subchannel 5 at 3 us and radio 3
       subchannel 14 at 7 us, an 80 MHz PPDU on radio 2 at 5 us
     - 16, 1, 4, 2
   * - ``mode_e``
     - E, 25 us, 160 MHz channels: a 160 MHz PPDU on radio 0, a 20 MHz
       preamble on radio 1, noise on radio 2
     - 11, 1, 0, none
   * - ``energy``
     - F, radio 0 for 20 us: OFDM data without preamble from 4 to 16 us at
       1,800 LSB on subchannel 2 (+1.3 dB over ``ED_THRESHOLD``) and
       1,000 LSB on subchannel 9 (-2.8 dB). Radio 1 for 24 us: data at
       1,800 LSB on subchannel 12 from 2 us, whose beats stop at 8 us with
       its energy-detect bit set. Radio 2 for 16 us: a burst of 8 us at 15,
       17.5 or 20 dB over the noise on every subchannel, ending abruptly
       between 9 and 12.75 us
     - 0, 0, 0, none; ED rises and falls 1, 1 (by the activity rule) and 11
   * - ``silence``
     - F, 10 us: all zero, uniform -8 to 7, a noise-free L-STF at 40 LSB
       (window power at most 204), noise alone
     - 0, 0, 0, 0
   * - ``power_start``
     - F, 37 us: strong PPDUs (20 dB) on radios 0 and 1, ``rst_n`` at 11 us
       in the L-LTF of radio 0 and the L-STF of radio 1, abrupt ends at 13
       and 34.6 us, a preamble at threshold on radio 0 at 16 us
     - 1 before and 1 after the reset, 1
   * - ``cfo_p40``, ``cfo_m40``
     - F, 24 us, radio 0: a preamble at threshold at +40 and -40 ppm
     - 1 each
   * - ``sequence``
     - F, 23 and 15 us: lost, repeated and gap beats, a skip of 2,047
       (``LOST`` + 4,094) and of 2,048 (a repeat)
     - 2, 0, 0; ``LOST`` 212, 4,094, 0, ``REPEAT`` 4, 16, 1
   * - ``overflow``
     - E, 10 us: 16 subchannels on radio 0 overflow, radio 1 at 160 MHz with
       3 lost and 2 repeated beats
     - 0, 0
   * - ``r1``
     - F, 25 us: a 320 MHz PPDU (LENGTH 250, TXTIME 360 us) on radio 0 at
       1 us, a 20 MHz preamble on radio 1 at 4 us
     - 20, 1

Six further cases serve the mutant runs. ``confirm`` has confirmed decodes
on radios 2, 3 and 0 at 54, 48 and 18 Mb/s with LENGTH 100, 4,000 and 1,024,
and a second preamble on radio 3 9 us later. ``cfo_pair`` has two preambles
0.3 us apart at +40 and -20 ppm, grouped into one job. ``energy_stop`` has
activity clears on radios 2 and 3. ``dwell`` (``PD_DWELL`` 255 with saturating
runs), ``threshold`` (near-threshold settings on all four radios) and
``low_levels`` (preambles from 40 to 400 LSB, whose small C lets the lowest
bits of abs(C)^2 move the sample at which a run starts) are for the
partition testbench only.

A subchannel can detect one preamble more than once when a failing sample
breaks the run inside the L-STF, as on radio 3 of ``workload``, three
subchannels of ``mode_e``, two of ``r1`` and the preamble of ``sequence``.
A repeat within a running job restarts the PD hold and starts no job. After
a kind 2 job it starts a new one (radio 3 of ``workload``).

Reading of the specification
----------------------------

Where the specification leaves a choice, the model reads it as below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - repeated beats
     - processed like any other beat, so their samples enter the sums again
       and count in ``SAMPLES``
   * - ``ED_COUNT``
     - one count for every rising edge of every energy-detect bit (a
       partition changes at most one bit a cycle)
   * - 160 MHz channel
     - subchannels 0 to 7
   * - activity rule
     - the phase of the 8,192-cycle activity period is free, so an
       energy-detect bit falls between 8,192 and 16,384 core cycles after
       its subchannel's last sample. No case resumes a subchannel's beats
       within that time while its bit is set.
   * - joins
     - a detection of a radio while one of its jobs runs on an engine, less
       than 4 us after the job's first detection, joins that job's bitmap,
       whether the job holds its subchannel or not. The limit falls between
       3.9 and 4 us, since it counts 0.1 us ticks.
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
       grouping window's end, of the end of a running job's 4 us or of the
       end of a job that it would join, and no engine becomes free within
       0.8 us of a dispatch (1.3 us in E), so that the expected events do not
       depend on the cycle that the specification leaves open. With
       ``GROUP_WINDOW`` 0 a detection near the window's end is allowed when
       the job takes it either way, and a job whose C has no angle ends
       8 core cycles after its window closes, to within 2 cycles.

Behaviour that the cases avoid
------------------------------

The 16 copies of a 320 MHz PPDU at threshold can be detected over more than
the grouping window. The later copies then join the running job, and when no
engine is free they start a job of their own, so a copy near the window's end
falls on either side at a cycle that the specification leaves open. Over 100
PPDUs per point the first detections spread over more than 0.7 us in 76% of
PPDUs at 5 dB, in 6% at 6 dB and in none at 7, 8 and 10 dB (``sweeps-34``). The generator
refuses such seeds by the timing rule above, and the wide PPDUs of the cases
group cleanly.

Model
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Main entries
   * - ``model/ppdu.py``
     - ``Transmission(subs, start, level, rate_mbps, length, symbols, ppm,
       preamble, seed, cut)``, ``subchannel_samples(length, noise_rms,
       transmissions, sub, rng)``, ``legacy_ppdu_20``, ``upsample``,
       ``frequency_offset``, ``quantize``, ``lsig_bits``, ``txtime_us``
   * - ``model/streams.py``
     - ``build_stream(samples, subs, pacing, faults, seed, stops)`` gives the lines
       (``hex_lines``) and the beats that reach the FIFO's read side
       (``delivered``)
   * - ``model/cca_radio_model.py``
     - ``RadioModel(Config, radio, core_ns).run(beats)`` and
       ``end_of_stream()``: detections, ED changes,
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

Mode switches on the netlist
----------------------------

The specification asks that a mode switch written over AXI4-Lite under
traffic shows no phase of the clock mux output under 446 ps, completes within
100 ns and loses or repeats no sample. The testbench ``cca_tb`` checks the
three on the RTL (its ``switch`` and ``resets`` runs) and sign-off's gate
simulation repeats them on both levels' netlists without delays. The phase
check (``scripts/phase_check.sh``, ``make phase-rtl`` and ``make
phase-routed``) follows the mux output, core_clk and cfg_clk through every
switch, but reads no sample counter. ``make switch-netlist``
(``scripts/switch_netlist.sh``) measures all three on the signed-off netlists
of both levels together. ``make signoff`` runs it on the RTL and on the
netlists without delays. Its ``slow`` and ``fast`` targets add the delays of
the signed-off SPEF, but Icarus needs over an hour to place them, and neither
has yet run to the end.

The testbench ``tb/cca_switch_netlist_tb.sv`` links the top's netlist with the
partition's netlist in all four instances and plays one scenario in Icarus:

#. Power-on, then noise on 8 subchannels at all four radios for the rest of
   the run (``SUB_MASK`` at its reset value).
#. Eight pairs of switches, E to F and F to E, 150 ns apart, with the phase of
   clk_eco stepped by 112 ps (an eighth of the clk_fast period) after each
   pair, then a last switch to F.
#. ``cfg_rst_n`` alone for 64 ns in F and in E, and ``rst_n`` alone for 64 ns in
   F and in E, each at its own offset from a core_clk_out edge and each
   followed at once by a switch to the other source.

Every write of ``CLOCK_MODE`` must answer OKAY within 100 ns of its acceptance
(the time from the accepting cfg_clk_out edge to the edge that shows
``s_axi_bvalid``), and core_clk_out must run at the new period within 1%
right after the response. A reset alone must leave the source as it was.
After the switches and after each reset, the streams are stopped and the
counters read: ``SAMPLES`` must have risen by exactly two for every beat sent,
and ``LOST``, ``REPEAT`` and ``OVERFLOW`` must not have risen. After
``rst_n`` the counters start again from 0 and the beats of the first 16
rx_clk cycles may be dropped, so ``SAMPLES`` may then be up to 32 short.

Phases are measured at the output pins of the mux's OR cell
(``u_clock_ctrl/u_clock_mux/u_or``), of the core_clk and cfg_clk scan muxes,
and at ``core_clk_out``. Without delays every phase must be at least 446 ps.
With delays no phase of a running 1,120 MHz clock is 446 ps on both sides,
because each cell's rise and fall delays differ (the OR cell alone gives
26.0 ps rising and 33.5 ps falling at SS, so its low phase is 7.5 ps shorter
than its input's). There a switch may shorten no phase of a probe by more
than 1.5 ps below that probe's shortest phase in a steady 150 ns of F, which
the testbench measures after the first switch. The duty distortion itself is
sign-off's business: its pulse-width check passes in every mode and corner
(worst slack 0.292 ns, F at SS), as does its clock-gating check.

Delays
~~~~~~

OpenSTA links both netlists and reads the top's SPEF and the partition's
under each instance, and writes one SDF of the hierarchy for each corner
(``write_sdf``, with a 20 ps input transition and 10 fF on every output).
Icarus reads it with ``$sdf_annotate`` on the kit's own cell models after
these changes, each forced by what Icarus 13 accepts:

.. list-table::
   :header-rows: 1

   * - Icarus
     - Change
   * - ignores a specify path's condition and edge, and drops ``ifnone``
       next to an edge-sensitive path (``sorry: ifnone with an
       edge-sensitive path is not supported``)
     - each model gets one plain path per input and output, and each SDF
       path the slowest (SS) or fastest (FF) of its ``COND`` variants
   * - cannot parse a ``COND`` entry (``Invalid/malformed COND``)
     - as above
   * - with ``(TIMESCALE 1ps)`` annotates no delay at all, and with
       ``1ns`` works
     - values in ns
   * - takes an escaped dot or bracket in a name as hierarchy
       (``Submodule gen_engine0 in port path not found!``)
     - those characters become an underscore in the SDF and in copies of
       the netlists
   * - cannot place a wire that crosses a partition's boundary or ends at
       a port (``Could not find intermodpath!``, 240 wires, the partitions'
       core_clk entries among them), and finds each end of an
       ``INTERCONNECT`` by a search of its scope, about 100 wires a second
     - every wire's delay is added to the paths of the cell input that it
       feeds
   * - reads timing checks but cannot use the models' delayed nets
     - timing checks are left out: a violation shows as a wrong value, not
       as X

A wire into an input without a path (a flop's data and scan pins, an ICG's
enables) and the SRAM macros (behavioural models) have no delay. Even
without ``INTERCONNECT`` entries, Icarus finds every cell by a search of its
scope, so placing the delays of the 307,763 cells takes it about an hour
before the simulation starts.

Results
~~~~~~~

Sixth pass, signed-off netlists and SPEF of both levels. Every run made 21
switches (11 to F, 10 to E), every one answered OKAY, and every reset alone
kept the source. Phases are the shortest at the mux output, core_clk,
cfg_clk and core_clk_out, in ps, and samples are those of all four radios
over the five counted windows.

.. list-table::
   :header-rows: 1

   * - Run
     - Shortest phases
     - Completion to F, to E (ns)
     - Samples, lost, repeated
     - Time
   * - RTL (``rtl``)
     - 446, 446, 893, 446
     - 27.8 to 28.5, 30.4 to 31.2
     - 6,646, 0, 0
     - 8 min
   * - netlist without delays (``zero``)
     - 446, 446, 893, 446
     - 27.8 to 28.5, 30.4 to 31.2
     - 6,646, 0, 0
     - 19 min
   * - netlist, clock control with SS delays
     - 398, 390, 889, 390
     - 26.4 to 28.1, 27.4 to 30.8
     - 6,618, 0, 0
     - 43 min
   * - netlist, clock control with FF delays
     - 438, 438, 889, 438
     - 26.6 to 28.3, 27.5 to 31.0
     - 6,624, 0, 0
     - 42 min

Because placing the delays of all cells takes Icarus about an hour (the top's
70,684 cells took 17 minutes), the delay runs of this pass carried the delays
of the clock control alone: its 469 cells (mux, scan muxes, switch logic,
activity detectors, synchronizers and divider) and the 38 buffers of the
clk_fast and clk_eco trees, with the rest of both netlists as in the run
without delays. These runs were made by hand from the same SDF. At SS the
shortest phase at the mux output is 398 ps, and at core_clk 390 ps, in steady
F as through the switches (438 ps at both at FF), so no switch shortened a
phase. The 48 ps and 56 ps below a half period at SS are the duty distortion
of the clk_fast path (input buffers, tree, ICG and OR cell, then the scan
mux), which sign-off's pulse-width check bounds. core_clk_out follows core_clk
here, since the tree after the scan mux has no delay in these runs. The
script cannot limit the delays to the clock control, so these two runs are
not repeated by any make target.

What the run without delays cannot show: any effect of the order in which
edges arrive through the tree (the mux's enable handshake, the ICG latches
and the synchronizers all see ideal clocks), the width of a glitch that real
cells would make or swallow, and any setup or hold miss. It shows that the
netlist's logic switches glitch-free, in time and without losing a sample
when every edge is ideal.

The check was seen to fail on ``tests/cases/switch_lost_beat``, in which
radio 2's stream skips one beat 1.5 us in::

   SWITCH FAIL switches under traffic: radio 2 lost 2, repeated 0, overflowed 0 at 4661.174 ns
   SWITCH NETLIST FAIL on zero (25 min, see .../zero/run.log)
