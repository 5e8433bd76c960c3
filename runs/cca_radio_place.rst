cca_radio through placement
===========================

Four runs of ``make radio-place`` on the RTL as it landed between 23:00 and
00:50, each followed by ``flow/lib/report_placed.tcl`` (mode F, slow
corner, 5% OCV, 3% setup uncertainty, ideal clocks, placement parasitics),
``scripts/check_floorplan.tcl`` and ``signoff run --early`` on the placed
database. They ran on the working tree while the RTL was landing, so
none is tied to a commit and the runs are named by time.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Cells
     - Area (um2)
     - Utilization
     - SLVT
     - WNS / TNS (ps)
     - Hold (ps)
   * - 1 (23:25)
     - 115.6 x 116.4
     - 47,704
     - 6,693
     - 52.1%
     - 20.8%
     - +53.7 / 0
     - -8.0
   * - 2 (23:59)
     - 120.0 x 121.2
     - not reported
     -
     - 54.5%
     -
     -
     -
   * - 3 (00:12)
     - 118.3 x 119.3
     - 51,474
     - 7,611
     - 56.3%
     - 37.5%
     - +174.8 / 0
     - -3.5
   * - 4 (00:56)
     - 139.6 x 122.9
     - 64,306
     - 9,551
     - 57.9%
     - 0.0%
     - +191.6 / 0
     - +9.8

Hold is with ideal clocks and is repaired after the tree. Overflow and DRC
counts need global and detailed routing, which these runs do not reach.

Unconnected supplies (run 1)
----------------------------

The flow's own gate stopped the first run::

   [WARNING FLW-0920] 2756 supply pins are unconnected
   [ERROR FLW-0921] 1 flow checks failed; see above.

The pins belonged to the port and repair buffers that placement adds
(``u_fifo/place4906 BUFx5_ASAP7_75t_L VDD``), which no stage connects
before routing. ``flow/lib/supplies.tcl`` now runs ``global_connect`` after
detailed placement, and run 3 passed the gate.

Scan replacement time
---------------------

The first version of ``flow/lib/scan_replace.tcl`` asked the timer for each
flop's clock between edits, so every lookup searched again: the floorplan
step ran for over five minutes at 350% CPU before it was stopped. Looking up
all clocks before the first edit brought the step back to about 40 s for
9,743 flops.

SLVT cap (run 3 to run 4)
-------------------------

Synthesis maps 33 to 43% of the cells to SLVT, against a cap of 28%. In run
3 every path still had 175 ps of slack, so ``flow/lib/vt_cap.tcl`` now
swaps each SLVT cell whose output has 100 ps of setup slack to its LVT twin
after placement repair (same footprint, no new legalization). In run 4 that
was every SLVT cell::

   [INFO FLW-0930] SLVT cells: 24262 of 56714 (42.8%) before, 24262 swapped to LVT, 0.0% after.

and the worst path is still the output budget of ``hist_wdata``::

   Startpoint: u_autocorr/hist_wdata[41]$_DFF_P_
   Endpoint: hist_wdata[41] (output port clocked by core_clk)
                                228.1   data arrival time
                                191.6   slack (MET)

A first attempt with ``repair_timing -recover_power 100`` had not finished
after 25 minutes and was dropped.

Outline
-------

``flow/lib/outline.tcl`` sizes the partition from the synthesized area, so
each RTL change moved the outline. With a placement growth of 1.08 run 1
ended at 52%, with 1.02 run 3 at 56% and with 0.98 run 4 at 57.9%, which is
too close to the 58% target for a moving RTL. The factor is now 1.0.

Checks on run 4
---------------

``scripts/check_floorplan.tcl``::

   PASS  routing_layer: MAX_ROUTING_LAYER is M5, target M5
   PASS  pin_layers: 0 signal pins above M5
   PASS  utilization: 57.9% of 16593 um2 (139.64 x 122.85 um die), target 58% at most
   PASS  pin_sides: 0 pins on the wrong side , 0 unplaced
   PASS  scan_chains: 9743 of 9743 scan flops on chains

Chains 0 to 2 hold 2,940, 2,940 and 2,939 flops on core_clk and chain 3 924
on rx_clk; the 12 synchronizer first stages stay plain flops.
``signoff run signoff/cca_radio.toml --early`` gave SIGNOFF PARTIAL with
lock, placement (taps), constrained, exceptions and sdc passed in F, E and
shift.

The same script was run once on a scratch copy of run 2's database with
``rx_data[0]`` moved to the east edge and one scan input cut::

   FAIL  pin_sides: 1 pins on the wrong side {rx_data[0] (east, not west)}, 0 unplaced
   FAIL  scan_chains: 7742 of 7794 scan flops on chains {chain 0 ends at 0 scan inputs after 2239 flops}
   check_floorplan cca_radio: 2 checks failed

with exit status 1.

Crossings
---------

``signoff run signoff/cca_radio.toml --only crossings`` on run 4 first
found two crossings without an entry::

   u_fifo.write_bin[4] (rx_clk) to u_fifo.u_write_gray_sync.meta[4] (core_clk)
   u_fifo.write_held (rx_clk) to u_fifo.u_write_held_sync.meta (core_clk)

Synthesis merges the top bit of the Gray and binary write pointers, which
are one register, and the FIFO had gained a hold level since the
configuration was written. With both listed, crossings passed 8 of 8 items
in F and E.

Not checked
-----------

Clock tree, routing, the clock-domain membership of each chain (the
stitcher takes it from the timer, the check does not repeat it), and the
timing of modes E and shift beyond the early run's constraint checks.
