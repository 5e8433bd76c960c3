# After the tree: the constraints again, so that port budgets count from the
# built tree, then the timing repair that SKIP_CTS_REPAIR_TIMING held back
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
# The flow leaves scan_en free, so that the shift paths between scan flops get
# hold repair on the same tree; the sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
