Interface
=========

This is what the CCA engine shows at its ports and registers. The top level is
``cca_top``; each radio's partition is ``cca_radio``, placed four times as
``u_radio0`` to ``u_radio3``. Timing numbers are for mode F unless stated.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_fast``
     - in
     - 1
     - \-
     - east
     - baseband PLL, 1,120 MHz; may stop in mode E
   * - ``clk_eco``
     - in
     - 1
     - \-
     - east
     - system PLL, 560 MHz, always running
   * - ``por_n``
     - in
     - 1
     - async
     - east
     - power-on reset of the clock control
   * - ``rst_n``
     - in
     - 1
     - async
     - east
     - reset of the core_clk domain, partitions included
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - east
     - reset of the cfg_clk domain (AXI4-Lite registers)
   * - ``core_clk_out``
     - out
     - 1
     - \-
     - east
     - forwarded core_clk, the reference for the MAC reports
   * - ``cfg_clk_out``
     - out
     - 1
     - \-
     - east
     - forwarded cfg_clk, the reference for AXI4-Lite
   * - ``rx_clkN``
     - in
     - 1
     - \-
     - west
     - radio N sample clock, 320 MHz, asynchronous to all others
   * - ``rx_rst_nN``
     - in
     - 1
     - async
     - west
     - radio N stream reset
   * - ``rx_validN``
     - in
     - 1
     - rx_clkN
     - west
     - a beat is on ``rx_dataN``; there is no ready
   * - ``rx_dataN``
     - in
     - 64
     - rx_clkN
     - west
     - beat, see `Sample beats`_
   * - ``mac_busyN``
     - out
     - 16
     - core_clk
     - east
     - busy bit per 20 MHz subchannel, registered, updated every cycle
   * - ``mac_eventN``
     - out
     - 48
     - core_clk
     - east
     - preamble event, see `Preamble events`_
   * - ``mac_validN``
     - out
     - 1
     - core_clk
     - east
     - ``mac_eventN`` holds an event
   * - ``mac_readyN``
     - in
     - 1
     - core_clk
     - east
     - the MAC takes the event when valid and ready are both high
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - cfg_clk
     - east
     - byte addresses; bits [1:0] are ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``,
       ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``,
       ``s_axi_rvalid``, ``s_axi_rready``
     - \-
     - 1
     - cfg_clk
     - east
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - cfg_clk
     - east
     - write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - cfg_clk
     - east
     - byte strobes; a write with any strobe low is ignored and answered OKAY
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - cfg_clk
     - east
     - OKAY (0) or SLVERR (2)
   * - ``scan_clk``
     - in
     - 1
     - \-
     - south
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 selects scan_clk on every clock tree
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable, also the test enable of every clock gate but the clock
       mux's two
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - scan_clk
     - south
     - chains 0 to 15 belong to the partitions (four each, radio N at 4N),
       chains 16 to 19 to the top

N is 0 to 3. In the RTL the scan outputs are driven low; the chains are
stitched after placement.

Sample beats
------------

A beat carries two consecutive samples of one 20 MHz subchannel. Each
subchannel is sampled at 40 Msps, so a 320 MHz channel (16 subchannels) sends
a beat on every rx_clk cycle and a 160 MHz channel (8 subchannels) on every
other cycle on average.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0], [23:12]
     - I and Q of the earlier sample, two's complement
   * - [35:24], [47:36]
     - I and Q of the later sample
   * - [51:48]
     - subchannel tag, 0 to 15
   * - [63:52]
     - sequence number, +1 (mod 4,096) for every beat of the stream

Beats of a subchannel that ``SUB_MASK`` disables are dropped after the
sequence check. The front end may send the subchannels in any order. It must
remove any DC level first, because a constant input passes the preamble
compare (its job then ends unconfirmed). Beats that arrive in the first
16 rx_clkN cycles after the later of ``rst_n`` and ``rx_rst_nN`` ends may be
dropped without being counted (see the plan's reset rules).

Preamble events
---------------

One event is queued for every allocation job (one PPDU on one radio, see the
plan), one a cycle for each radio. A group's own event (kind 2 with no engine
free, or kind 3) goes ahead of an engine result that still waits, and waiting
results go lowest engine first, so an event can follow one whose job ended
later. The order between radios is free.
Each radio has a queue of four events, and ``mac_eventN`` shows the oldest.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - subchannel bitmap of the job
   * - [19:16]
     - primary subchannel, the first one detected
   * - [21:20]
     - kind: 0 confirmed, 1 decode failed, 2 no free engine, 3 aborted
   * - [25:22]
     - L-SIG RATE bits R1 to R4, R1 in bit 22 (zero unless confirmed)
   * - [37:26]
     - L-SIG LENGTH in bytes (zero unless confirmed)
   * - [47:38]
     - microsecond time of the first detection since ``rst_n`` ended,
       modulo 1,024

``mac_eventN`` and ``mac_validN`` hold while ``mac_readyN`` is low. An event
is taken on every core_clk edge at which both are high, and the next queued
event can follow in the next cycle. An event that finds four events queued
is dropped and counted in ``EVENTS_DROPPED``, even when the MAC takes one in
that cycle. A dropped event still counts in ``CONFIRMED`` or
``UNCONFIRMED``.

Registers
---------

All registers are 32 bits wide and reset by ``cfg_rst_n`` unless stated.
Reserved bits read as zero. An address that no register uses reads zero and
answers OKAY. Counters are 32-bit core_clk registers that wrap; they are
reset by ``rst_n`` and read through cfg_clk as synchronous paths.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0xCCA70001
     - identification
   * - 0x004
     - ``CLOCK_MODE``
     - RW
     - 0 (por_n)
     - bit 0: core_clk source, 1 mode F (clk_fast), 0 mode E (clk_eco).
       Reads back the source that the mux reports.
   * - 0x008
     - ``CLOCK_STATUS``
     - RO
     - \-
     - bit 0 source in use (as ``CLOCK_MODE``), bit 1 clk_fast running,
       bit 2 clk_eco running, bit 3 switch in progress, bit 4 the last
       switch was refused because its clock was absent (cleared when a later
       switch completes). Bits 1 and 2 are 1 for the source in use, and
       otherwise show the detector, which reads 0 for 57 ns after
       ``por_n``. Reset by ``por_n``.
   * - 0x00C
     - ``CTRL``
     - RW
     - 1
     - bit 0: detection enable
   * - 0x010
     - ``PD_THRESHOLD``
     - RW
     - 128
     - [7:0] T of the preamble compare, in 1/256
   * - 0x014
     - ``PD_DWELL``
     - RW
     - 16
     - [7:0] consecutive passing samples for a detection (0 acts as 1);
       above about 80 the 4 us busy limit cannot be met
   * - 0x018
     - ``PD_MIN_POWER``
     - RW
     - 256
     - [20:0] least power of each window, P and D, for a passing sample
   * - 0x01C
     - ``ED_THRESHOLD``
     - RW
     - 0x100000
     - [22:0] energy of a 128-sample block that sets energy detect
   * - 0x020
     - ``PD_HOLD``
     - RW
     - 24
     - [15:0] microseconds of busy after a detection
   * - 0x024
     - ``JOB_DEADLINE``
     - RW
     - 32
     - [15:0] microseconds after the job's first detection at which a job
       that has not decoded is aborted (kind 3)
   * - 0x028
     - ``GROUP_WINDOW``
     - RW
     - 8
     - [7:0] window for grouping detections into one job, in 0.1 us;
       values above 16 act as 16, and 0 closes the window in the cycle after
       the first detection
   * - 0x02C
     - ``ENGINE_STATUS``
     - RO
     - \-
     - [2:0] engine busy bits (from hand-over until the job's event is
       queued), [10:8] ``NUM_ENGINES``
   * - 0x030
     - ``NO_ENGINE_COUNT``
     - RO
     - 0 (rst_n)
     - events of kind 2, all radios
   * - 0x034
     - ``DECODE_CYCLES``
     - RO
     - 0 (rst_n)
     - [15:0] core cycles from the last signal-field sample in the history
       to the result, for the latest confirmed job
   * - 0x100 + 0x40 N
     - ``SUB_MASK``
     - RW
     - 0xFFFF
     - [15:0] enabled subchannels of radio N
   * - 0x104 + 0x40 N
     - ``BUSY``
     - RO
     - \-
     - [15:0] ``mac_busyN``
   * - 0x108 + 0x40 N
     - ``SAMPLES``
     - RO
     - 0 (rst_n)
     - samples of enabled subchannels taken into processing, two per beat,
       repeated beats included
   * - 0x10C + 0x40 N
     - ``LOST``
     - RO
     - 0 (rst_n)
     - samples missing by the sequence numbers (two per missing beat)
   * - 0x110 + 0x40 N
     - ``REPEAT``
     - RO
     - 0 (rst_n)
     - beats whose sequence number was behind the expected one
   * - 0x114 + 0x40 N
     - ``OVERFLOW``
     - RO
     - 0 (rst_n)
     - episodes in which the stream FIFO was full and dropped beats
   * - 0x118 + 0x40 N
     - ``DETECTIONS``
     - RO
     - 0 (rst_n)
     - preamble detections that the partition reports, so none while
       ``CTRL`` bit 0 is 0
   * - 0x11C + 0x40 N
     - ``CONFIRMED``
     - RO
     - 0 (rst_n)
     - events of kind 0, dropped ones included
   * - 0x120 + 0x40 N
     - ``UNCONFIRMED``
     - RO
     - 0 (rst_n)
     - events of kinds 1, 2 and 3, dropped ones included
   * - 0x124 + 0x40 N
     - ``EVENTS_DROPPED``
     - RO
     - 0 (rst_n)
     - events lost to a full queue
   * - 0x128 + 0x40 N
     - ``ED_COUNT``
     - RO
     - 0 (rst_n)
     - rising edges of the energy-detect bits, one for each bit that
       rises

AXI4-Lite
---------

The slave takes one write and one read at a time, on independent channels.
The address and data of a write can come in either order or together.
``s_axi_awready`` and ``s_axi_wready`` fall once their beat has been taken and
rise again at the edge that completes the write response, and
``s_axi_arready`` likewise falls after an address and rises at the edge that
completes the read data. ``s_axi_bvalid`` rises at the cfg_clk edge after
the one that takes the last of the two beats, except for ``CLOCK_MODE`` (see
the plan's clock control), and ``s_axi_rvalid`` rises at the edge after the
one that takes the address. Each is therefore taken at the second edge after
its request at the earliest. ``s_axi_rresp`` is always OKAY, and ``s_axi_bresp``
is SLVERR only for a refused clock switch.

A configuration write takes effect at the cfg_clk edge that raises
``s_axi_bvalid``, and the partitions see it two core_clk cycles later. A read
returns the value that the register held in the core_clk cycle that starts at
the cfg_clk edge that accepted the address. For a counter, all 32 bits come
from that one cycle.

From the third cfg_clk edge after ``cfg_rst_n`` falls until it rises, every
ready and valid of the slave is low. The readies rise within 8 cfg_clk
cycles after ``cfg_rst_n`` rises, and a request presented earlier waits for
them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Partition and engine request the same history bank in one cycle
     - The partition is served. The engine request is held and is served
       within 64 core cycles, because the partition uses at most one bank a
       cycle and its FIFO bounds a burst to 16 beats.
   * - Two engines request one history in one cycle
     - The lower engine index is granted, whatever the banks. A history
       grants at most one engine read a cycle.
   * - An engine reads a word that the partition is writing
     - The engine gets the new word if it asks in the cycle after the write
       shows on ``wr_valid`` or later. The engines only read words they have
       seen written.
   * - AXI4-Lite read and write of one register in the same cycle
     - Both are accepted. The read returns the value from before the write.
   * - A write to ``CLOCK_MODE`` while a switch runs
     - Possible only after ``cfg_rst_n`` has dropped the first write's
       response. The value is ignored and the write gets the running
       switch's response when it completes.
   * - A write to ``CLOCK_MODE`` for an absent clock
     - SLVERR, the source is kept, ``CLOCK_STATUS`` bit 4 is set.
   * - A write to ``CLOCK_MODE`` for the source in use
     - OKAY with no switch.
   * - A write to ``CLOCK_MODE`` whose request ``por_n`` cuts, or that
       arrives while the switch logic is held in reset after ``por_n`` (see
       the plan's clock control)
     - Taken when that reset ends and answered as any other. The source is
       then clk_eco and clk_fast reads as absent, so a write of 0 answers
       OKAY, and a write of 1 answers SLVERR and sets ``CLOCK_STATUS``
       bit 4.
   * - A counter read while it increments
     - The read returns the value in the core_clk cycle that starts at the
       cfg_clk edge that accepted the address. Every bit is from that cycle.
   * - A read of a core_clk register while ``rst_n`` is low
     - OKAY with the register's reset value.
   * - A ``SUB_MASK`` write while the subchannel's beats wait in the FIFO
     - Each beat's samples are taken under the mask that the partition holds
       when the beat leaves the FIFO, and a detection is reported only if the
       partition's copy of its bit is still 1 in the cycle before its
       ``det_valid``.
   * - The event queue full while ``mac_readyN`` is low
     - The new event is dropped and counted, and queued events are kept. This
       holds even when the MAC takes the oldest event in that cycle.
   * - A group's own event and an engine result for one radio in one cycle
     - The group's event is queued first and the result in a later cycle.
   * - Grouping windows of two radios close in the same cycle
     - The lower radio's job is handed over first. The other follows once an
       engine has taken the first, to an engine that is free then, or is
       reported as kind 2.
   * - Every engine busy when a job is dispatched
     - The job is reported at once as kind 2 and counted in
       ``NO_ENGINE_COUNT``. Its PD holds keep the subchannels busy. No job
       holds them afterwards, so a later detection on one of them starts a
       new job.
   * - An abort (``det_clear``, mask or deadline) in the cycle of the
       engine's result
     - The abort wins. The job ends as kind 3 and the result is dropped.
   * - ``JOB_DEADLINE`` already passed when the group is handed over (0, or
       less than the grouping window)
     - The group goes to the free engine as usual and the job is aborted in
       the next cycle, so its kind 3 event follows the window's close and the
       engine is free again. With every engine busy the group is reported as
       kind 2. A deadline that passes while the job runs aborts it between
       ``JOB_DEADLINE`` - 1 and ``JOB_DEADLINE`` microseconds after the first
       detection, since the deadline counts whole ticks of the microsecond
       timer, whose phase against the detection is free.
   * - ``det_clear`` or a disabled primary while a group is still open
     - The group is reported at once as kind 3 and reaches no engine.
   * - A detection on a subchannel that a running job of the radio holds
     - It restarts that subchannel's PD hold and counts in ``DETECTIONS``.
       It starts no job and joins no group of the radio that is still open.
   * - A detection and a confirmation reach one timer word in one visit
     - The duration is loaded and the PD hold is loaded too.

Partition ports
---------------

Every output of ``cca_radio`` comes from a register and every input goes to a
register, except the clocks, the two resets and the scan controls. The top drives
the ``cfg_*`` inputs from core_clk registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock; carries scan_clk in shift
   * - ``rx_clk``
     - in
     - 1
     - west
     - sample clock; replaced by ``core_clk`` when ``scan_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset from the top's synchronizer, asserted asynchronously and
       released on a core_clk edge
   * - ``rx_rst_n``
     - in
     - 1
     - west
     - raw stream reset
   * - ``rx_valid``, ``rx_data``
     - in
     - 1, 64
     - west
     - sample stream in rx_clk
   * - ``hist_req``, ``hist_we``, ``hist_addr``, ``hist_wdata``
     - out
     - 1, 1, 9, 64
     - east
     - history request, at most one per cycle
   * - ``hist_rdata``
     - in
     - 64
     - east
     - read data, exactly 5 cycles after the request left the partition
   * - ``cfg_enable``
     - in
     - 1
     - east
     - ``CTRL`` bit 0
   * - ``cfg_sub_mask``
     - in
     - 16
     - east
     - ``SUB_MASK`` of this radio
   * - ``cfg_pd_threshold``, ``cfg_pd_dwell``
     - in
     - 8, 8
     - east
     - ``PD_THRESHOLD``, ``PD_DWELL``
   * - ``cfg_pd_min_power``
     - in
     - 21
     - east
     - ``PD_MIN_POWER``
   * - ``cfg_ed_threshold``
     - in
     - 23
     - east
     - ``ED_THRESHOLD``
   * - ``det_valid``
     - out
     - 1
     - east
     - one-cycle pulse per preamble detection; the ``det_sub``,
       ``det_count`` and ``det_corr_*`` fields are valid only with it
   * - ``det_sub``, ``det_count``
     - out
     - 4, 16
     - east
     - subchannel, and its sample index n (mod 65,536) at the detection
   * - ``det_corr_re``, ``det_corr_im``
     - out
     - 22, 22
     - east
     - the correlation C at the detection, for the frequency-offset estimate
   * - ``det_ed``
     - out
     - 16
     - east
     - energy-detect level per subchannel
   * - ``det_clear``
     - out
     - 1
     - east
     - one-cycle pulse in the second cycle after the partition leaves reset
       (after ``core_rst_n`` or ``rx_rst_n``), once the contexts are clear
   * - ``stat_samples``
     - out
     - 2
     - east
     - samples taken into processing (0 or 2), one pulse per enabled beat
   * - ``stat_lost``
     - out
     - 13
     - east
     - samples missing by the sequence number of a beat, a few cycles after
       the beat is read from the FIFO
   * - ``stat_repeat``, ``stat_overflow``
     - out
     - 1, 1
     - east
     - a beat behind its sequence; a beat that follows an overflow
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - east
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - east
     - chains 0 to 2 core_clk, chain 3 rx_clk

History words
-------------

A history word holds four 8-bit samples of one subchannel. Sample n of
subchannel s is in word ``(n / 4) mod 32`` at slot ``n mod 4``, with I in bits
``[16 slot + 7 : 16 slot]`` and Q in bits ``[16 slot + 15 : 16 slot + 8]``. The
9-bit history address is ``{s, word}``; bit 0 of the address selects the bank
and bits [8:1] the row, so consecutive words of a subchannel alternate banks.
