# Slacks of the hand-off constraints, read alone in sta on the final netlist
source $::env(PROJECT_DIR)/flow/views/libraries.tcl
sta::suppress_msg 1212
read_view_libraries $::env(VIEW_CORNER)
read_verilog $::env(RESULTS_DIR)/6_final.v
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEW_SPEF)

read_sdc $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
write_slacks $::env(VIEW_CORNER) $::env(VIEW_SLACKS)
