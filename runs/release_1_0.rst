Release 1.0: the release run
============================

The release run builds the release commit, 540299f, in one unattended
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clean clone with an
empty build folder, and then runs ``signoff run --release`` at both levels
on that run's layouts. The commit holds ``cca_tb`` with the port-level cases
and exact checks (822534a) and the sorted timing models (860a720). No RTL,
bench, constraint or flow file changed after 822534a.

The run started at 18:00:12 on 26 December 2026 and was not stopped or
resumed. It ended at 21:28:38 after 3 h 28 min 26 s with make's exit
status 0. Its peak was 27.7 GB (maximum resident set), in the top's
detailed routing. That stage took 1 h 13 min 36 s and ended at 0
violations. ``.ci/run`` on a clean clone of the same commit with an empty
HOME ran beside the run's first stages and passed in 19 min 50 s
(``ci-22``). It passed again in 16 min 44 s on 93ec969, which records this
run and changes only the README, the docs and the run records (``ci-23``).

Results
-------

The layout repeated. Both final netlists (``6_final.v``) and both final DEF
files are byte for byte those of the eleventh pass, which were the tenth
pass's. All 26 LEF, Liberty and SDC files that ``make views`` built equal
the committed ``views/``. The ``runs/signoff.csv`` that ``--record`` wrote
equals the committed one. The tool's verdict lines in the run::

    SIGNOFF PASS cca_radio: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    PASS  rebuilt      13 of 13 items passed, 2 s
    OPEN  mutants      1 of 2 items passed, 559 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN cca_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

With ``--record``, the record check writes the figures rather than
comparing them, so it counts as not applicable. That is why each level has
one passed check fewer than in the eleventh pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Eleventh pass (f94761e)
     - Release run (540299f)
   * - cca_radio verdict in the run
     - PASS (28 checks)
     - PASS (29 checks)
     - PASS (28 checks, record written)
   * - cca_top verdict in the run
     - FAIL (rebuilt), OPEN with the run's views committed
     - OPEN (30 checks pass)
     - OPEN (29 checks pass, record written)
   * - cca_top rebuilt
     - 7 of 13 in a clean build of 4c19edb
     - 13 of 13
     - 13 of 13
   * - cca_radio setup at SS in F / hold
     - +103.3 / +6.7 ps
     - the same
     - the same
   * - cca_top setup at SS in F
     - +19.2 ps
     - +19.2 ps
     - +19.2 ps
   * - cca_top hold at FF, shift
     - +2.8 ps
     - +2.8 ps
     - +2.8 ps
   * - IR drop, partition / top
     - 0.35% / 1.80%
     - the same
     - the same
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - flat timing: setup, hold at FF (shift / F), core_clk insertion and skew
     - +19.2 ps, +2.9 / +8.6 ps, 579.1 and 85.8 ps
     - the same
     - the same
   * - mutants at the top, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20, by ``cca_tb`` alone
   * - wall time, peak memory
     - resumed once (no single figure)
     - 3 h 49 min 16 s at 12 threads, 27.0 GB
     - 3 h 28 min 26 s at 14 threads, 27.7 GB

Every own check passed:

- check-layout: utilization 59.3%, SLVT 0.58% in the partition, 1.63% at
  the top, 0.81% in the block, channels 6.19 to 6.24 um, keep-out clean.
- scan shift: 20 chains, 3,180 shifts.
- four-state: on the RTL and the final netlists.
- phase check: on the RTL (5,737 core_clk edges) and on the routed
  netlists (5,739), shortest phase 446 ps.
- early-ratio: least early/late ratio 0.9275 at FF, 0.9247 at TT and
  0.9185 at SS.
- flat timing: setup +19.2 ps at SS in F, hold +2.9 ps at FF in shift and
  +8.6 ps in F.
- switch-netlist: on the RTL and both routed netlists, 21 switches, worst
  completion 31.2 ns, no sample lost or repeated.

The release bars
----------------

``signoff run --release`` ran at both levels in the run's clone on its
layouts. The two runs ran side by side, after the top's sign-off and beside
the last own checks. They are ``radio-release-12`` (16 min 16 s) and
``top-release-12`` (27 min 46 s)::

    SIGNOFF PASS cca_radio: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 1096 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL cca_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

At the release bars the pending row does not count, so the top fails on its
mutants alone. Its survivors are those named in ``tb/pending``: 2, 10, 11,
19 and 27, and 102, 106 and 109 in control, where 17 of 20 pass the bar of
14. The other 30 checks pass with ``cca_tb`` alone, among them:

- bench (20 items) and gate-level runs (24 items);
- coverage: 100% of lines and branches;
- rebuilt (13 of 13) and record (20 of 20).

What failed or went unchecked
-----------------------------

- The top's mutants, 25 of 30 against 26 (``tb/pending``
  ``cca_top:mutants:all``). With this row open, the block is not signed off.
- The notes the tool gives at every sign-off:
  - The DRC deck ran on 215 of the top's 1,071 windows and 37 of the
    partition's 182.
  - The RTL comparison at the top rests on random cycles for 361 of 28,042
    compare points.
  - The crossings it lists with a reason were not verified.
  - The SRAM paths, power and IR drop are estimates, since the kit's SRAM
    views are typical only.
- The mode-switch check with SDF delays is not part of the run. It has
  never run to the end (README, known weaknesses).
