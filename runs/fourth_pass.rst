Fourth pass: the ECO before detailed routing, both levels to GDS
=================================================================

The fourth pass ran ``make signoff NUM_CORES=14`` on a clean clone with an
empty build folder. It started at 15:47 from commit be90647, and its ECO
and top stages followed the commits pulled into that clone before they
began. Against the third pass it changed these things:

* The timing ECO runs between global and detailed routing, on the global
  route's parasitics, one corner a session (``flow/lib/eco.tcl``), and the
  detailed router then routes the repaired design once. On the routed
  database the router, started again in a session of its own, took every
  kept wire for a violation: its first iteration on the third pass's
  partition counted 1.28 million, also with the guides of every unchanged
  net removed, and ended in broken nets and a crash.
* Synthesis maps arrays to registers word by word before the synth script
  (``flow/lib/memory_early.tcl``). The script's memory passes had joined
  the words of an array written at constant addresses into wider ones, so
  the final netlist's registers carried other names than the RTL's. The
  partition then had 58,810 cells after synthesis (59,271 before).
* The ECO's F sessions set the 0.32 ns slew limit at every corner and run
  ``repair_design`` with a slew margin. The partition also capped fanout
  at 32.
* The top's tree hook puts a buffer halfway between the root chain's end
  and the cfg_clk divider, whose clock pin had a 101.7 ps edge over 120 um
  of bare wire.

The run went in three invocations of ``make signoff`` in the same clone,
and a last top ECO session by hand. The first built the partition and its
sign-off, then stopped in the top's first ECO session on ``reset_path``,
which OpenSTA lacks (commit baaec3f reads the top's F constraints in its
ECO sessions instead). The ECO stages became file targets in the same
commit, and the second invocation went on from the top's ECO, routed the
top and signed it off (below). Its merge of the top's GDS stopped on the
empty ``cca_radio`` cell. Commit ad0bb1a then changed the top's ECO (supply
pins of the tree hook's buffers, scan ports off case analysis for the slew
repair, margins of 60 ps for hold and 30 ps for setup) and merged the
partition's GDS. The third invocation ran the partition's sign-off again
and the top's first two ECO sessions. Its fast session took 16,419
endpoints into hold repair at 60 ps and was stopped. Commit 0d7c3a4 gave
that session 25 ps, and it was run by hand with the Makefile's own
command, followed by the stock detailed route, final report and GDS.

Partition
---------

Stages (partition, 14 threads): synthesis to global route in 16 minutes,
ECO sessions of about 1 minute each, detailed route 16 minutes 45 seconds
with 0 violations, fill, final report and GDS 3 minutes.

.. list-table:: ECO sessions, global route's parasitics
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After
   * - F at SS
     - setup +69.95 ps, hold +21.70 ps
     - 601 buffers on 382 nets over the fanout cap, setup repair of 11
       endpoints
     - setup +24.92 ps, hold +21.62 ps
   * - shift at SS
     - hold -29.82 ps (52 endpoints)
     - 85 hold buffers
     - hold +4.96 ps
   * - F at FF
     - hold +12.21 ps
     - none
     - hold +12.21 ps

``signoff run signoff/cca_radio.toml --record`` on the routed partition
(16:57 to 17:13): SIGNOFF FAIL, 24 passed; record failed only on its stale
pending row, and slack and electrical are open. rtl and structure now pass.
runs/signoff.csv holds its figures. The second invocation's own
``signoff run signoff/cca_radio.toml`` (17:35 to 17:51) gave SIGNOFF OPEN,
25 passed, with only slack and electrical open, both in ``tb/pending``, and
the record within its 2%. Routing had 0 opens, shorts and rule violations,
DRC and LVS passed, static IR drop was 0.35% on VSS and 0.31% on VDD, and
the clock slew was at most 15.8 ps against 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass, before its ECO
     - Fourth pass
   * - setup slack, F at SS
     - +109.0 ps
     - +44.6 ps
   * - hold slack, F and E
     - met at every corner
     - met at every corner
   * - hold slack, shift
     - -29.2 ps at SS (52 endpoints)
     - -5.1 ps at FF, -0.9 ps at TT (``rx_valid`` to
       ``u_fifo/input_valid``, 17 endpoints at FF), met at SS
   * - worst slew against 0.32 ns
     - 0.332 ns at SS (28 pins), 98 pins at FF
     - 0.357 ns at SS (73 pins, ``u_fifo/_7689_/A2``), none at TT and FF
   * - rtl
     - 32 outputs, 2,077 registers differ
     - passes
   * - power on the workload
     - 32.4 mW
     - 32.5 mW

The slew misses sit behind BUFx2 buffers that the fanout cap put on 32
loads across 36 um (``u_fifo/fanout12655``). The global route's estimate
had found one slew violation. The shift-mode hold miss at FF is on the
stream's valid input, which the ECO's shift session repaired at SS only.

Figures line of the run::

   bench_sample_rate_msps=640 bench_busy_latency_ns=2008 bench_lost_samples=0 bench_decode_cycles=323
   synth_cells=58810 die_area_um2=17275 core_area_um2=16711 cell_area_um2=9231 wire_length_um=2.2109e+05
   power_mw=32.454 period_ns=0.893 setup_slack_ns=0.044616 hold_slack_ns=-0.005053 timed_endpoints=57960
   exceptions=20 excepted_endpoints=296 max_delays_ns=12.679

Top
---

.. list-table:: ECO sessions, global route's parasitics
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After
   * - F at SS
     - setup -21.45 ps, hold -207.19 ps
     - 119 buffers on 75 nets and 17 resized for 89 slew violations,
       setup repair of 28 endpoints, 321 hold buffers
     - setup -0.83 ps, hold +10.92 ps
   * - shift at SS
     - hold -86.67 ps (102 endpoints)
     - 220 hold buffers
     - hold +6.84 ps
   * - F at FF
     - hold -28.48 ps (73 endpoints)
     - 3 buffers for 6 slew violations, 103 hold buffers
     - hold +4.64 ps

The tree's setup repair stopped at -118.1 ps on
``u_axi_regs/read_snapshot[1]`` with the flow's constraints, where
``scan_en`` is left free. With the F constraints the ECO's first session
started from -21.45 ps.

Top routed without the partition's GDS (second invocation)
-----------------------------------------------------------

The top's detailed route took 34 minutes (14 threads) to 0 violations.
``signoff run signoff/cca_top.toml`` on it (18:16 to 18:33): SIGNOFF FAIL,
17 passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -44.4 ps at SS (``u_history3/wr_addr`` to the engine's
       ``newest_word``, 13 endpoints); hold -42.2 ps at SS in F
       (``u_radio0/det_corr_im[4]`` to the port register, 299 endpoints),
       -46.9 ps at FF in shift (``s_axi_araddr[3]``)
   * - electrical
     - ``scan_mode`` from one BUFx4 over 400 um, 1.216 ns at the scan
       muxes (9 pins at SS)
   * - clocks
     - slew 74.2 ps against 60 ps at ``gen_engine0.u_engine0/capture_re[1]``
       (5 pins at TT)
   * - grid, ir
     - 38 supply pins of the tree hook's dont-touch buffers on no net
   * - drc, lvs
     - no GDS (the merge stopped on the empty ``cca_radio`` cell)
   * - structure
     - AXI4-Lite response bits and address and data bits not yet listed
   * - rtl
     - 1,270 of 8,668 registers' next states and 38 macro inputs differ,
       in the engine (not diagnosed)
   * - size
     - 52,028 cells without buffers and ties, against 51,000
   * - mutants
     - 24 of 30 (80%), 17 of 20 in control
   * - passed
     - placement, equiv, design, bench, coverage, parasitics, corners,
       crossings, macros, gatesim, power, routing, constrained, exceptions,
       sdc, goals, lock

The project's own checks on the same data: SLVT 0.61% in the partition,
2.77% at the top and 1.05% over the block; channels 6.18 to 6.23 um;
keep-out free of cells and of routing; the partition's utilization 55.6%
against 58 to 60% (miss). Scan chains traced and shifted in the partition
(4 chains, 3,180 shifts) and traced at the top (20 chains). Flat timing
found no SPEF, since sign-off names it ``SS.spef`` and ``FF.spef``
(commit f1ebfd9 reads those names).

Top with the second ECO and the partition's GDS
-----------------------------------------------

.. list-table:: ECO sessions of commits ad0bb1a and 0d7c3a4
   :header-rows: 1

   * - Session
     - Before
     - Repair
     - After
   * - F at SS, hold margin 60 ps, setup margin 30 ps
     - setup -21.45 ps, hold -207.19 ps
     - 147 buffers on 100 nets and 19 resized for 114 slew violations,
       setup repair of 151 endpoints (+30.9 ps), hold repair of 5,246
       endpoints
     - setup -17.19 ps, hold +33.58 ps
   * - shift at SS, 60 ps
     - hold -76.18 ps (136 endpoints)
     - 341 hold buffers
     - hold +57.55 ps
   * - F at FF, 25 ps
     - hold -7.95 ps
     - 4 buffers for 7 slew violations, 1,622 hold buffers
     - hold +22.28 ps

The detailed route ended with 0 violations at 19:51, and the GDS merged
with the partition's. ``signoff run signoff/cca_top.toml`` (19:52 to
20:21): SIGNOFF FAIL, 22 passed (structure, grid, electrical, drc and lvs
now among them); failed rtl, ir, slack, clocks and record; open mutants,
size and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -111.3 ps at SS (``u_axi_regs/read_snapshot[17]`` to
       ``s_axi_rdata[29]``, 15 endpoints, -431 ps in all); hold -1.2 ps in F
       (3 endpoints), -11.4 ps at FF in E (``u_enable_eco`` to the clk_eco
       gate), -17.9 ps at FF in shift (``s_axi_araddr[2]``, 55 endpoints)
   * - clocks
     - 82.1 ps against 60 ps at ``gen_engine0.u_engine0/capture_re[1]``
       (6 pins at TT)
   * - ir
     - VDD 10.3% against 2% (72.3 mV at ``u_fft_mem0``); the VSS source at
       M9 (206.08, 50.0) lies on no VSS wire
   * - rtl
     - 1,270 of 8,668 registers and 38 SRAM inputs in the engine differ
       over random states; equiv and gatesim pass
   * - record
     - no row for cca_top in runs/signoff.csv
   * - power
     - 214.6 mW on the workload

Figures line of the run::

   bench_sample_rate_msps=640 bench_busy_latency_ns=2008 bench_lost_samples=0 bench_decode_cycles=323
   synth_cells=56616 die_area_um2=1.0671e+05 core_area_um2=1.0516e+05 cell_area_um2=9056.5
   wire_length_um=5.0156e+05 power_mw=214.55 period_ns=0.893 setup_slack_ns=-0.1113 hold_slack_ns=-0.017887

Own checks on the final layouts (``make check-layout scan-shift
four-state`` and ``make flat-timing``, run by hand after the sign-off):

* check-layout: SLVT 0.61%, 2.57% and 1.04%; channels 6.18 to 6.23 um;
  keep-out clean; partition utilization 55.6% against 58 to 60% (FAIL).
* scan-shift: PASS, 4 chains in the partition and 20 at the top, 3,180
  shifts each.
* four-state: PASS.
* flat timing: F at SS setup -111.3 ps, hold -746.8 ps (-158 ns in all);
  F at FF hold -476.5 ps. Neither level shows these hold misses alone, and
  the cause is not found. cfg_clk_out leads its port registers by 66.6 ps
  (limit 30). MAC and AXI4-Lite port slacks pass, the ACS loop has
  +43.4 ps, cfg_clk insertion is 325.8 ps and rx_clk 162 ps. core_clk
  insertion was not measured: the script found no clock mux output.
* phase-rtl: PASS. phase-routed was still simulating after 20 minutes and has no result.

CI
--

``.ci/run`` on a clean clone with an empty HOME and ``CI=true``: status 0
in 1,593 s on commit 040ccf6 (``ci-5``), and in 3,838 s on commit 0d7c3a4
at low priority beside the top's detailed route (``ci-6``).
