Seventh pass: closing the top
=============================

The sixth pass left cca_top at SIGNOFF OPEN on its router violations, its
cell count and its mutants, and flat timing failing hold at FF in shift.
The specification's limits then changed: the top's planned size is 52,000
cells at one engine, and both levels have a goal on their die area. Each fix
below was tried on the sixth pass's own databases before it was committed.
The seventh pass is one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
on a clean clone of b0ef8c7 with an empty build folder, started at 10:26.

Trials on the sixth pass's databases
------------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Trial
     - Before
     - After
   * - SRAMs on the routing grid, with M3 and M5 guards along their pin
       edges (``flow/lib/macro_edges.tcl``)
     - the macros moved and guarded on the top's ECO database
       (``5_1_grt.odb``), the grid built again, then the stock detailed
       router at 8 threads (run ``top-drt-6``)
     - 5 M4 spacing violations, unchanged for the last 45 of 60 iterations
     - 0 violations after 16 iterations (54 min)
   * - stream inputs held 40 ps early in the partition's shift constraints
     - the partition built to its ECO from 02413e0 (run ``radio-eco-7``)
     - no hold check on rx_data that the partition's ECO sees
     - the shift session at FF found 57 endpoints at -33.2 ps on the FIFO's
       input registers and ended at +5.1 ps with 185 hold buffers
   * - spare cells after global placement (``flow/lib/spares.tcl``)
     - the hook on the sixth pass's global placements, then the flow's
       resizing and detailed placement
     - no spares
     - 504 spare cells and 112 ties in the partition, 549 and 122 at the
       top, placement legal, partition utilization 53.45% to 53.81% at
       that stage

The seventh pass
----------------

The partition took 40 minutes from synthesis to its views. Its ECO's shift
session at FF found the stream inputs 29.8 ps short and ended at +5.5 ps
with 155 hold buffers, and the detailed router went from 14,071 violations
to none in seven iterations. The top's ECO database was ready at 12:01, and
its detailed router went from 22,711 violations to none in twelve
iterations (43 min 50 s, 27 GB)::

    22711 4007 2761 331 29 10 9 9 1 1 1 0

The routed top missed setup by 12.3 ps at SS in F, and the threshold ECO
swapped 112 cells (50 to LVT, 62 to SLVT) for +14.0 ps by its own estimate.
Hold at FF read -0.64 ps in every mode, and the ECO's hold sessions swapped
one cell, since every other cell on those paths was RVT already or had just
been made faster for setup. The top's first sign-off ended SIGNOFF FAIL on
slack alone, with mutants open::

    fail hold/F/FF: -0.000641 ns (at least 0), u_radio2/hist_addr[4] to u_history2/wr_addr[4]$_DFF_P_/D; 1 of 18702 endpoints miss, by 0.000641 ns in all
    fail hold/shift/FF: -0.001059 ns (at least 0), s_axi_araddr[9] to u_axi_regs/global_select[10]$_DFFE_PP_/D; 2 of 18417 endpoints miss, by 0.0017 ns in all

The first path runs from the partition's pin through two RVT hold buffers
into an LVT scan flop. On the second, seven of the nine hold buffers had
been made faster by the threshold ECO's setup session (each within the
15 ps hold guard on its own, but together 14 ps on one path). The threshold
ECO's hold sessions now take the capturing flop of such a path one threshold
slower when its setup guard allows: the kit's RVT scan flop asks 3 to 4 ps
less hold for a falling input at FF than the LVT one. The first attempt
found no flop, since ``findInst`` does not match a name with brackets as
OpenSTA writes it, and the ECO now maps path cells with
``sta::sta_to_db_inst`` (c56a89c). The stage was then run again on the same
routed database (the final report, the port net names and the threshold
ECO, from the pass's own ``6_1_fill.odb``): the setup session swapped the
same 112 cells, and the hold sessions took 28 capturing flops and three
cells to RVT, for +0.91 ps at FF in every mode by the ECO's estimate.

Flat timing of the first layout passed every session but hold at FF in
shift, -7.4 ps (-15.5 ps in all), on the same ``s_axi_araddr[9]`` path. The
stream inputs, which missed by 16.0 ps in the sixth pass, no longer show.

The top's second sign-off, on that layout with the hand-off views built
(``make views``) and compared, missed hold only in shift, by 0.64 ps, now
from ``s_axi_araddr[9]``, where the threshold ECO's own estimate had read
+0.91 ps. Seven of that path's nine hold buffers had been made faster by
the setup step. The ECO now lists, in each hold session, the cells that the
setup step made
faster on a path still under its margin, and a revert step at SS in F takes
each back one threshold where every path through it keeps the 40 ps setup
guard (89a09a5). Run again the same way, the setup step swapped the same
112 cells, the hold steps took 28 flops and three cells to RVT, and the
revert step took back all 8 listed buffers, with setup still at +14.0 ps by
the ECO's estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - cca_radio
     - cca_top, first sign-off
     - cca_top, final
   * - sign-off
     - SIGNOFF PASS, 28 checks (29 with ``--release``)
     - SIGNOFF FAIL on slack
     - SIGNOFF OPEN on mutants, 29 checks pass
   * - setup at SS in F
     - +103.3 ps
     - +13.2 ps
     - +13.2 ps
   * - hold at FF, F and E / shift
     - +9.4 ps / +6.7 ps
     - -0.64 ps / -1.06 ps
     - +0.91 ps / +0.91 ps
   * - IR drop
     - 0.35%
     - 1.80%
     - 1.80%
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - die area
     - 16,310 um2
     - 102,297 um2
     - 102,297 um2
   * - utilization
     - 59.3%
     -
     -
   * - mutants
     - 28 of 30, 17 of 20
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20
   * - hand-off views against ``views/``
     - 13 of 13 equal
     -
     - 13 of 13 equal

The own checks ran on the final layouts. ``check-layout`` passed
(utilization 59.3%, SLVT 0.58% in the partition, 1.45% at the top, 0.77% in
the block). ``switch-netlist`` passed on the RTL and on both routed
netlists without delays: 21 switches, every phase at least 446 ps, the
worst completion 31.2 ns, and no sample lost or repeated. ``phase-rtl``
passed. Flat timing passed every figure but hold at FF in shift::

    FIGURE hold_wns_shift_fast_ps -1.0 0 FAIL
    FIGURE hold_tns_shift_fast_ps -3.4 0 FAIL

on ``s_axi_araddr[7]`` to ``u_axi_regs/radio_select[39]``, another address
path whose hold buffers the setup step made faster (they are not on the
revert list, since the top's own timing holds them above the ECO's 4 ps
margin). Flat timing counts the port budget from the mean arrival over both
levels' registers and reads these paths about 6 ps worse than the top's own
timing. Its other figures: setup +20.1 ps at SS in F, core_clk insertion
586.1 ps, skew 91.3 ps across the block and 21.0 ps within a partition,
cfg_clk 313.2 ps, rx_clk 167.4 ps, forwarded clocks -13.8 and -26.7 ps.

A third attempt raised the shift hold session's margin to 8 ps (c0d518f),
so that paths which the top's timing holds under 8 ps get the flop and
revert steps too. Run again on a copy of the same routed top, the shift
session took 17 cells and 67 capturing flops to RVT and the revert step all
8 listed buffers; the top's sign-off was again SIGNOFF OPEN on mutants alone,
with hold +0.92 ps at FF in every mode and setup +13.2 ps at SS, and the
views were written again and compared equal. Flat timing read the same
-1.0 ps (-3.4 ps in all) on ``radio_select[39]``, whose capturing flop the
shift session left alone: the top's own timing holds that path above 8 ps,
so flat timing reads it more than 9 ps worse. check-layout passed again.
The scan shift (20 chains, 3,180 shifts), four-state, phase (5,739 core_clk
edges, shortest phase 446 ps) and mode-switch checks ran on the layout
before this last run (f475698), whose netlist differs only in the threshold
flavour of those 84 cells, and all passed.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on a202d87 in
28 min 45 s (``ci-10``) and on a652ec5 in 37 min 19 s (``ci-11``), both at
low priority beside this pass, and on 230553b in 20 min 3 s (``ci-12``).
Later commits change only the README and run records.

Router violations at the history banks
--------------------------------------

Each of the five violations was an M4 wire end 43 nm west of a bank's west
edge, for example::

    violation type: Metal Spacing
        srcs: inst:u_history0/u_bank0/u_mem net:u_history0/req_wdata\[40\]
        bbox = (152.7770, 54.6720) - (152.8200, 54.6960) on Layer M4

None of these nets ends at the bank. ``req_wdata[40]`` runs from an inverter
in the history channel to a buffer in the gap between the two banks, along
the bank's edge. Its M4 wire ends on a via to M3 at x = 152.757 um, and the
via's M4 cap ends at 152.777 um. The bank's LEF covers M1 to M4 with one
obstruction over the whole macro, and M4's spacing table asks 72 nm from a
shape wider than 25 nm, which the obstruction is. With the bank's edge at
152.820 um the two M3 tracks at 27 and 63 nm west of it both give an M4 cap
inside those 72 nm, and the router kept reaching for them.

The pins themselves are M4 stubs 24 nm long (36 nm on fakeram7_64x28) at
the west edge of each SRAM. The floorplan had put every SRAM on the site
grid, which left no M5 track inside a pin (M5 crossed only its east end) and
an M3 track 9 nm inside. Their y was already on the M4 grid. Each SRAM now
stands with x on a multiple of 0.432 um and y on a multiple of 48 nm, which
puts an M3 track 9 nm and an M5 track 12 nm inside every pin and each pin on
an M4 track. An M3 obstruction 72 nm wide and two single-track M5
obstructions along each west edge take out the tracks whose vias would land
inside the 72 nm. A wider M5 strip would itself count as a wide shape and
push its neighbours away too. The M2 strip of the sixth pass is dropped,
since no via reaches M2 inside the guard. The partitions' pins are 84 nm
long and cross two M3 tracks and at least one M5 track wherever the
partition stands, and their y is already on the M4 grid, so the partitions
keep their place.

On the ECO database the router's count fell the same way as in the sixth
pass for four iterations and then went on to zero::

    sixth pass  22280 3701 2785 343 63 25 23 23 6 6 6 5 5 5 ... 5 (60 iterations)
    trial       22727 3776 2981 332 198 173 119 36 35 35 11 5 3 3 2 0

The trial's total wire length was 500,096 um, as in the sixth pass.

Shift hold at the stream inputs
-------------------------------

In the sixth pass's flat timing the worst shift path at FF ran from the
top's ``rx_data1[31]`` input into ``u_radio1/u_fifo/input_data[31]``. The
input's budget counts from the flat mean scan_clk arrival (a correlator flop
of the same partition, 382.6 ps), and the FIFO's clock comes from core_clk
through the partition's rx clock scan mux. Both share the top's tree as far
as the partition's ``clkbuf_0_core_clk``, which the launch reaches at
300.2 ps early and the capture at 340.4 ps late. Pessimism removal credits
nothing to a port budget, so those 40 ps stay in the path. In the partition
alone the shared part is 31 ps, and the same path had +13.2 ps at FF with
the sixth pass's constraints (sta on its signed-off netlist and SPEF). The
partition's
shift constraints now hold ``rx_data`` and ``rx_valid`` 40 ps early at the
minimum, which sign-off allows (the SDC's minimum may lie below the port's
0), and the partition's hold ECO at FF in shift pads the paths.

Clock control loop
------------------

Each side of the clock switch resets its own flops through
``side_rst_n = por_n && !held``, and each side's ``hold_other`` flop drives
the other side's ``held``. In the sixth pass's routed top the loop runs
through ten leaf cells, two of them the ``hold_other`` flops' RESETN to QN
clear arcs. OpenSTA was run on that database in F, E and shift at SS and FF,
with sign-off's own settings (propagated clocks, OCV, recovery and removal
checks on, clear arcs off, which is OpenSTA's default). In all six sessions
``check_setup -loops`` and ``report_loops`` print nothing, and the only
lines that name the two flops in ``report_disabled_edges`` are::

    u_clock_ctrl/u_enable_eco/hold_other$_DFFE_PN0P_ RESETN QN timing_enable_preset_clear_arcs
    u_clock_ctrl/u_enable_fast/hold_other$_DFFE_PN0P_ RESETN QN timing_enable_preset_clear_arcs

so the timer sees no loop and cuts nothing. Every hand-over recovery check
exists: 12 from the clk_eco side's hold to the clk_fast side's RESETN pins
and 12 the other way, in F and E at both corners (shift holds both PLL
clocks at 0 and has none). The sessions gave sign-off's own endpoint counts
(F and E: 18,725 setup, 18,702 hold, 97 recovery, 18 removal). Sign-off's
report says the same: ``0 arcs, at which the timer cuts a loop, have no
set_disable_timing`` in every mode.

With clear arcs turned on (``sta::set_preset_clr_arcs_enabled 1``) the loop
appears in ``report_loops`` and the timer cuts ``u_clock_ctrl/_57_ C Y
loop``, the OR gate that takes the eco side's hold into the fast side's
reset. That cut loses the 12 recovery checks from the eco side's hold to the
fast side, and ``check_setup -loops`` still says nothing, since it counts
only loops of combinational arcs. A ``set_disable_timing -from RESETN -to
QN`` on the two hold flops did not move the cut: the timer breaks loops at
an arc of its own choice, whatever the SDC disables. No constraint was
added. The clear arcs carry no event that the other side sees, because a
hold is set only while the other side's hold is low and is cleared only by
por_n, which resets the other side directly at the same time, so nothing
that should be timed is lost with them off. Sign-off's timing of the hand-over
depends on clear arcs staying off, and no other timer was tried.

Top mutants
-----------

The unit bench got a ``deadline`` case, which settles what happens when
``JOB_DEADLINE`` has already passed at the hand-over, an outcome that the
interface had not given. It passes on the design and catches none of the
five survivors (each was also run with the mutant built in). ``signoff
--only mutants`` on 42976c7 gave 25 of 30 again, with the same verdicts as
the sixth pass's second sign-off. Each survivor was checked against what
software can write and which resets the specification allows, and
``tb/pending`` gives the reason for each.
