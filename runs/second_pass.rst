Second pass: make signoff on a clean clone
==========================================

The second pass ran ``make signoff`` on a clean clone of the repository
(started at 06:11 on commit 45e2992, with the commits up to aacbbd4 pulled
in as they landed), 8 threads for the partition. Synthesis kept every module
and carried constants across them (``SYNTH_OPT_HIER``): the partition
synthesized to 59,271 cells (51,155 without buffers and ties, 588 tie cells)
and the top to 56,845 (52,173 without buffers and ties, 112 tie cells).

What ran by hand
----------------

The session's time did not allow the whole target to run unattended, so its
steps were driven as follows, and this record says which did not run.

* The partition ran through ``make signoff`` to its routed GDS
  (``radio-final``): 0 router violations after 46 minutes of detailed routing.
* The top was started beside it from the partition's tree views
  (``4_1_cts.odb``, one corner a session) and taken through ``finish`` with
  ``RADIO_VIEWS`` pointing at them: 0 router violations, GDS written.
* The partition's ECO ran its slow session (no setup miss, 3 hold
  endpoints, no net changed) and then its fast session (1,910 hold endpoints
  at FF with the flow's own extraction, 1,859 buffers, 6,324 nets to route
  again). The fast session then sat for 38 minutes in the incremental global
  route without output and was stopped. The partition was therefore signed
  off on its routed database before the ECO (``-D variant=base``), and the
  top's ECO did not run.
* The partition's views for hand-off were written from ``base/6_final.odb``
  with its extracted SPEF, one corner a session.

Partition sign-off
------------------

``signoff run signoff/cca_radio.toml -D variant=base`` (all checks, 11
minutes): SIGNOFF FAIL, 22 passed, failed rtl, structure, slack,
electrical and record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack F / E / shift at SS
     - +85.7 / +532.2 / +4,270.7 ps
   * - hold slack F and E at FF
     - +1.3 ps
   * - hold slack F at SS
     - -3.3 ps (``scan_in[3]`` to a FIFO scan input)
   * - hold slack shift at SS / FF
     - -273.8 / -159.3 ps (``rx_data`` to ``u_fifo/input_data``, 60 endpoints)
   * - removal in shift at SS
     - -206.5 ps (``core_rst_n`` to the FIFO's reset synchronizer)
   * - clock latency / skew (signoff's own figures)
     - 256 ps / 254 ps, clocks check passed
   * - utilization
     - 55.0%
   * - static IR drop
     - 0.28% (limit 1%)
   * - DRC, router violations, LVS
     - 0, 0, 7 of 7
   * - power on the workload
     - 32.5 mW
   * - mutants, coverage, gatesim, equiv, crossings
     - passed

The failures::

   fail slew/F/SS: 9694 pins over; worst u_fifo/entries[2][11]$_DFFE_PP_/SE 495.7 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": stat_lost[12], stat_samples[0]
   fail unread_input: 12 unread inputs ...: rx_data[0], rx_data[12], rx_data[13], rx_data[14], rx_data[1] and 7 more
   fail sync/core_rst_n: the design's JSON says "sync": true, but core_rst_n resets registers only asynchronously
   fail outputs: 32 of 174 outputs differ from the RTL: hist_wdata[32], hist_wdata[33], ...
   fail registers: 2077 of 9685 registers' next states differ from the RTL: u_autocorr.delta_power[17], ...

The slew failure is one net: ``scan_en`` reaches all 9,694 scan flops
unbuffered, because the flow's repair before the tree sees it held at 0 by
the functional mode's case analysis and leaves it alone. The ``rtl``
mismatch is not explained yet. The synthesized and final netlists are equal
(``equiv``) and the bench passes on both (``gatesim``), so the difference
lies between the RTL and the synthesized netlist, in states that the bench
does not reach; ``SYNTH_OPT_HIER`` is the first suspect, since it is new in
this pass. ``record`` has no ``runs/signoff.csv`` yet.

Own checks
----------

* ``scripts/scan_shift.sh radio`` on the routed partition netlist: SCAN SHIFT
  PASS.
* ``scripts/four_state.sh rtl``: FOUR STATE PASS.
* Not run on routed data: ``check-layout``, ``flat-timing``,
  ``scan-shift`` of the top, ``four-state`` of the netlists, ``phase-routed``
  (each needs the top's signed-off layout or ECO, which this pass did not
  reach).

Top
---

The tree hook moved the cfg_clk divider to the end of the root's delay chain
(``delaynet_31_core_clk``). Setup repair after the tree stopped at -152 ps
on ``u_axi_regs/read_snapshot[5]`` (cfg_clk to core_clk), so the divider's
place still does not balance the two trees in this pass. With the flow's
hold false paths between cfg_clk and core_clk, hold repair finished at its
margin (6,930 buffers). Global routing had no overflow and detailed routing
ended with 0 violations.

.. image:: cca_top_routed.png
   :width: 200

``signoff run signoff/cca_top.toml -D variant=base --only timing`` (the
partition as its views from ``base/6_final.odb``; 12 minutes): SIGNOFF FAIL,
5 passed (corners, constrained, exceptions, sdc, parasitics), failed slack,
clocks and electrical::

   fail setup/F/SS: -0.056197 ns ... gen_port[1].u_port/det_sub[0]$_DFF_P_/QN to u_alloc/gen_group[1].u_group/count[9]$_DFFE_PP_/D; 85 of 18780 endpoints miss
   fail hold/F/SS: -0.28358 ns ... scan_in[19] to u_clock_ctrl/u_cfg_sync/q[4]$_DFF_P_/SI; 694 of 18762 endpoints miss
   fail hold/shift/SS: -0.41031 ns ... u_axi_regs/cfg_sub_mask[39]$_SDFFE_PN1P_/QN to gen_port[2].u_port/cfg_sub_mask[7]$_DFF_P_/D; 1040 of 18477 endpoints miss
   fail slew/F/TT: 101.71 ps (at most 60), u_clock_ctrl/divider$_SDFF_PN0_/CLK; 4 of 8651 pins over
   fail slew/F/SS: 8582 pins over; worst gen_port[3].u_port/det_corr_im[12]$_DFF_P_/SE 1991 ns (at most 0.32)

The hold misses between cfg_clk and core_clk are the ones that the flow left
to the ECO, which did not run. The slew failure is the unbuffered
``scan_en`` again, and the divider's clock pin, hung at the end of the delay
chain, carries too much load for its buffer. The other checks of the top
(function, logic, layout, decks) did not run in this session.
