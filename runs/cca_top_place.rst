cca_top through placement
=========================

One run of the top's flow through detailed placement at 01:00 on the RTL
with ``NUM_ENGINES`` = 1, with the four partitions as macros: the LEF
abstract and the slow, typical and fast views written from run 4 of
``cca_radio`` (see ``cca_radio_place.rst``), each view in a session of its
own. The die came from ``flow/lib/outline.tcl`` as 205.3 x 513.3 um, with
partitions of 139.6 x 122.9 um.

.. image:: cca_top_placed.png

Floorplan
---------

``flow/cca_top/floorplan.tcl`` placed the partitions at x = 6 um with
channels of 6.22, 6.22 and 6.17 um, the history banks 12 um east of them in
pairs beside each band (R0, pins on the west edge), the engine's two
``fakeram7_64x28`` and its ``fakeregfile_64x64`` at mid-height against the
east edge, and ``fakeram7_128x64`` above them. The 25 x 25 um northeast
corner lost its rows and got a placement blockage and routing blockages on
M1 to M7; the grid script keeps M5 to M7 out of it.

The first attempt stopped in the floorplan step::

   Error: floorplan.tcl, 117 can't read "core_x": no such variable

because ORFS sources the hook inside a procedure; the values that the
script's procedures share are now global.

Warnings left in the logs: ``PPL-0078`` (one MAC report's group of 66
pins did not fit the section it was first given and was spread further;
every MAC pin still lies in its radio's band) and 476 of ``PDN-0110`` (no M4 to M5 via where
an SRAM grid strap runs along a history bank's east edge).

Timing at placement
-------------------

Mode F, slow corner, 5% OCV, 3% setup uncertainty, ideal clocks. The first
report missed by 1,136 ps on paths from ``core_clk`` into each partition's
``rx_clk``: the partition's view turns its internal reset synchronizer into
a check against ``rx_clk``. The top's mode F and E constraints now bound
``core_clk`` to ``rx_clkN`` as a crossing, as the partition does, and the
report (on the same database) reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS / TNS
     - -140.9 / -7,741.9 ps
   * - worst hold (ideal clocks)
     - -804.2 ps
   * - cells / cell area
     - 60,040 / 8,099 um2
   * - flops (scan)
     - 8,653 (8,569 on chains 16 to 19)
   * - SLVT
     - 28.8% before ``vt_cap.tcl``, 0.1% after

The worst setup paths all start at the one core reset synchronizer, whose
output reaches every core_clk register of the top through a buffer tree of
seven stages::

   u_clock_ctrl/u_core_rst_sync/sync_stage[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   76.0
   place8896/Y (BUFx6f_ASAP7_75t_L)                                             691.9
   u_axi_regs/gen_radio_count[3].u_confirmed/value[13]$_SDFF_PN0_/D             975.0
                                                                              -140.9   slack (VIOLATED)

This needs a registered copy of the reset in each unit (the RTL), so that
the tree is split over two cycles; the flow cannot buffer 800 ps away.

The worst hold figure is ``scan_out[3]`` of ``u_radio0``, whose minimum
arrival through the partition's view is -843.5 ps, although the view's
clock-to-output table is 230 ps. This was not explained in the time
available and is open.

Checks
------

``scripts/check_floorplan.tcl`` passed every check (pin sides and bands,
partition stack, macro orientation and position, keep-out cells, rows,
blockages and supply shapes below M8, routing layers, and chains 16 to 19
with 2,753, 2,753, 2,751 and 312 flops). ``signoff run signoff/cca_top.toml
--early`` on the placed database gave SIGNOFF PARTIAL with lock, placement,
constrained, exceptions and sdc passed in F, E and shift, after two fixes
to the constraints: generated clocks on the forwarded clock ports, and
case analysis on ``clk_fast``, ``clk_eco`` and ``rx_clkN`` in shift.

Second run (01:50)
------------------

The top was placed again with the corrected constraints, on the RTL as it
stood at 01:38 and the same partition views. Synthesis mapped 25.0% of the cells to
SLVT and ``vt_cap.tcl`` swapped all of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - WNS / TNS (ps)
     - -140.9 / -7,741.9
     - -84.0 / -411.6
   * - worst hold (ideal clocks, ps)
     - -804.2
     - -804.2
   * - cells / cell area (um2)
     - 60,040 / 8,099
     - 62,604 / 8,367
   * - scan flops
     - 8,569
     - 8,587

The reset paths no longer lead. The worst paths now run between the scan
ports on the south edge and the northern partitions (``u_radio3`` to
``scan_out[12]``, -84.0 ps; ``scan_in[15]`` to ``u_radio3``, -50.1 ps),
which cross the whole 513 um die within half a core period in mode F. In
shift they have 10 ns. Either the scan ports get their own budget in F and
E or the chains get a flop near the south edge; this is open.
``check_floorplan.tcl`` and the early run passed again.

Not run: clock tree and routing.

Run 3: local reset stages and the scan-port budget
--------------------------------------------------

Run 2 (01:50) still missed by 84 ps, now on the scan ports: ``scan_out[12]``
of ``u_radio3`` had half a core period to reach the south edge from the
northernmost partition. Run 1's reset fan-out had been cut in the RTL by a
register per unit (commit c7ca89c). Nothing outside samples the chains in F
and E, so the outside now gets a tenth of the period on the scan ports in
those modes (shift keeps half of scan_clk). Run 3 placed the RTL of commit
f2fa537 (with the clock-control start sequence) from synthesis on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS / TNS (ps)
     - -84.0 / -411.6
     - +14.5 / 0
   * - worst hold, ideal clocks (ps)
     - -804.2
     - -762.3
   * - cells / cell area (um2)
     - 62,604 / 8,367
     - 62,554 / 8,362
   * - SLVT
     - 0%
     - 0%

The worst setup path is now inside the engine::

   gen_engine0.u_engine0/u_cordic/z_out[9]  ->  u_cmul/coef_value[0][5]   14.5 ps

The four hold misses are the partitions' rx_clk chain outputs
(``scan_out[3]``, ``[7]``, ``[11]``, ``[15]``) through the partition's view,
still unexplained. ``signoff run signoff/cca_top.toml --early`` on this
database gives SIGNOFF PARTIAL with sdc 34 of 34.
