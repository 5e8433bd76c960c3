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

<img src="runs/cca_top_routed.png" width="400" alt="cca_top routed, twelfth pass">

**Status: not signed off, and the RTL has changed since release 1.1.**
Commits 1710ec4 to e010db3 mend four faults that releases 1.0 and 1.1 carry,
each with a test in `cca_tb` that fails on release 1.1's RTL and passes now:

- A preamble after digital silence was detected with C = 0 and ended as an
  unconfirmed job, because the power floor held only for the newest window.
  It now holds for the delayed window too (`silence_preamble`, `floor`).
- A radio whose rx_clk started after its reset ended could count stale
  beats and then take none. The reset synchronizers now clear all four
  stages, and `rx_rst_nN` clears the FIFO's handshake flags
  (`rx_clock_late`, from a random start state).
- A `CLOCK_MODE` write cut by `por_n` got no response. The slave now holds
  the request until the switch logic answers it (`clock_mode_por`).
- cfg_clk started before its divider was cleared after `por_n`. It now
  starts at the fifth core_clk edge (`cfg_clock_start` and a monitor in
  every run).

The top's SDCs and hand-off SDCs also give `core_clk_out` and `cfg_clk_out`
the uncertainty of their periods, and flat timing counts the SRAM clock
pins in the core_clk skew. The twelfth pass (`runs/twelfth_pass.rst`) laid
out both levels again from these sources and wrote both levels' hand-off
views. The partition is **SIGNOFF PASS** on its new layout, under the
release bars too (29 checks, `radio-release-31`). The top is **SIGNOFF
OPEN** on its new layout and views, with the mutants alone open: 29 checks
passed, the committed views matched the built ones in 22 of 22 files
and DRC was clean
(`top-route-31`, record written). Its first run under the release bars
(`top-release-31`) was cut off when the machine shut down. A release run
of 4016dc8 (`runs/release_run_34.rst`), one `make signoff
SIGNOFF_ARGS=--release` in a clean clone, then built both layouts again,
and all 44 views equal the committed ones byte for byte. Under the release
bars the partition passed (`radio-release-34`, 29 checks), and the top
failed on its mutants alone (`top-release-34`, 30 checks passed, 25 of 30
mutants against 26).
Every own check passed on the new layouts, flat timing included (core_clk
skew 89.6 ps over every core_clk pin with the SRAM macros', against
100 ps; `flat-31`), and so did the model check (`model-check-31`). The
top's mutants stay open at 25 of 30 against 26, so the block is not signed
off.

**RTL freeze:** the RTL was frozen at commit 30533b9 (the `GROUP_WINDOW`
clamp of review finding R29). Later RTL changes need a reason from a report,
a review or a failing test, named in the commit. Coverage runs in CI from the
freeze on. No RTL changed from the seventh pass to release 1.1; the four
mends above are the changes since.

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run with its
commit, and `runs/second_pass.rst` to `runs/twelfth_pass.rst` and
`runs/release_1_0.rst` and `runs/release_1_1.rst` describe the passes. The
bench figures are from the partition's sign-off of the twelfth pass
(`radio-route-30`) and from `signoff run signoff/cca_top.toml --only
lock,design,bench,coverage,mutants` on the mended RTL (`top-bench-30`).
Every layout figure is of the twelfth pass's layouts, on the mended RTL.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained sample rate, all four radios in F | at least 640 Msps | 640 Msps | bench `test=workload` |
| Busy after a preamble at threshold | within 4 us | 2,008 ns worst | bench `test=workload` |
| Lost samples under the workload | 0 | 0 | bench `test=workload` |
| Decode cycles after the L-SIG | about 300 | 323 | bench `test=workload` |
| Mode switch under traffic: shortest core_clk phase, completion, lost or repeated samples | at least 446 ps, within 100 ns, none | 446 ps, 31.2 ns worst of 21 switches, none, on RTL and on both routed netlists (zero delays) | `switch-31` |
| cca_radio setup at SS in F | slack >= 0 | +91.6 ps (recovery; setup +171.0 ps) | `radio-route-30` |
| cca_radio hold at FF, F and E / shift | slack >= 0 | +6.3 ps / +4.4 ps (+3.7 ps in shift at SS) | `radio-route-30`, `radio-release-34` |
| cca_top setup at SS in F | slack >= 0 | +12.7 ps (after the threshold ECO) | `top-route-31` |
| cca_top hold at FF / SS, every mode | slack >= 0 | +2.9 ps / +17.3 ps (shift), the partition views derated early | `top-route-31` |
| cca_top clock slew | 60 ps | 45.2 ps | `top-route-31` |
| Slew, capacitance and fanout | the kit's and 0.32 ns | pass at both levels | `radio-release-31`, `top-route-31` |
| Static IR drop, partition / top | 1% / 2% | 0.35% / 1.80% | `radio-release-31`, `top-route-31` |
| DRC, LVS, router violations | clean | clean at both levels (the top's router ended at 0 in 13 iterations) | `radio-release-31`, `top-route-31` |
| Hand-off models against the netlist and SPEF, every port and check | within 5 ps optimism | partition +0.4 ps; top +0.3 ps (shift), +0.1 ps (F, E) | `model-check-31` |
| Die area, partition / top | at most 16,350 / 102,400 um2 | 16,310 / 102,297 um2, frozen outline | `radio-release-31`, `top-route-31` |
| core_clk insertion from the mux / skew across / within a partition | 600 / 100 / 80 ps | 575.5 / 89.6 / 21.1 ps (flat timing, F at SS; the skew over every core_clk pin, the 12 SRAM macros' included) | `flat-31` |
| cfg_clk / rx_clk insertion | 420 / 350 ps | 340.2 / 168.8 ps (flat timing, F at SS) | `flat-31` |
| Forwarded clocks against their port registers | 30 ps | -7.1 ps core_clk_out, -24.0 ps cfg_clk_out (flat timing, SS) | `flat-31` |
| Flat timing, every mode and corner | slack >= 0 | setup +12.7 ps, hold at FF +4.8 ps (shift) / +9.0 ps (F, E), hold at SS +18.7 ps | `flat-31` |
| Partition utilization | 58% to 60% | 59.4% routed | `radio-route-30` |
| Cells, partition | 48,000 x 1.5 | 50,765 without buffers and ties | `radio-release-31` |
| Cells, top without partitions | 52,000 x 1.5 | 51,862 without buffers and ties | `top-route-31` |
| Coverage | 90% of lines and branches | 100% at both levels (three written exclusions at the top) | `radio-low-33`, `top-bench-33` |
| Mutants caught | 85% of 30, 70% of 20 in control | cca_radio 30 of 30 and 19 of 20 (26 of 30 and 19 of 20 by `cca_tb` alone, which binds at a release); cca_top 25 of 30 (open) and 17 of 20, by `cca_tb` alone | `radio-low-33`, `top-bench-33` |
| Outline, channels, keep-out | 2.5:1, at most 12 um, clean | 202.3 x 505.7 um, 6.19 to 6.24 um, clean routed | `scripts/check_layout.tcl`, twelfth pass |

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
It took 19 min 50 s on a clean clone of release 1.0's commit 540299f with
an empty HOME (run `ci-22`), and 37 min 55 s on 122e021, the mended RTL
with its tests and both sign-off configurations, beside the twelfth pass's
views and sign-off runs on the same machine (`ci-31`). On f66056d, with the
`puncture` and `low_levels` cases, it took 22 min 44 s (`ci-33c`).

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
slew and capacitance, setup, hold), shift at SS (hold), and F and shift at
FF (hold), with E at FF as well at the top. The detailed router then routes the repaired design once. The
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
| `flat-timing` | `scripts/flat_timing.sh` | setup and hold of the whole hierarchy in sta with both levels' netlists and SPEF against the top's hand-off SDCs, in F, E and shift at SS and FF; core_clk insertion and skew, cfg_clk and rx_clk insertion, forwarded clocks against the mean port-register arrival, MAC and AXI4-Lite port timing, the ACS loop; the skew counts every core_clk pin, SRAM macros included |
| `scan-shift` | `scripts/scan_shift.sh` | every chain of both final netlists traced and shifted |
| `four-state` | `scripts/four_state.sh` | no control output unknown after reset, on the RTL and the final netlist (Icarus) |
| `phase-rtl`, `phase-routed` | `scripts/phase_check.sh` | no core_clk phase under 446 ps over mode switches and resets, and no read snapshot load on a cfg_clk rising edge, on the RTL and the routed netlists (zero delays) |
| `early-ratio` | `scripts/early_ratio.sh` | the early derate that the top's SDCs give the partition's timing views at FF, TT and SS, against 0.95 times the least ratio of early to late arrival from core_clk at the partition's outputs, timed alone on its signed-off layout |
| `switch-netlist` | `scripts/switch_netlist.sh` | mode switches over AXI4-Lite under traffic and resets on the RTL and both routed netlists (zero delays): phases, completion within 100 ns, no lost or repeated sample |
| `model-check` | `scripts/model_check.sh` | every hand-off model, late and early, against its level's netlist and SPEF in the chip's context (`constraints/context`), in F, E and shift at SS and FF: the slack of every port and check, failing where a model reads more than 5 ps better or a port that the netlist times is untimed |

Each script has been seen to fail on a bad input kept in `tests/cases/`.
Where one of them misses, its figure stands in `tb/pending` under a key
without a colon, as `model_check` did in release 1.1 (below). On the twelfth
pass's layouts every own check passed (`runs/twelfth_pass.rst`):
check-layout (utilization 59.4%, SLVT 0.86% of the block, channels 6.19 to
6.24 um), scan shift through all 20 chains, four-state, the phase check on
the RTL and on the routed netlists (5,741 core_clk edges, shortest phase
446 ps; `phase-routed-31`), the early derate (least ratio 0.9301 at FF,
0.9291 at TT, 0.9189 at SS), flat timing (`flat-31`: setup +12.7 ps, hold
+4.8 ps at FF in shift, core_clk skew 89.6 ps with the SRAM clock pins),
the mode-switch check (`switch-31`) and the model check
(`model-check-31`). They ran one by one on the build of that pass, not as
one `make signoff`. In the release run of 1.0, before the model check
existed, every own check passed, with the tenth pass's figures: check-layout
(utilization 59.3%, SLVT 0.58% partition, 1.63% top, 0.81% block), scan
shift through all 20 chains of the block (3,180 shifts), four-state on the
RTL and the final netlists, the phase check on the RTL and on the routed
netlists (5,739 core_clk edges, shortest phase 446 ps), the early derate
against the signed-off partition (least early/late ratio 0.9275 at FF,
0.9247 at TT, 0.9185 at SS), flat timing (setup +19.2 ps at SS in F, hold
+2.9 ps at FF in shift, every clock figure), and the mode-switch check on
the RTL and on both routed netlists without delays (21 switches, worst
completion 31.2 ns, no sample lost or repeated).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` simulation models of the SRAM macros |
| `tb/` | the self-checking testbench `cca_tb` (12 runs), the partition testbench `cca_radio_tb`, the scan, four-state and mode-switch benches, the square-carry bench of top mutant 2, the pending list |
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

Release 1.0 is commit 540299f. Its release run (`runs/release_1_0.rst`) was
one unattended `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean
clone with an empty build folder, from 18:00 to 21:28 on 26 December 2026,
not stopped or resumed, exit 0, peak 27.7 GB. `signoff run --release`
then ran at both levels on that run's layouts. The final netlists and DEF
are those of the tenth and eleventh passes, byte for byte, the LEF, Liberty
and SDC that it built equal `views/`, and the record that the run wrote
equals `runs/signoff.csv`. Commits after 540299f change the hand-off
models, their scripts and checks, the reference model and its join cases
(release 1.1, below), and leave the RTL and the layout scripts as they are.

| Level | In the release run | Under `--release` | Open |
|---|---|---|---|
| `cca_radio` | SIGNOFF PASS (28 checks; record written, not compared; `radio-route-12`) | SIGNOFF PASS (29 checks, `radio-release-12`) | none |
| `cca_top` | SIGNOFF OPEN (29 checks pass; record written, not compared; open: mutants; `top-route-12`) | SIGNOFF FAIL (30 checks pass; failed: mutants, 25 of 30 against 26; `top-release-12`) | mutants 25 of 30 against 26 |
| own checks | all PASS, flat timing included | not part of `--release` | none |

At the release bars the pending row does not count, so the top's
`--release` fails on that row's mutants. With a row in `tb/pending` the
block is **not signed off**: release 1.0 is handed over as an unsigned
block with that row open.

## Release 1.1

Release 1.1 is commit 4332c2c. It hands over timing models that time every
port, early and late, and checks them against the layout, on release 1.0's
RTL and layout scripts.

- The top's F and E models time the AXI4-Lite ports and `cfg_rst_n`
  against the PLL clock's rising edge, with the multicycles that chip
  integration adds given in `doc/integration.rst`.
- Every model has an early twin (`NAME_MODE_CORNER_early.lib`, for
  `read_liberty -min`), and both take their clock-to-output tables from
  arrivals measured on the final netlist and SPEF.
- `make model-check` (an own check, run by `make signoff`) times every model
  and its level's netlist and SPEF in the chip's context
  (`constraints/context/`) and compares every port. It was seen to fail on a
  model with one arc cut by 10% (`tests/cases/model_check_cut_arc`,
  +36.1 ps at `det_valid`).
- The reference model follows the allocation's 4 us join rule, and the
  `join` run compares both join cases with it.

Its release run (`runs/release_1_1.rst`) ran from 07:02 to 13:03:18 on
27 December 2026, not stopped or resumed, exit 2 on `make model-check` alone, peak 28.0 GB. The final
netlists and DEF are release 1.0's byte for byte, and the 44 LEF, Liberty
and SDC files that it built equal `views/` at 4332c2c.

| Level | In the release run | Under `--release` | Open |
|---|---|---|---|
| `cca_radio` | SIGNOFF PASS (28 checks; record written, not compared; `radio-route-13`) | SIGNOFF PASS (29 checks, `radio-release-13`) | none |
| `cca_top` | SIGNOFF OPEN (29 checks pass; record written, not compared; open: mutants; `top-route-13`) | SIGNOFF FAIL (30 checks pass; failed: mutants, 25 of 30 against 26; `top-release-13`) | mutants 25 of 30 against 26 |
| own checks | all PASS but model-check (FAIL, the listed `model_check` miss: top shift +51.3 ps, F and E +5.1 ps) | not part of `--release` | model-check on this release's top models (closed after it, below) |

In release 1.1 the top's models were written on the partition's models, and
`make model-check` failed on them (`model-check-23`, and in the release
run): the shift models read `scan_in[15]`'s setup up to 51.3 ps better than
the netlist at SS, since they took the partition's input checks as scalars
for a 20 ps edge where the scan chains arrive over long wires, and two hold
checks at `rx_data2` in F and E were 5.1 ps better at FF. That miss stood in
`tb/pending` as `model_check`.

### After release 1.1

5ffec79 writes the top's models in sta on the hand-off netlist, with the
partition's SPEF under each `u_radioN`, as flat timing reads them; the
partition's models are unchanged. On release 1.0's layouts (`views-26a`)
`make model-check` then passes: the top's models are within +0.3 ps of the
netlist in shift and +0.0 ps in F and E, at worst 11.1 ps pessimistic
(`model-check-26`), and `signoff --only rebuilt` passes 22 of 22 with them
(`rb-top-26`). `views/` holds these models, and the `model_check` row has
left `tb/pending`. A top model session now reads all five SPEF files at
each load of its sweep and takes about 20 minutes in shift and 40 in F and
E on one thread, so `make views` takes about an hour longer. The release
run of 4016dc8 built them a second time, from the twelfth pass's layouts
built again, and every file equals `views/` (`runs/release_run_34.rst`).

## Open items

The open item stands in `tb/pending` with its figure. In short:

- The top's mutants are at 25 of 30 against 26, by `cca_tb` alone, which
  is what counts at a release. The limit is five mutants that no input
  that the specification allows is known to reach: each survivor was
  checked against what software can write and which resets the
  specification allows, and three attempts with better tests (the
  `overflow_reset` case, which caught a sixth, the `deadline` case and the
  exact scoreboard of 822534a) caught none of these five. The prover that
  would set them aside cannot model the clock control's cross-coupled
  asynchronous holds, which make a loop in its model. For survivor 2 an
  own bench stands in: `make square-carry` runs the multiplier and adder
  of radio 1's square of re_high over all 2,048 values with the mutant's
  bit held, and no square differs (`square-carry-33`).

Known weaknesses that no check fails:

- The top's router needed 33 iterations in the tenth pass (nine in the
  ninth, 13 in the twelfth): the added hold buffers crowd the 12 um channel
  between `u_radio1` and the history bank's pin edge, where the tenth
  pass's fifth iteration found 1,002 of 1,030 violations. No change was
  tried.
- The threshold ECO's setup step reports four scan pins over its own
  310 ps slew limit on the twelfth pass's top, the worst
  `u_radio3/scan_in[3]` at 460.7 ps in F at SS, and leaves them. Sign-off's
  electrical check, at the SDCs' and the kit's limits, passes.
- No model carries the OCV derate, and their tables have no axis for the
  edge at a clock pin; they are written for a 20 ps edge at every input
  (`doc/integration.rst`).
- `cca_tb`'s twelve runs took 29.6 s of simulation in the release run of
  1.0 (`top-release-12`), near the 40 s that the sign-off command asks for.
  With the join cases compared against the model they took 39.7 s on a
  machine busy with other runs (`top-bench-23`), where the bench of 6c0203f
  took 41.4 to 44.4 s (`top-bench-23-base`), and in CI on 4f7929d, with a
  views build beside it, 50.0 s (`ci-24`), so a loaded machine takes the
  bench past 40 s. In CI on 982a87f the top's bench check took 57 s against
  36 s in `ci-22`, and the partition's, which this work did not touch, 52 s
  against 33 s, the same factor, so this machine ran slower than in the
  release run of 1.0 (`ci-25`). In release 1.1's run the top's bench took
  51 s (`top-route-13`), and in `ci-26` 57 s at the top and 48 s in the
  partition. On the twelfth pass's layouts, with the views and other
  checks running beside them, the runs took 71 s at the top
  (`top-route-31`) and 53 s in the partition (`radio-release-31`). With
  the `puncture` case, beside CI, they took 64.1 s at the top
  (`top-bench-33`) and 36.2 s in the partition (`radio-low-33`). The
  bench check itself passed in every one of these runs.
- In the partition's draw, `cca_tb` alone misses mutants 6, 12, 13 and 28
  and control mutant 91 (`radio-low-33`), which is what counts at a
  release. `cca_radio_tb` catches the first four: 12 and 13 in its `r1`
  run, and 6 and 28, which move only the lowest bits of abs(C)^2, in the
  `low_levels` case of weak preambles. `cca_tb` sees no detection sample at
  its ports, so it cannot show them. 91 leaves the energy detector's
  activity period out of reset, and the specification leaves that period's
  phase free. Control mutant 97, which survived `radio-release-31`, is
  caught by the `puncture` case of `cca_tb` (a punctured subchannel 10
  beside a preamble on 11 and 12).
- Control mutants 102, 106 and 109 survive as well (17 of 20 against 14):
  trials with a reset just before a decode result and with a later
  detection of C = 0 gave the same events with and without them
  (`doc/verification.rst`).
- The mode-switch check with SDF delays has not run to the end: Icarus
  needs over an hour to place the delays and folds each wire's delay into
  the cell that it feeds (`doc/verification.rst`).
- The clock-mode switch logic runs on cfg_clk, which is scan_clk in
  shift, and its request and mux-state inputs are scan flops, so shifting
  with `por_n` high can start a switch. A short simulation of the clock
  control with the request held for two scan_clk cycles in F ended in E
  (`runs/doc_review_34.rst`).
  The integration guide therefore has `por_n` held low through a test, as
  `tb/cca_scan_tb.sv` does. No RTL change was made.
- A `SUB_MASK` bit cleared and set again within about 20 core cycles lets
  a detection of the old context through after the new context has
  started, since the bit is applied to a detection only in the cycle
  before its `det_valid`. A short simulation of the partition alone
  showed it (`runs/doc_review_34.rst`). The plan describes it, and no RTL
  change was made.
- The hand-off SDCs hold the partition views' early derate as one resolved
  line on the slow view of their mode (0.87 on `cca_radio_F_slow` in F),
  so with the fast views loaded the 0.88 derate is not applied and hold
  inside the hand-off netlist reads optimistic by the difference
  (`doc/integration.rst`, Timing models). The views were not written again.
