# Timing ECO round on a routed database, at the one corner in CORNERS
# ECO_INPUT and ECO_OUTPUT name databases relative to RESULTS_DIR. Each
# corner gets a session of its own, because with both loaded the divided
# cfg_clk takes the slow corner's latency at the fast one, and hold repair
# then chases misses that do not exist.
# ECO_SDC, where set, replaces the flow's constraints for the session (the
# shift mode's hold); the output then keeps the input's constraints.
source $::env(SCRIPTS_DIR)/load.tcl
set input_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].sdc
set mode_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : ""}]
if {$mode_sdc ne ""} {
  set ::clock_tree_built 1
  file copy -force $mode_sdc $::env(RESULTS_DIR)/eco_mode.sdc
  load_design $::env(ECO_INPUT) eco_mode.sdc
} else {
  load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc
}
set_propagated_clock [all_clocks]

# The tree hook's hold false paths between cfg_clk and core_clk end here.
if {[llength [get_clocks -quiet cfg_clk]]} {
  reset_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  reset_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
}

set block [ord::get_db_block]
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# placement before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement

# nets whose pins were added, moved or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
puts "[dict size $changed] nets changed in the $corner round"

# Their wires are destroyed so that the router takes them up again.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {[dict size $changed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_${corner}_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
if {$mode_sdc ne ""} {
  file copy -force $input_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
} else {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
}
