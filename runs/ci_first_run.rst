First run of .ci/run
====================

``.ci/run`` ran at 01:21 on a copy of the working tree without ``build/``
and ``.git``, with ``HOME`` set to an empty folder and ``CI=true``. It took
17 minutes and ended with status 0. The copy had no folder of locked
limits beside it, so ``lock`` was N/A; in CI that folder is there.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff validate``, both levels
     - valid
   * - ``signoff run --only lock,design,bench``, ``cca_radio``
     - SIGNOFF PARTIAL (design 14 of 14, bench 16 of 16)
   * - ``signoff run --only lock,design,bench``, ``cca_top``
     - SIGNOFF PARTIAL (design 14 of 14, bench 20 of 20)
   * - synthesis of both levels side by side
     - about 5 minutes
   * - ``cca_radio`` floorplan and placement
     - 141.2 x 123.9 um, 9,743 scan flops in 4 chains
   * - flow gates and placed timing (mode F, slow)
     - passed; WNS +188.7 ps, TNS 0, hold +1.6 ps (ideal clocks)
   * - ``signoff run --early``, ``cca_radio`` on ``3_place.odb``
     - SIGNOFF PARTIAL (placement, constrained, exceptions, sdc)
   * - ``signoff run --early``, ``cca_top`` on ``1_2_yosys.v``
     - SIGNOFF PARTIAL (constrained, exceptions, sdc)
   * - ``scripts/check_floorplan.tcl``, ``cca_radio``
     - all checks passed, utilization 56.7%

Mutants are not in ``make ci`` yet, and the top is only synthesized there.

Clean clone of commit 1a8594a
-----------------------------

``.ci/run`` ran again at 02:52 on a fresh clone of commit 1a8594a, with the
locked limits beside it, an empty ``HOME`` and ``CI=true``, now with mutants
at both levels. It took 16 min 55 s and ended with status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff --only lock,design,bench,mutants``, ``cca_radio``
     - SIGNOFF PARTIAL: bench 16 of 16, mutants passed (27 of 30 with the
       partition bench; 83.3% and 85% by the design's own bench alone)
   * - ``signoff --only lock,design,bench,mutants``, ``cca_top``
     - SIGNOFF PARTIAL, mutants open: 13 of 30 (tb/pending)
   * - ``cca_radio`` placed, mode F, SS
     - WNS +181.0 ps, TNS 0, hold +2.9 ps (ideal clocks), 56.7%, SLVT 0%
   * - ``signoff --early``
     - SIGNOFF PARTIAL at both levels (top on its synthesized netlist)
   * - ``scripts/check_floorplan.tcl``, ``cca_radio``
     - all checks passed

The partition's slack differs from run ``ci-1`` (+188.7 ps) because this run
synthesized the partition afresh from the committed RTL.

Third run
---------

``.ci/run`` ran again at 06:12 on a clean clone of commit 45e2992 (with the
locked limits beside it), an empty ``HOME`` and ``CI=true``, beside the
second pass's partition routing. It ended with status 0 in 21 min 47 s.
Coverage now runs in CI: 3 of 3 items at the partition and 6 of 6 at the
top. The top's mutants stayed open at 13 of 30 (the extra bench came later).
The partition placed at +188.5 ps with 53,721 cells at 50.4% utilization,
which the outline now leaves for the tree to fill to 58%.
