Release run of 4016dc8: the twelfth pass repeated
===================================================

The twelfth pass's layouts were lost with the machine that built them, and
its run under the release bars (``top-release-31``) gave no verdict. This
run builds commit 4016dc8 (the twelfth pass's RTL, constraints and layout
scripts, with the tests added since) in one unattended ``make signoff
NUM_CORES=14 SIGNOFF_ARGS=--release`` in a clean clone with an empty build
folder, so that both levels meet the release bars in the run itself. It
ran from 16:24 to 20:50 on 28 December 2026 (4 h 26 min 33 s), was not
stopped or resumed, and ended with make's exit status 2 on ``make
signoff: signoff-top failed`` alone. Its peak was 28.4 GB, in the top's
detailed routing.

Other runs shared the machine: the document review's short simulations, a
CI run (``ci-34``, 18:04 to 18:34), and from 19:05 a second sign-off of the
top under the release bars beside ``make views``, started by hand to get
the top's verdicts early. That second run needed more memory than was free
beside four timing-model sessions, the kernel killed its routing check's
OpenROAD (13 GB) at 19:25, and it was stopped there. It touched nothing of
this run, whose own sign-off of the top came later and alone.

Results
-------

The layout repeated. All 44 LEF, Liberty and SDC files that ``make views``
built equal the committed ``views/`` (written from the twelfth pass)
byte for byte, and the record check passed at both levels against
``runs/signoff.csv``. The detailed router ended at 0 violations in 7
iterations in the partition (18 min) and in 13 at the top (55 min, peak
28.4 GB), as in the twelfth pass. The verdict lines::

    SIGNOFF PASS cca_radio: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 684 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL cca_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``radio-release-34``
     - ``signoff run signoff/cca_radio.toml --release`` in the run, beside
       the top's build (17:01 to 17:25)
     - SIGNOFF PASS, 29 checks, record within 2%; setup +91.6 ps at SS in
       F (recovery), hold +3.7 ps (shift at SS), +6.3 ps at FF in F and E;
       mutants 26 of 30 and 19 of 20 by ``cca_tb`` (survivors 6, 12, 13,
       28 and control 91)
   * - ``top-release-34``
     - ``signoff run signoff/cca_top.toml --release`` in the run (20:03 to
       20:26)
     - SIGNOFF FAIL on mutants alone: 25 of 30 against 26, 17 of 20 in
       control (survivors 2, 9, 10, 19, 26 and control 102, 106, 109); 30
       checks passed, rebuilt 22 of 22, DRC clean (1,382 s), record within
       2%; setup +12.7 ps at SS in F, hold +2.9 ps at FF; IR drop 1.80%
   * - ``scan-shift-34``
     - ``make scan-shift`` on both final netlists
     - PASS: 4 chains in the partition, 20 at the top, 3,178 shifts;
       chains of 2,920 to 2,922 flops (partition core_clk), 918 (rx_clk),
       2,733 to 2,735 and 310 at the top
   * - ``own-34``
     - ``check-layout``, ``four-state``, ``phase-rtl``, ``phase-routed``
       and ``early-ratio`` beside the views and the top's sign-off
     - all PASS; early derate least ratio 0.9301 at FF
   * - ``flat-34``
     - ``make flat-timing`` on both levels' signed-off layouts
     - PASS: setup +12.7 ps at SS in F, hold at FF +9.0 ps (F, E) and
       +4.8 ps (shift), core_clk skew 89.6 ps and insertion 575.5 ps
   * - ``switch-34``
     - ``make switch-netlist`` on both final netlists, zero delays, and on
       the RTL
     - PASS: 21 switches, worst completion 31.2 ns, no sample lost or
       repeated, shortest core_clk phase 446 ps
   * - ``model-check-34``
     - ``make model-check`` on the built views
     - PASS: no model more than 5 ps optimistic; worst +0.4 ps (partition,
       shift), worst pessimism 10.8 ps (``mac_event1[4]``, E at SS)

The figures equal the twelfth pass's (``runs/twelfth_pass.rst``). The top
is not signed off: its mutants stay at 25 of 30, with the five survivors
that ``tb/pending`` describes.
