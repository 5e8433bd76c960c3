# Hand-off views

Written by `make views` (scripts in `flow/views/`) from the final databases of
both levels. Sign-off's rebuilt check compares the LEF, Liberty and SDC files
here with the ones that `make views` builds into `build/views/`, so they
change only with the layout or with the scripts that write them.

| File | View | Read by |
|---|---|---|
| `NAME.lef` | abstract: outline, pins, obstructions, supply pins | chip floorplan, placement and routing |
| `NAME_MODE_CORNER.lib` | late timing model per mode (F, E, shift) and corner (slow, typical, fast) | chip STA (`read_liberty`, or `read_liberty -max` beside the early model); `make model-check` |
| `NAME_MODE_CORNER_early.lib` | early timing model, the same arcs with early clock-to-output tables | chip STA for hold (`read_liberty -min`); `make model-check` |
| `NAME_MODE.sdc` | stand-alone constraints per mode, in ps and fF | chip STA of the block as a netlist; `make views` times each alone on the final netlist; `make flat-timing` reads the top's |

The files per level are these:

| Level | LEF | Liberty | SDC |
|---|---|---|---|
| `cca_top` | `cca_top.lef` | `cca_top_{F,E,shift}_{slow,typical,fast}.lib` and `..._early.lib` (18) | `cca_top_{F,E,shift}.sdc` |
| `cca_radio` | `cca_radio.lef` | `cca_radio_{F,E,shift}_{slow,typical,fast}.lib` and `..._early.lib` (18) | `cca_radio_{F,E,shift}.sdc` |

Each model session writes the late model with `write_timing_model` and then
measures, in the same state and without derates, the earliest and latest
arrival of every clock-to-output arc at eight loads added at the pin
(`flow/views/timing_model.tcl`). The partition's sessions run in OpenROAD on
its final database and SPEF; the top's run in sta on the hand-off netlist
`cca_top.v`, with the top's SPEF and the partition's under each `u_radioN`.
`scripts/liberty_model.py` writes every clock-to-output table of the late
model from the latest arrivals and of the early model from the earliest, adds
the top's cfg_clk arcs against the PLL clock in F and E, and sorts each
pin's timing groups, since `write_timing_model` gives the arcs
of a pin that several clocks reach in a different order from one session to
the next. `flow/views/constraints.tcl` sorts the derates of the library cells
that `write_sdc` writes, for the same reason. The chip-side lines that go
with the models, and the pins that have no timing group, are in
`doc/integration.rst`.

GDS, netlists and SPEF are built with them and never kept here.
