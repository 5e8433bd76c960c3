Hand-off models for release 1.1
===============================

The models of release 1.0 were written by ``write_timing_model`` alone.
Release 1.1 adds early twins, arcs against the PLL clock for the top's
AXI4-Lite ports in F and E, and ``make model-check``, which times every model and its
level's netlist and SPEF in the chip's context (``constraints/context``) and
compares the slack of every port and check. All runs below are on release
1.0's databases (the release run's build folder), with ``make views
VIEW_JOBS=4``.

The first check (model-check-23a) compared ``write_timing_model``'s tables,
with the early tables moved by the early to late difference that the
session measured. Two faults of the check's own setup showed first and were
fixed: the netlist was linked under the chip wrapper, where OpenSTA leaves
each port net without its SPEF, and the top's ``core_clk_out`` had a rise
table from the PLL clock's falling edge at -444 ps (F, SS), with no path
behind it, which made the forwarded clock's early latency -460 ps. With the
netlist linked as the top and the crossed tables dropped, the partition was
within 3.9 ps in F and E, but 27.4 ps off in shift at ``scan_out[3]``,
whose port net has a 68 ps wire from a BUFx16f that the driver's table
leaves out::

  30.79   16.80   38.23  363.07 ^ wire5894/Y (BUFx16f_ASAP7_75t_R)
         216.89   68.39  431.46 ^ scan_out[3] (out)

Every clock-to-output table is therefore measured at each load added at the
pin, and indexed by the pin's capacitance plus that load. A plain
``set_load`` sweep (model-check-23b) made things worse: OpenSTA keeps a
port net's reduced parasitics through ``set_load``, so ``hist_wdata[58]``
stayed at 334 ps from 0 to 5.76 fF. Reading the SPEF again after each load
gives 349 ps at 5 fF and 364 ps at 10 fF, as sta does on the netlist.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - 23a worst optimism
     - 23b
     - 23 (final)
   * - ``cca_radio`` F, E
     - +3.9 ps
     - +23.5 ps
     - +0.1 ps
   * - ``cca_radio`` shift
     - +27.4 ps
     - +29.6 ps
     - +0.4 ps
   * - ``cca_top`` F, E
     - +10.6 ps
     - +26.5 ps
     - +5.1 ps
   * - ``cca_top`` shift
     - +96.6 ps
     - +109.6 ps
     - +51.3 ps

In the final run (model-check-23) the top's models still fail. In shift
``scan_in[4]`` to ``scan_in[15]`` read setup up to 51.3 ps better than the
netlist at SS, and ``scan_out[6]`` to ``scan_out[10]`` up to 17.2 ps early;
in F and E two hold checks at ``rx_data2`` are 5.1 ps better at FF. These
paths enter or leave a partition, and the top's model session takes the
partition from its own model, whose checks are scalars written for a 20 ps
edge. In release 1.1 (4332c2c) the miss stood in ``tb/pending``
(``model_check``), and the top's models on the partitions' netlists and SPEF
were built after it (below).

The bad input (``tests/cases/model_check_cut_arc``, run model-check-cut-23)
cuts the ``det_valid`` tables of ``cca_radio_F_slow.lib`` by 10%, and the
check fails on it with ``det_valid late +36.1`` as its only optimistic
line. ``make views`` took 45 minutes, the top's sessions about 11 minutes
each. A second build of all views into another folder (views-23b, 34
minutes) gave the same 36 models, six SDCs and two LEFs as the committed
ones, byte for byte.

The top's models on the partitions' netlists
--------------------------------------------

Since 5ffec79 the top's model sessions run in sta on the hand-off netlist
``cca_top.v``, which holds the partition's module after the top's, with the
top's SPEF and the partition's under each ``u_radioN``, as flat timing reads
them. The partition's sessions are unchanged: their rebuilt E models at FF
equal the committed ones byte for byte (views-26a).

A first session at SS in shift (spef-reread-26) read the five files in 90 s
and left no loaded net partly annotated. Reading the top's SPEF again alone
took 20 s, but left 1,518 drivers partly annotated, those of the nets into
the partitions, so each load of the sweep reads all five files again. A
trial without those reads (model-check-noread-26) gave the scan inputs'
setup and hold equal to the netlist's (0.0 ps at ``scan_in[15]``) but the
outputs up to 38.7 ps optimistic at SS, as in model-check-23b. A trial that
measured the AXI4-Lite outputs in the same pass as the others, with the
cfg_clk model clock defined (views-onepass-26), moved ``cfg_clk_out``'s fall
by one PLL period (554.6 to 1,447.6 ps at FF in F), so the two passes stay
apart.

``make views VIEW_JOBS=4 VIEW_CORES=1`` on release 1.0's databases
(views-26a) rebuilt the 18 top models in 1 h 29 min, beside a release run on
the same machine: about 44 minutes a session in F and E, whose sessions read
the five files 17 times, and 21 in shift (9 reads), at up to 5.0 GB.
``make model-check`` on them passes (model-check-26, 24 sessions in
17 min 33 s):

.. list-table::
   :header-rows: 1

   * - Level and mode
     - model-check-23 worst optimism
     - model-check-26
   * - ``cca_radio`` F, E
     - +0.1 ps
     - +0.1 ps
   * - ``cca_radio`` shift
     - +0.4 ps
     - +0.4 ps
   * - ``cca_top`` F, E
     - +5.1 ps (``rx_data2[30]`` hold, FF)
     - +0.0 ps
   * - ``cca_top`` shift
     - +51.3 ps (``scan_in[15]`` setup, SS)
     - +0.3 ps (``mac_event1[8]``, SS)

The worst pessimism at the top is -11.1 ps (``mac_event1[27]``, E at SS) in
F and E and -0.4 ps in shift. The early/late ratio at the top's outputs is
at worst 0.923 at SS and 0.933 at FF (``scan_out[3]``), against 0.924 and
0.933 for release 1.1's models (ratio-26). ``signoff --only rebuilt`` passes
22 of 22 at the top with these models committed (rb-top-26).
