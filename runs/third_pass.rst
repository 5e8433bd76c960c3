Third pass: make signoff on a clean clone, stopped at the partition's ECO
========================================================================

The third pass ran ``make signoff NUM_CORES=10`` on a clean clone of commit
dc005a0, started at 10:43, with an empty build folder. It changed three
things in the flow against the second pass:

* Before ``repair_design`` (``flow/lib/port_buffers.tcl``), the scan ports
  that ``buffer_ports`` passed over get input buffers, and ``scan_en`` is
  left free, so that the repair builds its fanout tree. In the partition,
  ``scan_en`` (9,693 loads), ``scan_in[0]`` to ``scan_in[3]`` and
  ``scan_mode`` got buffers, and the repair added 157 buffers on 5 nets.
* The partition's stream scan mux is taken off the core_clk net during the
  tree (``flow/cca_radio/clock.tcl``), so that the tree builder no longer
  treats it as a macro and delays it by 12 buffers. It goes back on
  ``clknet_0_core_clk`` after the tree.
* The ECO gets a session in the shift mode and a hold margin of 5 ps.

The partition reached its routed GDS in 43 minutes: synthesis 1.5 minutes,
the tree 2 minutes (6,610 hold buffers), global route 3 minutes with no
overflow, detailed route 20 minutes (10 threads) with 0 violations.

The ECO's slow session then repaired 2 hold endpoints (4 nets changed) and
its detailed route stopped with ``checkConnectivity break`` on 3,357 nets
that the ECO had not touched, and a segmentation fault (status 139 at
11:31). ``make signoff`` stopped there, so the top was not built in this
pass. The same fault ended a trial of the ECO's shift session on the second
pass's routed partition (842 hold buffers, 1,106 nets changed).

Partition sign-off before the ECO
---------------------------------

``signoff run signoff/cca_radio.toml -D variant=base`` on the third pass's
routed partition, with the ``[[allow]]`` entries and the reset's sync flag
of commit 7adfa0f (all checks, 14:29 to 14:41): SIGNOFF FAIL, 22 passed;
failed structure (only its stale pending row), open rtl, slack, electrical
and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - setup slack, F at SS
     - +85.7 ps
     - +109.0 ps
   * - hold slack, F and E
     - +1.3 ps at FF, -3.3 ps at SS
     - met at every corner
   * - hold slack, shift at SS
     - -273.8 ps, 60 endpoints
     - -29.2 ps, 52 endpoints (``rx_data`` to ``u_fifo/input_data``)
   * - removal, shift
     - -206.5 ps
     - met
   * - worst slew, F at SS
     - 495.7 ns (``scan_en``, 9,694 pins)
     - 0.332 ns against 0.32 (28 pins, ``u_autocorr/_13442_``)
   * - structure
     - 2 constant outputs, 12 unread inputs
     - passes
   * - power on the workload
     - 32.5 mW
     - 32.4 mW

Figures line of the run::

   bench_sample_rate_msps=640 bench_busy_latency_ns=2008 bench_lost_samples=0 bench_decode_cycles=323
   synth_cells=59271 die_area_um2=17366 core_area_um2=16801 cell_area_um2=9230.7 wire_length_um=2.157e+05
   power_mw=32.396 period_ns=0.893 setup_slack_ns=0.10902 hold_slack_ns=-0.029195 timed_endpoints=57954

The ``rtl`` failure stands as before (32 outputs, 2,077 registers). Reading
``points.txt`` of the second pass's run points to register names rather
than logic. The synthesized netlist names each 16 x 22 ``context_sum``
array as two 176-bit words (``context_sum[0][0..175]`` and
``context_sum[1][0..175]``), where the RTL reader names 16 words of 22 bits.
The check then pairs different registers that share a name. The
``hist_wdata[63:32]`` registers appear only in the RTL, which fits a merge
with equal registers. No run has confirmed this yet.

Top clock hook, tried on the second pass's placement
----------------------------------------------------

The top's tree hook was tried on the second pass's placed top in a scratch
folder (``do-4_1_cts``). It delays the cfg_clk scan mux's scan input by the
chain length plus eleven buffers. With placement estimates, shift hold from
cfg_clk to core_clk registers went from -432.4 ps to -143.9 ps with 14
buffers (before the tree's repair). Moving the divider beside the chain's
end as well took the tree's setup repair to -513.4 ps on
``u_axi_regs/read_snapshot[5]`` (it had stopped at -152.3 ps). Hold repair
then stopped after 612 buffers, so the move was taken out again.

Without the move (commit ade61ce), the same trial's setup repair stopped at
-144.8 ps on ``u_axi_regs/read_snapshot[5]`` (61 endpoints; the second pass
stopped at -152.3 ps), and hold repair reached its margin with 7,110
buffers. With the shift constraints and placement estimates, the worst
shift hold of that tree is -139.5 ps (``scan_in`` to
``u_clock_ctrl/u_cfg_sync/q[4]`` SI), then -102.9 ps from core_clk to
cfg_clk registers (``u_axi_regs/s_axi_rdata``), against -432.4 ps for the
second pass's tree. Those are left to the ECO's shift session.

CI
--

``.ci/run`` on a clean clone of commit 7adfa0f with an empty HOME and
``CI=true``: status 0 in 23 minutes 30 seconds (run ``ci-4``).
