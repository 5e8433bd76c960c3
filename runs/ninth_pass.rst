Ninth pass: the top closed against the fixed views
===================================================

The eighth pass's top had been closed against partition views that counted
the SDC's 10 fF output load twice; read with the fixed views (a4c9f4c,
29dbe7b) it missed hold on paths from the partitions (-4.8 ps at FF, -12.9
ps at SS). The ninth pass closes the top again from synthesis against the
fixed views, with two more changes found while the run was starting.

The run is one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean
clone with an empty build folder, started at 21:25 on 9606620. At 22:07 the
top's global placement was paused (SIGSTOP on its openroad process, 6 min),
the clone was fast-forwarded to 48bad3a, and the placement was resumed. That
commit changes ``flow/cca_top/clock.tcl``, which the top's tree stage reads
at 22:14, and ``scripts/flat_timing.*``, which run at the end; nothing that
an earlier stage had read changed. The partition came out bit for bit as in
the seventh and eighth passes (the same ``6_final.v``, hand-off views equal
to the committed ones). The run ended at 01:14 (3 h 50 min 35 s, peak
27.0 GB in the top's detailed routing), with make failing on the top's
sign-off and on flat timing.

Changes against the eighth pass
-------------------------------

- Partition views without the SDC's port loads (a4c9f4c), in the flow's
  views that the top's flow and sign-off read and in the hand-off views.
- A buffer of its own beside each partition's clock pin
  (``flow/cca_top/clock.tcl``, 48bad3a). In the eighth pass's flat timing
  the partitions' registers took core_clk 30 to 63 ps ahead of the top's at
  SS (means 789 to 822 ps against 852 ps); radio 2's earliest register set
  the 103.0 ps skew (778 against 881 ps). ``u_radio0`` and ``u_radio1``
  shared one net from a buffer 63 um from each pin, which gave both pins a
  200 ps edge. The partition's view is written with an ideal edge at its
  clock pin and has no slew axis, so at that edge the top read
  ``u_radio1/det_count[10]`` 13.4 ps earlier than flat timing (hold -12.9
  against +0.4 ps at SS). The tree hook now puts a BUFx12 3 um outside each
  pin and one more for every 25 ps by which the partition's registers (pin
  arrival plus the view's ``max_clock_tree_path``) lead the ungated top
  registers' mean. Tried first on the eighth pass's placement (run
  ``top-cts-clkbuf``): the pins' edges went from 299, 301, 88 and 45 ps to
  20 ps on the stage's estimate, and the partitions' estimated register
  arrivals from 846 to 875 ps to 876 to 893 ps against a top mean of
  887 ps. In the run the hook reported::

      u_radio0/core_clk: fed from net7825 through a buffer at 2.994 62.028, registers 32.9 ps ahead of the ungated mean 883.6 ps (insertion 198.8 ps), 1 more buffers
      u_radio1/core_clk: fed from net7825 through a buffer at 2.994 189.228, registers 32.4 ps ahead of the ungated mean 883.6 ps (insertion 198.8 ps), 1 more buffers
      u_radio2/core_clk: fed from clknet_leaf_0_net539 through a buffer at 2.994 316.38, registers 11.8 ps ahead of the ungated mean 883.6 ps (insertion 198.8 ps), 0 more buffers
      u_radio3/core_clk: fed from clknet_leaf_0_net539 through a buffer at 2.994 443.532, registers 11.6 ps ahead of the ungated mean 883.6 ps (insertion 198.8 ps), 0 more buffers

- Flat timing reads the top's hand-off SDCs of the same layout
  (``build/views/cca_top``, 48bad3a). With the project's SDC it had taken
  the reference register of every port budget at the mean clock arrival over
  both levels' registers, which at FF in shift sits 6.3 ps before the top's
  own reference, so flat timing timed every port against another contract
  than the one handed off. On the eighth pass's layout (run
  ``flat-handoff-8``) the shift session's hold TNS at FF fell from -359.2 to
  -341.9 ps, F's figure, with no shift input failing. The hand-off SDC leaves
  generated clocks without a period until they are updated, which first gave
  a 0 ps bound on the partitions' rx_clk to core_clk paths; the script now
  updates them and stops if the period is still 0. Each reference pin must
  be found in the netlist. Both were seen to fail on bad inputs
  (``tests/cases/flat_timing_no_handoff_sdc``,
  ``tests/cases/flat_timing_bad_reference``).

The run
-------

cca_radio: SIGNOFF PASS with 28 checks, as in the eighth pass::

    SIGNOFF PASS cca_radio: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The top's ECO at global route started from -11.3 ps of setup at SS (-21.0
ps in the eighth pass) and inserted 5,174 hold buffers at SS in F, 647 at SS
in shift, 1,182 at FF in F (1,403 in the eighth pass), 21 at FF in E and 204
at FF in shift. The detailed router went from 21,248 violations to none in
nine iterations (30 min 59 s, 27.0 GB)::

    21248 3452 2479 184 18 9 2 2 0

The routed top met setup by 5.9 ps at SS in F, and the threshold ECO made
293 cells faster for +14.2 ps (+14.15 by its own estimate). Its hold sessions
took 26 capturing flops slower in F at FF (+0.06 to +1.19 ps by its
estimate) and found nothing under 4 ps in E and shift.

The top's sign-off in the run failed on its rebuilt views, which
``views/cca_top`` still held from the eighth pass, and on the pending row
``cca_top:slack:hold/*``, under which nothing failed any more::

    SIGNOFF FAIL cca_top (not signed off): 27 passed; failed: slack, rebuilt; open: mutants; not applicable: frozen, antenna, faults, record
    fail pending/hold/*: nothing fails under the pending row cca_top:slack:hold/*: remove the row

With the run's views committed and the row removed (b4f7824), a second
sign-off of the same layout (``signoff run signoff/cca_top.toml --record``,
out of the run) gave::

    SIGNOFF OPEN cca_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

The mutant draw and verdicts are those of the seventh and eighth passes (25
of 30, the same five survivors).

Flat timing
-----------

Setup, the slow corner's hold and every clock figure now pass; core_clk
skew is 97.9 ps against 100 (103.0 ps in the eighth pass). Hold at FF misses
by 5.8 ps in every mode (-69.3 ps in all)::

    FIGURE hold_wns_F_fast_ps -5.8 0 FAIL
    FIGURE hold_tns_F_fast_ps -69.3 0 FAIL
    FIGURE core_clk_skew_F_slow_ps 97.9 100 PASS
    FIGURE hold_wns_F_slow_ps 15.9 0 PASS
    FIGURE setup_wns_F_slow_ps 14.2 0 PASS

The worst path runs from ``u_radio3/u_ctrl/det_corr_im[19]`` through three
hold buffers into ``gen_port[3].u_port/det_corr_im[19]``, which the top's own
timing holds at +1.2 ps. The new clock buffer's output is at 313.7 ps in
flat timing and at 314.8 ps in the top's. Flat timing reaches the partition's
output driver at 485.4 ps (0.95 early derate on every cell and wire), and
the top reaches the partition's pin at 492.6 ps through the view's arc,
176.8 ps after its own 0.95 derate (186.3 ps in the table). The data then
arrive 7.0 ps later in the top's timing than in flat timing, with the same
capture clock. At SS the top reads hold at +27.7 ps and flat timing at
+15.9 ps; the paths behind those two figures were not compared. The
partition alone in sta (the sign-off's FF SPEF, an ideal clock edge, no
derate) gives 178.7 ps on the early path and 187.1 ps on the late one: the
kit's pins have
capacitance ranges, and the late path takes the larger. ``write_timing_model``
writes one table per arc, from the late path, and the top times hold against
it. A view written with the derates set to 1, or from the sign-off's SPEF,
gives the same 186.3 ps, so neither the derate nor the extraction is the
cause. Over the partition's 177 timed outputs (the partition alone, 1.44 fF
on each) the early path is at worst 0.929 of the late one at FF (median
0.953, ``scan_out[3]``) and 0.918 at SS (median 0.943, ``hist_wdata[55]``);
the largest gaps are 17.4 ps at FF and 32.0 ps at SS. The fix, not run here,
is an early arc for hold: an early derate of about 0.87 (0.95 x 0.918) on
the partition's arcs in the top's SDC, as the SRAM views get one, or views
with early tables of their own. Flat timing would then need to leave that
line out, since its partitions are netlists.

As a check of that reading, the ninth pass's layout was timed by sign-off
(``--only slack``, run ``top-slack-derate-t``) in a scratch clone whose top
SDCs add ``set_timing_derate -cell_delay -early 0.87`` on the partition's
cell. The top's own timing then fails hold at FF on the same path as flat
timing, by 13.7 ps against flat timing's 5.8 ps (308 endpoints, -1.466 ns
in all), at TT by 8.1 ps (u_radio2/det_count[2]), and passes at SS. So 0.87,
sized for the worst
output at SS, is about 8 ps pessimistic on this path at FF, where its output
has a ratio of 0.949 (0.90 after the 0.95 derate). No layout was built with
the derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass (fixed views)
     - Ninth pass
   * - cca_top sign-off
     - SIGNOFF FAIL on hold, open on mutants
     - SIGNOFF OPEN on mutants, 29 checks pass (second sign-off)
   * - setup at SS in F
     - +14.8 ps
     - +14.2 ps
   * - hold at FF / SS, every mode
     - -4.8 ps / -12.9 ps
     - +1.2 ps / +27.7 ps
   * - router iterations, time
     - 12, 42 min 56 s
     - 9, 30 min 59 s
   * - IR drop, router violations, DRC, LVS
     - 1.80%, 0, clean, clean
     - 1.80%, 0, clean, clean
   * - clock slew
     - 36.5 ps
     - 33.8 ps
   * - flat timing hold at FF / SS
     - -6.6 ps / +0.4 ps
     - -5.8 ps / +15.9 ps
   * - flat timing core_clk skew, insertion
     - 103.0 ps, 580.8 ps
     - 97.9 ps, 589.9 ps

Own checks
----------

check-layout passed (SLVT 0.58% in the partition, 1.60% at the top, 0.80% in
the block, utilization 59.3%, channels 6.19 to 6.24 um, nothing in the
keep-out). Scan shift passed through the partition's 4 chains and the
block's 20 (3,180 shifts). Four-state passed on the RTL and on the final
netlists. The phase check passed on the RTL (5,737 core_clk edges) and on
the routed netlists (5,739 edges), shortest phase 446 ps. The mode-switch
check passed on the RTL and on both routed netlists without delays (21
switches, worst completion 31.2 ns, no sample lost or repeated; 23 min on
the netlists). Flat timing failed as above.

CI (``.ci/run`` on a clean clone of 2a11af5 with an empty HOME) passed in
19 min 56 s (run ``ci-16``), and on aa31d7e, the last commit but the
records, in 16 min 44 s (``ci-17``).

Not checked
-----------

- The early-arc fix for the partition's views has not been run.
- The run is one unattended ``make signoff`` only in the sense given above:
  the clone was fast-forwarded once while the top's placement was paused,
  before any stage read the changed files. A second clean run of the
  closing commit was not made.
- ``signoff run --release`` was not run on the top, since its mutants row
  stays open.
