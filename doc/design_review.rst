Design review
=============

The plan and the interface were reviewed by working concrete cases through
them step by step: samples through the partition's sums and history
schedule, preambles through the allocator and engines, resets and mode
switches through every clock domain, and area, pins and clock, port and
power budgets through the floorplan, with the budgets recomputed from the
kit's Liberty and LEF data (see :doc:`sizing`). A finding is kept only where
a case shows the plan failing. R1 to R16 were found before design work, R17
to R30 in a later pass over the plan and interface, and R31 and R32 when the
specification was brought up to date with the RTL. Every row is checked here
against the plan as it now stands, and its last column says where the fix
stands and whether its test has run. A run marked as passing passed in the
last full bench run. No requirement was eased.

Severity is high where normal operation gives a wrong result or a hang,
medium where a corner case, a budget or a reset sequence does, and low where
the specification leaves an outcome open or an estimate is off.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 26 16 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - A 320 MHz PPDU repeats its L-STF in all 16 subchannels, so 16
       detections arrive within 50 ns. With one engine per detection, two
       engines take two of them for about 19 us each, 14 busy bits never get
       the L-SIG duration, and a preamble on another radio in that time goes
       unconfirmed too.
     - high
     - One radio's detections within ``GROUP_WINDOW`` form one job with a
       16-bit bitmap. One engine decodes the primary subchannel and the
       duration is loaded into every subchannel of the bitmap.
     - Bench run ``r1``: a 320 MHz PPDU on radio 0 and a 20 MHz preamble on
       radio 1 3 us later. At ``NUM_ENGINES`` = 1 all 16 busy bits of radio 0
       carry the decoded duration, and radio 1 is reported as kind 2 and kept
       busy by its PD hold. At 2 engines the model expects radio 1
       confirmed (``events_e2.hex``); no run builds 2 engines.
     - fixed in the RTL; ``r1`` passes at one engine
   * - R2
     - Loss and overflow pulses are one core_clk cycle long. Counted on
       cfg_clk, a pulse launched on a cfg_clk edge is gone before the next
       one, and two pulses on adjacent cycles count once, so ``LOST`` can
       read zero after a real loss.
     - medium
     - The counters are core_clk registers at the top, read from cfg_clk as
       synchronous paths.
     - Bench run ``counters``: a known number of lost, repeated and
       overflowing beats, single and back to back. ``LOST``, ``REPEAT`` and
       ``SAMPLES`` are compared exactly, ``OVERFLOW`` within bounds.
     - fixed in the RTL; ``counters`` passes
   * - R3
     - After a reset the sums are cleared but the history is not. The first
       32 samples subtract stale (in four-state simulation unknown) terms,
       and the offset stays in C and P for good, so busy never asserts or
       sticks.
     - high
     - A 7-bit fill count per context zeroes the delayed sample in added
       terms below 32 and gates the compare and dwell below 64. The sums use
       the same 8-bit samples that are stored.
     - Bench run ``power_start``: ``rst_n`` during strong signals, then a
       preamble at threshold (busy within 4 us). Four-state run after
       reset.
     - fixed in the RTL; ``power_start`` passes
   * - R4
     - In E with the baseband PLL down, a write of F stops clk_eco and waits
       for clk_fast edges that never come. core_clk, cfg_clk and the
       forwarded clocks stop and the write response never returns.
     - high
     - Each PLL clock has an activity detector in the other's domain. A
       switch to an absent clock answers SLVERR, keeps the source and sets
       ``CLOCK_STATUS`` bit 4.
     - Bench run ``switch``: F to E to F under traffic, and a write of F with
       clk_fast stopped (SLVERR, no sample lost).
     - fixed in the RTL; ``switch`` passes
   * - R5
     - ``rx_rst_n0`` alone clears the write pointer from 19 to 0 while the
       read side stays at 19. The Gray pointer changes several bits at once,
       and the read side replays 13 or 29 stale beats into the sums.
       ``rst_n`` alone is the mirror case.
     - medium
     - The FIFO is reset as one unit. Both resets reach both sides, beats are
       dropped until both sides are in reset, both pointers leave reset at 0
       and the contexts are cleared.
     - Bench run ``resets``: ``rx_rst_nN`` alone and ``rst_n`` alone in
       mid-traffic at several pointer values. ``REPEAT`` stays 0 and no stale
       detection is made.
     - fixed in the RTL; ``resets`` passes
   * - R6
     - If ``rst_n`` forced the clock mux, asserting it alone in F would cut a
       170 ps high phase into core_clk and cfg_clk. With ``CLOCK_MODE`` under
       ``cfg_rst_n``, that reset alone would show E while the mux stays on
       clk_fast.
     - high
     - The clock control is reset by ``por_n`` alone. ``rst_n`` and
       ``cfg_rst_n`` never change the source, and ``CLOCK_MODE`` reads the
       source that the mux reports.
     - Phase monitor on RTL and netlist during ``rst_n`` alone and
       ``cfg_rst_n`` alone in F under traffic. No phase under 446 ps and the
       source is unchanged.
     - fixed in the RTL; ``resets`` passes on RTL, and on the routed
       netlists ``phase-routed-31`` and ``switch-31`` pass
   * - R7
     - Four samples fit a history word but a beat brings two, so every
       subchannel stages 96 bits, 1,536 more flops. A 60 x 86 um partition at
       58% then leaves 0.071 um2 for each other cell, and a real mix needs 61
       to 65%.
     - high
     - Staging is kept, because re-reading would use 2.5 requests a beat and
       leave the engines too few slots. The outline is derived from the
       synthesized area at 58% (see R18).
     - First placement of ``cca_radio``, utilization measured by the
       project's own script against 58%.
     - fixed in the flow; scripts/check_floorplan.tcl measured 56.7% in
       ``ci-1``, the first placement 52.1% (``radio-place-1``) and the first
       tree 61.4% (``radio-cts-1``), so the outline now allows 8% for the
       tree
   * - R8
     - With the forwarded clock taken at the tree's root, ``mac_busyN``
       reaches its pin about 680 ps after the ``core_clk_out`` edge (600 ps
       insertion, clock to QN, wire), against 464 ps allowed in F.
     - high
     - ``core_clk_out`` and ``cfg_clk_out`` are leaves of their trees,
       balanced with the port registers.
     - Routed timing of ``cca_top`` in F and E, and the project's own check
       of each forwarded pin against the mean port-register arrival.
     - fixed in the RTL; scripts/flat_timing.sh on the routed layouts:
       ``core_clk_out`` -7.1 ps and ``cfg_clk_out`` -24.0 ps against their
       port registers (``flat-31``)
   * - R9
     - A ripple add and compare in the add-compare-select loop takes about
       1,108 ps at SS against 866 ps. Prefix versions need about 75 cells a
       unit, 4,800 for 64 units, so an engine comes to 7,000 to 8,000 cells.
     - medium
     - Prefix adders and comparators in the ACS. The engine estimate is
       5,000 to 8,000 cells, and ``NUM_ENGINES`` is set at the first
       synthesis.
     - First synthesis cell count per level. Placed timing of the ACS loop at
       SS.
     - fixed in the RTL; the ACS loop at +94.8 ps at SS after the tree, flat
       timing with placement estimates (first_full_pass.rst)
   * - R10
     - An in-place radix-2 transform on one single-port 64x28 takes
       6 x 128 = 768 cycles before equalization and decoding, against about
       300.
     - medium
     - The LTF transforms run while the signal field arrives, and the
       transform is radix-4 with its first stages fed as the samples come
       (see :doc:`engine`).
     - ``FIGURE decode_cycles`` of ``test=workload`` and the
       ``DECODE_CYCLES`` register.
     - fixed in the RTL; ``workload`` passes at 323 decode cycles (``FIGURE
       decode_cycles``)
   * - R11
     - The power sum must subtract p[n-32] from n = 32, but the fill rule
       held every subtraction until 64. Samples 0 to 31 then stay in P. Reset
       ends during a signal of amplitude 100, leaving 320,000 in P, and a
       later clean preamble of amplitude 20 gives C = 12,800 against
       P = 332,800, a ratio of 0.0015, so that subchannel misses it until the
       next reset.
     - high
     - Fixed in the plan. Each sum has its own start, n = 32 for the
       power and n = 64 for the correlation. Energy detect sums blocks
       and subtracts nothing.
     - Bench run ``power_start``: reset released during a strong signal,
       then a preamble at threshold that must be detected.
     - fixed in the RTL; ``power_start`` passes
   * - R12
     - No step removed the carrier offset. Two stations at 20 ppm each differ
       by 220 kHz at 5.5 GHz. Between the second LTF symbol and the L-SIG
       (4 us) the constellation turns by 0.88 of a cycle, and already at
       62.5 kHz by 90 degrees, so BPSK decisions are lost.
     - high
     - Fixed in the plan. The engine derotates both transforms with the
       phase of C from the detection and corrects the residual phase with
       the L-SIG pilots (see :doc:`engine`). The estimate covers 625 kHz,
       which also holds 40 ppm at 7.1 GHz (285 kHz).
     - Bench run ``cfo`` at +40, -40 and +80 ppm, and the engine model at 0
       and +-40 ppm (``model/sweeps.py decode``).
     - fixed in the RTL; ``cfo`` passes
   * - R13
     - A silent subchannel, or one whose samples round to zero in the 8-bit
       requantization, has C = P = 0, and 0 >= T x 0 holds for every T. The
       dwell completes, a preamble is reported and an engine is taken on an
       idle channel.
     - high
     - Fixed in the plan. A passing sample also needs P >= ``PD_MIN_POWER``
       (reset value 256).
     - Bench run ``energy`` (case ``silence``): all-zero input and input
       within +-7 LSB give no detection and no busy.
     - fixed in the RTL; ``energy`` passes
   * - R14
     - Engine 0 follows subchannel 12 of radio 0 when software narrows the
       channel to 160 MHz before a switch to E. The L-SIG samples never
       arrive, nothing frees the engine, and a second such case leaves every
       later preamble unconfirmed. An ``rx_rst_nN`` in mid-job is similar.
     - high
     - Fixed in the plan. A job is aborted (kind 3) on ``det_clear`` from its
       partition, when its primary subchannel is disabled, or after
       ``JOB_DEADLINE`` (reset value 32 us).
     - Bench run ``engine_release``: channel change and stream reset during
       a job (kind 3, engine free again), and a job aborted by a 4 us
       ``JOB_DEADLINE`` while its subchannel keeps sending. No run stops a
       job's samples with the mask unchanged.
     - fixed in the RTL; ``engine_release`` passes
   * - R15
     - A reset synchronizer that asserts asynchronously into synchronous-reset
       logic reaches some flops before a core_clk edge and others after it.
       With ``mac_validN`` and ``mac_readyN`` high, the event queue's pointer
       can clear one edge before ``mac_validN``, and the MAC takes a stale
       event. Neither RTL simulation nor timing shows it.
     - medium
     - Fixed in the RTL and the plan. Each core_clk unit takes the reset
       through a local register and resets all of its logic from it, so the
       event queue's pointers and ``mac_validN`` enter reset on one edge.
     - Bench run ``engine_release``: ``rst_n`` asserted once, 20 ps before a
       core_clk edge, with ``mac_valid1`` high and the queue full, and the
       clock-crossing check on the netlist. No run sweeps the phase.
     - fixed in the RTL; ``engine_release`` passes
   * - R16
     - The clk_eco detector counted clk_eco / 8 over 32 clk_fast cycles:
       toggles every 7.144 ns in a 28.576 ns window, exactly four, with a
       threshold of four. A few ppm or a little jitter loses one, and a
       switch to E is refused although clk_eco runs.
     - medium
     - Fixed in the plan. The clk_eco detector uses a 64-cycle window (eight
       toggles) with the threshold at four.
     - Bench run ``clock_detect``: PLL offsets of +-5 ppm with swept phase.
       Both clocks read as running and every switch is accepted.
     - fixed in the RTL; ``clock_detect`` passes
   * - R17
     - Radio 2's front end stops rx_clk2 with its FIFO empty at pointer 19,
       and ``rst_n`` is then pulsed for 64 ns. The read side resets to 0, but
       the write side cannot leave its old state without rx_clk2 edges, so
       the read side still sees a write pointer of 19 and delivers 19 stale
       beats (a unit simulation of ``cca_rx_fifo`` as written delivers all
       19). When rx_clk2 starts, the write pointer drops from 19 to 0 in one
       step. The same happens at power-up when the front end starts its clock
       after ``rst_n`` is released, with pointers that are still unknown.
     - high
     - Each side leaves reset only after it has seen, through a
       ``cca_sync``, the other side in reset since its own reset began. The
       read side delivers nothing and the write side takes nothing until
       then, so a side whose clock is stopped holds the FIFO in reset until
       its clock has run for a few cycles. The plan's reset rules say so
       for ``rst_n`` and for power-up.
     - Bench: ``rst_n`` with rx_clkN stopped, and power-up with rx_clkN
       started late from a random state. No beat is delivered before the
       first new one, and ``REPEAT`` and ``LOST`` stay 0.
     - fixed in the RTL; ``resets`` (``rst_n`` with each rx clock stopped)
       and ``rx_clock_late`` pass
   * - R18
     - Counted from the specification's widths, the partition holds about
       5,750 flops, not 4,400: 1,240 in the FIFO, 120 bits of context and 96
       of staging for each of 16 subchannels, 300 boundary registers and
       the pipelines for 893 ps. At 0.3645 um2 a scan flop and 0.085 um2 a
       logic cell that is 3,647 um2, which places at 62% in 68 x 86 um. The
       partition's first RTL elaborates to 7,125 flops, which would need
       about 81 x 86 um.
     - medium
     - The flow derives the outline from the synthesized cell area at 58%,
       and the die grows with it at 2.5:1. The first placement took
       139.6 x 122.9 um and a die of 205.3 x 513.3 um
       (``runs/cca_top_place.rst``),
       and the outline frozen at RTL freeze is 134.838 x 120.960 um in a
       die of 202.284 x 505.710 um (see :doc:`sizing`).
     - First placement of ``cca_radio`` against 58%.
     - fixed in the flow; placement at 58 to 60%
   * - R19
     - The interface has 37 counters of 32 bits in core_clk. Their 1,184
       flops and incrementers come to about 3,300 cells, in a unit planned at
       1,500.
       With the read multiplexer and the hold buffers at the history SRAMs,
       the top comes to about 31,000 cells and the total at two engines to
       about 127,000, 13% over 113,000. The first synthesis would then set
       ``NUM_ENGINES`` to 1, and the R1 case reports radio 1 with no free
       engine.
     - low
     - No design change, since sizes are corrected and never padded or cut.
       The first synthesis gave about 279,000 cells at one engine, so
       ``NUM_ENGINES`` is 1 and the expected results for R1 are those of one
       engine (see :doc:`sizing`).
     - First synthesis cell count per unit, recorded in the runs table.
     - fixed: ``NUM_ENGINES`` = 1
   * - R20
     - At ``PD_DWELL`` = 16 the detecting sample is 79 samples (1.975 us)
       into the L-STF. The plan lets ``mac_busyN`` follow a load within 2 us,
       so busy may rise 4.0 us after the start of the preamble plus the
       pipeline, over the 4 us limit, and a bench window built on that bound
       accepts it.
     - medium
     - Busy follows a detection within 0.5 us (the timer sweep visits every
       word in 256 cycles, 0.46 us in E), which puts busy at about 2.5 us.
       The specification also says that ``PD_DWELL`` above about 80 cannot
       meet 4 us.
     - ``FIGURE busy_latency_ns`` of ``test=workload``, and busy windows that
       end 0.5 us after the detection.
     - fixed in the plan; ``workload`` reads 2,008 ns, windows of 0.5 us
       pending
   * - R21
     - Radio 0 runs at 320 MHz with energy above ``ED_THRESHOLD`` on
       subchannel 12. Software narrows the front end to 160 MHz and leaves
       ``SUB_MASK`` at 0xFFFF. Beats of subchannel 12 stop, no 128-sample
       block ends again, and ``mac_busy0[12]`` stays 1 until the next reset.
       The PD hold and duration run out on their own, but the energy-detect
       bit has no time limit.
     - medium
     - Clearing a ``SUB_MASK`` bit clears that subchannel's energy-detect bit
       with its context, as the partition is built. In addition, an
       energy-detect bit falls when its subchannel has taken no sample for a
       whole activity period of 8,192 core cycles (7.3 us in F). The
       channel-change procedure narrows ``SUB_MASK`` together with the channel
       (see :doc:`integration`).
     - Bench: energy on subchannel 12, then its beats stop, once with the
       mask unchanged and once with it cleared. Busy falls within 16,384
       core cycles.
     - fixed in the plan and the RTL; the mask-unchanged half passes in the
       ``energy`` run (case ``energy_stop``)
   * - R22
     - ``job_abort`` at cycle t finds reads granted at t - 1 and t. The
       engine is idle at t + 1 and takes a new job whose first read is
       granted then. Read data returns in request order 3 cycles after each
       grant, so the aborted job's two words arrive first, and an engine that
       pairs each word with its oldest open request takes them as the new
       job's samples.
     - medium
     - Data for reads granted before an abort still returns and is dropped
       by the engine (see :doc:`engine`), as the plan's engine interface
       says.
     - None in the repository: the engine unit bench that showed it was not
       kept.
     - fixed in the RTL and the plan; test pending
   * - R23
     - Radios 0 and 1 make their first detections within one 0.1 us tick.
       ``GROUP_WINDOW`` counts in ticks, so both groups close in the same
       cycle, with one engine free. The specification does not say which
       job gets it.
     - low
     - Jobs are handed over one at a time, the lower radio first. The other
       goes to the next free engine or, with none, is reported at once as
       kind 2. The interface's table of meeting requests carries this row.
     - Bench: detections on two radios within one tick with one engine free.
     - fixed in the RTL and the plan; test pending
   * - R24
     - ``JOB_DEADLINE`` runs out, or ``det_clear`` arrives, in the cycle in
       which the engine pulses ``res_valid``. Each job must end in exactly one
       event, but the specification does not say which. An allocator that
       takes both queues a kind 0 and a kind 3 event for one job.
     - low
     - The abort wins. The job ends as kind 3 and the result is dropped, as
       the allocator is built, and the interface's table says so.
     - Assertion in the bench: exactly one event for every job, with the
       deadline swept around the job's length.
     - fixed in the RTL and the plan; test pending
   * - R25
     - In E the baseband PLL stops just after ``CLOCK_STATUS`` bit 1 read 1.
       The detector sees the stop only at the end of a 32-cycle clk_eco
       window, up to 114 ns later, and a write of F in that time is
       accepted. clk_eco is stopped, clk_fast never arrives, and core_clk,
       cfg_clk and the AXI4-Lite bus stop until ``por_n`` (a unit simulation
       of the clock control as written hangs with clk_fast stopped 10 ns
       before the write).
     - medium
     - The switch times out. If the new side has not answered within 32 cycles
       of the old clock (57 ns from clk_eco, several times the normal 5 ns),
       the new side's enable logic is held in asynchronous reset, the old
       clock's gate reopens, and the write answers SLVERR and sets bit 4.
       core_clk pauses for about 60 ns once, which the FIFOs cover with up to
       8 subchannels enabled (see R31). No detector can tell a stopped clock
       from a slow one faster than its window, so the window itself stays.
     - Bench: stop clk_fast 10 ns before a write of F, with 8 subchannels in
       E. The write answers SLVERR, traffic continues on clk_eco and no
       sample is lost.
     - fixed in the plan and the RTL; ``switch`` passes
   * - R26
     - A switch to E with 12 subchannels enabled brings 480 Msps to a
       partition that takes 560 Msps in E, so no beat is dropped, but the
       plan says that more than 8 overflow. A test written from the plan
       expects ``OVERFLOW`` to count and fails.
     - low
     - E takes up to 13 subchannels without loss (see R32 for 14). With 15
       or 16 the FIFO fills in about 0.3 us, drops one beat in eight and
       counts it.
     - Bench: a switch to E with 16 subchannels enabled (overflow counted)
       and with 12 (none).
     - fixed in the plan; test pending
   * - R27
     - ``rst_n`` is asserted alone while software polls ``SAMPLES``. The
       cfg_clk slave is not in reset and answers, although the counter
       behind it is, and the specification gives no outcome for an access
       to a core_clk register while the core is in reset.
     - low
     - While ``rst_n`` holds the core in reset, reads of core_clk registers
       (counters, ``BUSY``, ``ENGINE_STATUS``, ``DECODE_CYCLES``) answer
       OKAY with their reset values, as the slave is built. The outcome is
       defined either way, and OKAY needs no path from the core reset into
       the slave. Writes to configuration registers are taken, since
       those are cfg_clk registers.
     - Bench: AXI4-Lite reads of a counter during ``rst_n`` alone and in the
       first cycle after it ends.
     - fixed in the plan, as the RTL is built; test pending
   * - R28
     - The clock-activity detectors and the enable handshakes run on clk_fast
       and clk_eco, which have no scan mux. A chain through them does not
       move on scan_clk in shift, and a tester need not run the PLL clocks.
       The plan does not say which flops stay off the chains.
     - low
     - The clock control's clk_fast and clk_eco flops, and the flops with an
       asynchronous reset, stay off the chains, as the plan's scan section
       lists. Every chain
       holds flops of one of core_clk, cfg_clk or rx_clk, all scan_clk in
       shift.
     - Scan shift simulation through every chain of the final netlist, and
       the chain check of the CI floorplan script.
     - fixed in the plan and the flow; the scan shift passed on the final
       netlists (20 chains, ``runs/release_1_1.rst``), and the chain check
       in the CI floorplan script (``runs/cca_radio_place.rst``)
   * - R29
     - ``GROUP_WINDOW`` is 8 bits of 0.1 us. At 40 (4 us) a job reaches its
       engine 40 words after the detection. The engine finds its place from
       the first write it sees, on the rule that a job starts fewer than 32
       words after its detection, so it places the preamble 32 words
       (3.2 us) off and decodes the wrong samples.
     - low
     - The specification limits ``GROUP_WINDOW`` to 16 (1.6 us), and larger
       values act as 16. The engine also ends a job that reaches it 24 to 31
       words after its detection with ``res_ok`` low (see :doc:`engine`).
     - Bench: a preamble confirmed at ``GROUP_WINDOW`` = 16 and at 255.
     - fixed in the RTL; ``r1`` passes (cases ``group_16``, ``group_255``)
   * - R30
     - The front end leaves a DC level on an idle channel, for example I = 100
       and Q = 0. Every 8-bit sample is 6, so C = P = 1,152, above
       ``PD_MIN_POWER``, and the ratio is 1. A detection follows at the 79th
       sample, takes an engine and holds the subchannel busy for
       ``PD_HOLD``. With noise on top, each new run of passing samples
       does it again.
     - low
     - None in the partition, because a delayed autocorrelation cannot tell a
       constant from a periodic preamble. The interface states that beats
       carry no DC level (the front end removes it), and such a job ends
       unconfirmed.
     - Bench: a DC level on one subchannel. One detection, its job ends as
       kind 1 or 3, and busy falls after ``PD_HOLD``.
     - fixed in the plan; ``energy`` passes (case ``dc_level``)
   * - R31
     - In E with 12 subchannels enabled, clk_fast stops within the detector's
       lag and a write of F follows. The clk_eco side waits 32 of its cycles
       (57 ns) before it refuses, so core_clk pauses for about 60 ns while
       240 Mbeat/s arrive. About 14 beats come in on top of the usual five
       in the FIFO, and some three are dropped, although the plan says that
       no sample is lost over a switch.
     - low
     - The plan states that a refused switch from E can overflow a FIFO with
       more than 8 subchannels enabled, and that the loss is counted. A wait
       of 16 clk_eco cycles (29 ns, still six times the normal handshake)
       would keep the FIFO within 16 beats.
     - Bench: the R25 case with 12 subchannels in E, ``OVERFLOW`` and
       ``LOST`` as stated.
     - open; the plan states the loss; ``switch`` passes, one beat of each radio dropped and counted
   * - R32
     - In E a partition takes one enabled beat every two clk_eco cycles,
       280 Mbeat/s, and 14 subchannels bring exactly 280 Mbeat/s. rx_clkN is
       asynchronous to clk_eco, so a front end 20 ppm fast brings 5,600
       beats a second more than the partition takes. The ten free entries
       of the FIFO fill in about 2 ms and beats are dropped from then on,
       although the plan said that 14 subchannels are taken without loss (a
       unit simulation of ``cca_rx_fifo`` with rx_clk 1% fast counts 45
       overflows in 20 us at 14 subchannels and none at 13).
     - low
     - The plan gives 13 subchannels (7% to spare) as the limit in E, and
       the channel-change procedure keeps to it. A 160 MHz channel in E
       uses 8.
     - The ``overflow`` case covers 16 subchannels in E. The unit
       simulation of the FIFO at 13 and 14 subchannels was not kept.
     - fixed in the plan; test at 13 and 14 subchannels pending
