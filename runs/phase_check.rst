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
