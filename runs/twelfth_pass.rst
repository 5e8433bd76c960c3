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
passed every check that had ended when this record was written: lock,
placement, size, design, structure, bench, equiv, coverage, grid,
parasitics, electrical, slack, corners, power, gatesim, macros, ir, routing,
lvs, clocks, constrained, exceptions and sdc. Its rebuilt check failed,
since the top's views were not built, and its crossings check failed on
four crossings from ``u_radioN.stat_lost[12]``, now a constant output of
the partition's view. With those pins listed as static,
``--only crossings`` passed 12 of 12. The mutants stay open at 25 of 30.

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
   * - router iterations, time
     - 33, 1 h 22 min
     - 13, 1 h 44 min

Own checks on the new layouts: ``check-layout`` passed (utilization 59.4%,
SLVT 0.86% of the block, channels 6.19 to 6.24 um, keep-out clean),
``scan-shift`` passed on all 20 chains, ``four-state`` passed on the RTL and
the final netlists, ``early-ratio`` passed (partition above) and
``phase-rtl`` passed (5,739 core_clk edges, shortest phase 446 ps).

Not done in this pass: the top's hand-off views and so ``make
model-check`` and the top's rebuilt check; ``flat-timing``,
``phase-routed`` and ``switch-netlist`` were still running when the session
ended their runs, so the core_clk skew with the SRAM clock pins counted has
no figure yet. The sign-off's DRC and RTL checks had not ended either.

