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

# parasitics
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The SDC's 10 fF output load is left out, since each arc's table is indexed
# by the load and write_timing_model would count it twice (the eighth pass's
# views gave hist_wdata[10] 186.3 ps at FF against 172.8 ps without it).
rename set_load view_set_load
proc set_load {args} {}
read_sdc $::env(SDC_FILE)
rename set_load {}
rename view_set_load set_load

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
