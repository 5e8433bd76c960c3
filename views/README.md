# Hand-off views

Written by `make views` (scripts in `flow/views/`) from the final databases of
the eighth pass (`runs/eighth_pass.rst`). Sign-off's rebuilt check compares
these files with the ones that `make views` builds into `build/views/`, so
they change only with the layout.

| File | View |
|---|---|
| `NAME.lef` | abstract: outline, pins, obstructions, supply pins |
| `NAME_MODE_CORNER.lib` | timing model per mode (F, E, shift) and corner (slow, typical, fast) |
| `NAME_MODE.sdc` | stand-alone constraints per mode, in ps and fF |

GDS, netlists and SPEF are built with them and never kept here.
