Release 1.1: the release run
============================

The release run builds the release commit, 4332c2c, in one unattended
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clean clone with an
empty build folder, and then runs ``signoff run --release`` at both levels
on that run's layouts. The commit holds release 1.0's RTL, constraints and
layout scripts, and release 1.1's hand-off models: early twins, the top's
cfg_clk arcs in F and E, ``make model-check`` and the join rule in the
reference model (``runs/models_1_1.rst``).

The run started at 07:02:45 on 27 December 2026 and was not stopped or
resumed. It ended at 13:03:18 after 6 h 0 min 33 s with make's exit status 2.
Its peak was 28.0 GB (maximum resident set), in the top's detailed routing.
That stage took 1 h 44 min 21 s, against 1 h 13 min 36 s in release 1.0's
run, and ended at 0 violations. Other runs shared the machine meanwhile:
the top's models of 5ffec79 (views-26a, four sessions of one thread), their
model check (model-check-26), a second build of those models (stopped at
11:30 to free memory, not finished), and from 11:17 the release bars and a
CI run (ci-26), which took the load to 42 on 15 cores at times. That is why
the run took 2 h 32 min longer than release 1.0's; make's stages are the
same, and its results repeat at a fixed thread count.

Results
-------

The layout repeated. Both final netlists (``6_final.v``) and both final DEF
files are byte for byte those of release 1.0's run, and so of the tenth and
eleventh passes. All 44 LEF, Liberty and SDC files that ``make views``
built, the 18 early models among them, equal the committed ``views/`` of
4332c2c. The ``runs/signoff.csv`` that ``--record`` wrote equals the
committed one. The tool's verdict lines in the run::

    SIGNOFF PASS cca_radio: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    PASS  rebuilt      22 of 22 items passed, 10 s
    OPEN  mutants      1 of 2 items passed, 1566 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN cca_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (540299f)
     - Release 1.1 (4332c2c)
   * - cca_radio verdict in the run
     - PASS (28 checks, record written)
     - PASS (28 checks, record written)
   * - cca_top verdict in the run
     - OPEN (29 checks pass, record written)
     - OPEN (29 checks pass, record written)
   * - cca_top rebuilt
     - 13 of 13
     - 22 of 22 (the early models added)
   * - cca_radio setup at SS in F / hold
     - +103.3 / +6.7 ps
     - the same
   * - cca_top setup at SS in F / hold
     - +19.2 / +2.8 ps
     - the same
   * - IR drop, partition / top
     - 0.35% / 1.80%
     - the same
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean (DRC on 215 of the top's 1,071 windows)
   * - flat timing: setup, hold at FF (shift / F)
     - +19.2 ps, +2.9 / +8.6 ps
     - +19.2 ps, +2.9 / +8.6 ps
   * - model check
     - not part of the release
     - FAIL on the top (shift +51.3 ps at ``scan_in[15]``, F and E +5.1 ps at FF), partition within 1.4 ps
   * - mutants at the top, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - bench runs at the top (the tool's note)
     - 29.6 s
     - 51 s ("over 40 s makes gatesim and mutants slow"; the check passes)
   * - wall time, peak memory
     - 3 h 28 min 26 s at 14 threads, 27.7 GB
     - 6 h 0 min 33 s at 14 threads, 28.0 GB

The own checks:

- check-layout: utilization 59.3%, SLVT 0.81% in the block, channels 6.19
  to 6.24 um, keep-out clean.
- scan shift: 20 chains, 3,180 shifts.
- four-state: on the RTL and the final netlists.
- phase check: on the RTL (5,737 core_clk edges) and on the routed
  netlists (5,739), shortest phase 446 ps.
- early-ratio: least early/late ratio 0.9275 at FF, 0.9247 at TT and
  0.9185 at SS.
- flat timing: setup +19.2 ps at SS in F, hold +2.9 ps at FF in shift and +8.6 ps in F,
  core_clk insertion 579.1 ps and skew 85.8 ps.
- switch-netlist: on the RTL and both routed netlists, 21 switches, worst
  completion 31.2 ns, no sample lost or repeated.
- model-check: FAIL, as listed in ``tb/pending`` (``model_check``) at 4332c2c. Its 24
  sessions (24 min 7 s) gave the figures of model-check-23 exactly: every
  partition model within 1.4 ps; the top's F and E models within 5 ps but
  for hold at ``rx_data2[29]`` and ``rx_data2[30]`` at FF (+5.1 ps); the
  top's shift models 16 checks over 5 ps at SS, up to +51.3 ps
  (``scan_in[15]`` setup), and 15 at FF, up to +37.2 ps.

The release bars
----------------

``signoff run --release`` ran at both levels in the run's clone on its
layouts: the partition's beside the top's views and sign-off
(``radio-release-13``, 24 min 22 s), the top's beside the top's sign-off
and the run's last own checks (``top-release-13``, 57 min 8 s, peak 15.0 GB)::

    SIGNOFF PASS cca_radio: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 1886 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL cca_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

The other 30 checks pass at the top with ``cca_tb`` alone, among them the
bench (20 items), gate-level runs (24 items), coverage (6 items), rebuilt
(22 of 22) and record (20 of 20).

At the release bars the pending row does not count, so the top fails on its
mutants alone, the survivors named in ``tb/pending``.

What failed or went unchecked
-----------------------------

- The top's mutants, 25 of 30 against 26 (``tb/pending``
  ``cca_top:mutants:all``). With this row open, the block is not signed off.
- ``make model-check`` on the top's models of this release (above), the
  ``model_check`` row of ``tb/pending`` at 4332c2c, so make signoff exits
  with status 2. The top's models of 5ffec79 pass it on the same layouts
  (model-check-26).
- The notes the tool gives at every sign-off: the DRC deck ran on 215 of
  the top's 1,071 windows; the RTL comparison at the top rests on random
  cycles for 361 of 28,042 compare points; the crossings it lists with a
  reason were not verified; the SRAM paths, power and IR drop are
  estimates, since the kit's SRAM views are typical only.
- The mode-switch check with SDF delays is not part of the run. It has
  never run to the end (README, known weaknesses).
- The top's models of 5ffec79, which ``views/`` now holds, were not part of
  this run (README, "After release 1.1").
