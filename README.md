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

<img src="runs/cca_top_routed.png" width="400" alt="cca_top routed, ninth pass">

**Status: not signed off.** The closing run is the ninth pass
(`runs/ninth_pass.rst`): one `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`
in a clean clone, started on 9606620 and fast-forwarded to 48bad3a while the
top's placement was paused, before any stage had read the changed files. The
partition is **SIGNOFF PASS** (28 checks, and 29 under `--release` in the
seventh pass, whose layout it repeats bit for bit). The top, closed against
the fixed partition views, is **SIGNOFF OPEN** on its mutants alone (25 of
30 against 26; 29 checks pass) once the run's views were committed (b4f7824).
Flat timing passes setup, the slow corner and every clock figure (core_clk
skew 97.9 ps against 100), and misses hold at FF by 5.8 ps on paths from the
partitions: the partition's views carry one table per arc, written from the
late path, which at FF reads the worst one 8.4 ps later than its early
path. Every miss stands in `tb/pending`.

**RTL freeze:** the RTL was frozen at commit 30533b9 (the `GROUP_WINDOW`
clamp of review finding R29). Later RTL changes need a reason from a report,
a review or a failing test, named in the commit. Coverage runs in CI from the
freeze on. No RTL changed in the seventh, eighth or ninth pass.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run with its
commit, and `runs/second_pass.rst` to `runs/ninth_pass.rst` describe the
passes. The bench figures are from `signoff run signoff/cca_top.toml --only
lock,design,bench` on the frozen RTL, and the ninth pass's sign-offs gave
the same.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained sample rate, all four radios in F | at least 640 Msps | 640 Msps | bench `test=workload` |
| Busy after a preamble at threshold | within 4 us | 2,008 ns worst | bench `test=workload` |
| Lost samples under the workload | 0 | 0 | bench `test=workload` |
| Decode cycles after the L-SIG | about 300 | 323 | bench `test=workload` |
| Mode switch under traffic: shortest core_clk phase, completion, lost or repeated samples | at least 446 ps, within 100 ns, none | 446 ps, 31.2 ns worst of 21 switches, none, on RTL and on both routed netlists (zero delays) | `make switch-netlist`, seventh to ninth passes |
| cca_radio setup at SS in F | slack >= 0 | +103.3 ps | `radio-route-9` |
| cca_radio hold at FF, F and E / shift | slack >= 0 | +9.4 ps / +6.7 ps | `radio-route-9` |
| cca_top setup at SS in F | slack >= 0 | +14.2 ps (+5.9 ps before the threshold ECO) | `top-route-9` |
| cca_top hold at FF / SS, every mode | slack >= 0 | +1.2 ps / +27.7 ps | `top-route-9` |
| cca_top clock slew | 60 ps | 33.8 ps | `top-route-9` |
| Slew, capacitance and fanout | the kit's and 0.32 ns | pass at both levels | `radio-route-9`, `top-route-9` |
| Static IR drop, partition / top | 1% / 2% | 0.35% / 1.80% | `radio-route-9`, `top-route-9` |
| DRC, LVS, router violations | clean | clean at both levels (the top's router ended at 0 in nine iterations) | `radio-route-9`, `top-route-9` |
| Die area, partition / top | at most 16,350 / 102,400 um2 | 16,310 / 102,297 um2, frozen outline | `radio-route-9`, `top-route-9` |
| core_clk insertion from the mux / skew across / within a partition | 600 / 100 / 80 ps | 589.9 / 97.9 / 21.0 ps (flat timing, F at SS) | ninth pass |
| cfg_clk / rx_clk insertion | 420 / 350 ps | 313.9 / 167.4 ps (flat timing, F at SS) | ninth pass |
| Forwarded clocks against their port registers | 30 ps | -17.2 ps core_clk_out, -24.9 ps cfg_clk_out (flat timing, SS) | ninth pass |
| Flat timing, every mode and corner | slack >= 0 | setup +14.2 ps, hold at SS +15.9 ps; hold at FF -5.8 ps in every mode on partition-launched paths (open) | ninth pass |
| Partition utilization | 58% to 60% | 59.3% routed | `radio-route-9` |
| Cells, partition | 48,000 x 1.5 | 50,638 without buffers and ties | `radio-route-9` |
| Cells, top without partitions | 52,000 x 1.5 | 51,915 without buffers and ties | `top-route-9` |
| Coverage | 90% of lines and branches | 100% at both levels (three written exclusions at the top) | `top-route-9` |
| Mutants caught | 85% of 30, 70% of 20 in control | cca_radio 28 of 30 and 17 of 20; cca_top 25 of 30 (open) and 17 of 20 | `radio-route-9`, `top-route-9` |
| Outline, channels, keep-out | 2.5:1, at most 12 um, clean | 202.3 x 505.7 um, 6.2 um, clean routed | `scripts/check_layout.tcl`, ninth pass |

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
It took 16 min 44 s on a clean clone of aa31d7e with an empty HOME (run
`ci-17`); later commits change only the README and run records.

## Sign-off

```
make signoff
```

It builds both levels to GDS from a clean checkout (synthesis, scan, spare
cells, floorplan, placement, clock trees, global routing, the ECO stage,
detailed routing, fill), writes the partition's views for the top and the
hand-off views of both levels (`make views`, which chip integration uses and
sign-off compares with `views/`), and then runs `signoff run` at both levels
and the project's own checks, each to the end; the partition's sign-off runs
beside the top's build, and the own checks that do not read the top's
sign-off layout run beside the views and the top's sign-off. It fails if any of them failed. The outline is
frozen in `flow/outline.mk`. The ECO stage (`flow/lib/eco.tcl`) works on the
global route's parasitics, one corner loaded a session: F at SS (fanout,
slew and capacitance, setup, hold), shift at SS (hold), and F, E and shift at
FF (hold). The detailed router then routes the repaired design once. The
top's routed database then goes through a threshold ECO
(`flow/cca_top/vt_eco.tcl`): the kit's SLVT, LVT and RVT cells share their
layout but for the implant layers, so swapping thresholds leaves every wire
as routed. With the extracted wires it takes cells on failing setup paths
and slow drivers one threshold faster at SS in F, where every mode's hold
slack at FF allows, and cells on failing hold paths one threshold slower at
FF in each mode, where every mode's setup slack at SS allows. A hold path
whose cells are all RVT then gets its capturing flop one threshold slower,
and cells that the setup step made faster on a hold path still under the
margin go back at SS where setup allows. The final database, netlist and GDS
are then written again.
The own checks are:

| Target | Script | What it measures |
|---|---|---|
| `check-layout` | `scripts/check_layout.tcl` | SLVT share, partition utilization, channels between partitions, the keep-out free of cells and of routing below M8 |
| `flat-timing` | `scripts/flat_timing.sh` | setup and hold of the whole hierarchy in sta with both levels' netlists and SPEF against the top's hand-off SDCs, in F, E and shift at SS and FF; core_clk insertion and skew, cfg_clk and rx_clk insertion, forwarded clocks against the mean port-register arrival, MAC and AXI4-Lite port timing, the ACS loop |
| `scan-shift` | `scripts/scan_shift.sh` | every chain of both final netlists traced and shifted |
| `four-state` | `scripts/four_state.sh` | no control output unknown after reset, on the RTL and the final netlist (Icarus) |
| `phase-rtl`, `phase-routed` | `scripts/phase_check.sh` | no core_clk phase under 446 ps over mode switches and resets, and no read snapshot load on a cfg_clk rising edge, on the RTL and the routed netlists (zero delays) |
| `early-ratio` | `scripts/early_ratio.sh` | the early derate that the top's SDCs give the partition's timing views at FF, TT and SS, against 0.95 times the least ratio of early to late arrival from core_clk at the partition's outputs, timed alone on its signed-off layout |
| `switch-netlist` | `scripts/switch_netlist.sh` | mode switches over AXI4-Lite under traffic and resets on the RTL and both routed netlists (zero delays): phases, completion within 100 ns, no lost or repeated sample |

Each script has been seen to fail on a bad input kept in `tests/cases/`.
Where one of them misses, its figure stands in `tb/pending` under a key
without a colon. In the ninth pass check-layout passed (utilization 59.3%,
SLVT 0.58% partition, 1.60% top, 0.80% block), scan shift passed through
all 20 chains of the block (3,180 shifts), four-state passed on the RTL and
the final netlists, and the phase check passed on the RTL and on the routed
netlists (5,739 core_clk edges, shortest phase 446 ps), and the mode-switch
check passed on the RTL and on both routed netlists without delays (21
switches, worst completion 31.2 ns, no sample lost or repeated).
Flat timing failed: hold at FF -5.8 ps in every mode on paths from the
partitions; setup (+14.2 ps at SS in F), hold at SS (+15.9 ps) and every
clock figure passed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` simulation models of the SRAM macros |
| `tb/` | the self-checking testbench `cca_tb` (12 runs), the partition testbench `cca_radio_tb`, the port-level unit bench `cca_top_unit_tb`, the scan and four-state benches, the pending list |
| `model/` | the Python reference model and the case generators |
| `tests/cases/` | generated test inputs and expected results, and the bad inputs of the own checks |
| `constraints/` | SDC per level and mode (F, E, shift), in ps |
| `flow/` | Tcl library and per-level setup, floorplan, power grid, clock, spare-cell and ECO scripts, ORFS configurations, the frozen outline; `flow/views/` the hand-off view scripts |
| `views/` | the hand-off LEF, Liberty and SDC of both levels, written by `make views` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `scripts/` | the project's own checks |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the run table, run records and layout pictures |

## Release 1.0

The candidate for release 1.0 is the ninth pass (`runs/ninth_pass.rst`), one
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a clean clone, started
at 21:25 on 9606620 and fast-forwarded to 48bad3a at 22:13 while the top's
global placement was paused; that commit changes no file that an earlier
stage had read (the top's tree hook, the flat-timing script and its bad
inputs). Its top
sign-off failed on the rebuilt views, since `views/` still held the eighth
pass's, and on a pending row under which nothing failed any more, so the
run's views were committed and the row removed (b4f7824), and the top's
sign-off was run again on the same layout.

| Level | Verdict | Open |
|---|---|---|
| `cca_radio` | SIGNOFF PASS (28 checks) in the run; SIGNOFF PASS under `signoff run --release` (29 checks) on the seventh pass's identical layout | none |
| `cca_top` | SIGNOFF FAIL in the run (rebuilt, stale pending row); SIGNOFF OPEN (29 checks pass) with the run's views | mutants 25 of 30 against 26 |
| flat timing | FAIL | hold at FF, -5.8 ps in every mode |

`signoff run --release` was not run on the top, since a row stays open.
With rows in `tb/pending` the block is **not signed off**.

## Open items

Every open item stands in `tb/pending` with its figure. In short:

- The top's mutants are at 25 of 30 against 26. Each survivor was checked
  against what software can write and which resets the specification
  allows, and none changes a port (two attempts with better tests). The
  prover that would set them aside cannot model the clock control's
  cross-coupled asynchronous holds. At a release only the design's own bench
  counts, and `cca_tb` alone catches 43.3% of the top's mutants.
- Flat timing misses hold at FF by 5.8 ps in every mode (-69.3 ps in all) on
  paths from the partitions' outputs, which the top's own timing holds at
  +1.2 ps. `write_timing_model` writes one table per arc, from the late
  path, and the top times hold against it; the partition's early paths are
  at worst 0.929 of the late ones at FF and 0.918 at SS. A layout closed
  with an early arc for hold (an early derate on the partition's arcs in
  the top's SDC, or views with early tables) has not been built; timed by
  sign-off with 0.87 on the partition's arcs, the top fails the same path
  at FF by 13.7 ps against flat timing's 5.8 ps (`top-slack-derate-t`), so
  the derate wants sizing per corner. Six attempts at earlier causes are in
  `tb/pending`.

Known weaknesses that no check fails:

- The hand-off Liberty of the seventh pass and of the eighth pass's run
  counted 10 fF twice in every output arc (partition `hist_wdata[10]` at
  FF: 186.3 against 172.8 ps). The committed views are written again
  without it.
- The hand-off Liberty of both levels has one table per arc, written from
  the late path, and no axis for the clock pin's edge (written with an ideal
  edge). Hold against it reads clock-to-output late: at the partition's
  outputs by up to 0.071 of the arc at FF and 0.082 at SS (ninth pass).
  Inside the block flat timing shows it (`tb/pending` flat_timing); for the
  top's own model no check measures it, and `doc/integration.rst` tells
  chip integration.
- The top's hand-off Liberty has no AXI4-Lite arcs in F and E, since
  cfg_clk is divided inside the block, and no model carries the OCV derate
  (`doc/integration.rst`).
- The mode-switch check with SDF delays has not run to the end: Icarus
  needs over an hour to place the delays and folds each wire's delay into
  the cell that it feeds (`doc/verification.rst`).
