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
flag that makes the read side pulse ``stat_overflow``. An episode of drops is
therefore counted when the next beat gets in, and the dropped beats show as a
sequence gap in ``stat_lost``. On the read side the sequence number is checked
against the expected value e (the last accepted number plus one). With
d = (seq - e) mod 4,096, d = 0 is in order, 0 < d < 2,048 adds 2d to
``stat_lost`` and d >= 2,048 pulses ``stat_repeat``. Either way the beat is
processed and e becomes seq + 1. The first beat after a reset sets e and
counts nothing. Every beat is checked, including beats of a disabled
subchannel, and a repeated beat is processed again.

The read side takes a beat of an enabled subchannel in two core cycles, one
per sample, and a beat of a disabled subchannel in one. A partition therefore
takes up to 560 Mbeat/s in F and 280 Mbeat/s in E, whatever the tag order.
A beat that finds the FIFO empty leaves it at the third or fourth core_clk
edge after the rx_clkN edge that writes it, which is the edge after the one
that samples it at the port.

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

A sample passes when the context is full, both windows hold power and the
normalized correlation reaches the threshold T (``PD_THRESHOLD``):

.. code-block:: text

   pass[n] = (n >= 63) and (P[n] >= PD_MIN_POWER) and (D[n] >= PD_MIN_POWER)
             and (256 (C.re^2 + C.im^2) >= T P[n] D[n])

The correlation is normalized by the power of both windows that it joins.
Normalizing by P alone would pass at the end of a strong burst, when the
newest window holds only noise but C still holds the strong delayed samples.
By the Cauchy-Schwarz inequality the ratio is at most 1. The power floor
keeps a silent subchannel (C = P = D = 0) from passing, since 0 >= 0 holds
for every T. It applies to D as well, because a delayed window of silence
gives D = 0 and C = 0, which would pass for any T however strong the newest
window is.

The run length counts consecutive passing samples and saturates at 255; a
failing sample clears it. A detection is reported once, for the sample whose
pass takes the run from ``PD_DWELL`` - 1 to ``PD_DWELL`` (0 acts as 1), with the
subchannel, the 16-bit sample index and C. The sample index counts from 0
after the last clear of the context and wraps at 65,536. While ``CTRL`` bit 0
is 0 the sums and the run keep going but no detection is reported, and a
detection that fell in that time is not reported later. The bit is applied in
the partition, which drops a detection when its copy of the bit is 0 in the
cycle before that detection's ``det_valid``. That copy takes a written value
two core_clk cycles after the cfg_clk edge at which the write takes effect.
A partition reports at most one detection a cycle, 24 core cycles after the
beat that carries the detecting sample left the FIFO (25 for the beat's
second sample).

At ``PD_DWELL`` = 16 a preamble at threshold is detected about 2 us into its
L-STF. Each further sample of dwell adds 25 ns, so a ``PD_DWELL`` above about
80 cannot meet the 4 us busy limit, and above about 60 the latest first
detections at threshold (2.4 us into the L-STF) miss it.

The compare cannot tell a constant input from a periodic preamble. A DC level
on an idle subchannel (I = 100 and Q = 0 gives C = P = D = 1,152) passes
and is detected at the 79th sample. The front end must therefore remove DC
before the beats are sent. If it does not, the subchannel is reported busy
for ``PD_HOLD`` and its job ends unconfirmed.

Energy detect
~~~~~~~~~~~~~

Each context also sums p[n] over blocks of 128 samples (3.2 us). At the last
sample of a block, the subchannel's energy-detect bit becomes
``E >= ED_THRESHOLD`` and E restarts from zero. Blocks are counted from the
context's first sample. A block sum needs no subtraction, so no history term
is involved.

A subchannel whose beats stop would keep its last energy-detect bit. The
partition therefore clears the bit of a subchannel at the end of an activity
period in which it has taken no sample. The periods are 8,192 core cycles long
and run freely from reset, so the bit clears 8,192 to 16,384 cycles after the
last sample (7.3 to 14.6 us in F, 14.6 to 29.3 us in E).

History schedule
~~~~~~~~~~~~~~~~

The two samples of a beat are processed on two consecutive core cycles. For
every four samples of a subchannel (two beats) the partition writes one word
and reads two. With k = (n / 4) mod 32 for the group's first sample n, the
first beat reads word k - 8 (32 samples back) and word k - 16 (64 samples
back), in that order, and the second beat writes word k, all mod 32 and at
address ``{s, word}``. The partition keeps the two halves that the second beat
needs, together with the half word being assembled (96 bits a subchannel).
The read data returns exactly 5 cycles after the request leaves the
partition, so the samples wait in a fixed-length pipeline, and no request is
ever stalled. Both reads are issued even while the context is young. What
they return is treated as zero through the fill count until the context has
written that word, so stale or unknown history never enters a sum.

At the rated rate (640 Msps in F, 320 Msps in E) a beat arrives every 3.5
core cycles on average, and the partition uses 3 slots in 7. At least 4 slots
in 7 are left for the engines.

Channel changes
~~~~~~~~~~~~~~~

Clearing a bit of ``SUB_MASK`` clears that subchannel's context and its
energy-detect bit and drops its beats after the sequence check. Setting it
again starts a fresh context. The mask is captured in core_clk at the top and
again in the partition, and it is applied to each beat as the beat leaves the
FIFO, so a write applies to the beats read from the FIFO from the fourth
core_clk cycle after its write response. It is applied once more to each
detection, which is dropped when the partition's copy of the bit is 0 in the
cycle before its ``det_valid``. Clearing a bit therefore also drops the
detections of beats read up to about 20 cycles before, and a bit cleared and
set again within that time lets such a detection of the old context through
after the new context has started. The top aborts a job or an open group
whose primary subchannel is disabled.

Confirmation and busy at the top
--------------------------------

Allocation
~~~~~~~~~~

A wide PPDU repeats its legacy preamble in every 20 MHz subchannel it covers,
so one radio's detections that arrive within ``GROUP_WINDOW`` of the first
form one job. The job keeps a 16-bit bitmap; its primary subchannel is the
first one detected, and the job carries that detection's index and C. The
window is counted in 0.1 us ticks from the first detection, so it closes
between ``GROUP_WINDOW`` - 1 and ``GROUP_WINDOW`` ticks after it, and a
``GROUP_WINDOW`` of 0 closes it in the cycle after the first detection,
without a tick. The engine decodes a job that it gets up to 23 history words
(2.3 us) after the primary detection, ends one that comes 24 to 31 words
after it unconfirmed, and cannot place a later one, so ``GROUP_WINDOW``
values above 16 (1.6 us) act as 16.

When the window closes, the job goes to the free engine with the lowest index.
Jobs are handed over one at a time, and the next waits until the engine has
taken the last. When several radios' windows close together, the lowest radio
goes first and the others follow on later cycles, each to the engine that is
free by then. A job that finds no free engine is reported at once as kind 2
and holds no subchannels afterwards, so a later detection on one of them
starts a new job.

A detection on a subchannel that a running job of the same radio holds
restarts that subchannel's PD hold and starts no job. At threshold the copies
of a wide PPDU are detected over more than 0.8 us in most PPDUs, so a
detection of a radio whose engine job began less than 4 us earlier (counted
from the job's first detection) also joins that job's bitmap instead of
starting a job of its own. Two PPDUs of one radio that start within 4 us
of each other are therefore confirmed as one while the first one's job still
runs on an engine.

Each engine job ends in exactly one event. A job is aborted (kind 3) when its
radio's partition pulses ``det_clear``, when its primary subchannel is
disabled, or when ``JOB_DEADLINE`` microseconds pass after its first
detection. The engine is then free again. An abort in the cycle in which the
engine delivers its result wins, so the job ends as kind 3 and the result is
dropped. A group that is still open when ``det_clear`` comes or its primary
is disabled is reported at once as kind 3 and never reaches an engine. A
partition can still report a detection in the first cycle of its own reset.
The group that it opens is aborted as kind 3 if the ``det_clear`` that ends
the reset comes while the group is open. Otherwise the group is handed over
when its window closes, and that ``det_clear`` or ``JOB_DEADLINE`` aborts
the job.

Events
~~~~~~

Every job, whether it reached an engine or not, gives one 48-bit event (see
:doc:`interface`). Each radio queues at most one event a cycle. When a
group's own event (kind 2, or kind 3 before dispatch) and an engine's result
for the same radio fall in one cycle, the group's event goes first and the
result waits, and results of several engines go lowest engine first. The
event's time field is the microsecond count at the first detection, which
counts from the end of ``rst_n``.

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
of the eight legal codes, its reserved bit is 0, its LENGTH is not 0 and its
tail is zero. A job whose C is zero or -1 in every component (a silent
subchannel) or that reaches the engine too late ends at once, unconfirmed.
The numerical steps are given in `Engine arithmetic`_.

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

and ``mac_busyN`` is that bit registered once more. An energy-detect bit
reaches ``mac_busyN`` two core cycles after it changes at the partition's
``det_ed``. The timers live in the 128x64 memory, one word for each
radio and subchannel, with the PD hold in bits [15:0] and the duration in
[31:16]. A sweep reads, updates and writes one word every four core cycles,
so it visits every word in 256 cycles (0.23 us in F, 0.46 us in E). A load
waits in a pending bit until the sweep reaches its word, and a sweep that
follows a microsecond tick counts every nonzero timer down by one. The first
sweep after ``rst_n`` reads the memory as zero. If a detection and a
confirmation reach one word in the same visit, the duration is loaded and the
PD hold too.

The loaded duration is TXTIME less the whole microseconds counted since the
first detection, and not below zero. Kinds 1, 2 and 3 load no duration. For
verification the timers give these bounds, in which the sweep is 0.23 us in F
and 0.46 us in E:

.. list-table::
   :header-rows: 1

   * - Edge of ``mac_busyN``
     - Earliest
     - Latest
   * - rise after ``det_valid``
     - 6 cycles
     - one sweep and 8 cycles (under 0.5 us)
   * - fall of a PD hold
     - ``PD_HOLD`` - 1 us after the detection
     - ``PD_HOLD`` + two sweeps and 8 cycles after it
   * - fall of a duration
     - TXTIME - 2 us after the first detection
     - TXTIME + 1 us + three sweeps and 8 cycles after it

The 0.1 us tick divides core_clk by 112 when the mux reports clk_fast and by
56 when it reports clk_eco, and every tenth one is the microsecond tick.
The source comes from the clk_fast enable through a ``cca_sync`` into
core_clk, so in the few cycles after a switch the tick still counts at the
old divisor. A switch counts the tick in progress at the new divisor, so each
switch moves the later ticks by up to 50 ns, later after a switch to clk_fast
and earlier after one to clk_eco. Both ticks start from zero when ``rst_n``
ends.

Engine interface
~~~~~~~~~~~~~~~~

Each ``cca_engine`` is joined to the allocator and to the four histories as
below, all in core_clk. ``NUM_ENGINES`` (1 to 3) sets how many there are,
and the first synthesis set it to 1 (see :doc:`sizing`).

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core_clk and the synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the engine's clock gate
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

The history registers an engine's request before it arbitrates, so the grant
comes at the earliest in the cycle after the request, and the request and
its address stay unchanged until then. A grant that meets a request the
engine has just dropped reads nothing and returns no data. A word becomes
readable by an engine in the cycle after its write shows on ``wr_valid``. A
read that was granted before ``job_abort`` still returns its word on
``hist_rvalid``, and the engine drops it, so the first words that a new job
receives are its own.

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
baseband PLL may be down. Each enable waits three cycles of its own clock
after ``por_n`` so that its synchronizers have been flushed, and core_clk
starts within six clk_eco cycles after ``por_n`` rises. The cfg_clk divider
flop is reset synchronously from a ``cca_reset_sync`` on core_clk that
``por_n`` clears. cfg_clk therefore changes only on core_clk rising edges,
no phase of it is cut short when ``por_n`` falls, and its first rising edge
is the fifth core_clk rising edge, four core cycles after core_clk starts. A
start count on clk_eco holds the switch logic and the clk_fast side in reset
for 24 clk_eco cycles after ``por_n`` rises, so that the cfg_clk
synchronizers of the mux state are flushed first. The switch logic leaves
reset at the fourth cfg_clk edge after that, and the clk_fast side once its
detector has also seen clk_fast running.

Each PLL clock has an activity detector in the other clock's domain. The
detector of clk_fast counts toggles of clk_fast divided by 8 (after a
``cca_sync`` in clk_eco) over 32 clk_eco cycles, 16 toggles nominal. The
detector of clk_eco counts toggles of clk_eco divided by 8 over 64 clk_fast
cycles, 8 nominal. A 32-cycle window would hold exactly 4 toggles and lose one
to a few ppm of offset. In both, 4 or more toggles in a window mean that the
clock runs, until the next window ends. Both detectors read "not running"
after ``por_n`` until their first window has passed (57 ns). The clock that
drives core_clk is always reported running, since its own detector stops
with the other clock.

A write to ``CLOCK_MODE`` for the source in use answers OKAY at once, and a
write for a clock that is reported absent answers SLVERR at once, keeps the
source and sets ``CLOCK_STATUS`` bit 4. A write for a running clock starts a
switch. The old clock's enable falls in its own domain and its ICG closes on
its low phase. The fall is seen through a synchronizer in the new clock's
domain, whose enable then rises. No phase of core_clk is shorter than 446 ps,
the high phase of clk_fast. The write response returns after the register
reads the new source, within 100 ns of the write. The stream FIFOs hold 16
beats (50 ns at the full rate), so no sample is lost or repeated over a
switch. In E the partition takes a beat every 2 core cycles (280 Mbeat/s).
A radio with 13 subchannels enabled leaves it 7% to spare. With 14 it is
full, and any offset of rx_clkN above clk_eco fills the FIFO in time, while
15 or 16 overflow at once. Overflow is counted in ``OVERFLOW`` and
``LOST``.

The activity detector lags by up to one window, so the target clock can stop
after it was last seen running. The old clock's side therefore waits at most
32 of its own cycles for the new side's enable. If it does not come, the new
side's enable logic is held in asynchronous reset (it cannot open its gate
when its clock returns), the old clock's gate opens again, and the write
answers SLVERR with status bit 4 set. The reset is released through the new
clock's own synchronizer once a later switch is accepted. Bit 4 is cleared
when a later switch completes. Such a refused switch from E pauses core_clk
for about 60 ns. Its SLVERR comes 54 clk_eco cycles (96 ns) after the cfg_clk
edge that accepted the write, or up to 58 (104 ns) when the clk_eco side's
synchronizer catches the select one edge late on its way out or back. A
radio with more than 8 subchannels enabled can overflow its FIFO in the
pause. The loss is counted in ``OVERFLOW`` and ``LOST``.

The switch logic is reset by ``por_n`` and the AXI4-Lite slave by
``cfg_rst_n``. The slave holds a ``CLOCK_MODE`` request until the switch
logic answers it, and the switch logic takes a request when it is idle and
not in the cycle of its own answer. A ``cfg_rst_n`` pulse in mid-switch drops
the pending response while the switch runs on. A ``CLOCK_MODE`` write that
arrives while a switch is still running is not a new request. Its value is
ignored, and it gets the running switch's response when that switch
completes. A request that ``por_n`` alone cuts, or one that arrives while the
switch logic is held in reset after ``por_n``, is taken when that reset ends
and answered as any other. The source is then clk_eco and the clk_fast
detector still reads "not running", so a request for clk_eco answers OKAY and
one for clk_fast answers SLVERR and sets bit 4. Apart from a response that
``cfg_rst_n`` drops, every accepted ``CLOCK_MODE`` write gets exactly one
response.

cfg_clk is core_clk divided by 2: a divider flop on core_clk and a clock
buffer after it. Every cfg_clk edge is a core_clk edge.

Resets
------

Each reset is asserted asynchronously and released through a
``cca_reset_sync`` in every domain that it resets. The exception is
``por_n``, which releases the clock control's clk_fast and clk_eco flops
directly (the enable sides through three ready stages of their own). The
reset input clears all
four stages of the synchronizer, so its output falls as soon as the input
falls, whether the clock runs or not, and rises at the fourth edge of the
domain's clock after the input rises. A reset that ends while the clock is
stopped therefore holds the domain for four edges once the clock starts.

Logic is reset synchronously from the synchronizer's output. Each unit of
the top takes it through a local register, and the partition's
logic is reset from a register on the read side of its FIFO. A falling reset
can meet a clock edge, so a register can take it at that edge or at the next
one. The table gives the edge after the fall from which each port shows its
reset value in every case, and a port can show it one edge earlier. Under
``rst_n`` or ``rx_rst_nN`` the partition's logic, like the top's units under
``rst_n``, holds its reset values from the third core_clk edge. An AXI4-Lite
transaction that is in flight when ``cfg_rst_n`` takes effect gets no
response, so the interconnect is reset with the slave.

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
     - the core_clk control state: the four stream FIFOs and contexts, the
       counters, timers, engines and event queues (datapath registers,
       configuration copies and the cfg_clk divider have no ``rst_n`` reset)
     - 64 ns with core_clk running
     - ``mac_validN`` low and ``mac_busyN`` zero from the third core_clk
       edge, beats dropped from the second rx_clkN edge
   * - ``cfg_rst_n``
     - the AXI4-Lite slave and the configuration registers
     - 64 ns with cfg_clk running
     - every AXI4-Lite ready and valid low from the third cfg_clk edge
   * - ``rx_rst_nN``
     - radio N's FIFO as one unit and its contexts
     - 64 ns with rx_clkN and core_clk running
     - radio N's beats dropped from the second rx_clkN edge

A radio's FIFO is reset as one unit. ``rx_rst_nN`` and the core reset are each
synchronized into both FIFO domains; while either is low the write side drops
beats and the read side delivers none. Both pointers leave reset at zero, the
next beat starts a new sequence, and the partition's contexts (fill counts
included) are cleared and ``det_clear`` pulses. Resetting one side alone would
jump a Gray pointer by several bits and replay stale entries.

A reset pulse can end while one FIFO clock is stopped (a front end that starts
its clock late, for example). The reset has cleared the stopped side's
synchronizers, so that side resets when its clock starts. To keep the other
side from reading the stale pointer meanwhile, each side leaves reset only
after it has seen the other side in reset through a ``cca_sync``, and the
write side takes beats only once it sees the read side out of reset. The
three flags of this handshake (the write side's report of its cleared pointer
and each side's record of the other side in reset) are also cleared by
``rx_rst_nN`` itself, which is low from power-up, so that a side whose clock
has not run since power-up cannot release the other side with a stale flag. A
side whose clock is stopped therefore holds the whole FIFO in reset until that
clock has run for about eight cycles.

With both clocks running, the FIFO leaves reset within 16 rx_clkN cycles
(50 ns) of the later of ``rst_n`` and ``rx_rst_nN`` rising. Beats that arrive
before then are dropped without being counted, and the first beat taken after
that starts the new sequence. The partition's logic leaves reset with the
FIFO's read side, and ``det_clear`` is high for the one core cycle after its
first cycle out of reset. It pulses after every reset of the partition,
including the first after power-up.

``rst_n`` holds the core_clk registers in reset while the cfg_clk slave may
run on. AXI4-Lite reads of core_clk registers (counters, ``BUSY``,
``ENGINE_STATUS``, ``DECODE_CYCLES``) then answer OKAY with their reset
values, which are zero apart from the ``NUM_ENGINES`` field. Writes to the
configuration registers are taken as usual, since those are cfg_clk
registers.

``rst_n`` and ``cfg_rst_n`` are released at least 200 ns after ``por_n``,
after the start sequence of the clock control has ended.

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

Floorplan
---------

The die is tall, at 2.5:1. The four partitions are stacked up its west edge,
radio 0 at the south, with 6 um channels between them (12 um at most) and the
stream pins and rx clocks in a strip west of them. East of the partitions a
12 um channel holds the history request and read-data registers, and east of
that the history column holds each radio's two fakeram_256x64 beside its own
band, in R0 so that their left-edge pins face the partition. The spine east
of the column holds the engines and their macros at mid-height, the timer
memory and AXI4-Lite above them, each radio's MAC report by the east edge in
its band, and the clock control at mid-height by the clk_fast and clk_eco
pins. A 25 x 25 um keep-out at the northeast corner has a placement blockage
and routing blockages on M1 to M7. Partitions route to M5 and the top to M7.

Every SRAM has its pins on its west edge as M4 stubs 24 nm long (36 nm on
fakeram7_64x28), inside an obstruction that covers M1 to M4. M4 keeps 72 nm
from a shape wider than 25 nm, and the obstruction is one, so a via whose M4
end lands within 72 nm of the edge breaks spacing. Each SRAM's y is a
multiple of 48 nm, which puts every pin on an M4 track, and its x a multiple
of 0.432 um (a whole number of sites, M3 pitches and M5 pitches), so that an
M3 track crosses each pin 9 nm inside its end and an M5 track 12 nm inside.
Along the west edge an M3 obstruction 72 nm wide and two M5 obstructions one
track wide take out the tracks that would land vias there, and the pins are
reached on M4 from farther west, inside the 2 um halo that has no rows. The
partitions' pins are 84 nm long, so two M3 tracks and at least one M5 track
cross each of them wherever the partition stands, and their y on the 48 nm
grid puts them on the top's M4 tracks.

The partition outline was derived from the synthesized cell area of
``cca_radio``: the area with its flops grown to scan flops, over 58%
utilization, at the height that four partitions and their channels give in a
2.5:1 die wide enough for the spine. It is frozen since RTL freeze at
134.838 x 120.960 um, in a die of 202.284 x 505.710 um (``flow/outline.mk``),
and :doc:`sizing` gives the derivation.

Scan
----

Scan is shift only, at 100 MHz. In shift every clock tree carries scan_clk,
and every flop on core_clk, cfg_clk or rx_clkN is a scan flop on a chain of
its own domain and level. Three kinds of flop stay off the chains. The flops
that run on clk_fast or clk_eco (the enable handshakes and the activity
detectors of the clock control) cannot shift, because scan_clk does not reach
them, and a tester need not run the PLL clocks. The flops with an
asynchronous set or reset (the clock-mode switch logic, the four stages of
each ``cca_reset_sync`` and the three handshake flags of each stream FIFO)
have no scan version in the kit. The switch logic still runs in shift, on
cfg_clk, which is then scan_clk, and its request and mux-state inputs come
from scan flops, so shifted data can start a switch. ``por_n`` is therefore
held low through a test, which keeps the clock control in reset, and brings
the block back to clk_eco after it. The first stage of each ``cca_sync`` is kept plain, so that no chain passes
through a synchronizer's first flop.

Spare cells
-----------

Both levels carry spare cells for metal-only ECOs. They are added after
global placement, once the chains are stitched (``flow/lib/spares.tcl``), in
groups of nine: two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AO22x1 and a
DFFHQNx1, all RVT, the flavour that both levels use most. The kit has no 2:1
mux cell, so an AO22 with a spare inverter on the select serves as one. Each
group has two TIELOx1 cells, one for the gates and one for the flop, which
hold every input low, and every output is left open. The gates and their tie
are dont_touch. The flop and its tie are not, because a dont_touch flop stops
the tree builder.

A level gets about 1% of its logic cells as spares, shared out between the
regions that are likeliest to change. In each region the groups are spread
on a grid over the box from the 10th to the 90th percentile of the region's
cell positions, and each group starts at the region's cell nearest its grid
point, so that none lands on a macro or in the keep-out. Detailed placement
then legalizes them. On the sixth pass's databases this gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Instances
     - Groups
     - Spare cells
     - Box (um)
   * - cca_radio
     - control
     - ``u_ctrl`` (configuration capture, detection outputs, status)
     - 28
     - 252
     - 126.9-132.6 x 12.9-88.8
   * - cca_radio
     - stream
     - ``u_fifo`` (pointers, overflow and sequence checks)
     - 14
     - 126
     - 4.2-25.2 x 26.3-63.9
   * - cca_radio
     - correlator
     - ``u_autocorr`` without its multipliers and sums (history schedule,
       sample assembly and staging)
     - 14
     - 126
     - 37.0-125.6 x 18.7-78.4
   * - cca_top
     - engine
     - ``gen_engine0.u_engine0``
     - 31
     - 279
     - 159.0-193.4 x 95.5-399.7
   * - cca_top
     - allocator
     - ``u_alloc``
     - 15
     - 135
     - 144.8-191.2 x 144.6-282.6
   * - cca_top
     - registers
     - ``u_axi_regs``
     - 15
     - 135
     - 151.8-195.4 x 258.8-360.7

That is 504 spare cells and 112 ties in the partition and 549 and 122 at the
top, about 1% of each level's logic cells. The count and the boxes
follow the netlist, so a later synthesis moves them a little. A group takes
1.02 um2, and the partition's 56 groups add 0.36 points to its utilization
(53.45% to 53.81% after placement in the seventh pass's trial), which takes the sixth pass's routed 58.8% to
about 59.2%, inside the band of 58% to 60%.

The spare flops have their clock pin tied low with D. The clock trees, their
skew and the clock checks are then the same as without spares, and the
spares draw no clock power. An ECO that takes a spare flop connects its clock
pin to a nearby leaf net of its domain's tree, which adds a small load and
skew that the ECO's own timing run judges. With the clock tied a spare flop
cannot shift, so the spare flops are plain flops and stay off the chains,
besides the three kinds that the scan section names.
