# Timing view of one corner, and the abstract LEF, of a built block
# Run through ORFS 'make run' with CORNERS set to the one corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_ODB)

# The view is written without port drivers: write_timing_model would count
# the driving cell into every arc.
set ::timing_view 1
set tree_built [expr {$::env(VIEW_ODB) ne "3_place.odb"}]
if {$tree_built} {
  set ::clock_tree_built 1
}
# Parasitics come before the SDC: its at_mean_arrival times the design, and
# nets that were timed before a SPEF is read keep their first model, which
# gave the views a clock-to-output about 27 ps short. Note that the fast view
# now reads about 15 ps longer than flat timing, which hides hold misses on
# paths that the partitions launch (eighth pass).
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

read_sdc $::env(SDC_FILE)

# scan_en stays free, so that the view has the scan arcs that the top's shift
# mode times as well as the functional ones.
unset_case_analysis [get_ports scan_en]

# The view carries the tree's own insertion; the top adds its own to the
# clock pins.
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
