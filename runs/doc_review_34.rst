Document review against the RTL (28 December)
===============================================

After issue 35 found two false sentences in the plan, we read the plan, the
interface, the engine document and the integration guide against the RTL of
4016dc8, section by section, and checked each sentence that names a
latency, a count or a corner case with a short simulation of the module
concerned (Verilator or Icarus, a minute or less a run, in scratch folders
outside the checkout). The probes print traces and judge nothing, and they
were not kept. The RTL did not change, so no layout or sign-off figure
moves. The documents were corrected in 09ddd7b (issue 35) and the commits
after it.

Sentences found false
---------------------

.. list-table::
   :header-rows: 1

   * - Document
     - Said
     - The RTL, and what showed it
   * - plan, detections
     - a detection about 20 core cycles after its beat left the FIFO
     - 24 cycles (25 for a beat's second sample): the pipeline of
       ``cca_autocorr``, ``cca_normalize`` and ``cca_radio_ctrl``. A DC
       input on subchannel 0 printed ``det 78 at cyc 1148, 24 cycles after
       beat 39 beat_valid``
   * - plan, energy detect
     - the bit clears after a whole period of 8,192 cycles without a sample
     - the 8,192-cycle periods run freely from reset, so the bit clears
       8,192 to 16,384 cycles after the last sample
       (``cca_energy_detect.sv``, lines 89 to 120). A probe printed
       ``ED cleared ... 15282 cycles after last beat left FIFO``
   * - plan and interface, ``SUB_MASK``
     - the mask is applied as the beat leaves the FIFO
     - it is applied again to each detection (``compared_enabled``,
       ``cca_normalize.sv`` lines 425 and 448). A clear 1 to 21 cycles
       after the beat left dropped its detection, and a bit cleared and set
       again 6 cycles later let the old context's detection through
   * - plan and integration guide, scan
     - the clock-mode state keeps its value through shift
     - the switch logic runs on cfg_clk, which is scan_clk in shift, and
       its inputs are scan flops. With the request forced for two scan_clk
       cycles in F, a probe printed ``after shift: select_fast=0
       switching=1`` and then ran on clk_eco
   * - interface, AXI4-Lite
     - while ``cfg_rst_n`` is low every ready and valid is low
     - from the third cfg_clk edge, as the plan's reset table says
       (``cfg_unit_rst_n``, ``cca_axi_regs.sv`` line 87). A probe printed
       ``cfg edge 1 after fall: awready=1 arready=1 wready=1``
   * - plan and integration guide, resets
     - every reset is released through a ``cca_reset_sync``
     - ``por_n`` releases the clock control's clk_fast and clk_eco flops
       directly. ``start_n`` rose 24 clk_eco edges after ``por_n``
   * - integration guide and interface, scan
     - ``scan_en`` is the test enable of every clock gate
     - the clock mux's two gates have it tied low (``cca_clock_mux.sv``)
   * - plan, reset table
     - ``rst_n`` clears every core_clk register
     - datapath registers, configuration copies and the cfg_clk divider
       have no ``rst_n`` reset
   * - interface, events
     - events are queued in the order in which the jobs end
     - a group's own event goes ahead of a waiting engine result, and
       results go lowest engine first (``cca_alloc.sv`` lines 338 to 356).
       At one engine a result at cycle 5831 was queued after a kind 2
       group event of cycle 5832
   * - engine, sample stream
     - the first word read is about 1.4 us before the earliest L-LTF
     - word ``job_count / 4 + 56`` is 5.6 us after the detecting sample,
       1.0 us before the first long symbol for a detection 3 us into the
       L-STF and 2.4 us before it at 1.6 us
   * - plan, allocation
     - a group opened in the first cycle of a reset is aborted by the
       ``det_clear`` that ends it
     - only if that ``det_clear`` comes within the window. With a reset of
       2,000 cycles the group went to the engine at cycle 905 and its job
       was aborted at 2014, one cycle after ``det_clear``
   * - plan, joins
     - two PPDUs within 4 us are confirmed as one
     - only while the first job still runs on an engine
   * - engine, verification
     - a unit testbench of the engine with its cases and netlist runs
     - no such testbench is in the repository. The section now says so and
       names what verifies the engine inside the top

A second round read the verification document against the testbenches and
the integration guide, sizing and README against the constraints, flow
scripts, committed views and run records, by reading and with short parsers
of the SDC, LEF and Liberty files:

.. list-table::
   :header-rows: 1

   * - Document
     - Said
     - What the repository holds
   * - verification
     - the runs compare detections and C exactly
     - ``cca_tb`` counts each radio's detections against ``DETECTIONS``.
       The subchannel, index, C and energy-detect changes are compared by
       ``cca_radio_tb`` only, on its own cases. With C and the index of
       ``puncture`` changed, ``+test=puncture`` still passed
   * - verification
     - ``reset_sweep`` checks for unknown outputs from a random state
     - ``cca_tb`` runs two-state; random register values and reset times.
       Unknown outputs are checked by the four-state run
   * - verification
     - ``resets`` makes a first access after each reset
     - after ``rst_n``, ``cfg_rst_n`` and ``por_n``; after ``rx_rst_n0``
       only in ``overflow_reset``
   * - verification
     - every preamble at threshold; margins 170 to 200; ``gen_cases.py``
       writes every case
     - 14 cases give their own levels; ``puncture`` reaches 168;
       ``gen_cases.py`` writes 24 of the 50 case folders
   * - verification
     - statistical figures (margins, engine-model confirmation, burst
       ends, wide-PPDU spread) with no generator
     - ``model/sweeps.py`` now prints them (``sweeps-34``). Several moved:
       31.5% detected at 2 dB against 39%, and the engine model leaves 4 of
       360 unconfirmed at 8 and 10 dB where the text said none
   * - integration
     - every budget tied by ``-reference_pin``
     - the top's 536 budgets on rx_clkN in F and E are not
   * - integration
     - model ratios 0.916 to 0.933, model-check figures
     - those were release 1.0's views. ``ratio-34`` on the committed views
       gives 0.925 to 0.936
   * - integration
     - scan pins 10 um from each corner; one feed point read 2.7%
     - all 43 pins lie at 137.7 to 141.7 um; no run has 2.7% (the fourth
       pass's records give 10.3% and 6.9%)
   * - integration
     - the untimed pins; one SPEF for all corners; the hand-off SDCs keep
       the early derate
     - ``stat_lost[12]`` was missing; three equal SPEF files; one resolved
       derate line on the slow view only
   * - sizing
     - first synthesis 37,285 cells, about 192,000 at one engine
     - no run holds these; the record gives 54,861 and 59,899, about
       279,000 at one engine
   * - sizing
     - banks 84 um with 2 um gap; straps every 20 um; 2,013 ns; dwell up
       to 80; no special cfg_clk constraint
     - 90 um with 6 um (``floorplan.tcl``); 6.4 um (``pdn.tcl``); 2,008 ns;
       about 60; a multicycle hold on ``read_snapshot``

Three of these are weaknesses of the design or its views rather than of
the text, and the README lists them: shifting with ``por_n`` high can start
a clock switch, a ``SUB_MASK`` bit cleared and set again within about 20
cycles lets a detection of the old context through, and the hand-off SDCs
apply the partition views' early derate on their slow view only. None was
changed in the RTL or the views: the first two would need both layouts
again, and the third a new build of the views.

Not confirmed
-------------

- A single ``SUB_MASK`` change on many subchannels might hold an engine
  longer than the 64-cycle bound of the interface, since each re-enabled
  context restarts at word 0. Not simulated.
- The timers hold one pending duration for each radio, so two confirmed
  events of one radio within one sweep would give both the later duration.
  At one engine, jobs of one radio end microseconds apart, so we did not
  try to reach it.
