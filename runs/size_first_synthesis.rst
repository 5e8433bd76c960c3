First synthesis of both levels
==============================

The first synthesis of ``cca_radio`` (RTL of 22:40) and of ``cca_top``
(RTL of 23:55, ``NUM_ENGINES`` = 2, partitions as black boxes) counted both
levels at full size. Settings as in ``flow/*/config.mk``: hierarchical,
``-noabc`` with ABC's speed script at 893 ps, no adder map, LVT, RVT and
SLVT, slow corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Planned cells
   * - ``cca_radio`` (22:40)
     - 44,411
     - 5,586
     - 6,800
     - 24,000
   * - ``cca_radio`` (23:55)
     - 54,861
     - 7,461
     - 8,071
     - 24,000
   * - ``cca_top``, two engines
     - 91,622
     - 11,640 and 6,604 of SRAMs
     - 11,027
     - 17,000 to 23,000
   * - ``cca_top``, one engine (01:00)
     - 59,899
     - 7,630 and 6,224 of SRAMs
     - 8,719
     - 17,000 to 23,000

From ``synth_stat.txt`` of the top, the own cells of the largest units
(without their submodules) are 4,710 per engine, 2,990 in ``cca_alloc``,
2,986 in ``cca_axi_regs`` plus about 7,400 in its counters, and 1,328 per
history. The two engines with their transform and Viterbi submodules make
up about 61,000 of the 91,622 cells.

What it means for the floorplan
-------------------------------

At 58% the partition needs about 13,600 um2 of core, against 5,500 in the
planned 68 x 86 um outline. We keep the plan's structure (four partitions
stacked on the west edge of a 2.5:1 die, 6 um channels, the history channel
and column, the spine) and let ``flow/lib/outline.tcl`` size it from the
synthesized areas: the partition's core holds its cells after scan
replacement (SDFH is 25% larger than DFFHQN) at 58%, and the spine holds the
top's cells at 55%. With the 23:55 RTL that gives a partition of
118.3 x 119.3 um and a die of 199.7 x 499.2 um, against 68 x 86 and
146 x 365 in the plan.

The totals are far from the specification's 113,000 cells (four
partitions of about 55,000 and a top of 92,000 come to about 311,000), so
``NUM_ENGINES`` alone cannot reach it. The RTL set it to 1 at 01:00, which
took the top to 59,899 cells. The sizes are recorded as they are, without
padding or cutting.
