# Timing of one stage's database at the slow corner, for run records
# REPORT_ODB and REPORT_SDC name the stage's files in RESULTS_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)

set routed [string match {[56]_*} $::env(REPORT_ODB)]
set built [expr {![string match {[123]_*} $::env(REPORT_ODB)]}]
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report_file $::env(REPORTS_DIR)/stage_[file rootname $::env(REPORT_ODB)].rpt
utl::teeFileBegin $report_file
puts "$::env(DESIGN_NAME) $::env(REPORT_ODB), corner $::env(CORNERS)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 4 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1
if {$built} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}
puts [format "summary wns %.1f tns %.1f hold %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
utl::teeFileEnd
