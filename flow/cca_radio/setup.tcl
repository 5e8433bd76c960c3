# Wire parasitics for every stage's estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The partition's tree runs
# on M5, which has 19.
set_wire_rc -clock -layer M5
