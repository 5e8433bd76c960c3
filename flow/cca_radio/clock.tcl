# After the tree: the constraints again, so that port budgets count from the
# built tree, then the timing repair that SKIP_CTS_REPAIR_TIMING held back
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement
