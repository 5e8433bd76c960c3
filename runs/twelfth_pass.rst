Twelfth pass: the mended RTL laid out again
============================================

The twelfth pass lays out both levels from the RTL that mends four faults
of release 1.1 (commits 1710ec4 to e010db3), with the top's forwarded
clocks given their clock uncertainty in every mode. Nothing else in the
flow changed. The run is ``make radio-eco``, the partition's views,
``make top-eco`` and ``make views`` at 14 threads in a clean clone of
e010db3 with an empty build folder (``/work/lay30``), and ``signoff run``
at both levels from the checkout that holds the tests of b67d3ce, on that
clone's build.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Test that failed before it
   * - 1710ec4
     - ``cca_normalize``: a sample passes only if the delayed window's
       power D also reaches ``PD_MIN_POWER``. With silence in the delayed
       window, D = 0 and C = 0 passed for every threshold.
     - ``silence_preamble``: two events, the first kind 1 with C = 0,
       ``UNCONFIRMED`` 1
   * - 1710ec4
     - ``cca_reset_sync``: all four stages cleared by the reset input.
       ``cca_clock_ctrl``: the divider's synchronizer is cleared by
       ``por_n``.
     - ``cfg_clock_start``: cfg_clk_out first rose with core_clk_out rise
       1 after ``por_n`` (9 at power-up), expected 5
   * - 1710ec4
     - ``cca_axi_regs``, ``cca_clock_ctrl_switch``: the ``CLOCK_MODE``
       request is a level held until ``mode_done``.
     - ``clock_mode_por``: no bvalid within 5 us (a) and 2 us (b)
   * - f0654f1
     - ``cca_axi_regs``: the cfg_clk logic takes ``cfg_rst_n`` through a
       local register, since the synchronizer now asserts at once.
     - none (found by reading the RTL against the new reset rule)
   * - e010db3
     - ``cca_rx_fifo``: ``rx_rst_n`` clears ``write_held``,
       ``write_saw_read`` and ``read_saw_write`` at once.
     - ``rx_clock_late``: 56 samples counted before any beat was sent
   * - 1710ec4
     - Top SDCs: uncertainty on ``core_clk_out`` and ``cfg_clk_out``.
       ``scripts/flat_timing.tcl``: core_clk skew over every clock pin,
       the SRAM macros' included.
     - none (constraints and a measurement)

The first form of the FIFO mend (1710ec4) cleared ``write_held`` from the
write side's synchronized reset inputs. In a two-state simulation from a
random start state that clear saw no falling edge when the AND of the two
synchronizer outputs started at 0, and ``rx_clock_late`` failed from 12 of
24 seeds. A second form that cleared the flags synchronously let the read
side leave reset before the write side watched it, and every seed then hung
with no beat taken. The form of e010db3 passes from 40 of 40 seeds. The
partition's first layout, of 1710ec4, was stopped in detailed routing for
it.

Partition
---------

``make radio-eco`` ran from 21:51 to 22:53 on 27 December 2026. The
detailed router took 34 min and ended at 0 violations after 7 iterations
(13,658, 1,497, 730, 11, 1, 1, 0), at a peak of 21.3 GB. The partition's
hand-off views followed in 22 min. Their LEF equals the committed one byte
for byte, and the Liberty and SDC files changed with the layout; they are
committed in 7d331b4.

The first sign-off failed two checks on configuration, not on the layout::

    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": stat_lost[12]
    fail reset/rx_rst_n: rx_rst_n to u_fifo.read_saw_write: stage 1 of 2 (u_fifo.read_saw_write) must feed one flip-flop of its own clock and nothing else, ...

``stat_lost[12]`` is constant by construction: a beat's lost count is twice
a sequence distance under 2,048. Yosys found it constant in this netlist.
The three handshake flags that ``rx_rst_n`` now clears are not synchronizer
stages, so they stand as an "other" crossing ahead of the reset entry, with
the reason that the reset synchronizers mask both saw flags for three more
edges and ``write_held`` crosses only through ``u_write_held_sync``. With
both entries (7d331b4), ``--only crossings,structure`` passed, and the
second full run failed only the record check, whose excepted endpoints
moved from 296 to 346 with the new asynchronous clears. The third run,
``signoff run signoff/cca_radio.toml --record`` (``radio-route-30``), wrote
the new figures to ``runs/signoff.csv``::

    SIGNOFF PASS cca_radio: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (tenth pass layout)
     - Twelfth pass
   * - worst setup-type slack at SS in F
     - +103.3 ps
     - +91.6 ps (recovery, ``core_rst_n`` to a FIFO synchronizer's
       last stage; plain setup +171.0 ps)
   * - hold, worst mode and corner
     - +6.7 ps
     - +3.7 ps (shift at SS)
   * - cell area, utilization
     - 9,285 um2, 59.3%
     - 9,302 um2, 59.4%
   * - static IR drop
     - 0.35%
     - 0.35%
   * - mutants, control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - core_clk skew within the partition
     - 21.0 ps (flat timing)
     - 19.1 ps (sign-off)
   * - ``make early-ratio`` (least early/late ratio FF, TT, SS)
     - 0.9275, 0.9247, 0.9185
     - 0.9301, 0.9291, 0.9189, PASS against the SDCs' 0.88 and 0.87

The recovery check is new: the synchronizers' last two stages now have an
asynchronous clear, so ``core_rst_n`` from the top reaches them as a
recovery path within its one-period bound.


Top
---

``make top-eco`` started at 22:58 beside the partition's hand-off views.
The tree stage inserted 6,161 hold buffers (6,165 in the tenth pass). The
ECO at global route started from -22.5 ps of setup at SS (-17.8 ps) and
inserted 5,402 hold buffers at SS in F (5,372), 539 at SS in shift (636),
1,207 at FF in F (1,183), 8 at FF in E (15) and 172 at FF in shift (199).
The detailed router took 1 h 44 min and ended at 0 violations after 13
iterations, against 33 in the tenth pass, at a peak of 28.3 GB::

    22628 3901 2914 594 327 251 122 47 9 9 1 1 0

The threshold ECO then stopped in its setup step::

    vt_eco: slew report names scan_out[17], which is no cell pin

The slew report at its 310 ps limit named two ports, which the script took
only as cell pins. It now takes a port's net as it takes a pin's (bcfee54),
and its second run made 275 cells faster at SS in F (setup +14.6 ps in its
own timing), 6 capturing flops and 7 cells slower at FF in F and 32 flops
and 34 cells in shift. Its setup step still reported four pins over its
own 310 ps limit, the worst ``u_radio3/scan_in[3]`` at 460.7 ps in F at SS.
Sign-off's electrical check, at the SDCs' and the kit's limits, passed.

The first sign-off of the top was killed for lack of memory beside six
model sessions of ``make views``. The views were stopped, and the second
run, ``signoff run signoff/cca_top.toml --record`` (``top-route-30``),
passed every check that had ended when the session stopped it: lock,
placement, size, design, structure, bench, equiv, coverage, grid,
parasitics, electrical, slack, corners, power, gatesim, macros, ir, routing,
lvs, clocks, constrained, exceptions and sdc. Its rebuilt check failed,
since the top's views were not built, and its crossings check failed on
four crossings from ``u_radioN.stat_lost[12]``, now a constant output of
the partition's view. With those pins listed as static,
``--only crossings`` passed 12 of 12. Its DRC and RTL checks had not ended,
and it wrote no record. ``top-route-31`` (below) repeated these figures
with every check run:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, after the threshold ECO)
     - Release 1.1 (tenth pass layout)
     - Twelfth pass
   * - setup at SS in F
     - +19.2 ps
     - +12.7 ps
   * - hold at FF, worst mode
     - +2.8 ps
     - +2.9 ps
   * - hold at SS, worst mode
     - +32.2 ps
     - +17.3 ps (shift)
   * - clock slew
     - 34.0 ps
     - 45.2 ps
   * - static IR drop
     - 1.80%
     - 1.80%
   * - router iterations, time
     - 33, 1 h 22 min
     - 13, 1 h 44 min

Own checks on the new layouts in that session: ``check-layout`` passed
(utilization 59.4%, SLVT 0.86% of the block, channels 6.19 to 6.24 um,
keep-out clean), ``scan-shift`` passed on all 20 chains, ``four-state``
passed on the RTL and the final netlists, ``early-ratio`` passed (partition
above) and ``phase-rtl`` passed (5,739 core_clk edges, shortest phase
446 ps).


Hand-off views and sign-off (28 December)
-----------------------------------------

All of this ran on the same build (``/work/lay30``, its checkout moved to
122e021, whose changes since e010db3 are the sign-off configurations, the
threshold ECO's port fix, ``views/cca_radio`` and the records). No layout
stage ran again.

``make views VIEW_JOBS=4 VIEW_CORES=2`` wrote the top's hand-off views from
04:16 to 06:15, beside the runs below: the three SDCs, each read again alone
in sta on the final netlist with the database's slacks, and the nine timing
models with their early twins. The F and E models took 50 to 70 minutes a
session on this loaded machine. The LEF equals the committed one byte for
byte; the 21 Liberty and SDC files changed with the layout and are
committed in 891f67e. The hand-off SDCs carry the uncertainty of
``core_clk_out`` (26.8 ps setup, 10 ps hold in F) and ``cfg_clk_out``
(53.6 ps, 10 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``radio-release-31``
     - ``signoff run signoff/cca_radio.toml --release`` (04:20 to 05:20,
       beside the views)
     - SIGNOFF PASS, 29 checks; record check within 2% of
       ``runs/signoff.csv``; mutants 26 of 30 and 18 of 20 by ``cca_tb``
       alone, which binds at a release;
       DRC clean; the partition's rebuilt 22 of 22
   * - ``phase-routed-31``
     - ``make phase-routed`` on both final netlists
     - PASS: 5,741 core_clk edges, shortest phase 446 ps; 2,869 cfg_clk
       edges, shortest 893 ps
   * - ``flat-31``
     - ``scripts/flat_timing.sh`` on the top's layout and SPEF as sign-off
       exported them (``--only`` run, out of the way of the full run, read
       through ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_PARASITICS``) and the
       partition's of ``radio-release-31``, with the new hand-off SDCs
     - PASS in F, E and shift at SS and FF: setup +12.7 ps; hold at FF
       +4.8 ps (shift), +9.0 ps (F, E); hold at SS +18.7 ps (shift);
       core_clk insertion 575.5 ps, skew 89.6 ps over every core_clk pin
       with the 12 SRAM macros' (SRAM pins from 546.7 to 575.5 ps after the
       mux, registers from 485.9 to 566.0 ps), within a partition 21.1 ps;
       cfg_clk 340.2 ps, rx_clk 168.1 to 168.8 ps; core_clk_out -7.1 ps and
       cfg_clk_out -24.0 ps against their port registers; MAC hold at FF
       +3.1 ps with the new uncertainty
   * - ``switch-31``
     - ``make switch-netlist`` (zero delays and RTL) on the same layouts
     - PASS on both: 21 switches, worst completion 31.2 ns, no sample lost
       or repeated, shortest core_clk phase 446 ps
   * - ``model-check-31``
     - ``make model-check`` on the new views of both levels (24 sta
       sessions, 25 min)
     - PASS: top worst optimism +0.3 ps (shift), +0.1 ps (F, E), worst
       pessimism 10.8 ps (``mac_event1[4]``, E at SS); partition +0.4 ps
   * - ``ci-31``
     - ``.ci/run`` on a clean clone of 122e021 with an empty HOME, beside
       the runs above
     - pass in 37 min 55 s
   * - ``top-route-31``
     - ``signoff run signoff/cca_top.toml --record`` on the twelfth pass's
       top with the new views in the checkout (06:16 to 07:35)
     - SIGNOFF OPEN, 29 checks passed, open: mutants (25 of 30, 17 of 20
       in control); rebuilt 22 of 22; DRC clean (4,598 s); RTL 7 of 7;
       setup +12.7 ps at SS in F, hold +2.9 ps at FF, +17.3 ps at SS
       (shift); clock slew 45.2 ps; IR drop 1.80%; record written
   * - ``top-release-31``
     - ``signoff run signoff/cca_top.toml --release`` on the same layout,
       from 06:58
     - no verdict: the machine shut down while its DRC check ran (36 of
       215 windows done at 07:46); the build and its reports were lost
       with the machine

Against ``top-route-13`` (release 1.1's layout) the record moves setup
from +19.2 to +12.7 ps, hold from +2.8 to +2.9 ps, the top's cells from
56,496 to 56,446 after synthesis, its wires from 496,125 to 499,329 um and
the excepted endpoints from 596 to 640 (the new asynchronous clears). The
clock slew rose from 34.0 to 45.2 ps, within the 60 ps limit. The bench
runs took 71 s of simulation in ``top-route-31`` and 53 s in
``radio-release-31``, on a machine running the views and other checks;
sign-off notes that over 40 s slows gatesim and mutants, and both checks
passed or stayed open on their own figures.

Under the release bars only ``cca_tb`` counts, so the partition's draw,
which ``cca_radio_tb`` brings to 28 of 30 and 18 of 20, stood at 26 of 30
and 18 of 20 in ``radio-release-31``. The survivors are below.

A test for the partition's survivors (28 December, next session)
-----------------------------------------------------------------

The machine of the session above shut down during ``top-release-31``, and
its build was lost with it. The next session began on a new machine with an
empty build folder, so it made no layout and judged the committed RTL and
benches alone. ``signoff --only lock,design,bench,coverage,mutants`` on the
partition (``radio-mut-33``, commit 052d0ec) named the survivors of its
draw. ``cca_radio_tb``'s ``r1`` run catches 12 and 13, which ``cca_tb``
misses. The others survive both benches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test
   * - 6, 28
     - a bit of the prefix adder that resolves the normalizer's product of
       the low halves of C's imaginary part (``g_resolve[5]``) stuck at 1
       or inverted, which moves the lowest bits of abs(C)^2 only
     - the new ``low_levels`` case of ``cca_radio_tb`` catches both
   * - 12
     - bit 17 of the autocorrelator's ``staged_double`` write data stuck at 0
     - caught by ``cca_radio_tb``'s ``r1`` run only
   * - 13
     - an address bit of ``u_sum_im.context_sum`` inverted
     - caught by ``cca_radio_tb``'s ``r1`` run only
   * - 91 (control)
     - the energy detector's activity period left out of reset
     - none: the specification leaves the phase of the 8,192-cycle period
       free, so no allowed input shows it
   * - 97 (control)
     - subchannel 11's ``mature`` flag taken on every cycle, so it follows
       the flag of the beat looked up before subchannel 11's
     - the new ``puncture`` case catches it

The ``low_levels`` case (``cca_radio_tb``'s ``dwell`` run) sends a 20 MHz
preamble on every subchannel of radio 0, from 40 to 400 LSB, 30 dB over the
noise. With C that small, a change in the lowest bits of abs(C)^2 moves the
sample at which a weak preamble's run starts, which ``cca_radio_tb``
compares exactly. A model of the two mutants in Python over the same samples
showed this before the case was written. In ``radio-low-33`` the bench
printed, under mutant 6::

    BENCH FAIL at 244363.7 ns: low_levels radio 0: detection on subchannel 3 at index 102, model 3 at 103
    BENCH FAIL at 244363.7 ns: low_levels radio 0: C of subchannel 3 at index 102 differs from the model (516, 2)

``cca_tb`` cannot show it, since it sees no detection sample at its ports.

Top mutant 2 holds at 1 the propagate bit at level 3, bit 11 of the adder
that resolves radio 1's square of re_high (Yosys flattens the array with
level 0 in its top bits, so its bit 61 is there). ``make square-carry`` runs
the multiplier and that adder in Icarus over all 2,048 values of re_high:
no square differs. With the bit at level 2, its bad input, 22 differ. The
mutant therefore changes no output, which the sign-off prover could not
show because of the clock control's loop.

The ``puncture`` case (``model/gen_cases.py``, in ``cca_tb`` after the
``r1`` run at both levels) sends all 16 subchannels of radio 2 in tag order
with ``SUB_MASK`` 0xFBFF, as for a punctured subchannel 10, and a 40 MHz
preamble on subchannels 11 and 12. It passes on the RTL and fails under
mutant 97, where the bench printed::

    BENCH FAIL case puncture: radio 2 DETECTIONS 4, expected 2 at 28233.684 ns
    BENCH FAIL 2 errors in test puncture

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - ``radio-mut-33``
     - ``signoff run signoff/cca_radio.toml --only
       lock,design,bench,coverage,mutants`` on 052d0ec
     - PASS; 28 of 30 and 18 of 20, 26 of 30 and 18 of 20 by ``cca_tb``
       alone; survivors 6, 28, 91, 97
   * - ``ci-33``
     - ``.ci/run`` on a clean clone of 052d0ec with an empty HOME
     - pass in 22 min 42 s
   * - ``radio-bench-33``
     - as ``radio-mut-33``, with the ``puncture`` case (517567a)
     - PASS; 28 of 30 and 19 of 20, 26 of 30 and 19 of 20 by ``cca_tb``
       alone; survivors 6, 28, 91; coverage 100%; ``cca_tb``'s runs
       38.8 s of simulation
   * - ``top-bench-33``
     - ``signoff run signoff/cca_top.toml --only
       lock,design,bench,coverage,mutants`` on 517567a
     - OPEN on mutants alone: 25 of 30 and 17 of 20, the same survivors
       (2, 9, 10, 19, 26; 102, 106, 109); coverage 100%; the runs 64.1 s
       of simulation
   * - ``ci-33b``
     - ``.ci/run`` on a clean clone of a3a7004 with an empty HOME
     - pass in 26 min 5 s
   * - ``radio-low-33``
     - as ``radio-mut-33``, with the ``low_levels`` case (b3c5ec5)
     - PASS; 30 of 30 and 19 of 20, 26 of 30 and 19 of 20 by ``cca_tb``
       alone; survivor 91 alone; ``cca_tb``'s runs 36.2 s of simulation
   * - ``square-carry-33``
     - ``make square-carry`` on b3c5ec5
     - pass: level 3, bit 11 changes none of 2,048 squares; level 2 changes
       22
   * - ``ci-33c``
     - ``.ci/run`` on a clean clone of f66056d with an empty HOME
     - pass in 22 min 44 s
