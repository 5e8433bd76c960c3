# Timing view of one corner, and the abstract LEF, of a placed block
# Run through ORFS 'make run' with CORNERS set to the one corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The view is written without port drivers: write_timing_model would count
# the driving cell into every arc.
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The top adds its own insertion to the clock pins.
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
