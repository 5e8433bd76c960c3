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

<img src="runs/cca_top_placed.png" width="160" alt="cca_top placed">

**Status: not signed off.** Both levels are built at full size through
placement. There is no clock tree, routing or GDS yet, the RTL is not frozen,
and the design is about 1.7 times larger than planned (see below).

## Targets and results

Figures come from the runs named; `runs/runs.csv` lists every run with its
commit. The bench figures are from `signoff run signoff/cca_top.toml --only
lock,design,bench` on the RTL of this landing. Timing at placement is with
ideal clocks, 5% OCV and 3% setup uncertainty at the slow corner.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained sample rate, all four radios in F | at least 640 Msps | 640 Msps | bench `test=workload` |
| Busy after a preamble at threshold | within 4 us | 2,008 ns worst | bench `test=workload` |
| Lost samples under the workload | 0 | 0 | bench `test=workload` |
| Decode cycles after the L-SIG | about 300 | 323 | bench `test=workload` |
| Shortest core_clk phase over mode switches and resets | at least 446 ps | 446.5 ps on RTL and on both synthesized netlists | `scripts/phase_check.sh` |
| Mode switch completion at the ports | within 100 ns | within 100 ns (checked) | bench `test=switch` |
| cca_radio setup at SS, mode F, placed | slack >= 0 at 893 ps | +181.0 ps | `ci-2` |
| cca_top setup at SS, mode F, placed | slack >= 0 at 893 ps | +14.5 ps | `top-place-3` |
| Modes E and shift, hold at FF | closed | not timed yet beyond `signoff --early` | |
| Partition utilization | 58% | 56.7% | `ci-2` |
| SLVT share of cells | at most 28% | 0% partition, 0% top | `ci-2`, `top-place-3` |
| Outline | about 2.5:1 | 205.3 x 513.3 um (2.5:1) | `top-place-3` |
| Channels between partitions | at most 12 um | 6.2 um | `top-place-3` |
| Cells, partition | 24,000 planned (locked ceiling 48,000 x 1.5) | 62,367 synthesized, 64,291 placed | `ci-2` |
| Cells, top without partitions | 17,000 planned (locked ceiling 34,000 x 1.5) | 59,899 synthesized, over the ceiling | `top-synth-2` |
| Clock insertion and skew, IR drop, DRC, LVS | as the specification | not run (no tree or routing) | |
| Mutants caught | 85% of 30, 70% of 20 in control | cca_radio 27 of 30 (with its own bench), cca_top 13 of 30 (open, `tb/pending`) | `ci-2` |

`NUM_ENGINES` is 1. The first synthesis gave about 62,000 cells per partition
and about 30,000 per engine in the flow, so one engine comes nearest the
requirements' total of about 113,000 (it is still about 310,000). The sizes
are recorded as they are (`runs/size_first_synthesis.rst`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, and Python 3 with numpy. `.ci/run` installs what is missing from
Debian's packages.

## Test command

```
make ci
```

It validates both sign-off configurations, runs `signoff --only
lock,design,bench,mutants` at both levels, synthesizes both levels, takes
`cca_radio` through placement with its timing report, runs `signoff --early`
on both levels, and holds the placed partition and the flow's settings to the
floorplan and scan targets (`scripts/check_floorplan.tcl`). It took 17
minutes on 15 cores.

Other targets: `make radio`, `make top` (through placement of both levels
with the partition's views), `make pictures`, `python3 model/gen_cases.py`
(rewrites `tests/cases/`), `scripts/phase_check.sh [netlist]`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` simulation models of the SRAM macros |
| `tb/` | the self-checking testbench `cca_tb` (12 runs), the partition testbench `cca_radio_tb` (11 runs), the pending list |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC per level and mode (F, E, shift), in ps |
| `flow/` | Tcl library and per-level setup, floorplan, power grid, clock and ECO scripts, ORFS configurations |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `scripts/` | the project's own checks |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the run table, run records and layout pictures |

## Open items

- cca_top misses the locked cell ceiling (59,899 synthesized cells against
  51,000); the partition and the engine are larger than planned.
- No clock tree, routing, GDS, hand-off views or full sign-off run yet; modes
  E and shift are timed only by `signoff --early` at placement.
- Mutant catches are below the bars at both levels (`tb/pending`).
- The top's crossings check has unlisted crossings in the clock control and
  between cfg_clk and clk_eco in mode E (seen in a trial run, not yet listed).
- The hold figure at the top's placement (-804 ps on `scan_out[3]` through the
  partition's view) is not explained yet; hold is repaired after the tree.
