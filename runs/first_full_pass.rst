First pass through the clock trees and routing
==============================================

Both levels were taken on from their placed databases of the trial netlist
(``cca_radio`` of 02:13, ``cca_top`` of 03:47), with 8 threads for the
partition and 4 for the top. The partition's views for the top were written
from its tree database (``4_1_cts.odb``), one corner a session, with the tree
propagated. Figures below are at SS with 5% OCV unless a corner is named.

Partition
---------

The tree builder made 793 leaf buffers for the 9,545 core_clk sinks (depth
4 to 5) and 74 for the 999 stream sinks. With scan_en left free after the
tree, hold repair found 6,387 endpoints and inserted 6,856 buffers (4.8% of
cell area), almost all on scan paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - core_clk latency (ps)
   * - tree (``radio-cts-1``)
     - +71.5
     - 0
     - +37.3
     -
     - 229 to 297, skew 67
   * - global route (``radio-grt-1``)
     - +56.7
     - 0
     - +34.2
     - 0
     - 241 to 314, skew 73

The stock repair after global routing ran for over half an hour on the
72,000 nets without finishing (``repair_design`` stayed at its last 1,112
nets) and was stopped. It is now skipped (``SKIP_INCREMENTAL_REPAIR``), and
the routed database gets an ECO stage instead. The antenna check that
follows took another quarter of an hour and found nothing, since the kit's
technology LEF has no antenna rules, so it is skipped too.

Detailed routing reached 0 violations after 52 minutes (14,306 after the
first pass, 1,239, 3, 0) and was then killed by the kernel's out-of-memory
killer in its post-processing, at 22.7 GB, while the top's detailed routing
ran beside it at 16 GB::

   Out of memory: Killed process 18203 (openroad.bin) ... anon-rss:20481368kB

No routed database of this pass exists. Two detailed routes of this size
must not run side by side on this machine.

Top
---

The first tree missed setup by 943 ps and hold by 1,454 ps. A report of the
clock path showed why::

   15  426.6 3496.7  505.7  836.0 ^ u_clock_ctrl/u_core_scan_mux/u_mux/Y (AO22x2_ASAP7_75t_R)

The clock hook had hung the 15 SRAM clock pins back on the root net after
the tree, 427 fF on one AO22 with a 3.5 ns slew. They now go onto the
nearest leaf of the register tree (``flow/cca_top/clock.tcl``), between 3.4
and 36.7 um from its buffer.

The second tree still missed setup by 299 ps, on paths from cfg_clk
registers into core_clk. The cfg_clk divider was a leaf of the core_clk
tree, so the cfg_clk tree started a whole tree late and its registers were
clocked about 550 ps after the core_clk registers that they exchange data
with every cycle. With the divider on the root the setup miss fell to 33 ps
before repair, but cfg_clk was now 170 ps early (hold -112 ps at FF on
``gen_port[3].u_port/cfg_sub_mask[7]``). The tree builder delays the whole
register tree by a chain of nine buffers (about 200 ps) at its root to meet
the partitions' own insertion, and the divider now hangs at the end of that
chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - Hold (ps)
   * - ``top-cts-1``
     - stock hooks
     - -943 after repair
     - -1,454
   * - ``top-cts-2``
     - SRAMs on register leaves
     - -299 after repair
     - -488 (both corners loaded)
   * - ``top-cts-3``
     - divider on the root
     - -33 before repair
     - -112 at FF, -492 on a scan input
   * - ``top-cts-4``
     - divider at the chain's end
     - +0.1 after repair
     - -137 at FF, -195 at SS, one corner a session

With both corners loaded the flow's hold repair reported -465 ps on
``u_axi_regs/s_axi_rdata[31]``, against -12 ps at FF and -44 ps at SS with
one corner loaded, because the divided cfg_clk takes the slow corner's
latency at the fast one. The repair then stalled on misses that do not exist
(``RSZ-0064``, 12 buffers inserted). The ECO stage therefore repairs one
corner a session (``flow/lib/eco.tcl``).

Global routing of the top had no overflow (M3 at 34.7%, M5 at 24.8%).
Detailed routing was stopped at pin access to make room for the second
pass after the partition's routing was lost.

Flat timing on the tree databases with placement estimates
(``scripts/flat_timing.sh --develop``) gave core_clk insertion of 715 ps
from the mux and a skew of 345 ps across the block (32 ps within a
partition), the ACS loop at +94.8 ps, and the MAC outputs at +37.6 ps against
``core_clk_out``. The top's registers are clocked 349 ps after the mux and
the partitions' up to 694 ps, so the tree does not yet meet the partitions'
insertion.

What followed
-------------

Flattening the modules under 1,000 NAND2 areas (``SYNTH_MINIMUM_KEEP_SIZE``)
removed the 7,600 tie cells that the kept carry-save cells had taken in the
partition: a trial synthesis gave 56,124 partition cells (62,367 before) and
49,577 top cells without buffers and ties (59,297). The outline now allows
for the 8% that the tree and its hold repair added. The second pass runs
``make signoff`` on a clean clone with these changes.
