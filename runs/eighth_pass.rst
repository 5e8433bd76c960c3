Eighth pass: one unattended run
===============================

The seventh pass ended with the partition signed off and the top at SIGNOFF
OPEN on its mutants, but it was not one run: the threshold ECO got new steps
after the pass had routed the top. The eighth pass is one ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` on a clean clone of 7261240 with an empty
build folder, started at 16:19 and left alone to the end at 20:30 (4 h 11 min,
peak 27.3 GB). It carries two changes against the seventh pass's flow:

- The flow's partition views (``flow/lib/views.tcl``, the ones the top's flow
  and sign-off read) now read the SPEF before the SDC, as the hand-off views
  already did. The slow view's clock-to-output grew by 27.9 ps
  (``hist_wdata[10]``: 302.6 against 330.5 ps at the smallest load), which
  was taken for a fix and turned out to be the fault described below.
- The top's shift constraints count the data inputs' hold budget 10 ps early.
  The top alone puts its reference register (``u_timers/busy[62]``) at
  399.9 ps at FF, and flat timing puts its own (``u_mac_report0/mac_busy[8]``)
  at 393.6 ps, so flat timing reads every input 6.3 ps worse than the top.

Both were tried first on the seventh pass's routed top, with the final
report, port names and threshold ECO run again from its ``6_1_fill.odb``
(run ``top-vt-8t``). The top's timing passed (setup +13.2 ps, hold +5.5 ps
at FF in shift), and flat timing missed hold at FF in shift by 0.9 ps on
``s_axi_araddr[9]``, with F and E at +0.5 ps.

The run
-------

The partition came out bit for bit as in the seventh pass (the same
``6_final.v``), and its hand-off views equal the committed ones. Its
sign-off is SIGNOFF PASS with 28 checks: setup +103.3 ps, hold +9.4 ps at FF
(+6.7 ps in shift), IR drop 0.35%, utilization 59.3%, die 16,310 um2.

The top's ECO at global route found 5,060 hold endpoints at FF in shift and
inserted 5,193 buffers. Its detailed router went from 22,257 violations to
none in twelve iterations (42 min 56 s, 27.3 GB)::

    22257 3451 2593 232 87 78 78 6 6 2 2 0

The routed top missed setup by 14.2 ps at SS in F, and the threshold ECO made
311 cells faster for +14.8 ps. Its hold sessions found nothing under 4 ps in F
and E, and in shift took 16 capturing flops and one cell to RVT (+7.2 ps by
its own estimate). The top's sign-off in the run failed only on its rebuilt
views, since ``views/cca_top`` still held the seventh pass's, and stayed open
on mutants::

    SIGNOFF FAIL cca_top (not signed off): 28 passed; failed: rebuilt; open: mutants

With the run's views copied into ``views/`` (a96e95b), a second sign-off
of the same layout gave::

    SIGNOFF OPEN cca_top (not signed off): 30 passed; open: mutants

The mutant draw and verdicts are those of the seventh pass (25 of 30, the
same five survivors).

Flat timing
-----------

Flat timing failed hold at FF in every mode and core_clk skew::

    FIGURE core_clk_skew_F_slow_ps 103.0 100 FAIL
    FIGURE hold_wns_F_fast_ps -6.6 0 FAIL
    FIGURE hold_tns_F_fast_ps -341.9 0 FAIL
    FIGURE hold_wns_shift_fast_ps -6.6 0 FAIL
    FIGURE hold_tns_shift_fast_ps -359.2 0 FAIL

The worst path runs from ``u_radio3/u_autocorr/hist_wdata[10]`` through one
hold buffer into ``u_history3/req_wdata[10]``. The top's own timing holds the
same path at +8.0 ps. The difference is the partition's clock-to-output at
FF: the fast view gives 186.3 ps at 1.44 fF, where the seventh pass's view
gave 172.8 ps, while flat timing takes 162.2 ps from the partition's
``core_clk`` pin to its ``hist_wdata[10]`` driver with the 0.95 early derate
(170.7 ps without it). A view that is long at FF makes the top's hold repair
pad partition-launched paths too little, which is what flat timing shows.

The cause is the partition SDC's ``set_load 10`` on every output. Each arc's
table is indexed by the load on the pin, and ``write_timing_model`` also
counts the load that the SDC set, so every arc carried 10 fF twice. In the
view's own session the timer puts the longest path at 186.0 ps with the 10 fF
load and no derate, which is the model's figure at its smallest load. Written
with ``set_load`` dropped while the SDC is read, the same database gives 172.8
ps at FF and 302.6 ps at SS, the seventh pass's figures exactly. With the SDC
read before the SPEF, the load had not reached the nets that
``at_mean_arrival`` had already timed, so the older views were right by
accident. The 27 ps by which the sixth pass had read the flow's views as short
at SS matches this load (27.9 ps at SS). Setting ``set_load 0`` or a late
derate after the SDC changed nothing, because the nets keep the model from
their first timing. The hand-off views (``flow/views/timing_model.tcl``) read
the SPEF first, so the committed partition and top models of the seventh pass
had the same fault. Both view scripts now drop the SDC's port loads, like its
drivers (next section).

The skew grew because the partitions' registers now take core_clk earlier
(earliest register 472.3 ps against 486.9 ps), likely as the top's tree
builder balanced against the new view. This was not checked further. The
shift inputs also stayed short in flat timing. The top's own worst shift
inputs are ``scan_in[19]`` at +4.8 ps and ``s_axi_araddr[5]`` at +6.8 ps,
and flat timing reads them about 6.3 ps worse, since it applies the same
10 ps budget. The budget therefore moves both readings together and closes
nothing. The shift session's TNS is 17.3 ps more than F's, and the report
does not split it out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass, final top
     - Eighth pass
   * - cca_top sign-off
     - SIGNOFF OPEN on mutants, 29 checks pass
     - SIGNOFF OPEN on mutants, 30 checks pass (second sign-off)
   * - setup at SS in F
     - +13.2 ps
     - +14.8 ps
   * - hold at FF, F and E / shift
     - +0.92 ps / +0.92 ps
     - +7.2 ps / +4.8 ps
   * - IR drop, router violations, DRC, LVS
     - 1.80%, 0, clean, clean
     - 1.80%, 0, clean, clean
   * - die area
     - 102,297 um2
     - 102,297 um2
   * - flat timing hold at FF, F / shift
     - +1.8 ps / -1.0 ps
     - -6.6 ps / -6.6 ps
   * - flat timing core_clk skew
     - 91.3 ps
     - 103.0 ps
   * - not one run
     - ECO steps added and run again
     - one unattended run

Own checks
----------

check-layout passed (SLVT 0.58% in the partition, 1.65% at the top, 0.82% in
the block, utilization 59.3%, channels 6.19 to 6.24 um, nothing in the
keep-out). Scan shift passed on both levels (20 chains at the top, 3,180
shifts), four-state passed on the RTL and on the final netlists, and the phase
check passed on the RTL and on the routed netlists (5,739 core_clk edges,
shortest phase 446 ps). The mode-switch check passed on the RTL and on both
routed netlists without delays (21 switches, shortest phase 446 ps, worst
completion 31.2 ns, no sample lost or repeated). ``make signoff`` ended with a
failure status, since flat timing and the top's first sign-off failed. The own
checks after the top's sign-off ran while the view scripts in the clone were
being changed for the next section; none of them reads a timing view.

CI (``.ci/run`` on a clean clone with an empty HOME, at low priority beside
this pass) passed on 5814d5d in 25 min 5 s (``ci-13``) and on a4c9f4c in
33 min 14 s (``ci-14``), and on 094682f, with the fixed views and pending
rows, in 15 min 44 s (``ci-15``).

Views without the load
----------------------

Both view scripts now leave out the SDC's ``set_load`` while it is read
(a4c9f4c). Written again from the eighth pass's databases, the flow's fast
partition view and the hand-off models give ``hist_wdata[10]`` 172.8 ps at
FF and 302.6 ps at SS. The hand-off Liberty of both levels changed and was
committed (29dbe7b), and the partition's rebuilt check passes 13 of 13 on
it. Its sign-off does not read its own views, so its SIGNOFF PASS stands.

A third sign-off of the top, on the same layout with these views, passes
setup and the rebuilt views but now sees the hold misses that the layout
was closed without::

    fail hold/F/FF: -0.004759 ns (at least 0), u_radio2/hist_wdata[18] to u_history2/req_wdata[18]$_DFF_P_/D; 74 of 18702 endpoints miss, by 0.1459 ns in all
    fail hold/F/SS: -0.012854 ns (at least 0), u_radio1/det_count[10] to gen_port[1].u_port/det_count[10]$_DFF_P_/D; 65 of 18702 endpoints miss, by 0.3408 ns in all

E and shift read the same, and the sign-off ended::

    SIGNOFF FAIL cca_top (not signed off): 29 passed; failed: slack; open: mutants

These misses now stand in ``tb/pending`` as ``cca_top:slack:hold/*``, and
``signoff run --only slack`` with that row reads ``open: slack``. At FF
this is close to flat timing (-6.6 ps). At
SS flat timing's worst hold is +0.4 ps, so there the model without the load
reads partition outputs earlier than the partition drives them, by up to
13 ps on this path. At FF the model's figure matched the longest path in
the view's own session, which would make it late, not early, so we did not
find what sets the SS figure.

What comes next
---------------

The top must be closed again against the corrected views, from its
floorplan, since its hold repair at global route and its threshold ECO both
worked from the doubled load. The SS reading needs a look before that run:
if the slow model is early on some pins, the top's hold repair at SS would
pad them for nothing. The shift inputs need about 7 ps more hold in the top's
own reading than the threshold ECO can give by swaps. That takes either a
larger shift margin in the ECO at global route for paths from the ports or a
reference register that both readings share.
