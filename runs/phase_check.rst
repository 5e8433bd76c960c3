Mode-switch phase check
=======================

``scripts/phase_check.sh`` ran at 03:10 on the RTL of commit 7807c8f: eight
F to E to F switch pairs with the clk_eco phase stepped, and ``rst_n`` alone
and ``cfg_rst_n`` alone six times each in E and F. It passed in 30 s::

   mux output: 5737 rising edges, shortest phase 0.446 ns
   core_clk: 5737 rising edges, shortest phase 0.446 ns
   cfg_clk: 2865 rising edges, shortest phase 0.893 ns
   PHASE CHECK PASS on the RTL

With the faulty mux of ``tests/cases/phase_glitch`` (a 200 ps pulse in a low
phase 1.5 us in) the same script fails with status 1::

   mux output: 5739 rising edges, shortest phase 0.200 ns
   core_clk: 5739 rising edges, shortest phase 0.200 ns
   cfg_clk: 2866 rising edges, shortest phase 0.693 ns
   PHASE CHECK FAIL on the RTL

Earlier in the session the check also passed on the synthesized netlists of
both levels (``1_2_yosys.v``, about 11 minutes, mostly compiling), with the
same shortest phases; that run was on the RTL before the clock-control start
sequence of commit 2c4287d and has not been repeated since. No routed netlist
exists yet.

On the flat netlists written from both levels' tree databases
(``4_1_cts.odb`` of the first pass), with zero cell and wire delays, since
Verilator reads no SDF, the check passed in 22 min 48 s with the same
shortest phases (0.446 ns at the mux output and on core_clk, 0.893 ns on
cfg_clk). With the mux's OR cell left open (``tests/cases/phase_open_mux``)
it fails::

   mux output ... shortest phase 0.037 ns
   PHASE CHECK FAIL: 9996 failures

The first run of that case ended with status 141 and no FAIL line, because
``grep ... | head -60`` broke the pipe under ``pipefail``. The script now
reads the output through ``sed -n 1,60p``. The routed netlists of the second
pass are checked by ``make phase-routed``.
