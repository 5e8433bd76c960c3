Sizes and margins
=================

The block's size is set by its four radio partitions, stacked up the west
edge of a tall die, and its timing by the history round trip that crosses
each partition's east edge twice at 893 ps. We derive the main numbers of
:doc:`plan` here from the kit's data and from the first synthesis. Cell areas
are the ASAP7 Liberty areas (7.5 tracks), SRAM sizes come from the
platform's LEFs and SRAM timing from their Liberty views. Those views are
typical-only, so every figure that rests on an SRAM carries the 10% derate
and is an estimate.

Cell counts and engines
-----------------------

The first synthesis counted each level with the flow's own settings
(``flow/*/config.mk``: hierarchical, ABC's delay script at 893 ps, LVT, RVT
and SLVT, slow corner), with the partitions as black boxes at the top
(``runs/size_first_synthesis.rst``). These figures move with the RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis cells
     - Flops
   * - ``cca_radio``
     - 24,000
     - 54,861
     - 8,071
   * - ``cca_top`` with two engines, partitions excluded
     - 17,000 to 23,000
     - 91,622
     - 11,027
   * - ``cca_top`` with one engine, partitions excluded
     - \-
     - 59,899
     - 8,719

Each engine with its transform and Viterbi submodules is about 30,500 of
those cells (the two made up about 61,000 of the 91,622), of which 4,710
are its own. The block holds four partitions, the top and ``NUM_ENGINES``
engines:

.. list-table::
   :header-rows: 1

   * - ``NUM_ENGINES``
     - Cells
     - Against 113,000
   * - 1
     - about 279,000
     - +147%
   * - 2
     - about 311,000
     - +175%
   * - 3
     - about 342,000
     - +202%

Every choice is over the requirements' total, so ``NUM_ENGINES`` is set to 1,
which comes nearest, and the planned sizes are corrected to these counts
rather than cut. With one engine the block holds 12 SRAM macros, not 15.
Only one preamble is confirmed at a time. In the R1 case a 320 MHz PPDU on
radio 0 takes the engine and all 16 of its busy bits carry the decoded
duration, while a preamble on radio 1 3 us later is reported as kind 2 (no
free engine) and kept busy by its PD hold. The ``r1`` bench run shows exactly
that at one engine.

Corrected planned sizes
-----------------------

The planned size of the top, partitions excluded, is corrected to the count
at one engine, the fewest that the specification accepts. The partition keeps
its plan.

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - Corrected plan
     - Sign-off ceiling (1.5 times)
     - Sixth pass (synthesis, without buffers and ties)
   * - ``cca_radio``
     - 24,000 cells
     - 24,000 cells (ceiling set at 48,000 for synthesis settings)
     - 72,000
     - 50,638
   * - ``cca_top``
     - 17,000 cells at two engines
     - 52,000 cells at one engine
     - 78,000
     - 51,915

Partition outline
-----------------

The outline was derived from the synthesized cell area of ``cca_radio``
(``flow/lib/outline.tcl``) and is frozen since RTL freeze in
``flow/outline.mk``, so that a later netlist cannot move the die. ``make
outline-estimate`` derives it again into the build folder for comparison.

The derivation grows the flop area by the ratio of a scan flop to a plain one
(1.35 and 1.08 um wide at x1) and the total by 8% for the tree and its hold
repair, and sizes the core for 61.5% of that estimate. In the fourth pass the
routed partition used 9,290 um2 where the estimate gave 9,690, so 61.5% of the
estimate is 59% of what is used. The height follows from the die. Four
partitions, three 6.21 um channels and the die margins make up the die's
height, and the die is 2.5 times as tall as it is wide. The partition is made
taller until the die's width holds the 6 um stream strip, the partition, the
12 um history channel, the history column and a spine that holds the top's
cells at 55%.

The sixth pass's synthesis (5c181fd) gave the frozen figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition cells (synthesis), of them flops
     - 8,245 um2, 2,907 um2
   * - placed estimate
     - 9,690 um2
   * - partition core
     - 132.68 x 118.80 um (15,762 um2)
   * - partition outline, with 1.08 um margins
     - 134.838 x 120.960 um (16,310 um2, the specification's goal is at
       most 16,350)
   * - top cells besides 6,224 um2 of SRAMs
     - 7,125 um2, placed estimate 8,377 um2, spine 30.1 um
   * - die
     - 202.284 x 505.710 um (102,297 um2, the goal is at most 102,400)
   * - routed partition, sixth pass
     - 58.8% utilization

The plan's first cut of 68 x 86 um assumed about 4,400 flops and 24,000
cells. The outline is larger because the partition is, and the die grows with
it, since the partitions set its height.

Die, channels and macros
------------------------

The macros come from the platform LEFs. All have their pins on the left edge
in M4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count at one engine
     - Place
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 8
     - history column, two beside each partition, R0
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 87.8
     - 2
     - spine, with its engine
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 234.1
     - 1
     - spine, with its engine
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
     - 1
     - spine, above the engines

Across the die, from west to east, at the frozen outline:

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Holds
   * - input buffers
     - 6
     - stream and rx clock buffers by the west pins
   * - partitions
     - 134.84
     - ``u_radio0`` to ``u_radio3``
   * - history channel
     - 12
     - request, read-data and output registers, arbiters, hold buffers
   * - history column
     - 18.72
     - eight fakeram_256x64, with 2 um beside them
   * - spine
     - 30.73
     - engine, allocator, timers, AXI4-Lite, MAC reports, clock control
   * - die
     - 202.28
     -

Up the die, the stack is 1.62 um of margin, four partitions of 120.96 um
with three 6.21 um channels between them (the limit is 12 um), and 1.62 um at
the north edge, 505.71 um in all. Each radio's band is therefore about
127 um tall, and its two history macros (90 um with a 6 um gap) sit inside
it. The 25 x 25 um keep-out takes the northeast corner of the spine.

The spine must hold the top's own cells at 55% beside its macros. The flow's
synthesis of the top at one engine came to 7,125 um2 of cells besides
6,224 um2 of SRAMs in the sixth pass, which needs a spine of 30.1 um. The
derivation makes the partition taller until the 2.5:1 die is wide enough for
the strips, the partition and that spine, which gives the frozen outline.

Pins
----

Pins are far from crowding any edge. M4 has a 48 nm pitch, so even at four
tracks a pin (0.192 um) a partition edge of 121 um holds about 630 pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length (um)
     - Pitch at that count (um)
   * - top, west (four streams of 67)
     - 268
     - 506
     - 1.89
   * - top, east (MAC 4 x 66, AXI4-Lite 106, clocks and resets 7)
     - 377
     - 481 (keep-out excluded)
     - 1.28
   * - top, south (scan)
     - 43
     - 202
     - 4.7
   * - partition, west (clocks, resets, stream)
     - 69
     - 121
     - 1.75
   * - partition, east (history 139, configuration 77, detections 82,
       counter pulses 17, scan 10)
     - 325
     - 121
     - 0.37
   * - fakeram_256x64, left edge
     - 139
     - 42
     - 0.30

The partition's east edge is the densest, at about eight M4 tracks a pin,
and its history pins face the SRAM pins across the 12 um channel.

History round trip
------------------

A read takes five edges from the partition's output register to its input
register. Each stage gets the 893 ps period less 3% setup uncertainty
(26.8 ps), the clock skew between its two registers, the launch delay and the
capture setup. A scan flop at SS has about 90 ps from clock to QN (95 ps with
the 5% derate) and about 40 ps of setup. The SRAM's Liberty gives 218 ps from
clock to data and 50 ps of setup and hold, 240 and 55 ps with the 10% derate.
The two stages that cross the partition boundary carry the full 100 ps of
skew, the others the 30 ps of registers on one clock tap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - Launch (ps)
     - Capture (ps)
     - Skew (ps)
     - Left for logic and wire (ps)
   * - 0 to 1
     - partition output register to top request register
     - 95
     - 40
     - 100
     - 631
   * - 1 to 2
     - request register to SRAM inputs
     - 95
     - 55
     - 30
     - 686
   * - 2 to 3
     - SRAM output to read-data register
     - 240
     - 40
     - 30
     - 556
   * - 3 to 4
     - read-data register to top output register
     - 95
     - 40
     - 30
     - 701
   * - 4 to 5
     - top output register to partition input register
     - 95
     - 40
     - 100
     - 631

Every stage has over 500 ps to spare at SS in mode F, and E adds another
893 ps. The margin is spent on two things. The SRAM's 55 ps hold needs about
35 ps of added delay at FF on each of its 74 inputs (clock to QN is about
45 ps there), which is two buffers an input and about 80 ps at SS in stage 1
to 2. Across the boundary, every picosecond of skew between the partition's
east-edge registers and the channel registers is also a hold requirement at
FF on 139 bits a radio, so the top's tree aims to balance them within about
30 ps, well inside the 100 ps allowed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion
     - From
     - Budget
   * - core_clk
     - 600 ps, F and E
     - the output of the glitch-free mux
     - about 60 ps scan mux and root buffer, 240 ps of trunk to a partition
       pin (about 240 um from mid-height to the outer bands at the current
       outline), at most 250 ps inside the partition, 50 ps spare
   * - cfg_clk
     - 420 ps
     - the clock buffer after the divider
     - the divider sits by the mux, so its root is about 175 ps after the
       mux output and its registers arrive near 595 ps, level with core_clk
   * - rx_clkN
     - 350 ps
     - the top's rx_clkN pin
     - 6 um strip, the partition's west pin, its scan mux and the FIFO write
       side
   * - scan_clk
     - not budgeted
     - the scan_clk pin
     - shift only, 10 ns

The skew limits are 100 ps across the block and 80 ps within a partition,
for core_clk in F and E. Because cfg_clk's registers land within the core_clk
window, the synchronous paths between cfg_clk registers and core_clk
registers see only the skew of the two trees. The one exception is the read
path from ``read_snapshot`` to ``s_axi_rdata``, whose hold check is moved
back one core_clk cycle to the edge that launches it (a multicycle hold of 1
in the F and E SDCs, with ``scripts/phase_check.sh`` as its proof).
The top's trunk is balanced to each partition's internal latency as its
timing view gives it.

Ports
-----

Port budgets count from the mean clock arrival at the port registers.
``core_clk_out`` and ``cfg_clk_out`` are leaves of their trees, balanced with
the port registers, so the edge that the MAC and the interconnect see is that
mean plus the same output buffer that the data passes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Period (ps)
     - Outside (ps)
     - Uncertainty (ps)
     - Inside (ps)
   * - MAC reports (45%)
     - F
     - 893
     - 402
     - 26.8
     - 464
   * - MAC reports (45%)
     - E
     - 1,786
     - 804
     - 53.6
     - 929
   * - AXI4-Lite (50%)
     - F
     - 1,786
     - 893
     - 53.6
     - 839
   * - AXI4-Lite (50%)
     - E
     - 3,572
     - 1,786
     - 107.2
     - 1,679
   * - sample streams
     - F and E
     - 3,125
     - 1,400 max, 150 min
     - 93.8
     - 1,631

A MAC output register by the east edge needs about 95 ps to QN, an output
buffer and a few microns of wire, well under 464 ps. Sign-off also holds the
registers of each interface to a narrow spread around their mean arrival (5%
of the period or 30 ps on ASAP7), so the MAC report registers of all four
bands hang on taps that are balanced to each other. Taken from the tree's
root instead, the same output would reach its pin about 680 ps after the
forwarded edge, which is why the forwarded clocks must be leaves.

Power and IR drop
-----------------

The limit is 3% per rail, shared as 1% inside a partition and 2% at the top,
because their drops add. The power run uses the typical corner, where 3% of
0.7 V is 21 mV, so the partition has 7 mV and the top 14 mV.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
   * - 8 x fakeram_256x64 at 2.0 mW
     - 16
   * - 2 fakeram7_64x28 at 1.0 mW (one engine)
     - 2
   * - 1 fakeregfile_64x64 at 1.0 mW
     - 1
   * - fakeram7_128x64 at 1.0 mW
     - 1
   * - flops, about 39,000 at 0.9 fJ a clock at 1,120 MHz, with gating
     - about 32
   * - clock tree, about 1.5 fF a sink
     - about 32
   * - logic
     - about 17
   * - total (estimate)
     - about 100

A hundred milliwatts over the 0.105 mm2 die is about 1.0 W/mm2, or
1.4 uA/um2 at 0.7 V. With each rail's bumps 50 um apart, one bump feeds
2,500 um2, about 3.6 mA. On the M8 and M9 mesh (straps of 1.6 um every 6.4 um
per rail, M9 at 0.4 ohm a square, about 1.6 ohm a square for the rail on M9
alone) the
drop around a feed of radius r0 inside a cell of equivalent radius R = 28 um
is about I Rs (ln(R / r0) - 0.5) / 2 pi.

.. list-table::
   :header-rows: 1

   * - Feed model
     - r0 (um)
     - Drop on M8 and M9
   * - one point a bump, on one strap
     - 0.8
     - 2.8 mV, 0.4%
   * - the bump's footprint, points on every strap under a 16 um pad
     - 8
     - 0.7 mV, 0.1%

The lower layers add to this, and they decided the measured drops: the
fifth pass still read 3.09% at the engine's FFT memories with M8 and M9
straps every 12.5 um. One point a bump would use a fifth of the top's 2% on
the mesh alone, and the footprint far less. The power sources are given as the footprint of
each bump.

History slots
-------------

Every four samples of a subchannel (two beats) the partition writes one word
and reads two. At the rated 640 Msps in F a beat arrives every 3.5 core
cycles, so the partition uses 3 slots in 7, and the same holds at 320 Msps in
E. The engines get the other 4 in 7, more than the third that the
correlator's schedule must leave. All three requests of one group go to one
bank (words k, k - 8 and k - 16 have the same parity), so the other bank is
free in those cycles.

The longest that an engine can wait is a full FIFO drained at one beat every
two cycles. Sixteen first beats of even groups keep bank 0 busy for 32
cycles, and the second beats that follow leave a free slot every beat, which
is inside the 64-cycle bound that :doc:`interface` gives. In E the partition
can take up to 14 subchannels (560 Msps), and it then uses 3 slots in 4.
Thirteen leave 7% of the partition's rate to spare, which is what holds
against the offset between rx_clkN and clk_eco.

Engine occupancy
----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Time from the start of the L-STF
   * - correlation window full of L-STF (sample 63)
     - 1.6 us
   * - detection, after ``PD_DWELL`` = 16 passing samples
     - 2.0 us
   * - job handed to an engine, after ``GROUP_WINDOW`` = 0.8 us
     - 2.8 us
   * - L-LTF
     - 8 to 16 us
   * - last L-SIG sample in the history
     - 20 us
   * - result, about 322 decode cycles in F (0.29 us) and 396 in E (0.71 us)
     - 20.3 to 20.7 us

An engine is held for about 18 us from hand-over and about 19 us from the
detection. ``JOB_DEADLINE`` at its reset value of 32 us leaves 12 us over the
normal case. With the one engine of the first synthesis, a preamble on any
radio that is detected within about 18 us of a running job's hand-over is
reported with no free engine and is covered by its PD hold alone.

Busy latency
------------

Busy must assert within 4 us of a preamble at threshold. Detection takes
2.0 us at ``PD_DWELL`` = 16, the FIFO, history and compare pipelines add
about 30 core cycles, and the timer sweep visits a loaded word within 256
cycles (0.23 us in F, 0.46 us in E). Busy therefore rises about 2.5 us after
the start of the L-STF in E, and about 2.9 us for the latest first detection
at threshold (2.4 us into the L-STF). The ``workload`` run measured 2,008 ns
at worst in F. A longer dwell moves busy by 25 ns a sample, so ``PD_DWELL``
up to about 60 keeps the 4 us limit.

Stream FIFO across a mode switch
--------------------------------

The FIFO must cover the pause in core_clk during a switch on top of the
beats that are in flight in its pointer synchronizers.

.. list-table::
   :header-rows: 1

   * - Item
     - F to E
     - E to F
   * - old clock stops after its enable falls
     - 0.9 ns
     - 1.8 ns
   * - fall seen in the new domain (three cycles)
     - 5.4 ns
     - 2.7 ns
   * - new ICG passes its first edge
     - 1.8 ns
     - 0.9 ns
   * - pause of core_clk
     - about 8 ns
     - about 5.4 ns
   * - beats arriving in the pause at 160 Mbeat/s
     - 2
     - 1

A unit simulation of the clock control's RTL, with ideal clocks, gave a
longest core_clk period of 6.5 ns over one switch each way, inside these
estimates.

In steady state at 320 Mbeat/s the write side sees about five beats in use
(three rx_clk cycles for the read pointer to come back, and the read side's
own synchronizer and pop). A switch adds two, so seven of the 16 entries are
the most that we expect to see used, and 9 remain. After a switch to E the
partition drains the backlog at 280 Mbeat/s against 160 arriving. A switch to
E with all 16 subchannels enabled takes 320 Mbeat/s into 280, so the FIFO
fills in about 0.3 us and then drops one beat in eight, which the overflow
and lost counters show.

Scan chains
-----------

Each partition has four chains and the top four more, 20 in all. A
partition's chain 3 carries its rx_clk flops, the FIFO's write side (918),
and chains 0 to 2 share its other 8,764 scan flops, 2,920 to 2,922 each. At
the top, chain 19 carries the 310 cfg_clk flops and chains 16 to 18 the
8,203 core_clk flops, 2,733 to 2,735 each. The longest chain therefore
shifts in about 29 us at 100 MHz (run scan-shift-34 on the final
netlists).
