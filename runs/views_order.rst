Hand-off timing models in a fixed arc order
===========================================

A clean ``make signoff`` of 4c19edb rebuilt the tenth pass's layout bit for
bit, yet the top's sign-off failed its rebuilt check on the six F and E
models of ``views/cca_top``::

    FAIL  rebuilt      7 of 13 items passed, 2 s

The differing entries were of the kind ``cca_top/scan_en/timing/related_pin``
(rx_clk1 against rx_clk3) and ``cca_top/core_clk_out/timing/timing_type``
(falling_edge against rising_edge). Each pin held the same set of timing
groups, byte for byte, in another order. ``write_timing_model`` orders the
arcs of a pin that several clocks reach differently from one session to the
next, and in F and E the top's ports are reached by clk_fast, clk_eco and
the four rx clocks. The shift models and the partition's models have one
clock per pin and had kept their order.

Fix
---

``flow/views/timing_model.tcl`` now writes the model to a scratch file and
passes it through ``scripts/liberty_order.py``, which sorts the timing
groups of every group by related pin, timing type and timing sense, then by
their text, and leaves everything else in place. It stops on a line that it
cannot place in the group structure or on unbalanced braces (seen on a
truncated model and on a one-line group). Sorting a sorted file gives the
same file.

Runs
----

Both levels' views were built twice from the tenth pass's final databases
with the new scripts, one build after the other (``make views VIEW_JOBS=4``
with make told that the final databases are up to date, runs ``views-order-a``
and ``views-order-b``, 6 min 15 s and 6 min 33 s, 1.3 GB peak).

.. list-table::
   :header-rows: 1

   * - Files
     - Build A against build B
   * - LEF, netlists, GDS, SDC of both levels
     - same
   * - 18 Liberty models of both levels
     - same
   * - SPEF of both levels
     - only the ``*DATE`` line differs (not kept in ``views/``)

Build A's models are the committed models sorted by the script, so the arcs
and tables are those of the tenth pass. They replace the committed models
of both levels. With build B in ``build/views`` of a clean clone of
860a720, ``signoff run --only rebuilt`` gave 13 of 13 items passed for
``cca_radio`` and for ``cca_top`` (run ``views-rebuilt-19``).

Not checked here: a clean ``make signoff`` with the sorted models, which is
the release run's job.
