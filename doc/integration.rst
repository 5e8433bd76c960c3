Integration notes
=================

The CCA engine is handed to chip integration as one hard block, ``cca_top``,
with the four radio partitions (``u_radio0`` to ``u_radio3``, one hardened
``cca_radio``) and its SRAM macros inside it (12 at the one engine of the
current build). The chip sees only the top level's ports, its outline and its
supply mesh. Ports and registers are specified in :doc:`interface`, and the
sizes below are derived in :doc:`sizing`.

Hand-off views
--------------

``make views`` builds every view of both levels from their final databases,
once ``make signoff`` has built them, into ``build/views/cca_top`` and
``build/views/cca_radio``. The partition's views are delivered too, for the
chip's own checks. LEF, Liberty and SDC are also kept in ``views/``, and
sign-off compares the kept ones with those just built.

.. list-table::
   :header-rows: 1

   * - View
     - Per
     - Notes
   * - GDS
     - level
     - ``cca_top`` with the four partitions merged in. The kit's SRAMs have
       no layout, so their 12 instances are empty cells.
   * - LEF
     - level
     - outline, pins, obstructions on M1 to M7 everywhere but the keep-out,
       M8 straps, and the M9 straps as the VDD and VSS pins
   * - Liberty
     - mode (F, E, shift) and corner (SS, TT, FF)
     - timing model written one mode and corner a session, from the mode's
       SDC without a driving cell, on the extracted parasitics; the top's is
       built on the partition's model of the same mode and corner. Each
       pin's timing groups are sorted by related pin, timing type and sense,
       so two builds of one database give the same file.
   * - Verilog netlist
     - level
     - after scan stitching; the top's file holds the ``cca_radio`` module
       after its own
   * - SPEF
     - level
     - the top, and the partition, to be read under each instance path
       (``u_radio0`` to ``u_radio3``); the kit's extraction rules have one
       corner, so one file serves SS, TT and FF
   * - SDC
     - mode (F, E, shift)
     - clocks, case analysis and port budgets as signed off, with every
       budget tied by ``-reference_pin`` to a register of the block and no
       sourced helper; each one, read alone in sta on the final netlist,
       gives the database's slacks at SS

The Liberty models have known gaps. OpenSTA writes arcs only against clocks
defined at ports, and cfg_clk is divided inside the block, so the top's F and
E models have no arcs for the AXI4-Lite ports (the shift model has them, on
scan_clk). The forwarded clocks appear as arcs from the PLL clock. The models
carry no on-chip variation derate, and at SS and FF they rest on the SRAMs'
typical-only views, so their figures are estimates. The hand-off SDCs carry
the 5% derate and the SRAMs' 10%. The models are written without the SDC's
output loads, which their tables carry. Before a4c9f4c every arc counted
10 fF twice. Each arc has one table, which ``write_timing_model`` writes
from the late path, and the tables have no axis for the clock pin's edge:
they are written with an ideal edge. A hold analysis against a model
therefore reads clock-to-output late, by up to 7.1% of the arc at FF and
8.2% at SS at the partition's outputs (ninth pass), and a slow edge at the
clock pin slows the block's own root buffers beyond what the model gives
(the eighth pass's 200 ps edge at two partition pins read 13 ps). Drive
the clock pins with a sharp edge, and give hold at paths from the block's
outputs a margin or an early derate for the model. The top does so for the
partition's models: its SDCs give them an early cell-delay derate of 0.88 at
FF and 0.87 at TT and SS in place of the global 0.95, taken from the least
early to late ratio at the partition's outputs (run radio-early-9), and
``scripts/early_ratio.sh`` checks those values against the signed-off
partition. The hand-off SDCs keep that line, written at SS against the
partition's model of the mode (``cca_radio_MODE_slow``). For the block's
own models, flat timing of the ninth pass's layout in mode F without derates
(run top-early-9) gives an early to late ratio from the clock port at the
block's outputs of at worst 0.945 at FF and 0.940 at SS on the MAC and
AXI4-Lite ports (``mac_valid0``, ``mac_valid1``; medians 0.971 and 0.956),
and 0.882 at FF and 0.920 at SS on the scan outputs (``scan_out[7]``).

Outline, pins and keep-out
--------------------------

The block is 202.284 x 505.710 um, an outline frozen at RTL freeze (see
:doc:`sizing`), tall and narrow at 2.5:1, with its partitions along the west
edge. Routing inside the block uses M1 to M7, and the supply mesh uses M7 to
M9. Signal pins are on M4 on the west and east edges and on M5 on the south
edge, and the north edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Place
   * - west
     - M4
     - 268
     - ``rx_clkN``, ``rx_rst_nN``, ``rx_validN``, ``rx_dataN``
     - each radio in its own band of about 127 um, radio 0 at the south,
       clock and reset at the band's middle
   * - east
     - M4
     - 264
     - ``mac_busyN``, ``mac_eventN``, ``mac_validN``, ``mac_readyN``
     - each radio in its band
   * - east
     - M4
     - 106
     - ``s_axi_*``
     - upper half, below the keep-out
   * - east
     - M4
     - 7
     - ``clk_fast``, ``clk_eco``, ``core_clk_out``, ``cfg_clk_out``,
       ``por_n``, ``rst_n``, ``cfg_rst_n``
     - mid-height, by the clock control
   * - south
     - M5
     - 43
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10 um from each corner inwards
   * - die
     - M9
     - 2
     - ``VDD``, ``VSS``
     - the M9 straps over the whole die

A 25 x 25 um area at the northeast corner is kept for the chip's process
monitor. It holds no cells of the block and no routing below M8, so the east
edge has no pins in its top 25 um. The block's M8 and M9 straps pass over
it, and the chip may use M8 and above there.

Supplies
--------

The block has one supply pair, VDD and VSS. Its mesh has M6 straps 0.288 um
wide every 2.7 um, M7 straps 0.544 um wide every 5.4 um, and M8 and M9
straps 1.6 um wide every 6.4 um, both rails alternating. The M9 straps are
the supply pins of its LEF. The partitions have their own rails and straps
up to M5, and the top joins them from M6. The block's static IR budget is
2% at the top and 1% inside each partition, 3% of the supply per rail in all.

The IR figure assumes the chip's bumps on a 50 um grid for each rail, the
VSS grid offset from the VDD grid by 25 um in both directions, each bump a
16 um pad that joins every M9 strap of its rail under it. With that pattern
the seventh pass's top dropped 1.80% at most, and the partition 0.35%. A coarser bump pattern, or a pad that joins one strap,
drops more (one feed point a bump read 2.7% in an earlier run), so the chip
must keep the pattern or check the drop again. The chip's own drop above M9
is not part of the budget.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power for the IR run
   * - fakeram_256x64
     - 8
     - 2.0 mW each
   * - fakeram7_64x28
     - 2 per engine
     - 1.0 mW each
   * - fakeregfile_64x64
     - 1 per engine
     - 1.0 mW each
   * - fakeram7_128x64
     - 1
     - 1.0 mW

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``clk_fast``
     - baseband PLL
     - 1,120 MHz
     - core_clk in mode F, may stop in mode E
   * - ``clk_eco``
     - system PLL
     - 560 MHz
     - core_clk in mode E; must run whenever the block is out of ``por_n``
   * - ``rx_clk0`` to ``rx_clk3``
     - each radio's front end
     - 320 MHz
     - asynchronous to every other clock
   * - ``scan_clk``
     - tester
     - 100 MHz
     - shift only
   * - ``core_clk_out``
     - forwarded core_clk
     - 1,120 or 560 MHz
     - the timing reference of the MAC report ports
   * - ``cfg_clk_out``
     - forwarded cfg_clk (core_clk divided by 2)
     - 560 or 280 MHz
     - the timing reference of the AXI4-Lite ports

What the chip must drive depends on the mode:

.. list-table::
   :header-rows: 1

   * - Input
     - Mode F
     - Mode E
     - Scan shift
   * - ``clk_fast``
     - 1,120 MHz
     - 1,120 MHz or stopped
     - held low
   * - ``clk_eco``
     - 560 MHz
     - 560 MHz
     - held low
   * - ``rx_clkN``
     - 320 MHz
     - 320 MHz
     - held low
   * - ``scan_clk``
     - held low
     - held low
     - 100 MHz
   * - ``scan_mode``, ``scan_en``
     - 0, 0
     - 0, 0
     - 1, 1

In shift the scan muxes put scan_clk on every tree (core_clk, cfg_clk and
each partition's rx_clk), and both forwarded clocks carry it.

The two forwarded clocks are leaves of the block's own trees, balanced with
the port registers, so the MAC receiver and the AXI4-Lite interconnect
capture the block's outputs with them and launch the block's inputs on them.
The budgets at the ports, outside the block, are these:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget outside the block
   * - ``mac_busyN``, ``mac_eventN``, ``mac_validN`` (out), ``mac_readyN`` (in)
     - ``core_clk_out``
     - 45% of the core_clk period, hold 0
   * - ``s_axi_*``
     - ``cfg_clk_out``
     - 50% of the cfg_clk period, hold 0
   * - ``rx_validN``, ``rx_dataN``
     - ``rx_clkN`` at the block's pin
     - arrive 150 to 1,400 ps after the clock edge
   * - ``scan_in``, ``scan_out``, and every data port in shift
     - ``scan_clk``
     - half the shift period; inputs may change from 10 ps before the
       reference edge, outputs hold 0

The MAC receivers and the AXI4-Lite interconnect must run on the forwarded
clocks themselves. Those halve in frequency in mode E, pause for a few
nanoseconds during a switch and carry scan_clk in shift mode, so any bridge
to another chip clock is on the chip's side.

Reset sequence
--------------

Each reset's shortest assertion is:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Shortest assertion
   * - ``por_n``
     - the clock control (mux enables, mode register, divider, detectors),
       which returns to clk_eco
     - 100 ns
   * - ``rst_n``
     - every core_clk register, the four stream FIFOs and contexts, the
       counters, timers, engines and event queues
     - 64 ns with core_clk running
   * - ``cfg_rst_n``
     - the AXI4-Lite slave and the configuration registers
     - 64 ns with cfg_clk running
   * - ``rx_rst_nN``
     - radio N's FIFO as one unit and its contexts
     - 64 ns with rx_clkN and core_clk running

At power-up the block expects its resets in this order.

1. Hold ``por_n``, ``rst_n``, ``cfg_rst_n`` and every ``rx_rst_nN`` low while
   the supplies and clk_eco come up. ``por_n`` must be low for at least
   100 ns.
2. Release ``por_n``. The clock control starts clk_eco on core_clk, and
   core_clk, cfg_clk and the forwarded clocks start.
3. Release ``rst_n`` and ``cfg_rst_n`` at least 200 ns after ``por_n``, so
   that core_clk and cfg_clk have run through their synchronizers.
4. Release each ``rx_rst_nN`` once its front end's rx_clkN runs. A radio
   whose clock starts later stays in reset on its own until rx_clkN has run
   for a few cycles.

Every reset is asserted asynchronously and released through synchronizers
inside the block. Each one can also be used alone later, for at least 64 ns
with its clocks running. While the logic behind a port is in reset, the port
takes no transfer: ``mac_validN`` is low and ``mac_busyN`` zero under
``rst_n``, every AXI4-Lite ready and valid is low under ``cfg_rst_n``, and
radio N's beats are dropped under ``rx_rst_nN`` or ``rst_n`` and for up to 16
rx_clkN cycles after both have ended, without being counted. The first beat
that is taken starts a new sequence, whatever its number. Apart from writes to
``CLOCK_MODE``, only ``por_n`` changes the clock source, and it returns the
block to clk_eco.

Mode switch
-----------

Software changes the clock mode by writing ``CLOCK_MODE``. The write response
returns once the mux runs on the new clock, within 100 ns, and no sample is
lost or repeated across the switch.

From F to E:

1. Narrow each radio's channel to 160 MHz or less at its front end, and
   clear the ``SUB_MASK`` bits of the subchannels that are no longer sent.
   In E the partition takes at most 13 subchannels without loss, and a
   wider channel overflows its FIFO.
2. Write 0 to ``CLOCK_MODE`` and wait for its response.
3. The baseband PLL may then be powered down.

From E to F:

1. Power up the baseband PLL and wait for it to lock.
2. Read ``CLOCK_STATUS`` until bit 1 (clk_fast running) is 1.
3. Write 1 to ``CLOCK_MODE``. An OKAY response means that core_clk runs from
   clk_fast. SLVERR means that clk_fast was found absent, the block stays
   in E and ``CLOCK_STATUS`` bit 4 is set, and the write may be repeated
   once the PLL runs. If clk_fast stopped during the switch itself, core_clk
   pauses for about 60 ns before the SLVERR, and a radio with more than 8
   subchannels enabled may lose beats, which its counters show.
4. Widen the channels and set their ``SUB_MASK`` bits again.

A write for the source that is already in use answers OKAY at once. The
baseband PLL must not be stopped while core_clk runs from it.

Scan
----

Scan is shift only, at 100 MHz on ``scan_clk``. With ``scan_mode`` held at 1,
scan_clk drives every tree of the block (core_clk, cfg_clk and each radio's
rx_clk), and ``scan_en`` at 1 selects the scan path of every flop and opens
every clock gate. The 20 chains are stitched by location within one clock
domain and one level.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Domain
   * - 4N to 4N + 2
     - ``u_radioN``
     - core_clk
   * - 4N + 3
     - ``u_radioN``
     - rx_clk
   * - 16 to 19
     - top
     - core_clk or cfg_clk, each chain in one of them

The scan flops have an inverting output, so a chain inverts a bit once for
every flop that it passes. The flops of the clock control that run on
clk_fast or clk_eco, and those with an asynchronous reset, are not on any
chain. The clock-mode state therefore keeps its value through shift, and
``por_n`` brings the block back to a known clock after a test.

Estimates and open items
------------------------

The kit's SRAMs have typical-only timing views, so every figure on a path
through one is an estimate: the sign-off derates them by 10% instead of 5%,
and the hand-off Liberty models at SS and FF rest on the typical view. The
SRAMs' power in the IR run is the assumed figure in the table above, not a
model's. The kit has no SRAM layout, so the block's GDS holds empty cells
for them, and the chip's own SRAM layout must match their LEF.

Release 1.0 is commit 540299f, and the block is not signed off (see the
README's release section): the top's mutant score is under its bar, 25 of 30
against 26 with the testbench that binds at a release, so the top's
``signoff run --release`` fails on that check alone. In the release run, a
clean unattended build of that commit that repeats the tenth pass's layout,
every other check of both levels passes. The partition is SIGNOFF PASS under
``--release``, the views that the run built equal those in ``views/``, and
flat timing of both levels together passes (hold at FF +2.9 ps, core_clk
skew 85.8 ps).

