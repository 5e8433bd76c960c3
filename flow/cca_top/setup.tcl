# Wire parasitics for every stage's estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The trunk runs on M6 and
# M7 and the taps on M5, which has 19.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
