Eleventh pass: a clean build with the sorted timing models
==========================================================

The eleventh pass checks that a clean build of the committed design now
passes its own rebuilt check, after the hand-off timing models were given a
fixed arc order (``runs/views_order.rst``). It is a rehearsal and not the
release run: it was started on f94761e, before ``cca_tb`` took the
port-level cases and its exact checks (822534a), so its top sign-off still
counts the extra bench for mutants.

The run is ``make signoff NUM_CORES=12`` in a clean clone of f94761e with an
empty build folder, started at 12:54 and not stopped or resumed. It ended
at 16:44 after 3 h 49 min 16 s with make's exit status 0, at a peak of
27.0 GB in the top's detailed routing, which took 1 h 20 min 29 s and ended
at 0 violations.

Results
-------

Both final netlists (``6_final.v``) are the tenth pass's, byte for byte, and
so are all LEF, Liberty and SDC files that ``make views`` built, which are
the committed ones. The tool's verdict lines::

    SIGNOFF PASS cca_radio: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    PASS  rebuilt      13 of 13 items passed, 2 s
    OPEN  mutants      1 of 2 items passed, 758 s
    SIGNOFF OPEN cca_top (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, faults
    FLAT_TIMING PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Tenth pass
     - Eleventh pass
   * - cca_radio verdict
     - PASS (28 checks)
     - PASS (29 checks, the lock compared too)
   * - cca_top verdict in the run
     - FAIL (rebuilt), OPEN with the run's views committed
     - OPEN (30 checks pass)
   * - cca_top rebuilt
     - 7 of 13 in a clean build of 4c19edb
     - 13 of 13
   * - cca_top setup at SS in F
     - +19.2 ps
     - +19.2 ps
   * - cca_top hold at FF, shift / F and E
     - +2.8 / +4.9 ps
     - +2.8 / +4.9 ps
   * - IR drop, top
     - 1.80%
     - 1.80%
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - flat timing: setup, hold at FF (shift), core_clk insertion and skew
     - +19.2 ps, +2.9 ps, 579.1 and 85.8 ps
     - the same
   * - mutants, all / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20 (43.3% by ``cca_tb`` alone at f94761e)

Every own check passed: check-layout, early-ratio, four-state, phase RTL and
routed, scan shift, flat timing and switch-netlist (21 switches, worst
completion 31.2 ns, on the RTL and both routed netlists).

Not covered by the run itself: ``cca_tb`` with the port-level cases and
exact checks, which the release commit needs. On the same netlists (the
tenth pass's), that bench passes its gate-level runs (``gatesim-19``) and
catches 25 of 30 and 17 of 20 alone on the RTL (``top-bench-19``).

The release bars
----------------

``signoff run --release`` then ran at both levels on this pass's layouts from
a clone of 9eb11c1, whose ``cca_tb`` is the new one (runs
``radio-release-11`` and ``top-release-11``, 31 min)::

    SIGNOFF PASS cca_radio: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    FAIL  mutants      1 of 2 items passed, 1020 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL cca_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, faults

At the release bars the pending row does not apply, so the top fails on its
mutants alone. Its bench (20 items), coverage, gate-level runs (24 items),
power and rebuilt checks pass with the new ``cca_tb`` and no extra bench.
These are not the release run, which must build the release commit from a
clean clone in one unattended run.
