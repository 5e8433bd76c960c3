Tenth pass: the partition's models derated early for hold at the top
====================================================================

The ninth pass left flat timing failing hold at FF by 5.8 ps on paths from
the partitions, which the top's own timing held at +1.2 ps: the partition's
timing views carry one table per arc, written by ``write_timing_model`` from
the late path, and the top timed hold against it. The tenth pass closes the
top again with an early derate on those views in the top's SDCs.

The run is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean
clone with an empty build folder, started at 02:25 on e907aa4. It stopped
after 1 h 04 min 51 s in the top's first ECO session (below). The fix,
31813a1, changes only ``flow/cca_top/clock.tcl``, the top's tree hook, which
no stage before the tree reads. The clone was fast-forwarded to 31813a1, the
top's tree, global route and ECO outputs were deleted
(``base/4_1_cts.odb``, ``4_cts.*``, ``5_1_grt.*``, ``route.guide``,
``eco/``), and the same command was started again at 03:48; make found
synthesis, floorplan and placement of both levels and the partition's whole
flow up to date and went on from the top's tree. It ended at 06:41
(2 h 52 min 12 s, peak 27.2 GB in the top's detailed routing), with make
failing on the top's sign-off alone (rebuilt views, as expected). The
partition came out bit for bit as in the seventh to ninth passes (the same
``6_final.v``).

Changes against the ninth pass
------------------------------

- Early derate on the partition's views in the top's SDCs (e907aa4):
  ``set_timing_derate -cell_delay -early`` on the ``cca_radio`` lib cell,
  0.88 at FF and 0.87 at TT and SS, in place of the global 0.95, the corner
  read from the view's library name. The values are 0.95 times the least
  ratio of early to late arrival from core_clk at the partition's outputs,
  rounded down, from the partition alone on the ninth pass's signed-off
  layout (run ``radio-early-9``)::

      RATIO FF 0.9275 scan_out[3] 223.1 240.6 0.9519 177
      RATIO TT 0.9247 scan_out[3] 274.8 297.2 0.9499 177
      RATIO SS 0.9185 hist_wdata[55] 347.4 378.2 0.9431 177

  (corner, least ratio, its output, early and late arrival in ps, median,
  outputs). ``scripts/early_ratio.sh`` (``make early-ratio``, one of the own
  checks) measures them again on the signed-off partition and fails when an
  SDC's value exceeds 0.95 times the ratio; it was seen to fail on
  ``tests/cases/early_ratio_high_derate`` (0.93 at FF)::

      DERATE FF 0.93 at most 0.8811 (0.95 x 0.9275) FAIL
      EARLY_RATIO FAIL

  Before the run, the ninth pass's layout was timed by sign-off with these
  SDCs (``--only slack``, run ``top-slack-derate-10t``): hold at FF then
  failed by 11.8 ps on ``u_radio3/det_corr_im[19]`` (247 endpoints), at TT
  by 8.1 ps (54), and passed at SS; the SDC checks (``sdc``,
  ``constrained``, ``exceptions``, ``corners``, ``levels``, ``clocks``)
  passed (run ``top-sdc-derate-10t``). In the hand-off SDCs, written at SS,
  the line names ``cca_radio_MODE_slow/cca_radio``; flat timing, where the
  partitions are netlists, finds no such library and derates nothing there.
- ``make signoff`` runs the own checks that do not read the top's sign-off
  layout beside the views and the top's sign-off, and flat timing and the
  mode-switch check side by side after it.
- The first buffer of the cfg_clk shift delay chain is no longer
  dont_touch (31813a1). In the first start the ECO's slew repair at SS in F
  stopped with::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock_ctrl/u_cfg_scan_mux/cfg_shift_delay_07835/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net2888

  ``net2888`` is the scan_clk net from a repair buffer at (143.0, 138.0) um
  to the chain's first buffer at (172.9, 245.7) um and to the core_clk scan
  mux at (103.9, 253.5) um; in F scan_clk is no clock, so the ECO repairs
  it as data, and the resizer cannot buffer a net in front of a dont_touch
  load. The tree hook now leaves the chain's first buffer (the one whose
  input is not a chain net) without dont_touch, and stops unless exactly
  one is so left. In the run it reported::

      u_clock_ctrl/u_cfg_scan_mux/u_mux/B1: 18 buffers for a root delay chain of 7, all but u_clock_ctrl/u_cfg_scan_mux/cfg_shift_delay_07835 dont_touch

The run
-------

cca_radio: SIGNOFF PASS with 28 checks, as in the ninth pass (setup +103.3
ps, hold +6.7 ps)::

    SIGNOFF PASS cca_radio: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

and under the release bars on the same layout after the run
(``signoff run signoff/cca_radio.toml --release``, run ``radio-release-10``)::

    SIGNOFF PASS cca_radio: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The top's tree stage inserted 6,165 hold buffers (5,766 in the ninth pass),
its two corners loaded, so with the derate at 0.87. The ECO at global route
started from -17.8 ps of setup at SS (-11.3 ps in the ninth pass) and
inserted 5,372 hold buffers at SS in F (5,174), 636 at SS in shift (647),
1,183 at FF in F (1,182), 15 at FF in E (21) and 199 at FF in shift (204);
at FF in F it started from +6.1 ps of hold (+5.8 ps in the ninth pass). The detailed router needed 33 iterations and
1 h 21 min 43 s (nine and 31 min in the ninth pass)::

    22682 4969 3815 1420 1062 1030 961 917 699 556 203 147 57 50 50 49 45 45 31 30 26 22 21 21 20 12 11 11 5 5 5 5 0

Its fifth iteration's report put 1,002 of its 1,030 violations in one
20 um tile at x 140 to 160 um, y 160 to 180 um: the channel between
``u_radio1``'s east edge (140.8 um) and ``u_history1``'s bank 0 west pin
edge (152.9 um). The ECO's database holds 556 BUFx2 in x 140 to 156 um, y
165 to 182 um against 489 in the ninth pass, the hold buffers of the paths
from the partition's history outputs to the bank.

The routed top met setup by 6.6 ps at SS in F, and the threshold ECO made
351 cells faster for +19.2 ps. Its hold sessions at FF took 5 capturing
flops and 2 more cells slower in F, none in E, and 67 flops and 9 cells in
shift (margin 8 ps); the flow's estimate then read hold at +4.2 ps in F and
E and +4.9 ps in shift.

The top's sign-off in the run failed on its rebuilt views alone, which
``views/cca_top`` still held from the ninth pass::

    SIGNOFF FAIL cca_top (not signed off): 28 passed; failed: rebuilt; open: mutants; not applicable: frozen, antenna, faults, record

With the run's views committed (b93607a), a second sign-off of the same
layout (``signoff run signoff/cca_top.toml --record``, out of the run, run
``top-route-10b``) gave::

    SIGNOFF OPEN cca_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

Its figures: setup +19.2 ps at SS in F, hold +4.9 ps at FF in F and E
(``u_radio0/hist_wdata[30]`` to ``u_history0/req_wdata[30]``), +2.8 ps at
FF in shift (``s_axi_araddr[6]``), +13.7 ps at TT and +32.2 ps at SS; IR
1.80% (VSS) and 1.69% (VDD); clock slew 34.0 ps; DRC and LVS clean; 51,915
cells without buffers and ties. The mutant draw and verdicts are those of
the seventh to ninth passes (25 of 30, the same five survivors).

Flat timing
-----------

Flat timing passes in every mode and corner (``FLAT_TIMING PASS``)::

    FIGURE setup_wns_F_slow_ps 19.2 0 PASS
    FIGURE hold_wns_F_slow_ps 35.0 0 PASS
    FIGURE hold_wns_F_fast_ps 8.6 0 PASS
    FIGURE hold_wns_E_fast_ps 8.6 0 PASS
    FIGURE hold_wns_shift_fast_ps 2.9 0 PASS
    FIGURE hold_wns_shift_slow_ps 27.1 0 PASS
    FIGURE core_clk_insertion_F_slow_ps 579.1 600 PASS
    FIGURE core_clk_skew_F_slow_ps 85.8 100 PASS
    FIGURE cfg_clk_insertion_F_slow_ps 341.0 420 PASS

The worst hold path at FF in F is now inside the top's clock control
(``u_clock_ctrl/u_switch_rst_sync/sync_stage[1]`` to
``u_clock_ctrl/u_switch/reverting``, a removal check), no longer a path
from a partition. The forwarded clocks sit -20.4 ps (core_clk_out) and
-25.5 ps (cfg_clk_out) from their port registers at SS, the MAC ports have
+111.9 ps of setup and +69.9 ps of hold, and the paths into the ACS
registers +51.3 ps.

Own checks
----------

All passed: check-layout (utilization 59.3%, SLVT 0.58% partition, 1.63%
top, 0.81% block, channels 6.19 to 6.24 um, keep-out clean), scan shift (20
chains, 3,180 shifts), four-state on the RTL and the final netlists, the
phase check on the RTL and the routed netlists (5,739 core_clk edges,
shortest phase 446 ps), the early derate against the signed-off partition
(the three ratios above, unchanged), flat timing, and the mode-switch check
on the RTL and both routed netlists without delays (21 switches, worst
completion 31.2 ns, no sample lost or repeated).

Against the ninth pass
----------------------

=============================  ===================  ===================
Figure                         ninth pass           tenth pass
=============================  ===================  ===================
top setup at SS in F           +14.2 ps             +19.2 ps
top hold at FF                 +1.2 ps              +2.8 ps (shift), +4.9 ps (F, E)
top router iterations          9 (31 min)           33 (1 h 22 min)
flat hold at FF                -5.8 ps (FAIL)       +2.9 ps (shift), +8.6 ps (F, E)
flat hold at SS                +15.9 ps             +27.1 ps (shift), +35.0 ps (F, E)
flat core_clk skew             97.9 ps              85.8 ps
flat core_clk insertion        589.9 ps             579.1 ps
top IR drop                    1.80%                1.80%
top cell area                  9,023.6 um2          9,067.4 um2
cca_top verdict                OPEN (mutants)       OPEN (mutants)
=============================  ===================  ===================

After the run
-------------

``make ci`` failed on 937a9d1 (run ``ci-18``): in its early run the top's
sign-off has no partition views yet and stands a library named
``unbuilt`` in for them, and the SDCs stopped on its name, which gives no
corner. 7fa1494 gives such a library the table's least derate (0.87); the
values for named views are unchanged. The tenth pass's layout timed by
sign-off with those SDCs (``--only slack,sdc,constrained,exceptions,rebuilt``,
run ``top-sdc-7fa``) passed every item with the same slacks, and ``.ci/run``
on a clean clone of 7fa1494 with an empty HOME passed in 16 min 48 s (run
``ci-19``).

What failed or went unchecked
-----------------------------

- The top stays SIGNOFF OPEN on its mutants (25 of 30 against 26), as in
  ``tb/pending``; ``signoff run --release`` was not run on the top.
- The first start of the run stopped in the ECO (above); the record's run
  is the second start, from the top's tree stage on the same clone.
- The derate values rest on the ninth pass's partition layout, which the
  tenth repeats bit for bit; ``make early-ratio`` measures them again in
  every ``make signoff``.
- The router's tile at the history bank's pin edge needed 24 more
  iterations than in the ninth pass; its cause (the added hold buffers in
  the 12 um channel) was read from the reports, and no change was tried.
- The mode-switch check with SDF delays was not run (as in earlier passes).
