# Timing model of one mode and corner
# Each corner has a session of its own, because with several corners loaded
# the fast model gets the slow delays.
source $::env(PLATFORM_TCL)
source $::env(PROJECT_DIR)/flow/views/libraries.tcl
set corner $::env(VIEW_CORNER)
read_view_libraries $corner
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)

# The model is written without port drivers or port loads, because
# write_timing_model would count the driving cell into every arc, and the
# SDC's 10 fF output load too, on top of the load that each table is indexed
# by. The partition's constraints leave the drivers out for a timing view,
# and the rest is dropped here.
set ::timing_view 1
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command view_$command
  proc $command {args} {}
}
read_sdc $::env(VIEW_SDC)
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename view_$command $command
}

# In F and E scan_en stays free, as in the partition's views for the flow,
# so that those models hold the scan arcs beside the functional ones. The
# shift model keeps it at 1.
if {$::env(VIEW_MODE) ne "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# write_timing_model gives arcs only against clocks defined at ports. The
# top's generated clocks are removed, last defined first, so that the PLL
# clock that the mux passes in this mode (scan_clk in shift) is the one at
# the registers, at core_clk_out and at cfg_clk_out. cfg_clk is divided
# inside the block, so in F and E its registers, and the AXI4-Lite ports,
# are left without arcs.
foreach clock [lreverse [all_clocks]] {
  if {[$clock is_generated]} {
    delete_generated_clock $clock
  }
}

# The model carries the tree's own insertion, and the chip adds its own at
# the clock pins.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The arcs of a pin that several clocks reach come out in a different order
# from one session to the next, so each pin's timing groups are sorted before
# the file is written, and a model of the same database is the same file.
set library $::env(DESIGN_NAME)_$::env(VIEW_MODE)_$corner
set model $::env(VIEW_DIR)/$library.lib
write_timing_model -library_name $library $model.written
exec python3 $::env(PROJECT_DIR)/scripts/liberty_order.py $model.written $model.part
file delete $model.written
file rename -force $model.part $model
