# bergamot-cca

The preamble-detect clear-channel assessment (CCA) engine of a quad-radio
Wi-Fi 7 access-point chip, in ASAP7. Each radio's front end streams samples
into a hardened partition (`cca_radio`, placed four times as `u_radio0` to
`u_radio3`) that runs the L-STF delayed autocorrelation, power normalization
and energy detect on 16 subchannels of 20 MHz. The top (`cca_top`) keeps each
radio's sample history in SRAM, confirms detections by decoding the L-SIG in a
confirmation engine, runs the busy timers and reports busy bits and preamble
events to the MAC, with AXI4-Lite registers. core_clk runs at 1,120 MHz
(mode F) or 560 MHz (mode E) from a glitch-free mux. The specification is in
[doc/](doc/index.rst).

<img src="runs/cca_top_routed.png" width="160" alt="cca_top routed">

**Status: not signed off.** Both levels have been routed to GDS in the
second pass (`runs/second_pass.rst`). The third pass (`runs/third_pass.rst`,
a clean clone running `make signoff`) routed the partition again with a
buffered `scan_en` and a corrected stream clock, and its sign-off before the
ECO now fails only on 29 ps of hold in shift, 28 pins slightly over the slew
limit, an RTL comparison whose register names disagree, and the missing
record. The ECO's detailed route stops with a segmentation fault, so
`make signoff` has not yet run through to the top.

**RTL freeze:** the RTL was frozen at commit 30533b9 (the `GROUP_WINDOW`
clamp of review finding R29). Later RTL changes need a reason from a report,
a review or a failing test, named in the commit. Coverage runs in CI from the
freeze on.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run with its
commit, and `runs/second_pass.rst` and `runs/third_pass.rst` describe the
passes. The bench
figures are from `signoff run signoff/cca_top.toml --only lock,design,bench`
on the frozen RTL.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained sample rate, all four radios in F | at least 640 Msps | 640 Msps | bench `test=workload` |
| Busy after a preamble at threshold | within 4 us | 2,008 ns worst | bench `test=workload` |
| Lost samples under the workload | 0 | 0 | bench `test=workload` |
| Decode cycles after the L-SIG | about 300 | 323 | bench `test=workload` |
| Shortest core_clk phase over switches and resets | at least 446 ps | 446 ps on RTL and on the tree netlists (zero delays) | `scripts/phase_check.sh` |
| cca_radio setup at SS in F | slack >= 0 | +109.0 ps | `radio-route-3` |
| cca_radio hold, F and E / shift at SS | slack >= 0 | met / -29.2 ps (open, ECO not run) | `radio-route-3` |
| cca_top setup at SS in F | slack >= 0 | -56.2 ps (open) | `top-route-2` |
| cca_top hold | slack >= 0 | -283.6 ps in F, -410.3 ps in shift (open, ECO not run) | `top-route-2` |
| core_clk insertion from the mux / skew across / within a partition | 600 / 100 / 80 ps | 715 / 345 / 32 ps (tree databases, placement estimates; open) | `first_full_pass.rst` |
| cfg_clk / rx_clk insertion | 420 / 350 ps | 267 / 176 to 195 ps (same run) | `first_full_pass.rst` |
| Partition utilization | 58% | 55.0% routed | `radio-route-2` |
| SLVT share of cells | at most 28% | 0% (flow cap) | `ci-3` |
| Static IR drop, partition | 1% of the 3% | 0.28% | `radio-route-2` |
| DRC, LVS, router violations, partition | clean | 0, 7 of 7, 0 | `radio-route-2` |
| Cells, partition | 48,000 x 1.5 | 59,271 synthesized (passes) | `radio-route-2` |
| Cells, top without partitions | 34,000 x 1.5 | 52,173 without buffers and ties (open) | second pass synthesis |
| Coverage | 90% of lines and branches | 100% at both levels (three written exclusions at the top) | `ci-3` |
| Mutants caught | 85% of 30, 70% of 20 in control | cca_radio passes; cca_top 23 of 30 (open), 15 of 20 | mutants runs of this session |
| Outline, channels, keep-out | 2.5:1, at most 12 um, clean | 207.9 x 519.75 um, 6.2 um, clean at placement | `scripts/check_layout.tcl` on the placed databases |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`),
Verilator 5, Icarus Verilog, KLayout, and Python 3 with numpy. `.ci/run`
installs what is missing from Debian's packages.

## Test command

```
make ci
```

It validates both sign-off configurations, runs `signoff --only
lock,design,bench,coverage,mutants` at both levels, synthesizes both levels,
takes `cca_radio` through placement with its timing report, runs `signoff
--early` on both levels, and holds the placed partition and the flow's
settings to the floorplan and scan targets (`scripts/check_floorplan.tcl`).
It took 21 min 47 s on a clean clone of 45e2992 (`runs/ci_first_run.rst`).

## Sign-off

```
make signoff
```

It builds both levels to GDS from a clean checkout (synthesis, scan, floorplan,
placement, clock trees, global routing, the ECO stage, detailed routing, fill),
writes the partition's views for the top, and then runs `signoff run` at both
levels and the project's own checks, each to the end; the partition's sign-off
runs beside the top's build. It fails if any of them failed. The ECO stage
(`flow/lib/eco.tcl`) works on the global route's parasitics in three sessions,
each with one corner loaded: F at SS (fanout, slew and capacitance, setup,
hold), shift at SS (hold) and F at FF (fanout, slew and capacitance, hold).
The detailed router then routes the repaired design once. On the routed
database the ECO could not be finished, because the router, started again in
a session of its own, took every kept wire for a violation (third pass).
The own checks are:

| Target | Script | What it measures |
|---|---|---|
| `check-layout` | `scripts/check_layout.tcl` | SLVT share, partition utilization, channels between partitions, the keep-out free of cells and of routing below M8 |
| `flat-timing` | `scripts/flat_timing.sh` | setup and hold of the whole hierarchy in sta with both levels' netlists and SPEF, in F, E and shift at SS and FF; core_clk insertion and skew, cfg_clk and rx_clk insertion, forwarded clocks against the mean port-register arrival, MAC and AXI4-Lite port timing, the ACS loop |
| `scan-shift` | `scripts/scan_shift.sh` | every chain of both final netlists traced and shifted |
| `four-state` | `scripts/four_state.sh` | no control output unknown after reset, on the RTL and the final netlist (Icarus) |
| `phase-rtl`, `phase-routed` | `scripts/phase_check.sh` | no core_clk phase under 446 ps over mode switches and resets, on the RTL and the routed netlists (zero delays) |

Each script has been seen to fail on a bad input kept in `tests/cases/`.
Where one of them misses, its figure stands in `tb/pending` under a key
without a colon. In the third pass the ECO stage stopped the target in the
partition's first session (`runs/third_pass.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` simulation models of the SRAM macros |
| `tb/` | the self-checking testbench `cca_tb` (12 runs), the partition testbench `cca_radio_tb`, the port-level unit bench `cca_top_unit_tb`, the scan and four-state benches, the pending list |
| `model/` | the Python reference model and the case generators |
| `tests/cases/` | generated test inputs and expected results, and the bad inputs of the own checks |
| `constraints/` | SDC per level and mode (F, E, shift), in ps |
| `flow/` | Tcl library and per-level setup, floorplan, power grid, clock and ECO scripts, ORFS configurations |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `scripts/` | the project's own checks |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the run table, run records and layout pictures |

## Open items

Every open item stands in `tb/pending` with its figure. In short:

- The partition's ECO stops in its detailed route (`checkConnectivity
  break` on 3,357 nets it had not touched, then a segmentation fault), so
  the partition is judged before it: hold in shift (-29.2 ps on `rx_data`),
  28 pins over the slew limit, the RTL comparison (the netlist names each
  `context_sum` array as two wide words, so registers seem to be paired by
  a name that means different bits) and the record are open there.
- The top's ECO, and every check of the routed top but timing, did not run.
  Its setup misses by 56 ps and its hold misses between cfg_clk and core_clk
  were left to that ECO.
- The core_clk tree misses its insertion and skew across the block; the
  top's registers are clocked well before the partitions' registers.
- The top is over its cell ceiling by 2.3%, and its mutants are below the bar
  (seven survivors, five of which no legal input shows at a port).
- The own checks have run on the tree databases and the partition's routed
  netlist only (`runs/second_pass.rst`).
