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

The run went in two invocations. The first built the partition and its
sign-off, then stopped in the top's first ECO session on ``reset_path``,
which OpenSTA lacks (commit baaec3f reads the top's F constraints in its
ECO sessions instead). The ECO stages became file targets in the same
commit, and the second ``make signoff`` went on from the top's ECO.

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
