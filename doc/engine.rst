Confirmation engine
===================

A confirmation engine takes one job from the allocator, follows the job's
primary subchannel through its radio's history and decodes the L-SIG. It
removes the carrier frequency offset that the detection's correlation C
shows, finds the L-LTF timing by cross-correlation, transforms the two LTF
symbols and the L-SIG symbol with a 64-point radix-4 transform, equalizes,
demaps BPSK with a pilot phase correction, deinterleaves and decodes with a
K = 7 Viterbi decoder. The bit-accurate reference is
``model/cca_engine_model.py`` (``decode``). The training and signal-field
values are those of IEEE Std 802.11-2020, 17.3.3 (L-LTF, equation 17-8),
17.3.4 (SIGNAL field, Table 17-6) and 17.3.5 (coding, interleaving and
pilots).

Each engine owns two ``cca_sram_64x28`` and one ``cca_rf_64x64``. A
transform word holds 14-bit I in bits [27:14] and Q in [13:0].

.. list-table::
   :header-rows: 1

   * - Memory
     - During the L-LTF
     - During the L-SIG
   * - ``u_fft_mem0``
     - ring of the last 64 samples, then the channel estimate
     - channel estimate, read only
   * - ``u_fft_mem1``
     - sums of the two L-LTF symbols
     - L-SIG symbol, transformed in place and equalized
   * - ``u_survivor_mem``
     - \-
     - one 64-bit decision word per trellis step

Sample stream
-------------

The engine reads its subchannel's words in order, starting with word
``job_count / 4 + 56``, 5.6 us after the detecting sample. That is 1.0 us
before the first long symbol of the L-LTF for a detection 3 us into the
L-STF, and 2.4 us before it for one at 1.6 us. It counts the writes of
its subchannel on ``wr_valid`` to know which words exist. The first write
after the job starts gives the position, because the word it names is taken
to lie 0 to 23 words after the detection word ``job_count / 4``. A word is
requested once it has been written, and the job ends with ``res_ok`` low when
28 newer words have been written before it is read, since the history keeps
32.

Two rules end a job early, with ``res_ok`` low, ``res_decode_cycles`` 0 and
no history read:

* C has no angle. When L (below) is 0, that is every component of C is 0 or
  -1, ``res_valid`` comes four cycles after the hand-over. A silent
  subchannel gives this C.
* The hand-over is late. When the first write of the subchannel after the
  hand-over names a word 24 to 31 words after the detection word, the job ends
  without a read. The allocator hands a job over at the end of its grouping
  window, which is at most 1.6 us (16 words), so this only shows a fault
  upstream.

The history address holds the word index modulo 32, so a hand-over 32 or more
words after the detection cannot be told from one 32 words earlier. Such a job
would take words of the wrong L-LTF time. The engine relies on the allocator
here, and the L-SIG checks (see Decoder) reject most of the results.

Each word gives two 20 Msps samples, each the sum of two 40 Msps samples.
With r the 20 Msps index from the first word,

.. code-block:: text

   v = 4 sat12((x[2r] + x[2r+1]) << g)              I and Q alike
   s[r] = sat14(cordic_rotate(v, -(phase[r] >> 4)) >> 3)
   phase[r] = r angle(C)                            20 bits, modulo 2^20

angle(C) is the CORDIC angle of C in 1/65536 turns, so that phase, read as 20
bits, advances by angle(C)/32 per 40 Msps sample. A carrier offset of 220 kHz
(40 ppm at 5.5 GHz) turns C by 1.1 rad, well inside the range of the estimate
(625 kHz). The gain g = clamp((21 - L) >> 1, 0, 7) brings every signal level
to about the same size, because the later fixed-point steps use fixed
shifts. L is the bit length of ``(C.re ^ s_re) | (C.im ^ s_im)``, where s is
each component's sign repeated (a ones' complement magnitude).

The CORDIC has 12 steps on 16 bits, which hold every value that these inputs
give. In rotation it turns by 180 degrees first
when the angle is beyond 90 degrees, and in vectoring when x is negative. Its
gain of 1.647 is common to all symbols and drops out in the equalizer. For
vectoring, C and the pilot sum are shifted right by max(0, L - 13) first.

A CORDIC pass (the set-up or one step) takes two cycles: the first selects
the shifted operands and the direction, the second runs the three adds. Two
operations are in flight at once, one in each half, so the two samples of a
word are derotated together and each operation takes 26 cycles. A one-cycle
step, with the shift select and a 16-bit add in one path, left no margin at
893 ps.

Timing
------

The sign bits of s are correlated with the sign bits of the first 32 samples
of the L-LTF symbol (its 64-point inverse transform). For a candidate lag
tau, with matches counted over n = 0 to 31,

.. code-block:: text

   a = #(sI[tau+n] == rI[n]) + #(sQ[tau+n] == rQ[n])
   b = #(sQ[tau+n] == rI[n]) - #(sI[tau+n] == rQ[n])
   metric = |a - 32| + |b|

Lags 10 to 69 are tried, two taps a cycle, and the first largest metric gives
the start T of the first L-LTF symbol. The search is shorter than a symbol,
so the second symbol's equal peak at T + 64 is never taken. The transform
windows start early by delta = -8 (T odd) or -9 (T even). The choice puts the
last sample of the L-SIG window first in its word, so that the decode starts
one CORDIC pass after that word is written.

.. list-table::
   :header-rows: 1

   * - Window
     - Samples r
   * - first L-LTF symbol
     - T + delta to T + delta + 63
   * - second L-LTF symbol
     - T + delta + 64 to T + delta + 127
   * - L-SIG
     - T + delta + 144 to T + delta + 207

Channel estimate
----------------

Every sample is written to mem0 at address r mod 64, and mem1 at the same
address gets the sample plus the old mem0 word (from r = 64 on, saturated
to 14 bits). When the second symbol ends, mem1 therefore holds the sum of the
two symbols, rotated so that the window starts at address (T + delta) mod 64.
The timing decision comes at r = 100, before any of these sums is needed.

The transform is decimation in frequency with three radix-4 stages. A
butterfly reads four words a_i, forms the 4-point transform, halves it and
multiplies each output m by a coefficient w_m (11 bits, 512 stands for 1.0):

.. code-block:: text

   y_m = (sum_i a_i (-j)^(i m)) >> 1
   out_m = sat14((y_m w_m + 256) >> 9)

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs and outputs
     - w_m
   * - 1 (n = 0 to 15)
     - n + 16 i
     - W64^(n m)
   * - 2 (block b, n = 0 to 3)
     - 16 b + n + 4 i
     - W64^(4 n m)
   * - 3 (p = 0 to 15)
     - 4 p + i
     - 512 L(k) for the estimate, see below for the L-SIG

W64^e = exp(-j 2 pi e / 64), rounded. Output m is written where input m was
read, and the result for subcarrier k sits at the base-4 digit reversal of
k mod 64. The LTF's first stage reads mem1 (rotated) and writes mem0, and the
rest runs in mem0. Its stage 3 multiplies by the L-LTF value, so that mem0
ends holding the channel estimate H(k) itself (zero on the unused
subcarriers).

Signal field
------------

The L-SIG window's samples go to mem1 at addresses 0 to 63 as they arrive,
and the butterflies start as soon as their inputs exist: stage-1 butterfly n
when sample n + 48 arrives (that sample is its fourth input), and the four
stage-2 butterflies of n when sample n + 60 arrives. After the last sample
only the last stage-1 butterfly, four stage-2 butterflies and stage 3 remain.
Stage 3 multiplies by the conjugate channel estimate

.. code-block:: text

   w_m = conj(clamp(H >> 2, -1023, 1023))
   A(k) = sat14((Y(k) w_m + 256) >> 9)

and writes A in place. Stage 3 runs the butterflies that hold the pilots
first (p = 5, 6, 13, 14, then the others in order), so the pilot phase is
ready before the stage ends.

The pilot sum is p = A(-21) + A(-7) + A(7) - A(21). Its CORDIC angle, rounded
to a 64th of a turn, gives c = W64^e with e = ((angle + 512) >> 10) mod 64.
c is looked up in the transform's twiddle table, which the last stage of the
L-SIG leaves free because it multiplies by the channel estimate.
The soft value of coded bit k (encoder order, k = 0 to 47) is

.. code-block:: text

   i = 3 (k mod 16) + k / 16              data subcarrier of bit k
   q(k) = clamp((Re(A c) + 256) >> 13, -7, 7)

where A is read at the digit reversal of data subcarrier i (subcarriers -26
to 26 without 0 and the pilots, in increasing order), one coded bit a cycle.
A positive q favours a one. Weighting by ``|H|^2`` through the product with
conj(H) is what the decoder wants, so there is no division.

Decoder
-------

The decoder runs one trellis step per cycle with 64 add-compare-select
units and 8-bit path metrics that wrap. The state after input u(t) is
{u(t), ..., u(t-5)} with u(t) in bit 5, the predecessors of state s are
{s[4:0], 0} and {s[4:0], 1}, and the generators are 133 and 171 (octal). For
step t the branch metric of coded bits (c0, c1) against q0 = q(2t) and
q1 = q(2t+1) is

.. code-block:: text

   bm(c0, c1) = (c0 != (q0 > 0)) |q0| + (c1 != (q1 > 0)) |q1|    0 to 14

The two branches into a state carry complementary coded bits. A state takes
the branch from {s[4:0], 1} only when its sum is smaller in the 8-bit signed
difference, so a tie goes to {s[4:0], 0}. The metrics start at 0 for state 0
and 32 for the others. The spread of the metrics stays below 128 (at most 32
plus five steps of 14 before every state has a path from state 0, and six
steps of 14 after), so the wrapped compare is exact.

A unit forms both candidate sums with prefix adders and, beside them, the
sign of their difference from a carry-save sum of the two metrics and the
branch-metric difference, which is registered with the branch metrics. Only
a multiplexer follows the compare. The metric and decision registers are
clocked through eight ``cca_clock_gate`` instances, one for each group of
eight units, that open on a step or while the group loads its start values,
so no enable multiplexer sits in the loop. The start values come from a copy
of the job's clear that reaches group g after g + 2 cycles, so that no single
net drives all 512 metric bits. The gates' test enable is ``scan_en``.

Each step's 64 decisions are one word of the survivor memory. The traceback
starts in state 0 at step 23 and reads one word a cycle. The decoded bits
are RATE (R1 in bit 0), a reserved bit, LENGTH (12 bits, LSB first), parity
and six tail bits. The job is accepted when

* the parity over bits 0 to 17 is even,
* RATE is one of the eight codes of Table 17-6,
* the reserved bit is 0 and LENGTH is not 0, as 17.3.4 requires,
* and the tail is zero (the traceback from state 0 makes it zero by
  construction).

Parity and a legal RATE alone pass about a quarter of random bit patterns.
The reserved bit and LENGTH halve that, which shows at low SNR, where a wrong
decode is more likely. Over 1,000 preambles from ``model/ppdu.py`` at each
SNR (one 20 MHz subchannel, AWGN, 0 and +-40 ppm, random RATE and LENGTH) the
model gives:

.. list-table::
   :header-rows: 1

   * - SNR
     - Right L-SIG accepted
     - Rejected
     - Wrong L-SIG accepted
     - Wrong L-SIG accepted by parity and RATE alone
   * - 4 dB
     - 984
     - 11
     - 5
     - 7
   * - 6 dB
     - 991
     - 6
     - 3
     - 6
   * - 10 dB
     - 996
     - 2
     - 2
     - 2

Results
-------

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``res_ok``
     - 1 when the checks above pass, 0 also for a lost word, a C without
       angle or a late hand-over
   * - ``res_rate``, ``res_length``
     - decoded RATE bits and LENGTH, whatever ``res_ok``
   * - ``res_duration``
     - 20 + 4 ceil((22 + 8 LENGTH) / NDBPS); an illegal RATE divides as 54 Mb/s
   * - ``res_decode_cycles``
     - cycles from the write of the word holding the last L-SIG window sample
       (as it shows on ``wr_valid``) to ``res_valid``; 0 for a lost word

The duration comes from a restoring division, two quotient bits a cycle.

Schedule and latency
--------------------

The butterfly unit runs in 8-cycle periods. A butterfly reads its four words
in the first half of a period and writes its results in the second half of
the next period, so that the butterflies of one stage follow each other every
8 cycles with the single-port memory busy in every cycle. Between them the
4-point transform takes two cycles and the products four: registered
operands, each product in carry-save form (eleven partial-product rows and
five levels of 3:2 compressors), a carry-save sum of the two products of each
output, and a prefix adder. In the last stage of the L-SIG the channel word
of each product is read from mem0 in the cycle before its operands are taken.
A butterfly that needs the results of the one before it (the first of a
stage, and every stage-1 butterfly of the L-SIG) starts when that one has
written them, 16 cycles after it started. The LTF transform (48 butterflies)
takes about 410 cycles in the L-SIG guard interval and may hold back the
first L-SIG samples a little, which the history absorbs.

Measured by the testbench, ``res_decode_cycles`` is 321 to 323 in F
and 395 to 397 in E:

.. list-table::
   :header-rows: 1

   * - Step (mode F)
     - Cycles
   * - history read and one CORDIC operation
     - 37
   * - last stage-1 butterfly and four stage-2 butterflies
     - 56
   * - stage 3 (16 butterflies) and the pilot phase
     - 138
   * - demap and decode (48 coded bits and pipeline)
     - 54
   * - traceback
     - 26
   * - checks and a 2-bit-a-cycle division
     - 10

The L-SIG window ends 8 or 9 samples (0.4 us, 448 cycles in F) before the
L-SIG symbol does, so in F the result comes before the end of the symbol on
the air. In E the samples come twice as far apart in cycles, so the stage-2
butterflies of the last four samples are still queued when the last sample
arrives, and the count is about 75 cycles higher. The pilot phase runs on the
CORDIC while the other stage-3 butterflies go on, so its 26 cycles do not add
to the count.

``job_abort`` returns the engine to idle on the next cycle. A read that was
granted before the abort still returns its word, which the engine drops.

Size and timing
---------------

We synthesize the engine alone with Yosys and the flow's delay-driven ABC
script at 893 ps on the RVT SS libraries, then let OpenROAD buffer high
fanout and size for a 60 ps setup margin, with wire-load estimates and no
placement, uncertainty or OCV. The worst slack is +70 to +90 ps, as ABC
restructures the flattened netlist a little differently from one run to the
next, and no sizing was needed to reach it. It is always in the
add-compare-select loop, from a branch-metric difference register that
drives about 90 loads, so buffering it after placement will help. Every path
outside that loop has more than 120 ps of slack. Placement, the 27 ps of
uncertainty and 5% OCV are expected to take about 60 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Flops
   * - add-compare-select array (``cca_engine_acs``)
     - 7,126
     - 584
   * - rest of the decoder (``cca_engine_viterbi``)
     - 560
     - 79
   * - product unit (``cca_engine_cmul``)
     - 4,289
     - 449
   * - butterfly unit (``cca_engine_fft``)
     - 3,693
     - 478
   * - CORDIC (``cca_engine_cordic``)
     - 1,064
     - 175
   * - timing search (``cca_engine_corr``)
     - 746
     - 111
   * - L-SIG check and division (``cca_engine_check``)
     - 440
     - 62
   * - engine total, flattened
     - 22,224
     - 2,477

Parts are synthesized alone, so they do not add up to the total exactly.
The array needs about 100 cells a unit at 893 ps, against the 75 of the
first estimate, and the four 15 x 11 products take most of the product unit.
Halving either (two trellis steps or two products per result) would cost
about 24 cycles of decode latency or a new transform schedule.

Verification
------------

The model decodes every case of 30 seeds at 10 dB and 25 dB SNR and at 0
and +-40 ppm, and at signal levels from 60 to 1,800 in 12-bit units (8-bit
rms of about 3 to 110).

The engine has no testbench of its own in the repository. The RTL was first
compared with the model on a unit testbench with a behavioural history,
which was not kept, so its cases cannot be repeated and are not counted
here. The engine is verified inside the top, in ``cca_tb``, whose runs
compare every field of each event with the reference model where the table
of runs in :doc:`verification` says so. The ``engine_*`` cases drive weak
signal fields, decodes that turn on the rounding of single butterfly
products, correlations near the threshold and detections that join a job. The four-state run
(``tb/cca_four_state_tb.sv``) covers the engine as part of the whole top,
from power-up with the resets at their minimum lengths.
