# Hand-off views

Written by `make views` (scripts in `flow/views/`) from the final databases of
the tenth pass (`runs/tenth_pass.rst`). Sign-off's rebuilt check compares
these files with the ones that `make views` builds into `build/views/`, so
they change only with the layout.

| File | View |
|---|---|
| `NAME.lef` | abstract: outline, pins, obstructions, supply pins |
| `NAME_MODE_CORNER.lib` | timing model per mode (F, E, shift) and corner (slow, typical, fast) |
| `NAME_MODE.sdc` | stand-alone constraints per mode, in ps and fF |

`write_timing_model` gives the arcs of a pin that several clocks reach in a
different order from one session to the next, so `flow/views/timing_model.tcl`
passes every model through `scripts/liberty_order.py`, which sorts each pin's
timing groups by related pin, timing type and sense. Two builds of all views
from the tenth pass's databases gave the same LEF, Liberty and SDC files
(`runs/views_order.rst`). The release run of 540299f, a clean build of the
release commit, built all 26 of these files again from its own databases,
and they equal the ones here byte for byte (`runs/release_1_0.rst`).

GDS, netlists and SPEF are built with them and never kept here.
