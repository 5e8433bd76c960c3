CCA engine specification
========================

The CCA engine tells a quad-radio Wi-Fi 7 access point, per 20 MHz
subchannel, whether the medium is busy. Each radio's front end streams
samples into a partition (``cca_radio``) that looks for the repetition of the
legacy short training field (L-STF) and for energy. The top (``cca_top``)
keeps a short history of every subchannel, confirms detections by decoding
the legacy signal field (L-SIG), runs the busy timers and reports busy bits
and preamble events to the MAC. Ports and registers are in
:doc:`interface`.

Processing in the partition
---------------------------

Stream FIFO
~~~~~~~~~~~

Beats enter a 16-entry asynchronous FIFO with Gray-coded pointers. A beat that
finds the FIFO full is dropped, and the next beat that is written carries a
flag that makes the read side pulse ``stat_overflow``. On the read side the
sequence number is checked against the expected value e (the last accepted
number plus one). With d = (seq - e) mod 4,096, d = 0 is in order, 0 < d <
2,048 adds 2d to ``stat_lost`` and d >= 2,048 pulses ``stat_repeat``. Either
way the beat is processed and e becomes seq + 1. The first beat after a reset
sets e and counts nothing.

Requantization
~~~~~~~~~~~~~~

Each 12-bit component x becomes ``r = clamp((x + 8) >> 4, -128, 127)``, with
an arithmetic shift. These 8-bit samples are the ones written to the history
and the ones used in every sum below, so that the term subtracted 32 samples
later removes exactly what was added.

Sums per subchannel
~~~~~~~~~~~~~~~~~~~

Each subchannel has a context that reset clears. Its fill count n is the
number of samples the context has taken so far (7 bits, saturating at 127);
the sample index used for ``det_count`` is a separate 16-bit count that wraps.
For sample r[n] (conj is the complex conjugate, and the lag is 32):

.. code-block:: text

   a[n] = r[n] * conj(r[n-32])            a.re = I[n] I[n-32] + Q[n] Q[n-32]
                                          a.im = Q[n] I[n-32] - I[n] Q[n-32]
   p[n] = I[n]^2 + Q[n]^2

   C[n] = C[n-1] + (n >= 32 ? a[n] : 0) - (n >= 64 ? a[n-32] : 0)
   P[n] = P[n-1] + p[n] - (n >= 32 ? p[n-32] : 0)
   D[n] = D[n-1] + (n >= 32 ? p[n-32] : 0) - (n >= 64 ? p[n-64] : 0)

Here n is the index of the current sample, which is the number of samples the
context took before it. C is two 22-bit signed sums, P and D are 21-bit
unsigned sums, wide enough for every input. P is the power of the newest 32
samples and D the power of the 32 before them (the delayed window), so
D[n] = P[n-32] once n >= 63.
The correlation's window is full from n = 63 and the power's from n = 31. The
subtraction starts separately for each sum, because a power term added at
n = 0 must leave again at n = 32. All sums are exact integers, so after any
history the last 32 terms are all that remain.

Threshold and dwell
~~~~~~~~~~~~~~~~~~~

A sample passes when the context is full, the window holds power and the
normalized correlation is above the threshold T (``PD_THRESHOLD``):

.. code-block:: text

   pass[n] = (n >= 63) and (P[n] >= PD_MIN_POWER)
             and (256 (C.re^2 + C.im^2) >= T P[n] D[n])

The correlation is normalized by the power of both windows that it joins.
Normalizing by P alone would pass at the end of a strong burst, when the
newest window holds only noise but C still holds the strong delayed samples.
By the Cauchy-Schwarz inequality the ratio is at most 1. The power floor
keeps a silent subchannel (C = P = D = 0) from passing, since 0 >= 0 holds
for every T.

The run length counts consecutive passing samples and saturates at 255; a
failing sample clears it. A detection is reported once, for the sample whose
pass takes the run from ``PD_DWELL`` - 1 to ``PD_DWELL`` (0 acts as 1), with the
subchannel, the 16-bit sample index and C. The sample index counts from 0
after the last clear of the context and wraps at 65,536. While ``CTRL`` bit 0
is 0 the sums and the run keep going but no detection is reported, and a
detection that fell in that time is not reported later.

Energy detect
~~~~~~~~~~~~~

Each context also sums p[n] over blocks of 128 samples (3.2 us). At the last
sample of a block, the subchannel's energy-detect bit becomes
``E >= ED_THRESHOLD`` and E restarts from zero. Blocks are counted from the
context's first sample. A block sum needs no subtraction, so no history term
is involved.

A subchannel whose beats stop would keep its last energy-detect bit. The
partition therefore clears the bit of a subchannel that has taken no sample
for a whole activity period of 8,192 core cycles (7.3 us in F, 14.6 us in E).

History schedule
~~~~~~~~~~~~~~~~

The two samples of a beat are processed on two consecutive core cycles. For
every four samples of a subchannel (two beats) the partition writes one word
and reads two: the word 32 samples back and the word 64 samples back. It reads
both words with the first beat of the group and keeps the two halves that the
second beat needs, together with the half word being assembled (96 bits a
subchannel). The read data returns exactly 5 cycles after the request leaves
the partition, so the samples wait in a fixed-length pipeline, and no request
is ever stalled. Before a context has written a word, the word's contents are
treated as zero through the fill count, so stale or unknown history never
enters a sum.

At the rated rate (640 Msps in F, 320 Msps in E) a beat arrives every 3.5
core cycles on average, and the partition uses 3 slots in 7. At least 4 slots
in 7 are left for the engines.

Channel changes
~~~~~~~~~~~~~~~

Clearing a bit of ``SUB_MASK`` clears that subchannel's context and drops its
beats. Setting it again starts a fresh context. The top aborts a job whose
primary subchannel is disabled.

Confirmation and busy at the top
--------------------------------

Allocation
~~~~~~~~~~

A wide PPDU repeats its legacy preamble in every 20 MHz subchannel it covers,
so one radio's detections that arrive within ``GROUP_WINDOW`` of the first
form one job. The job keeps a 16-bit bitmap; its primary subchannel is the
first one detected. When the window closes, the job goes to the free engine
with the lowest index. With no free engine it is reported at once as kind 2.
A detection on a subchannel that a running job of the same radio holds
restarts that subchannel's PD hold and starts no job. At threshold the copies
of a wide PPDU are detected over more than 0.8 us in most PPDUs, so a
detection of a radio whose engine job began less than 4 us earlier (counted
from the job's first detection) also joins that job's bitmap instead of
starting a job of its own. Two PPDUs of one radio that start within 4 us
of each other are therefore confirmed as one.

Each engine job ends in exactly one event. A job is aborted (kind 3) when its
radio's partition pulses ``det_clear``, when its primary subchannel is
disabled, or when ``JOB_DEADLINE`` microseconds pass after its first
detection. The engine is then free again.

Confirmation engine
~~~~~~~~~~~~~~~~~~~

The engine follows the primary subchannel through the history from the
detection on, reading every word soon after it is written. It removes the
carrier frequency offset with the phase of C (the angle of C over 32 samples
is the offset's phase step per sample), finds the L-LTF symbol timing by
cross-correlation with the known sequence, transforms the two LTF symbols
into a channel estimate, transforms the L-SIG symbol, equalizes, demaps
BPSK, deinterleaves and decodes the 24 L-SIG bits with a K = 7 Viterbi
decoder. The L-SIG is accepted when its even parity holds, its RATE is one
of the eight legal codes and its tail is zero. The numerical steps are given
in `Engine arithmetic`_.

The PPDU's duration follows from the legacy rules, with NDBPS of 24, 36, 48,
72, 96, 144, 192 or 216 for the rates 6 to 54 Mb/s::

   TXTIME = 20 + 4 ceil((16 + 8 LENGTH + 6) / NDBPS)   microseconds

Busy timers
~~~~~~~~~~~

Every subchannel of every radio has a PD hold timer and a duration timer,
both in microseconds. A detection loads the PD hold of its subchannel with
``PD_HOLD``. A confirmed job loads the duration timer of each subchannel in
its bitmap with TXTIME less the microseconds since its first detection, and
clears their PD holds. A failed or aborted job leaves the PD holds to run
out. A busy bit is

.. code-block:: text

   busy = (pd_hold > 0) or (duration > 0) or energy_detect

and ``mac_busyN`` follows it within 2 us of a load and every cycle for
energy detect. The microsecond tick divides core_clk by 1,120 when the mux
reports clk_fast and by 560 when it reports clk_eco, so a mode switch does
not stretch a timer. The 0.1 us tick for ``GROUP_WINDOW`` divides by 112 and
56.

Engine interface
~~~~~~~~~~~~~~~~

Each ``cca_engine`` is joined to the allocator and to the four histories as
below, all in core_clk. ``NUM_ENGINES`` (1 to 3) sets how many there are.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1, 1
     - a job is handed over when both are high; ready means idle
   * - ``job_radio``, ``job_sub``, ``job_count``
     - in
     - 2, 4, 16
     - radio, primary subchannel and its sample index at the detection
   * - ``job_corr_re``, ``job_corr_im``
     - in
     - 22, 22
     - C at the detection
   * - ``job_abort``
     - in
     - 1
     - ends the job at once; the engine is idle on the next cycle
   * - ``hist_req``, ``hist_radio``, ``hist_addr``
     - out
     - 1, 2, 9
     - read request to one radio's history, held until granted
   * - ``hist_grant``
     - in
     - 1
     - the request was taken this cycle
   * - ``hist_rvalid``, ``hist_rdata``
     - in
     - 1, 64
     - read data, in request order, 3 cycles after the grant
   * - ``wr_valid``, ``wr_addr``
     - in
     - 4, 4 x 9
     - each radio's history writes as they pass its request register
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse that ends a job that was not aborted
   * - ``res_ok``, ``res_rate``, ``res_length``
     - out
     - 1, 4, 12
     - L-SIG accepted, its RATE bits (R1 in bit 0) and LENGTH
   * - ``res_duration``
     - out
     - 16
     - TXTIME in microseconds
   * - ``res_decode_cycles``
     - out
     - 16
     - core cycles from the last L-SIG sample in the history to res_valid

A word becomes readable by an engine in the cycle after its write shows on
``wr_valid``.

Engine arithmetic
~~~~~~~~~~~~~~~~~

The numerical steps of the engine are given in :doc:`engine`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode F
     - Mode E
     - Shift
   * - ``clk_fast``
     - port
     - 0.893 ns
     - 0.893 ns, may stop
     - \-
   * - ``clk_eco``
     - port
     - 1.786 ns
     - 1.786 ns
     - \-
   * - ``core_clk``
     - glitch-free mux, then scan mux
     - 0.893 ns
     - 1.786 ns
     - scan_clk
   * - ``cfg_clk``
     - core_clk divided by 2, then scan mux
     - 1.786 ns
     - 3.572 ns
     - scan_clk
   * - ``rx_clk0`` to ``rx_clk3``
     - ports, scan-muxed in the partition
     - 3.125 ns
     - 3.125 ns
     - scan_clk
   * - ``scan_clk``
     - port
     - \-
     - \-
     - 10 ns

Clock control
~~~~~~~~~~~~~

The clock control is reset by ``por_n`` alone; ``rst_n`` and ``cfg_rst_n``
never change the clock source. After ``por_n`` both mux enables are off, and
the handshake then starts clk_eco, because the system PLL always runs and the
baseband PLL may be down.

Each PLL clock has an activity detector in the other clock's domain. The
detector of clk_fast counts toggles of clk_fast divided by 8 (after a
``cca_sync`` in clk_eco) over 32 clk_eco cycles, 16 toggles nominal. The
detector of clk_eco counts toggles of clk_eco divided by 8 over 64 clk_fast
cycles, 8 nominal. A 32-cycle window would hold exactly 4 toggles and lose one
to a few ppm of offset. In both, 4 or more toggles in a window mean that the
clock runs.

A write to ``CLOCK_MODE`` for a running clock starts a switch. The old
clock's enable falls in its own domain and its ICG closes on its low phase.
The fall is seen through a synchronizer in the new clock's domain, whose
enable then rises. No phase of core_clk is shorter than 446 ps, the high
phase of clk_fast. The write response returns after the register reads the
new source, within 100 ns of the write. The stream FIFOs hold 16 beats (50 ns
at the full rate), so no sample is lost or repeated over a switch. In E the
partition takes a beat every 2 core cycles (280 Mbeat/s), so a radio with
more than 14 subchannels enabled overflows its FIFO, and the overflow is
counted there.

The activity detector lags by up to one window, so the target clock can stop
after it was last seen running. The old clock's side therefore waits at most
32 of its own cycles for the new side's enable. If it does not come, the new
side's enable logic is held in asynchronous reset (it cannot open its gate
when its clock returns), the old clock's gate opens again, and the write
answers SLVERR with status bit 4 set. The reset is released through the new
clock's own synchronizer once a later switch is accepted.

cfg_clk is core_clk divided by 2: a divider flop on core_clk and a clock
buffer after it. Every cfg_clk edge is a core_clk edge.

Resets
------

Each reset is asserted asynchronously and released through a
``cca_reset_sync`` in every domain that it resets. The synchronizer's two
asynchronous stages are followed by two ordinary flops, and logic is reset
synchronously from the last of them, so that every flop of a domain enters
and leaves reset on one edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
     - Ports while in reset
   * - ``por_n``
     - clock control: mux enables, mode register, divider, detectors
     - 100 ns
     - no core_clk, cfg_clk or forwarded clock
   * - ``rst_n``
     - every core_clk register, the four stream FIFOs and contexts, the
       counters, timers, engines and event queues
     - 64 ns with core_clk running
     - ``mac_validN`` low, ``mac_busyN`` zero, beats dropped
   * - ``cfg_rst_n``
     - the AXI4-Lite slave and the configuration registers
     - 64 ns with cfg_clk running
     - every AXI4-Lite ready and valid low
   * - ``rx_rst_nN``
     - radio N's FIFO as one unit and its contexts
     - 64 ns with rx_clkN and core_clk running
     - radio N's beats dropped

A radio's FIFO is reset as one unit. ``rx_rst_nN`` and the core reset are each
synchronized into both FIFO domains; while either is low the write side drops
beats and the read side delivers none. Both pointers leave reset at zero, the
next beat starts a new sequence, and the partition's contexts (fill counts
included) are cleared and ``det_clear`` pulses. Resetting one side alone would
jump a Gray pointer by several bits and replay stale entries.

A reset pulse can end while one FIFO clock is stopped (a front end that starts
its clock late, for example). The stopped side's synchronizer has caught the
reset asynchronously, so that side resets when its clock starts. To keep the
other side from reading the stale pointer meanwhile, each side leaves reset
only after it has seen the other side in reset through a ``cca_sync``, and the
write side takes beats only once it sees the read side out of reset.

``rst_n`` and ``cfg_rst_n`` are released at least 200 ns after ``por_n``, so
that core_clk runs through their synchronizers.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - rx_clkN beats
     - core_clk
     - asynchronous FIFO, Gray pointers through ``cca_sync``
   * - clk_fast divided by 8
     - clk_eco
     - ``cca_sync``, toggle count
   * - clk_eco divided by 8
     - clk_fast
     - ``cca_sync``, toggle count
   * - mux enables
     - the other PLL clock
     - ``cca_sync``
   * - mode request and mux state
     - clk_fast, clk_eco, cfg_clk
     - ``cca_sync`` on static levels
   * - cfg_clk registers
     - core_clk
     - synchronous (cfg_clk is core_clk divided by 2)
   * - core_clk counters
     - cfg_clk
     - synchronous
