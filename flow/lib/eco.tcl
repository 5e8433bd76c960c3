# Timing ECO on the globally routed database, at the one corner in CORNERS
# ECO_INPUT and ECO_OUTPUT name databases relative to RESULTS_DIR. Each
# corner gets a session of its own, because with both loaded the divided
# cfg_clk takes the slow corner's latency at the fast one, and hold repair
# then chases misses that do not exist.
# ECO_SDC, where set, replaces the flow's constraints for the session (the
# shift mode's hold), and ECO_MODE_SDC does so for the F sessions; the output
# then keeps the input's constraints.
#
# The rounds run between global and detailed routing, on the global route's
# parasitics, and the detailed router then routes the repaired design once.
# On the routed database they could not be finished: the detailed router,
# started again in a session of its own, took every kept wire for a
# violation (1.28 million in its first iteration on the partition, also
# with the guides of all unchanged nets removed) and stopped with broken
# nets and a crash (the third pass).
source $::env(SCRIPTS_DIR)/load.tcl
set input_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].sdc
set mode_sdc ""
if {[info exists ::env(ECO_SDC)]} {
  set mode_sdc $::env(ECO_SDC)
} elseif {[info exists ::env(ECO_MODE_SDC)]} {
  set mode_sdc $::env(ECO_MODE_SDC)
}
if {$mode_sdc ne ""} {
  set ::clock_tree_built 1
  file copy -force $mode_sdc $::env(RESULTS_DIR)/eco_mode.sdc
  load_design $::env(ECO_INPUT) eco_mode.sdc
} else {
  load_design $::env(ECO_INPUT) [file rootname $::env(ECO_INPUT)].sdc
}
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "eco: $::env(ECO_INPUT) has no global route"
}
set block [ord::get_db_block]
set corner $::env(CORNERS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Slew limit of every corner
# Routed wires slowed the edges of the widest nets past 0.32 ns in the third
# pass (28 pins at SS, 98 at FF, on a buffer with 140 loads). The global
# route's estimate gave that pin 213 ps where the extracted wires gave
# 332 ps, so the margin is ECO_SLEW_MARGIN percent. ECO_FANOUT_CAP, where
# set, splits wider nets too; in the fourth pass it left the partition with
# 73 pins over (BUFx2 on 32 loads across 36 um), so the top runs without it.
# Each level's configuration sets both.
# ECO_CASE_PORTS are taken off their case analysis for this repair, since it
# passes over constant nets: the top's scan_mode crossed 400 um from one
# BUFx4 with a 1.2 ns edge in the fourth pass.
if {![info exists ::env(ECO_SDC)]} {
  set_max_transition 320 [current_design]
  if {[info exists ::env(ECO_FANOUT_CAP)]} {
    set_max_fanout $::env(ECO_FANOUT_CAP) [current_design]
  }
  set case_ports [expr {[info exists ::env(ECO_CASE_PORTS)] ? $::env(ECO_CASE_PORTS) : ""}]
  foreach port $case_ports { unset_case_analysis [get_ports $port] }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
  foreach port $case_ports { set_case_analysis 0 [get_ports $port] }
}

if {$::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
global_route -end_incremental

# Every net with two or more pins leaves with guides for the router.
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    incr unguided
    if {$unguided <= 10} { puts "eco: [$net getName] has no guides" }
  }
}
if {$unguided} {
  error "eco: $unguided nets without guides after the $corner round"
}

# Supply pins of every cell, the tree hook's untouchable buffers too
# (global_connect passes over them, which left 38 supply pins of the fourth
# pass's top on no net)
set untouchable [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $untouchable { $inst setDoNotTouch 0 }
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
if {$mode_sdc ne ""} {
  file copy -force $input_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
} else {
  write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
}
