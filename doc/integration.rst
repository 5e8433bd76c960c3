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
     - outline, pins and obstructions. The top's obstructions cover M1 to
       M7 everywhere but the keep-out and its M8 straps, with the M9 straps
       as the VDD and VSS pins. The partition's cover M1 to M5, with its M5
       straps as the supply pins
   * - Liberty
     - mode (F, E, shift) and corner (SS, TT, FF)
     - late and early timing models, each pair written in a session of its
       own from the mode's SDC without drivers, loads or port budgets, on the
       extracted parasitics (see `Timing models`_); the top's are built in
       sta on the hand-off netlist, with the partition's SPEF under each
       instance, as flat timing reads them. Each pin's timing
       groups are sorted by related pin, timing type and sense, so two
       builds of one database give the same file.
   * - Verilog netlist
     - level
     - after scan stitching; the top's file holds the ``cca_radio`` module
       after its own
   * - SPEF
     - level
     - the top, and the partition, to be read under each instance path
       (``u_radio0`` to ``u_radio3``); the kit's extraction rules have one
       corner, so the three files of a level (``NAME_slow.spef``,
       ``NAME_typical.spef`` and ``NAME_fast.spef``) are the same
   * - SDC
     - mode (F, E, shift)
     - clocks, case analysis and port budgets as signed off, with no
       sourced helper. Every budget is tied by ``-reference_pin`` to a
       register of the block, except the top's budgets on rx_clkN in F and E
       (the streams and the rx_clk scan chains), which are set against the
       rx_clkN port. Each file, read alone in sta on the final netlist,
       gives the database's slacks at SS

Timing models
-------------

Each mode and corner has a late model (``NAME_MODE_CORNER.lib``) and an
early one (``NAME_MODE_CORNER_early.lib``) with the same pins and arcs. Read
the late model alone, or both with ``read_liberty -max`` and
``read_liberty -min`` in one corner, so that hold takes the early
clock-to-output. ``write_timing_model`` writes every arc from the late path,
so both models take every clock-to-output table from arrivals that the same
session measures without derates, at each of eight loads added at the pin
(0 and the model's axis), each indexed by the pin's capacitance plus that
load: the latest arrival for the late model and the earliest for the early
one. At the partition's outputs the early arcs are at worst 0.925 of the
late ones at SS and 0.931 at FF (``scan_out[3]``), and at the top's 0.931
and 0.936 (``scan_out[3]`` in F and E; run ratio-34 on the twelfth pass's
views, by ``scripts/model_ratio.py``). Setup and hold checks are the same in both
files, each from its own side of the paths.

OpenSTA writes arcs only against clocks defined at ports, and cfg_clk is
core_clk divided by 2 inside the block. In F and E the top's models
therefore time the AXI4-Lite ports and ``cfg_rst_n`` against the rising edge
of the PLL clock that runs the mode (``clk_fast`` in F, ``clk_eco`` in E):
the cfg_clk registers are clocked on every other one of those edges, and an
arc from the PLL pin carries the divider's own delay. A generated clock in
the model is not read by OpenSTA, and an internal pin would leave the chip
to define cfg_clk on it. ``cfg_rst_n`` gets recovery and removal arcs at its
synchronizer. In shift the cfg_clk tree carries scan_clk itself, and those
ports have arcs on scan_clk.

Inside the block the top's implementation and sign-off still read the
partition's late views, with an early cell-delay derate of 0.88 at FF and
0.87 at TT and SS in place of the global 0.95 (run radio-early-9), which
``scripts/early_ratio.sh`` checks against the signed-off partition. The
hand-off SDCs keep it only as one resolved line, 0.87 on the partition's
slow view of their mode (``cca_radio_F_slow`` in F), which matches nothing
when another corner's view is loaded. Timing the hand-off netlist with the
partition's fast views therefore needs the line
``set_timing_derate -cell_delay -early 0.88`` on those views added.

The models are written without derates and for a 20 ps edge at every input
pin. Their tables have no axis for the edge at a clock pin, so drive the
clock pins with an edge of about 20 ps. At SS and FF they rest on the SRAMs'
typical-only views, so their figures at those corners are estimates.

Chip constraints with the models
--------------------------------

With a model in place of the block, chip STA takes these lines beside its
own (F shown, with ``u_cca`` for the block's instance; in E ``clk_eco``
replaces ``clk_fast``, and in shift ``scan_clk`` drives both forwarded
clocks, ``-divide_by 1``, with no multicycle).

.. code-block:: tcl

   create_clock -name clk_fast -period 893 [get_ports clk_fast]
   create_clock -name clk_eco -period 1786 [get_ports clk_eco]
   create_generated_clock -name core_clk_out -source [get_pins u_cca/clk_fast] \
     -master_clock clk_fast -divide_by 1 [get_pins u_cca/core_clk_out]
   create_generated_clock -name cfg_clk_out -source [get_pins u_cca/clk_fast] \
     -master_clock clk_fast -divide_by 2 [get_pins u_cca/cfg_clk_out]
   set axi_inputs [get_pins {u_cca/s_axi_* u_cca/cfg_rst_n} -filter "direction==input"]
   set axi_outputs [get_pins u_cca/s_axi_* -filter "direction==output"]
   set_multicycle_path -setup 2 -end -from [get_clocks cfg_clk_out] -to $axi_inputs
   set_multicycle_path -hold 1 -end -from [get_clocks cfg_clk_out] -to $axi_inputs
   set_multicycle_path -setup 2 -start -from [get_clocks clk_fast] -through $axi_outputs -to [get_clocks cfg_clk_out]
   set_multicycle_path -hold 1 -start -from [get_clocks clk_fast] -through $axi_outputs -to [get_clocks cfg_clk_out]
   set_false_path -hold -from [get_pins {u_cca/rst_n u_cca/cfg_rst_n u_cca/rx_rst_n*}]

The forwarded clocks are traced from the PLL pin through the model's arcs,
so their latency at the block's pins is the block's own. The model gives
``core_clk_out`` a rise from the PLL clock's rising edge and a fall from its
falling edge, and ``cfg_clk_out`` both edges from the rising edge, through
the divider.

The multicycles hold the AXI4-Lite paths to one cfg_clk period for setup and
to the same edge for hold. A cfg_clk register launches and captures only at
the PLL edges that the divider turns into cfg_clk edges, and the chip's
interconnect runs on ``cfg_clk_out``, which carries those same edges. So a
path from the interconnect into the block is captured two PLL periods after
the edge that launched it, and a path out of the block is launched two PLL
periods before the edge that captures it, whichever phase a reset or a mode
switch leaves the divider in. STA takes its own phase for ``cfg_clk_out``,
but it counts both ends of every such path from the same divided edges, so
the relation does not depend on it. The inputs are named at the block's pins,
so that no other path on the PLL clock is relaxed.

Every reset reaches the block's synchronizers, where a release that misses
removal at the first stage is resolved by the second. Besides them it reaches
only flops that such a release moves by one edge at most: the clock
control's counters and first ready stages on ``por_n``, and the stream
FIFOs' handshake flags on ``rx_rst_nN``, whose effect waits for the
synchronized reset. The resets therefore get no hold check, as in the
block's own constraints. The model check below
times their recovery with each reset driven on its domain's clock
(``rst_n`` on ``core_clk_out``, ``cfg_rst_n`` on ``cfg_clk_out``,
``rx_rst_nN`` on ``rx_clkN``) with half the period outside the block.
``por_n`` is left untimed.

The pins that no model times are these:

.. list-table::
   :header-rows: 1

   * - Pins
     - Models
     - Reason
   * - ``VDD``, ``VSS``
     - partition, all
     - supply (the top's models have no supply pins)
   * - ``scan_mode``
     - all
     - constant in every mode
   * - ``scan_clk``
     - top, F and E
     - held low in F and E
   * - ``clk_fast``, ``clk_eco``, ``rx_clk0`` to ``rx_clk3``, ``scan_en``
     - top, shift
     - held in shift (``scan_en`` at 1)
   * - ``scan_in[19]``, ``scan_out[19]``
     - top, F and E
     - chain 19 runs on cfg_clk and shifts only with ``scan_en`` at 1, which
       the chip holds at 0 in F and E
   * - ``rx_dataN[2:0]``, ``[14:12]``, ``[26:24]``, ``[38:36]`` (top),
       ``rx_data`` at the same bits (partition)
     - all
     - unread: the three least significant bits of each 12-bit I and Q
       component
   * - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
     - top, all
     - unread: every register is a word
   * - ``s_axi_wdata[31:23]``
     - top, all
     - unread: no register field above bit 22
   * - ``s_axi_bresp[0]``, ``s_axi_rresp[1:0]``
     - top, all
     - tied: the responses are OKAY or SLVERR only
   * - ``stat_samples[0]``
     - partition, all
     - tied: a beat carries two samples, so the count is even
   * - ``stat_lost[12]``
     - partition, all
     - tied: a gap of 2,048 beats or more counts as a repeat, so a lost
       count stays below 4,096
   * - ``rx_clk``, ``scan_en``
     - partition, shift
     - held in shift (``scan_en`` at 1); scan_clk arrives on ``core_clk``

Model check
-----------

``make model-check`` times every model in sta in the chip's context and the
same level's final netlist and SPEF in the same context, with the partition's
netlist and SPEF under each ``u_radioN`` at the top. The context is in
``constraints/context``: the clocks at the block's pins with a 20 ps edge,
the budgets outside the block of the table above, 10 fF at every output, and
the lines above for the model, or the block's own clock definitions and case
analysis for the netlist. Every mode runs at SS and FF, one corner a session.
For every port and check the slack by the model and by the netlist are
compared, and the check fails where a model reads more than 5 ps better than
the netlist, where the netlist times a port that the model does not, or where
a session can't read, link or report.

On the twelfth pass's layouts and the committed views (run model-check-34,
in the release run of 4016dc8) every model reads within 5 ps of its
netlist on the optimistic side, and the check passes: the partition's
within 1.5 ps either way, the top's within +0.3 ps optimism, with the model
up to 10.8 ps pessimistic at the MAC outputs in F and E.

The top's models of release 1.1 (4332c2c) were written on the partition's
models. Those took each partition's input checks as scalars for a 20 ps
edge, where the scan chains reach the partitions over long, resistive
wires, and the top's shift models read ``scan_in[15]``'s setup up to
51.3 ps better than the netlist at SS, and ``scan_out[6]`` to
``scan_out[10]`` up to 17.2 ps early; two hold checks at ``rx_data2`` in F
and E were 5.1 ps better at FF (model-check-23). Since 5ffec79 the top's
models are written on the partition's netlist and SPEF, and the table
below is for those.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Checks
     - Over 5 ps
     - Worst optimism (model better)
     - Worst pessimism
   * - ``cca_radio``
     - F
     - SS
     - 735
     - 0
     - +0.1 ps (``stat_repeat`` early)
     - -0.1 ps (``det_corr_im[13]`` early)
   * - ``cca_radio``
     - F
     - FF
     - 735
     - 0
     - +0.1 ps (``det_ed[11]`` early)
     - -0.1 ps (``det_ed[10]`` early)
   * - ``cca_radio``
     - E
     - SS
     - 735
     - 0
     - +0.1 ps (``stat_repeat`` early)
     - -0.1 ps (``det_corr_im[12]`` late)
   * - ``cca_radio``
     - E
     - FF
     - 735
     - 0
     - +0.1 ps (``hist_wdata[57]`` late)
     - -0.1 ps (``det_ed[10]`` early)
   * - ``cca_radio``
     - shift
     - SS
     - 751
     - 0
     - +0.4 ps (``scan_out[2]`` late)
     - -1.5 ps (``scan_out[3]`` late)
   * - ``cca_radio``
     - shift
     - FF
     - 751
     - 0
     - +0.2 ps (``scan_out[2]`` late)
     - -0.9 ps (``rx_data[10]`` early)
   * - ``cca_top``
     - F
     - SS
     - 1,138
     - 0
     - +0.1 ps (``rx_data1[10]`` late)
     - -9.7 ps (``mac_event1[38]`` late)
   * - ``cca_top``
     - F
     - FF
     - 1,138
     - 0
     - +0.0 ps (``rx_valid3`` late)
     - -5.1 ps (``mac_event1[3]`` early)
   * - ``cca_top``
     - E
     - SS
     - 1,138
     - 0
     - +0.1 ps (``rx_data1[10]`` late)
     - -10.8 ps (``mac_event1[4]`` late)
   * - ``cca_top``
     - E
     - FF
     - 1,138
     - 0
     - +0.0 ps (``rx_valid3`` late)
     - -5.7 ps (``s_axi_rdata[25]`` late)
   * - ``cca_top``
     - shift
     - SS
     - 1,218
     - 0
     - +0.3 ps (``mac_event1[45]`` late)
     - -0.3 ps (``mac_event1[38]`` late)
   * - ``cca_top``
     - shift
     - FF
     - 1,218
     - 0
     - +0.2 ps (``s_axi_rdata[27]`` early)
     - -0.1 ps (``mac_busy1[3]`` late)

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
     - together, 137.7 to 141.7 um from the southwest corner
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
drops more (on the fourth pass's sparser grid, one feed point a bump in place
of five took the top's drop from 6.9% to 10.3%), so the chip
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
3. Release ``rst_n`` and ``cfg_rst_n`` at least 200 ns after ``por_n``,
   after the start sequence of the clock control has ended.
4. Release each ``rx_rst_nN`` once its front end's rx_clkN runs. A radio
   whose clock starts later stays in reset on its own until rx_clkN has run
   for about eight cycles.

Every reset is asserted asynchronously and released through synchronizers
inside the block, which hold each domain in reset for four edges of its clock
after the reset ends. ``por_n`` releases the clock control's clk_fast and
clk_eco flops directly. A reset that ends while a clock is stopped holds that
domain for four edges once the clock starts. Each reset can also be used
alone later, for at least 64 ns with its clocks running. While the logic
behind a port is in reset, the port takes no transfer, from the clock edges
that the plan's reset table gives: ``mac_validN`` is low and ``mac_busyN`` zero under ``rst_n``,
every AXI4-Lite ready and valid is low under ``cfg_rst_n``, and radio N's
beats are dropped under ``rx_rst_nN`` or ``rst_n`` and for up to 16 rx_clkN
cycles after both have ended, without being counted. The first beat
that is taken starts a new sequence, whatever its number. In F and E, only
writes to ``CLOCK_MODE`` and ``por_n`` change the clock source, and ``por_n``
returns the block to clk_eco.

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
every clock gate of the logic. The two gates of the clock mux have their test
enable tied low, since scan_clk bypasses them. The 20 chains are stitched by
location within one clock domain and one level.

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
clk_fast or clk_eco, and every flop with an asynchronous reset, are not on
any chain. The switch logic still runs on scan_clk in shift and takes
shifted bits as requests, so hold ``por_n`` low through a test. ``por_n``
then brings the block back to clk_eco after it.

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

